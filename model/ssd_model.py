#!/usr/bin/env python3
"""Bit-exact reference model of Queanbeyan-SSD (ssd_engine and ssd_top)."""

MASK64 = (1 << 64) - 1
ROWS = 4
PORTS = 4
QUEUE_DEPTH = 8
ALERT_DEPTH = 8
COUNTER_MAX = 0xFFFFFFFF

ROW_SEED = 0x9E3779B97F4A7C15
ELEMENT_SEED = 0xD1B54A32D192ED03
WATCH_SEED = 0xA0761D6478BD642F

# register map
VRD_THRESHOLD = 0x0000
ALERT_THRESHOLD = 0x0001
EPOCH = 0x0002
RPT_DROPS = 0x0010
STALE_REPORTS = 0x0014
ALERT_DROPS = 0x0015
ALERT_COUNT = 0x0016

# core_clk's period when a stimulus names none (release 1.2, 1.4 GHz); a speed grade's stimulus
# names its own. cfg_clk's period is fixed.
CORE_PERIOD_PS = 714
CFG_PERIOD_PS = 10000


# hashes

def xorshift_step(s):
    s ^= (s << 13) & MASK64
    s ^= s >> 7
    s ^= (s << 17) & MASK64
    return s


def h3_matrix(seed, inputs, width):
    rows = []
    s = seed & MASK64
    for _ in range(inputs):
        s = xorshift_step(s)
        rows.append(s >> (64 - width))
    return rows


def byte_tables(matrix):
    # Per input byte, the XOR of the rows selected by each byte value.
    tables = []
    for base in range(0, len(matrix), 8):
        table = [0] * 256
        for value in range(256):
            acc = 0
            for bit in range(8):
                if value >> bit & 1:
                    acc ^= matrix[base + bit]
            table[value] = acc
        tables.append(table)
    return tables


def h3(tables, x):
    acc = 0
    for table in tables:
        acc ^= table[x & 0xFF]
        x >>= 8
    return acc


ROW_MATRIX = [h3_matrix((ROW_SEED + r) & MASK64, 64, 8) for r in range(ROWS)]
ELEMENT_MATRIX = h3_matrix(ELEMENT_SEED, 192, 40)
WATCH_MATRIX = h3_matrix(WATCH_SEED, 64, 9)
ROW_TABLES = [byte_tables(m) for m in ROW_MATRIX]
ELEMENT_TABLES = byte_tables(ELEMENT_MATRIX)
WATCH_TABLES = byte_tables(WATCH_MATRIX)


def row_hash(r, src):
    return h3(ROW_TABLES[r], src)


def element_hash(src, dst):
    return h3(ELEMENT_TABLES, (dst << 64) | src)


def watch_hash(src):
    return h3(WATCH_TABLES, src)


def clz32(x):
    return 32 - x.bit_length()


def register_index(e):
    return ((e >> 32) & 0xFF) * 12 >> 8


def rank(e):
    return min(31, 1 + clz32(e & 0xFFFFFFFF))


# estimator

