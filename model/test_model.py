"""Unit tests of the reference model (python3 -m unittest discover -s model)."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ssd_model as m


def h3_by_bits(seed, inputs, width, x):
    acc = 0
    s = seed
    for i in range(inputs):
        s = m.xorshift_step(s)
        if x >> i & 1:
            acc ^= s >> (64 - width)
    return acc


class Estimator(unittest.TestCase):

    def test_examples(self):
        self.assertEqual(m.estimate((0,) * 12), 0)
        self.assertEqual(m.estimate((1,) + (0,) * 11), 1)
        self.assertEqual(m.estimate((3,) * 12), 64)
        self.assertEqual(m.estimate((10,) * 12), 8266)
        self.assertEqual(m.estimate((31,) * 12), 65535)

    def test_reciprocal_table(self):
        self.assertEqual(m.RECIPROCAL[0], 6344600)
        self.assertEqual(m.RECIPROCAL[128], 4232483)
        self.assertEqual(m.RECIPROCAL[255], 3181603)
        self.assertTrue(all(t < 1 << 23 for t in m.RECIPROCAL))

    def test_linear_counting(self):
        # with R at most 30 and zeros present, only the count of zeros matters
        for zeros in range(1, 12):
            regs = (0,) * zeros + (1,) * (12 - zeros)
            self.assertEqual(m.estimate(regs), m.LINEAR_COUNT[zeros])

    def test_switch_from_linear_counting(self):
        # the estimate drops where the last zero register goes
        self.assertEqual(m.estimate((0,) + (1,) * 11), 30)
        self.assertEqual(m.estimate((1,) * 12), 16)

    def test_monotonic_without_zeros(self):
        regs = [1] * 12
        last = m.estimate(regs)
        for step in range(12 * 30):
            regs[step % 12] = min(31, regs[step % 12] + 1)
            value = m.estimate(regs)
            self.assertGreaterEqual(value, last)
            last = value

    def test_counted_estimate(self):
        regs = (2,) * 12
        self.assertEqual(m.counted_estimate(regs, []), m.estimate(regs))
        # register 9 at 2 no longer counted
        self.assertEqual(m.counted_estimate(regs, [("eqbit", 0, 9, 2, 4)]),
                         m.estimate_from_sum(11 << 29, 0))
        # a register wrongly counted at 23 carries into the fraction
        carry = (9, 18, 19, 20, 21, 22, 24, 24, 31, 31, 31, 31)
        self.assertEqual(m.estimate(carry), 49567)
        self.assertEqual(m.counted_estimate(carry, [("eqnot", 0, 6, 23)]), 49374)


class Hashes(unittest.TestCase):

    def test_table_form_equals_bit_form(self):
        samples = [1, 0x8000000000000000, 0x0123456789ABCDEF, m.MASK64]
        for x in samples:
            for r in range(m.ROWS):
                self.assertEqual(m.row_hash(r, x),
                                 h3_by_bits((m.ROW_SEED + r) & m.MASK64, 64, 8, x))
            self.assertEqual(m.watch_hash(x), h3_by_bits(m.WATCH_SEED, 64, 9, x))
            dst = x * 0x9E3779B97F4A7C15 & ((1 << 128) - 1)
            self.assertEqual(m.element_hash(x, dst),
                             h3_by_bits(m.ELEMENT_SEED, 192, 40, (dst << 64) | x))

    def test_fixed_values(self):
        # first xorshift state from the row 0 seed, and hashes of single bits
        self.assertEqual(m.xorshift_step(1), 0x0000000040822041)
        self.assertEqual(m.row_hash(0, 1), m.ROW_MATRIX[0][0])
        self.assertEqual(m.row_hash(0, 1), 0xDC)
        self.assertEqual(m.element_hash(1, 0), 0x9443EC755D)
        self.assertEqual(m.watch_hash(1), 0x5B)
        self.assertEqual(m.row_hash(3, 0), 0)

    def test_index_and_rank(self):
        self.assertEqual(m.register_index(0xFF << 32), 11)
        self.assertEqual(m.register_index(0), 0)
        self.assertEqual(m.rank(0), 31)
        self.assertEqual(m.rank(0x80000000), 1)
        self.assertEqual(m.rank(1), 31)
        self.assertEqual(m.rank(0x00010000), 16)


class EngineSemantics(unittest.TestCase):

    def test_first_descriptor_is_candidate_and_change(self):
        engine = m.Engine()
        result = engine.slot(0, 0, (5, 7, 1))
        self.assertTrue(result.changed)
        self.assertEqual(result.candidate, 1)
        self.assertEqual(result.estimate, 1)

    def test_repeat_changes_nothing(self):
        engine = m.Engine()
        first = engine.slot(0, 0, (5, 7, 1))
        again = engine.slot(1, 0, (5, 7, 2))
        self.assertFalse(again.changed)
        self.assertEqual(again.estimate, first.estimate)

    def test_epoch_change_clears(self):
        engine = m.Engine()
        for n in range(20):
            engine.slot(n, 3, (5, n, n))
        fresh = m.Engine().slot(0, 4, (5, 99, 0))
        self.assertEqual(engine.slot(20, 4, (5, 99, 0)).estimate, fresh.estimate)

    def test_sixteen_epoch_changes_clear(self):
        engine = m.Engine()
        for n in range(20):
            engine.slot(n, 0, (5, n, n))
        n = 20
        for epoch in list(range(1, 16)) + [0]:
            engine.slot(n, epoch, None)
            n += 1
        self.assertEqual(engine.slot(n, 0, (5, 99, 0)).estimate, 1)
        broken = m.Engine(fault=[("tagonly",)])
        for k in range(20):
            broken.slot(k, 0, (5, k, k))
        for k, epoch in enumerate(list(range(1, 16)) + [0]):
            broken.slot(20 + k, epoch, None)
        self.assertGreater(broken.slot(40, 0, (5, 99, 0)).estimate, 1)

    def test_idle_slots_carry_epoch(self):
        engine = m.Engine()
        engine.slot(0, 1, (5, 1, 0))
        engine.slot(1, 2, None)
        engine.slot(2, 1, None)
        self.assertEqual(engine.slot(3, 1, (5, 2, 0)).estimate, 1)

    def test_spread_out_equals_back_to_back(self):
        descs = [(11, d, d) for d in range(40)]
        dense = m.engine_reference([(0, d) for d in descs])
        sparse_slots = []
        for d in descs:
            sparse_slots += [(0, d), (0, None), (0, None), (0, None), (0, None)]
        sparse = [r for r in m.engine_reference(sparse_slots) if r is not None]
        self.assertEqual([r.estimate for r in dense], [r.estimate for r in sparse])

    def test_report_candidate_bit(self):
        # a high-rank element of another source holds the candidate, so a
        # later change by our source reports with candidate 0
        engine = m.Engine(rows=1)
        src = 77
        other = next(k for k in range(1, 1 << 16) if k != src and m.row_hash(0, k) == m.row_hash(0, src))
        high = next(d for d in range(1 << 22) if m.rank(m.element_hash(other, d)) >= 16)
        k_high = m.register_index(m.element_hash(other, high))
        low = next(d for d in range(1 << 16)
                   if m.register_index(m.element_hash(src, d)) != k_high
                   and m.rank(m.element_hash(src, d)) < 16)
        self.assertEqual(engine.slot(0, 0, (other, high, 0)).candidate, 1)
        result = engine.slot(1, 0, (src, low, 1))
        self.assertTrue(result.changed)
        self.assertEqual(result.candidate, 0)

    def test_lost_key_write(self):
        # Under the fault a key write is lost when the slot before wrote
        # nothing to its bank, and a later change that keeps the candidate
        # shows it in the candidate bit.
        src = 77
        bank = m.row_hash(0, src) >> 6
        first = next(d for d in range(1 << 16) if m.rank(m.element_hash(src, d)) >= 3)
        k_first = m.register_index(m.element_hash(src, first))
        second = next(d for d in range(1 << 16)
                      if m.register_index(m.element_hash(src, d)) != k_first
                      and m.rank(m.element_hash(src, d)) <= m.rank(m.element_hash(src, first)))
        neighbour = next(k for k in range(1, 1 << 16) if m.row_hash(0, k) >> 6 == bank
                         and m.row_hash(0, k) != m.row_hash(0, src))

        def candidate(fault, lead, distance):
            engine = m.Engine(rows=1, fault=fault)
            if lead:
                engine.slot(0, 0, (neighbour, 1, 0))
            engine.slot(1, 0, (src, first, 1))
            result = engine.slot(1 + distance, 0, (src, second, 2))
            self.assertTrue(result.changed)
            return result.candidate

        lost = [("keylost", 0, bank)]
        self.assertEqual(candidate((), False, 4), 1)
        self.assertEqual(candidate(lost, False, 4), 0)
        self.assertEqual(candidate(lost, False, 3), 1)
        self.assertEqual(candidate(lost, True, 4), 1)
        self.assertEqual(candidate([("keylost", 0, bank ^ 1)], False, 4), 1)

    def test_forwarded_key_bit(self):
        # The fault hits only the key taken from the word in flight at its
        # own distance.
        src = 77 & ~(1 << 62)
        first = next(d for d in range(1 << 16) if m.rank(m.element_hash(src, d)) >= 3)
        k_first = m.register_index(m.element_hash(src, first))
        second = next(d for d in range(1 << 16)
                      if m.register_index(m.element_hash(src, d)) != k_first
                      and m.rank(m.element_hash(src, d)) <= m.rank(m.element_hash(src, first)))

        def candidate(fault, distance):
            engine = m.Engine(rows=1, fault=fault)
            engine.slot(0, 0, (src, first, 0))
            return engine.slot(distance, 0, (src, second, 1)).candidate

        self.assertEqual(candidate((), 2), 1)
        self.assertEqual(candidate([("keyfwd", 0, 2, 62)], 2), 0)
        self.assertEqual(candidate([("keyfwd", 0, 2, 62)], 3), 1)
        self.assertEqual(candidate([("keyfwd", 0, 3, 62)], 3), 0)


class TopTiming(unittest.TestCase):
    period_ps = m.CORE_PERIOD_PS

    def power_up(self, cycles):
        stim = m.Stimulus(cycles, core_period_ps=self.period_ps)
        stim.core_reset = [(1, 0), (20, 1)]
        stim.cfg_reset = [(0, 0), (4, 1)]
        return stim

    def test_verdict_latency(self):
        stim = self.power_up(200)
        stim.add_desc(26, 2, 5, 7, 0x1234)
        stim.add_desc(25, 1, 5, 7, 0x4321)
        top = m.run(stim)
        self.assertEqual([(v[0], v[1], v[4]) for v in top.verdicts], [(42, 2, 0x1234)])
        self.assertEqual(top.accepted[(25, 1)], False)

    def test_register_write_timing(self):
        stim = self.power_up(400)
        stim.add_transfer(6, 1, m.VRD_THRESHOLD, 0)
        top = m.run(stim)
        landing = top.landings[0]
        taken = top.master_log[0]["taken"][0]
        period = self.period_ps
        first_core_edge = next(e for e in range(1, 400)
                               if period * e - period // 2 > stim.cfg_phase_ps + 10000 * taken)
        self.assertEqual(landing["W"], first_core_edge + 2)
        log = top.master_log[0]
        self.assertEqual(log["ack_seen"] - log["raised"], 4)
        self.assertEqual(log["low_seen"] - log["ack_seen"], 4)

    def test_threshold_boundary(self):
        stim = self.power_up(400)
        stim.add_transfer(6, 1, m.VRD_THRESHOLD, 0)
        w = m.run(stim).landings[0]["W"]
        stim.add_desc(w - 10, 0, 5, 7, 1)
        stim.add_desc(w - 9, 1, 5, 7, 2)
        over = {v[1]: v[3] for v in m.run(stim).verdicts}
        self.assertEqual(over, {0: 0, 1: 1})

    def test_single_report_alert_timing(self):
        stim = self.power_up(500)
        stim.add_transfer(6, 1, m.VRD_THRESHOLD, 0)
        stim.add_transfer(14, 1, m.ALERT_THRESHOLD, 1)
        top = m.run(stim)
        w = top.landings[-1]["W"]
        slot = w + 10
        stim.add_desc(slot, 3, 5, 7, 9)
        top = m.run(stim)
        # report offered at slot+15, granted at slot+15 or slot+16 by phase,
        # alert appended 8 edges after the grant
        cycle, port, entry = top.grant_log[0]
        self.assertIn(cycle, (slot + 15, slot + 16))
        self.assertEqual(top.alerts[0]["append_edge"], cycle + 8)
        self.assertEqual(top.alerts[0]["ports"], 1 << 3)
        self.assertEqual(top.final_registers[m.ALERT_COUNT], 1)


class GradeTiming(TopTiming):
    """The same runs with core_clk at the 1.5 GHz grade's 666 ps."""
    period_ps = 666

    def test_clock_edges(self):
        # At 666 ps every core edge is on an odd picosecond and every cfg_clk
        # edge on an even one, so no two meet; at 667 ps some do.
        self.assertEqual(m.run(self.power_up(7000)).cfg_edges, 466)
        stim = self.power_up(7000)
        stim.core_period_ps = 667
        with self.assertRaisesRegex(AssertionError, "clock edges coincide"):
            m.run(stim)

    def test_period_in_the_events(self):
        # the landing of a write moves with the core period, since the
        # handshake is counted in cfg_clk edges
        release = m.Stimulus(400)
        grade = m.Stimulus(400, core_period_ps=self.period_ps)
        for stim in (release, grade):
            stim.core_reset = [(1, 0), (20, 1)]
            stim.cfg_reset = [(0, 0), (4, 1)]
            stim.add_transfer(6, 1, m.VRD_THRESHOLD, 0)
        self.assertEqual(release.core_period_ps, 714)
        self.assertGreater(m.run(grade).landings[0]["W"], m.run(release).landings[0]["W"])