RECIPROCAL = [97 * 2 ** 25 // (513 + 2 * f) for f in range(256)]
LINEAR_COUNT = [None, 30, 22, 17, 13, 11, 8, 6, 5, 3, 2, 1, 0]


def estimate(regs):
    total = 0
    zeros = 0
    for m in regs:
        total += 1 << (31 - m)
        if m == 0:
            zeros += 1
    return estimate_from_sum(total, zeros)


def counted_estimate(regs, faults):
    """estimate() with the count of registers at each value taken as the
    estimator counts them, so that a broken compare can be modelled."""
    counts = [0] * 32
    for j, m in enumerate(regs):
        for v in range(32):
            seen = m
            equal = None
            for fault in faults:
                if fault[0] == "eqbit" and fault[2] == j and fault[3] == v:
                    seen |= 1 << fault[4]
                if fault[0] == "eqnot" and fault[2] == j and fault[3] == v:
                    equal = m != v
            if equal is None:
                equal = seen == v
            counts[v] += int(equal)
    total = sum(count << (31 - v) for v, count in enumerate(counts))
    return estimate_from_sum(total, counts[0])


def estimate_from_sum(total, zeros):
    if total == 0:
        return 65535
    p = total.bit_length() - 1
    f = ((total << (34 - p)) >> 26) & 0xFF
    t = RECIPROCAL[f]
    if p <= 15:
        r = t << (15 - p)
    else:
        r = t >> (p - 15)
    if r <= 30 and zeros >= 1:
        return LINEAR_COUNT[zeros]
    return min(r, 65535)


def pack_regs(regs):
    word = 0
    for j, m in enumerate(regs):
        word |= m << (5 * j)
    return word


def unpack_regs(word):
    return tuple((word >> (5 * j)) & 31 for j in range(12))


EMPTY_REGS = (0,) * 12


# engine

class Word:
    __slots__ = ("regs", "cand", "tag", "generation", "slot", "before")

    def __init__(self, regs, cand, tag, generation, slot, before):
        self.regs = regs
        self.cand = cand
        self.tag = tag
        self.generation = generation
        self.slot = slot
        self.before = before


class SlotResult:
    __slots__ = ("src", "tag", "estimate", "changed", "regs", "candidate",
                 "epoch", "row_estimates")

    def __init__(self, **kw):
        for key, value in kw.items():
            setattr(self, key, value)


class Engine:
    """Sequential semantics: slots one at a time in arrival order.

    fault is a set of tuples that break the model on purpose, so that the
    case generator can show that a case sees the fault:
      ("fwd", r, d)       row r misses the update of the slot at distance d
      ("epochfwd", r, d)  row r takes an old-epoch word at distance d as live
      ("tagonly",)        liveness from the tag alone, no written bits
      ("nokey", r)        row r never writes its key word
      ("ebit", b)         bit b of the element hash stuck at 1
      ("srcpart", b)      the source's share of element hash bit b stuck at 1
      ("epochbit", b, v)  bit b of the engine's epoch stuck at v
      ("rowepoch", r, b, v)  bit b of row r's epoch stuck at v
      ("upvalid", r)      row r sets the written bit of the bucket it wrote
                          last again after every epoch change
      ("keylost", r, g)   row r loses a key write to bank g unless the slot
                          before also wrote that bank
      ("keyfwd", r, d, b) bit b of row r's key word forwarded at distance d
                          reads as 1
      ("eqbit", r, j, v, b)  row r's estimator counts register j at value v
                          with bit b of the register stuck at 1
      ("eqnot", r, j, v)  row r's estimator counts register j at value v
                          exactly when it is not v
      ("rptbit", b)       bit b of the report's estimate stuck at 1
    """

    def __init__(self, rows=ROWS, fault=()):
        self.rows = rows
        self.fault = tuple(fault)
        self.words = [dict() for _ in range(rows)]
        self.generation = 0
        self.epoch = None
        self.row_generation = [0] * rows
        self.row_epoch = [None] * rows
        self.last_bucket = [None] * rows
        self.sticky_bucket = [None] * rows
        # what the key banks hold, and the slot and bank of each row's last
        # write, for the lost key write
        self.key_banks = [dict() for _ in range(rows)]
        self.last_write = [None] * rows
        self.count_faults = [[f for f in self.fault if f[0] in ("eqbit", "eqnot") and f[1] == r]
                             for r in range(rows)]

    def reset(self):
        # Memory contents stay; the written bits go.
        self.generation += 1
        self.epoch = None
        self.row_generation = [g + 1 for g in self.row_generation]
        self.row_epoch = [None] * self.rows
        self.last_write = [None] * self.rows

    def _key_lost(self, r, bucket):
        return ("keylost", r, bucket >> 6) in self.fault

    def _read(self, r, bucket, n, epoch):
        word = self.words[r].get(bucket)
        if word is None:
            return EMPTY_REGS, 0
        generation = self.row_generation[r]
        live = word.generation == generation
        if (("upvalid", r) in self.fault and bucket == self.sticky_bucket[r]
                and word.tag == self.row_epoch[r]):
            live = True
        for fault in self.fault:
            if fault[0] == "tagonly":
                live = word.tag == epoch
        value = (word.regs, word.cand) if live else (EMPTY_REGS, 0)
        # Words written 4 or more slots back come from the banks, the
        # younger ones by forwarding.
        if live and word.slot <= n - 4 and self._key_lost(r, bucket):
            value = (word.regs, self.key_banks[r].get(bucket, 0))
        for fault in self.fault:
            if fault[0] == "fwd" and fault[1] == r and live and word.slot == n - fault[2]:
                value = word.before
            if (fault[0] == "keyfwd" and fault[1] == r and live
                    and word.slot == n - fault[2]):
                value = (value[0], value[1] | 1 << fault[3])
            if (fault[0] == "epochfwd" and fault[1] == r and not live
                    and word.generation == generation - 1
                    and word.slot == n - fault[2]):
                value = (word.regs, word.cand)
        return value

    def slot(self, n, epoch, desc):
        for fault in self.fault:
            if fault[0] == "epochbit":
                epoch = epoch & ~(1 << fault[1]) | fault[2] << fault[1]
        if epoch != self.epoch:
            if self.epoch is not None:
                self.generation += 1
            self.epoch = epoch
        for r in range(self.rows):
            row_epoch = epoch
            for fault in self.fault:
                if fault[0] == "rowepoch" and fault[1] == r:
                    row_epoch = row_epoch & ~(1 << fault[2]) | fault[3] << fault[2]
            if row_epoch != self.row_epoch[r]:
                if self.row_epoch[r] is not None:
                    self.row_generation[r] += 1
                    self.sticky_bucket[r] = self.last_bucket[r]
                self.row_epoch[r] = row_epoch
        if desc is None:
            return None
        src, dst, tag = desc
        e = element_hash(src, dst)
        for fault in self.fault:
            if fault[0] == "ebit":
                e |= 1 << fault[1]
            if fault[0] == "srcpart":
                e |= (1 ^ (element_hash(src, 0) >> fault[1] & 1)) << fault[1]
        k = register_index(e)
        q = rank(e)
        changed_any = False
        best = None
        row_estimates = []
        for r in range(self.rows):
            bucket = row_hash(r, src)
            regs, cand = self._read(r, bucket, n, epoch)
            changed = q > regs[k]
            new_regs = regs
            if changed:
                new_regs = regs[:k] + (q,) + regs[k + 1:]
                changed_any = True
            new_cand = src if q > max(regs) else cand
            if ("nokey", r) in self.fault:
                new_cand = 0
            self.words[r][bucket] = Word(new_regs, new_cand, self.row_epoch[r],
                                         self.row_generation[r], n, (regs, cand))
            if (not self._key_lost(r, bucket) or
                    self.last_write[r] == (n - 1, bucket >> 6)):
                self.key_banks[r][bucket] = new_cand
            self.last_write[r] = (n, bucket >> 6)
            self.last_bucket[r] = bucket
            if self.count_faults[r]:
                est = counted_estimate(new_regs, self.count_faults[r])
            else:
                est = estimate(new_regs)
            row_estimates.append(est)
            if best is None or est < best[0]:
                best = (est, new_regs, new_cand)
        return SlotResult(src=src, tag=tag, estimate=best[0], changed=changed_any,
                          regs=best[1], candidate=int(best[2] == src), epoch=epoch,
                          row_estimates=tuple(row_estimates))


def engine_reference(slots, rows=ROWS, fault=()):
    """Runs (epoch, desc) slots through one engine; returns the results."""
    engine = Engine(rows, fault)
    return [engine.slot(n, epoch, desc) for n, (epoch, desc) in enumerate(slots)]


# top

class Stimulus:
    """Everything the testbench drives in one run.

    Core edges are numbered from 1; edge e is at P e - P/2 ps, P being
    core_period_ps (714 unless given; P/2 rounded down). cfg_clk edges are
    numbered from 0; edge j is at cfg_phase_ps + 10000 j ps, and the master
    acts at the falling edge after rising edge j.
    """

    def __init__(self, cycles, cfg_phase_ps=2468, core_period_ps=CORE_PERIOD_PS):
        self.cycles = cycles
        self.cfg_phase_ps = cfg_phase_ps
        self.core_period_ps = core_period_ps
        self.desc = {}            # edge -> [desc or None] * 4
        self.ready = {}           # edge -> alert_ready sampled at edge (default 1)
        self.ready_default = 1
        self.core_reset = []      # (edge, value): pin sampled at value from edge on
        self.cfg_reset = []       # (cfg edge, value)
        self.transfers = []       # dicts: start, write, addr, wdata

    def add_desc(self, edge, port, src, dst, tag):
        slots = self.desc.setdefault(edge, [None] * PORTS)
        assert slots[port] is None, (edge, port)
        slots[port] = (src & MASK64, dst & ((1 << 128) - 1), tag & 0xFFFF)

    def add_transfer(self, start, write, addr, wdata=0, **extra):
        transfer = dict(start=start, write=int(write), addr=addr, wdata=wdata)
        transfer.update(extra)
        self.transfers.append(transfer)
        return transfer

    def core_pin(self, edge):
        value = 0
        for at, v in self.core_reset:
            if at <= edge:
                value = v
        return value if edge >= 1 else 0

    def cfg_pin(self, edge):
        value = 0
        for at, v in self.cfg_reset:
            if at <= edge:
                value = v
        return value if edge >= 0 else 0

    def ready_at(self, edge):
        return self.ready.get(edge, self.ready_default)


class Timing:
    """Choices that the interface specification leaves to a synchronizer.

    The nominal values are what a simulation without metastability gives.
    """

    def __init__(self, write_late=0, reset_late=0, phase_reset=0):
        self.write_late = write_late
        # the reset synchronizer sees a rising reset one cycle late
        self.reset_late = reset_late
        # phase holds this value at every reset edge, so it is 0 in cycle
        # k+2, the last cycle before the first edge that acts normally
        self.phase_reset = phase_reset


class Report:
    __slots__ = ("port", "src", "regs", "estimate", "epoch", "candidate", "entry")

    def __init__(self, port, result):
        self.port = port
        self.src = result.src
        self.regs = result.regs
        self.estimate = result.estimate
        self.epoch = result.epoch
        self.candidate = result.candidate
        self.entry = watch_hash(result.src)


class Entry:
    __slots__ = ("key", "regs", "tag", "resident", "level", "written", "ports")

    def __init__(self):
        self.key = 0
        self.regs = EMPTY_REGS
        self.tag = 0
        self.resident = 0
        self.level = 0
        self.written = False
        self.ports = 0


ENGINE_FAULTS = ("fwd", "epochfwd", "tagonly", "nokey", "ebit", "srcpart", "epochbit",
                 "rowepoch", "upvalid", "keylost", "keyfwd", "eqbit", "eqnot", "rptbit")


class Top:
    """ssd_top cycle by cycle, with the control port's clock crossing.

    fault, besides the engine faults, may hold:
      ("no_inflight",)      the arbiter ignores reports in flight
      ("watch_tagonly",)    watch liveness from the tag alone
      ("no_candidate",)     the report queue ignores the candidate bit
      ("watch_written", w)  watch entry w's written bit is set in every cycle
      ("port", p, fault)    an engine fault in port p's engine alone
    """

    def __init__(self, stim, timing=None, rows=ROWS, fault=()):
        self.stim = stim
        self.timing = timing or Timing()
        self.fault = tuple(fault)
        self.engines = []
        for p in range(PORTS):
            engine_fault = [f for f in fault if f[0] in ENGINE_FAULTS]
            engine_fault += [f[2] for f in fault if f[0] == "port" and f[1] == p]
            self.engines.append(Engine(rows, engine_fault))

    # register access

    def _read_register(self, addr):
        if addr == VRD_THRESHOLD:
            return self.vrd_threshold
        if addr == ALERT_THRESHOLD:
            return self.alert_threshold
        if addr == EPOCH:
            return self.epoch
        if RPT_DROPS <= addr < RPT_DROPS + PORTS:
            return self.rpt_drops[addr - RPT_DROPS]
        if addr == STALE_REPORTS:
            return self.stale_reports
        if addr == ALERT_DROPS:
            return self.alert_drops
        if addr == ALERT_COUNT:
            return self.alert_count
        return 0

    def _reset_top(self):
        self.vrd_threshold = 0xFFFF
        self.alert_threshold = 0xFFFF
        self.epoch = 0
        self.rpt_drops = [0] * PORTS
        self.stale_reports = 0
        self.alert_drops = 0
        self.alert_count = 0
        self.queues = [[] for _ in range(PORTS)]
        self.rr = 0
        self.phase = self.timing.phase_reset
        self.grants = {}          # grant cycle -> (port, report)
        self.actions = {}         # grant cycle -> action computed at g+2
        for entry in self.watch:
            entry.written = False
        self.alert_queue = []
        self.core_ack = 0
        self.core_busy = 0
        # the request synchronizer is not reset: a pending request is served
        # in the first cycle out of reset

    @staticmethod
    def _saturate(value):
        return min(value + 1, COUNTER_MAX)

    def run(self):
        stim = self.stim
        timing = self.timing
        cycles = stim.cycles
        self.watch = [Entry() for _ in range(512)]
        self._reset_top()

        # outputs
        self.verdicts = []        # (sample edge, port, estimate, over, tag, slot edge)
        self.offered = []         # (edge, port, appended)
        self.occupancy = {}       # edge -> queue counts that its offers meet
        self.alerts = []          # dicts in append order
        self.alert_valid = {}     # sample edge -> 0/1
        self.takes = []           # (edge, alert index)
        self.landings = []        # dicts
        self.reads = {}           # transfer index -> value of its last read landing
        self.epoch_changes = []
        self.grant_log = []       # (cycle, port, entry)
        self.action_counts = {}
        self.engine_reset_edges = []
        self.top_reset_edges = []
        self.accepted = {}        # (edge, port) -> bool

        # histories by cycle (value after edge c)
        epoch_after = {0: 0}
        vrd_after = {0: 0xFFFF}
        alert_after = {0: 0xFFFF}

        pending_slots = {}        # slot edge -> [SlotResult or None] * 4
        engine_out = {}           # load edge -> [SlotResult or None] * 4
        last_engine_reset = -100

        # control crossing state
        ireq = 0
        cfg_state = "idle"
        cfg_copy = None
        ctl_ack = 0
        ack_sync = [0, 0]
        req_sync = [0, 0, 0]
        core_rdata = 0
        master_state = "idle"
        master_queue = list(range(len(stim.transfers)))
        master_current = None
        ctl_req = 0
        ctl_fields = None
        self.master_log = {}

        # event list in ps
        events = []
        period = stim.core_period_ps
        last_time = cycles * period
        for e in range(1, cycles + 1):
            events.append((e * period - period // 2, 0, e))
        j = 0
        while True:
            t = stim.cfg_phase_ps + j * CFG_PERIOD_PS
            if t > last_time:
                break
            events.append((t, 1, j))
            events.append((t + CFG_PERIOD_PS // 2, 2, j))
            j += 1
        events.sort()
        for a, b in zip(events, events[1:]):
            assert a[0] != b[0] or a[1] == b[1], "clock edges coincide"
        self.cfg_edges = j

        late = timing.reset_late
        sync_depth = 2 + timing.write_late

        for t, kind, index in events:
            if kind == 1:
                # cfg_clk rising edge
                jj = index
                in_reset = stim.cfg_pin(jj - 2) == 0
                new_ack_sync = [self.core_ack, ack_sync[0]]
                if in_reset:
                    cfg_state = "idle"
                    ireq = 0
                    ctl_ack = 0
                elif cfg_state == "idle":
                    if ctl_req:
                        cfg_state = "busy"
                        ireq = 1
                        cfg_copy = dict(ctl_fields)
                        cfg_copy["C"] = jj
                        self.master_log.setdefault(cfg_copy["index"], {}).setdefault("taken", []).append(jj)
                elif cfg_state == "busy":
                    if ack_sync[1]:
                        cfg_state = "ack"
                        ctl_ack = 1
                elif cfg_state == "ack":
                    if not ctl_req:
                        cfg_state = "release"
                        ireq = 0
                elif cfg_state == "release":
                    if not ack_sync[1]:
                        cfg_state = "idle"
                        ctl_ack = 0
                ack_sync = new_ack_sync
                continue

            if kind == 2:
                # master at the falling edge of cfg_clk
                jj = index
                if master_state == "wait_ack" and ctl_ack:
                    log = self.master_log.setdefault(master_current, {})
                    log["ack_seen"] = jj
                    log["rdata"] = core_rdata if ctl_fields["write"] == 0 else 0
                    ctl_req = 0
                    master_state = "wait_low"
                elif master_state == "wait_low" and not ctl_ack:
                    self.master_log[master_current]["low_seen"] = jj
                    master_state = "idle"
                    master_current = None
                if master_state == "idle" and master_queue:
                    index_next = master_queue[0]
                    transfer = stim.transfers[index_next]
                    if transfer["start"] <= jj:
                        master_queue.pop(0)
                        master_current = index_next
                        ctl_fields = dict(transfer)
                        ctl_fields["index"] = index_next
                        ctl_req = 1
                        master_state = "wait_ack"
                        self.master_log.setdefault(index_next, {})["raised"] = jj
                continue

            # core_clk rising edge e
            e = index
            top_reset = stim.core_pin(e - 3) == 0 or (late and stim.core_pin(e - 4) == 0)
            engine_reset = stim.core_pin(e - 6) == 0 or (late and stim.core_pin(e - 7) == 0)

            # engines: slot e
            if engine_reset:
                for engine in self.engines:
                    engine.reset()
                last_engine_reset = e
                self.engine_reset_edges.append(e)
                pending_slots.pop(e, None)
            else:
                slot_epoch = epoch_after.get(e - 5, 0)
                descs = stim.desc.get(e, [None] * PORTS)
                results = []
                for p in range(PORTS):
                    results.append(self.engines[p].slot(e, slot_epoch, descs[p]))
                    if descs[p] is not None:
                        self.accepted[(e, p)] = True
                pending_slots[e] = results
            for p in range(PORTS):
                if (e, p) not in self.accepted and e in stim.desc and stim.desc[e][p] is not None:
                    self.accepted[(e, p)] = False

            # engine output registers loaded at edge e hold slot e - 14
            slot_edge = e - 14
            results = pending_slots.pop(slot_edge, None)
            if results is not None and last_engine_reset < slot_edge + 1:
                threshold = vrd_after.get(slot_edge + 9, 0xFFFF)
                out = []
                for p, result in enumerate(results):
                    if result is None:
                        out.append(None)
                        continue
                    over = int(result.estimate > threshold)
                    self.verdicts.append((slot_edge + 16, p, result.estimate, over,
                                          result.tag, slot_edge))
                    if over and result.changed:
                        report = Report(p, result)
                        for fault in self.engines[p].fault:
                            if fault[0] == "rptbit":
                                report.estimate |= 1 << fault[1]
                        out.append(report)
                    else:
                        out.append(None)
                engine_out[e] = out
            engine_out.pop(e - 3, None)

            # top, decisions of cycle e - 1
            cycle = e - 1
            sample_valid = int(len(self.alert_queue) > 0)
            self.alert_valid[e] = sample_valid
            ready = stim.ready_at(e)
            take = sample_valid and ready

            # control core side: synchronizer samples ireq
            new_req_sync = [ireq] + req_sync[:-1]
            synced = req_sync[sync_depth - 1]

            if top_reset:
                if take:
                    self.takes.append((e, self.alert_queue[0]))
                self._reset_top()
                self.top_reset_edges.append(e)
                req_sync = new_req_sync
                epoch_after[e] = self.epoch
                vrd_after[e] = self.vrd_threshold
                alert_after[e] = self.alert_threshold
                continue

            old_epoch = self.epoch
            old_alert_threshold = self.alert_threshold
            alert_occupancy = len(self.alert_queue)

            # control access at W
            write_landing = None
            if not self.core_busy and synced and cfg_copy is not None:
                landing = dict(W=e, index=cfg_copy["index"], write=cfg_copy["write"],
                               addr=cfg_copy["addr"], wdata=cfg_copy["wdata"])
                landing["value_before"] = self._read_register(cfg_copy["addr"])
                self.landings.append(landing)
                core_rdata = landing["value_before"] if not cfg_copy["write"] else 0
                if not cfg_copy["write"]:
                    self.reads[cfg_copy["index"]] = landing["value_before"]
                self.core_busy = 1
                self.core_ack = 1
                if cfg_copy["write"]:
                    write_landing = landing
            elif self.core_busy and not synced:
                self.core_busy = 0
                self.core_ack = 0
            req_sync = new_req_sync

            # report queues: offers from engine outputs loaded at edge e - 1
            occupancy = [len(q) for q in self.queues]
            self.occupancy[e] = tuple(occupancy)
            offers = engine_out.get(e - 1, [None] * PORTS)
            appended = [None] * PORTS
            for p in range(PORTS):
                report = offers[p]
                if report is None:
                    continue
                count = occupancy[p]
                keep = count <= 6 or (count == 7 and (report.candidate or
                                                      ("no_candidate",) in self.fault))
                if keep:
                    appended[p] = report
                else:
                    self.rpt_drops[p] = self._saturate(self.rpt_drops[p])
                self.offered.append((e, p, keep, report.candidate, count, report.src))

            # arbitration in cycle e - 1
            in_flight = set()
            if ("no_inflight",) not in self.fault:
                for back in (2, 4, 6):
                    grant = self.grants.get(cycle - back)
                    if grant is not None:
                        in_flight.add(grant[1].entry)
            granted = None
            for step in range(PORTS):
                p = (self.rr + step) % PORTS
                if not self.queues[p]:
                    continue
                head = self.queues[p][0]
                if (head.entry >> 8) != self.phase or head.entry in in_flight:
                    continue
                granted = p
                break
            if granted is not None:
                report = self.queues[granted].pop(0)
                self.grants[cycle] = (granted, report)
                self.grant_log.append((cycle, granted, report.entry))
                self.rr = (granted + 1) % PORTS
            for p in range(PORTS):
                if appended[p] is not None:
                    self.queues[p].append(appended[p])
            self.grants.pop(cycle - 10, None)

            # register write at W
            epoch_changed = False
            if write_landing is not None:
                addr = write_landing["addr"]
                data = write_landing["wdata"]
                if addr == VRD_THRESHOLD:
                    self.vrd_threshold = data & 0xFFFF
                elif addr == ALERT_THRESHOLD:
                    self.alert_threshold = data & 0xFFFF
                elif addr == EPOCH:
                    new_epoch = data & 0xF
                    if new_epoch != self.epoch:
                        epoch_changed = True
                        self.epoch_changes.append((e, self.epoch, new_epoch))
                    self.epoch = new_epoch
            if epoch_changed:
                for entry in self.watch:
                    entry.written = False

            # watch pipeline: commit of grants at e - 8
            new_alert = None
            grant = self.grants.get(e - 8)
            action = self.actions.pop(e - 8, None)
            if grant is not None and action is not None:
                port, report = grant
                if report.epoch != old_epoch or report.epoch != action["epoch"]:
                    self.stale_reports = self._saturate(self.stale_reports)
                elif action["kind"] != "discard":
                    entry = self.watch[report.entry]
                    entry.key = report.src
                    entry.regs = action["regs"]
                    entry.resident = action["merged_estimate"]
                    entry.tag = old_epoch
                    entry.ports = action["ports"]
                    level = action["level"]
                    merged = action["merged_estimate"]
                    if merged >= old_alert_threshold and merged > level:
                        level = merged
                        new_alert = dict(src=report.src, estimate=merged,
                                         ports=action["ports"], epoch=report.epoch,
                                         append_edge=e, grant=e - 8, port=port)
                    entry.level = level
                    entry.written = not epoch_changed
            if new_alert is not None:
                if alert_occupancy < ALERT_DEPTH:
                    self.alert_count = self._saturate(self.alert_count)
                    new_alert["number"] = len(self.alerts)
                    self.alerts.append(new_alert)
                else:
                    self.alert_drops = self._saturate(self.alert_drops)
                    new_alert["dropped"] = True

            # watch pipeline: read and action of grants at e - 2
            grant = self.grants.get(e - 2)
            if grant is not None:
                port, report = grant
                entry = self.watch[report.entry]
                live = entry.written and entry.tag == self.epoch
                if ("watch_written", report.entry) in self.fault:
                    live = True
                if ("watch_tagonly",) in self.fault:
                    live = entry.tag == self.epoch and entry.ports != 0
                if not live:
                    kind = "install"
                elif entry.key == report.src:
                    kind = "merge"
                elif report.estimate > entry.resident:
                    kind = "install"
                else:
                    kind = "discard"
                if kind == "install":
                    regs = report.regs
                    level = 0
                    ports = 1 << port
                elif kind == "merge":
                    regs = tuple(max(a, b) for a, b in zip(entry.regs, report.regs))
                    level = entry.level
                    ports = entry.ports | (1 << port)
                else:
                    regs = entry.regs
                    level = entry.level
                    ports = entry.ports
                self.action_counts[kind] = self.action_counts.get(kind, 0) + 1
                if kind == "install" and live:
                    self.action_counts["replace"] = self.action_counts.get("replace", 0) + 1
                self.actions[e - 2] = dict(kind=kind, regs=regs, level=level, ports=ports,
                                           merged_estimate=estimate(regs), epoch=self.epoch)

            # alert queue
            if take:
                self.takes.append((e, self.alert_queue[0]))
                self.alert_queue.pop(0)
            if new_alert is not None and not new_alert.get("dropped"):
                self.alert_queue.append(new_alert["number"])

            self.phase ^= 1
            epoch_after[e] = self.epoch
            vrd_after[e] = self.vrd_threshold
            alert_after[e] = self.alert_threshold

        self.final_registers = {addr: self._read_register(addr) for addr in
                                (VRD_THRESHOLD, ALERT_THRESHOLD, EPOCH, RPT_DROPS,
                                 RPT_DROPS + 1, RPT_DROPS + 2, RPT_DROPS + 3,
                                 STALE_REPORTS, ALERT_DROPS, ALERT_COUNT)}
        self.epoch_after = epoch_after
        return self


def run(stim, timing=None, fault=()):
    return Top(stim, timing, fault=fault).run()