class GeneratorTiming(unittest.TestCase):
    """The case generator's clock arithmetic at the release's and the grade's period."""

    def setUp(self):
        import gen_cases
        self.gen = gen_cases
        self.saved = gen_cases.CORE_PERIOD_PS

    def tearDown(self):
        self.gen.CORE_PERIOD_PS = self.saved

    def test_edges(self):
        for period, first, after_cfg_4 in ((714, 357, 60), (666, 333, 65)):
            self.gen.CORE_PERIOD_PS = period
            self.assertEqual(self.gen.core_time(1), first)
            self.assertEqual(self.gen.core_edge_after_time(self.gen.cfg_time(4)), after_cfg_4)
            edge = self.gen.core_edge_after_time(self.gen.cfg_time(4))
            self.assertEqual(self.gen.cfg_edge_after(edge - 1), 4)

    def test_header_names_the_period(self):
        self.gen.CORE_PERIOD_PS = 714
        self.assertNotIn("--core-period-ps", self.gen.header())
        self.gen.CORE_PERIOD_PS = 666
        self.assertIn("--core-period-ps 666", self.gen.header())

    def test_odd_period_refused(self):
        self.gen.check_period(666)
        with self.assertRaises(SystemExit):
            self.gen.check_period(667)


if __name__ == "__main__":
    unittest.main()
