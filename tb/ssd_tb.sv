// Self-checking testbench of ssd_top, driven by the cases in tests/cases
`timescale 1ns/1ps

module ssd_tb;

  localparam int PORTS = 4;
  localparam int MAX_DESC = 16384;
  localparam int MAX_ALERT = 2048;
  localparam int MAX_WORDS = 2048;
  localparam int MAX_CTL = 256;
  localparam int MAX_RESET = 64;
  localparam int MAX_ERRORS = 10;
  localparam int CTL_TIMEOUT = 64;

  // clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  // descriptor and verdict ports
  logic desc_valid [PORTS];
  logic [63:0] desc_src [PORTS];
  logic [127:0] desc_dst [PORTS];
  logic [15:0] desc_tag [PORTS];
  wire vrd_valid [PORTS];
  wire [15:0] vrd_estimate [PORTS];
  wire vrd_over [PORTS];
  wire [15:0] vrd_tag [PORTS];

  // alert port
  wire alert_valid;
  logic alert_ready = 1'b0;
  wire [63:0] alert_src;
  wire [15:0] alert_estimate;
  wire [3:0] alert_ports;
  wire [3:0] alert_epoch;

  // control port
  logic ctl_req = 1'b0;
  logic ctl_write = 1'b0;
  logic [15:0] ctl_addr = '0;
  logic [31:0] ctl_wdata = '0;
  wire ctl_ack;
  wire [31:0] ctl_rdata;

  ssd_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .desc0_valid    (desc_valid[0]),
    .desc0_src      (desc_src[0]),
    .desc0_dst      (desc_dst[0]),
    .desc0_tag      (desc_tag[0]),
    .desc1_valid    (desc_valid[1]),
    .desc1_src      (desc_src[1]),
    .desc1_dst      (desc_dst[1]),
    .desc1_tag      (desc_tag[1]),
    .desc2_valid    (desc_valid[2]),
    .desc2_src      (desc_src[2]),
    .desc2_dst      (desc_dst[2]),
    .desc2_tag      (desc_tag[2]),
    .desc3_valid    (desc_valid[3]),
    .desc3_src      (desc_src[3]),
    .desc3_dst      (desc_dst[3]),
    .desc3_tag      (desc_tag[3]),
    .vrd0_valid     (vrd_valid[0]),
    .vrd0_estimate  (vrd_estimate[0]),
    .vrd0_over      (vrd_over[0]),
    .vrd0_tag       (vrd_tag[0]),
    .vrd1_valid     (vrd_valid[1]),
    .vrd1_estimate  (vrd_estimate[1]),
    .vrd1_over      (vrd_over[1]),
    .vrd1_tag       (vrd_tag[1]),
    .vrd2_valid     (vrd_valid[2]),
    .vrd2_estimate  (vrd_estimate[2]),
    .vrd2_over      (vrd_over[2]),
    .vrd2_tag       (vrd_tag[2]),
    .vrd3_valid     (vrd_valid[3]),
    .vrd3_estimate  (vrd_estimate[3]),
    .vrd3_over      (vrd_over[3]),
    .vrd3_tag       (vrd_tag[3]),
    .alert_valid    (alert_valid),
    .alert_ready    (alert_ready),
    .alert_src      (alert_src),
    .alert_estimate (alert_estimate),
    .alert_ports    (alert_ports),
    .alert_epoch    (alert_epoch),
    .ctl_req        (ctl_req),
    .ctl_write      (ctl_write),
    .ctl_addr       (ctl_addr),
    .ctl_wdata      (ctl_wdata),
    .ctl_ack        (ctl_ack),
    .ctl_rdata      (ctl_rdata)
  );

  // case files
  string test_name;
  string folder;
  logic [31:0] config_mem [0:15];
  logic [243:0] desc_mem [0:MAX_DESC-1];
  logic [103:0] verdict_mem [0:MAX_DESC-1];
  logic [119:0] alert_mem [0:MAX_ALERT-1];
  logic [31:0] valid_mem [0:MAX_WORDS-1];
  logic [31:0] ready_mem [0:MAX_WORDS-1];
  logic [119:0] ctl_mem [0:MAX_CTL-1];
  logic [39:0] reset_mem [0:MAX_RESET-1];

  int cycles;
  int period_ps;
  int cfg_phase_ps;
  int desc_count;
  int verdict_count;
  int alert_count;
  int ctl_count;
  int reset_count;
  int check_from;
  int load_figures;
  int window_first;
  int window_last;
  real period_ns;

  int errors = 0;
  bit finished = 1'b0;

  task automatic fail(input string text);
    if (finished && errors >= MAX_ERRORS)
      return;
    errors++;
    $display("ERROR: %s", text);
    if (errors >= MAX_ERRORS) begin
      $display("ERROR: too many errors, run stopped");
      finish_run();
    end
  endtask

  // edge counters: core_edges is the number of core_clk rising edges so far
  int core_edges = 0;
  int cfg_edges = 0;
  always @(posedge core_clk) core_edges <= core_edges + 1;
  always @(posedge cfg_clk) cfg_edges <= cfg_edges + 1;

  // start-up
  initial begin : start_up
    for (int p = 0; p < PORTS; p++) begin
      desc_valid[p] = 1'b0;
      desc_src[p] = '0;
      desc_dst[p] = '0;
      desc_tag[p] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test=NAME given");
      $display("BENCH FAIL");
      $finish(0);
      disable start_up;
    end
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    folder = {folder, "/", test_name, "/"};
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("ERROR: no +period_ns given");
      $display("BENCH FAIL");
      $finish(0);
      disable start_up;
    end

    for (int i = 0; i < 16; i++)
      config_mem[i] = 'x;
    $readmemh({folder, "config.hex"}, config_mem);
    if (config_mem[0] !== 32'h55d00001) begin
      $display("ERROR: %sconfig.hex is missing or of another format", folder);
      $display("BENCH FAIL");
      $finish(0);
      disable start_up;
    end
    cycles = config_mem[1];
    period_ps = config_mem[2];
    cfg_phase_ps = config_mem[3];
    desc_count = config_mem[4];
    verdict_count = config_mem[5];
    alert_count = config_mem[6];
    ctl_count = config_mem[7];
    reset_count = config_mem[8];
    check_from = config_mem[9];
    load_figures = config_mem[10];
    window_first = config_mem[11];
    window_last = config_mem[12];
    if (desc_count > MAX_DESC || verdict_count > MAX_DESC || alert_count > MAX_ALERT ||
        ctl_count > MAX_CTL || reset_count > MAX_RESET || cycles / 32 + 1 > MAX_WORDS) begin
      $display("ERROR: case %s is larger than the bench's tables", test_name);
      $display("BENCH FAIL");
      $finish(0);
      disable start_up;
    end
    if ($rtoi(period_ns * 1000.0 + 0.5) != period_ps) begin
      $display("ERROR: case %s is generated for a %0d ps core clock, +period_ns gives %f ns",
               test_name, period_ps, period_ns);
      $display("BENCH FAIL");
      $finish(0);
      disable start_up;
    end
    $readmemh({folder, "desc.hex"}, desc_mem);
    $readmemh({folder, "verdict.hex"}, verdict_mem);
    $readmemh({folder, "alert.hex"}, alert_mem);
    $readmemh({folder, "avalid.hex"}, valid_mem);
    $readmemh({folder, "ready.hex"}, ready_mem);
    $readmemh({folder, "ctl.hex"}, ctl_mem);
    $readmemh({folder, "reset.hex"}, reset_mem);
    $display("run %s: %0d core cycles, %0d descriptors, %0d verdicts, %0d alerts, %0d transfers",
             test_name, cycles, desc_count, verdict_count, alert_count, ctl_count);

    fork
      forever begin
        #(period_ns / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(cfg_phase_ps / 1000.0);
        forever begin
          cfg_clk = 1'b1;
          #5.0;
          cfg_clk = 1'b0;
          #5.0;
        end
      end
    join_none
  end

  // watchdog
  initial begin
    #1.0;
    #((cycles + 2000) * period_ns);
    $display("ERROR: watchdog expired at core edge %0d", core_edges);
    $display("BENCH FAIL");
    $finish(0);
  end

  // descriptors
  int desc_next = 0;
  int sent_edge [PORTS][65536];
  initial begin
    for (int p = 0; p < PORTS; p++)
      for (int t = 0; t < 65536; t++)
        sent_edge[p][t] = -1;
  end

  task automatic drive_descriptors(input int edge_number);
    for (int p = 0; p < PORTS; p++)
      desc_valid[p] = 1'b0;
    while (desc_next < desc_count && int'(desc_mem[desc_next][243:212]) == edge_number) begin
      automatic int p = desc_mem[desc_next][211:208];
      automatic logic [15:0] tag = desc_mem[desc_next][207:192];
      desc_valid[p] = 1'b1;
      desc_tag[p] = tag;
      desc_src[p] = desc_mem[desc_next][191:128];
      desc_dst[p] = desc_mem[desc_next][127:0];
      sent_edge[p][tag] = edge_number;
      desc_next++;
    end
  endtask

  // verdicts
  int verdict_next = 0;
  bit seen [PORTS];
  logic [15:0] last_estimate [PORTS];
  logic last_over [PORTS];
  logic [15:0] last_tag [PORTS];
  bit alive [256][2];
  int verdicts_seen [PORTS];
  int window_verdicts [PORTS];
  int latency_min = 1 << 30;
  int latency_max = -1;
  int port_latency_min [PORTS];
  int port_latency_max [PORTS];
  initial begin
    for (int g = 0; g < 256; g++) begin
      alive[g][0] = 1'b1;
      alive[g][1] = 1'b1;
    end
    for (int p = 0; p < PORTS; p++) begin
      seen[p] = 1'b0;
      verdicts_seen[p] = 0;
      window_verdicts[p] = 0;
      port_latency_min[p] = 1 << 30;
      port_latency_max[p] = -1;
    end
  end

  task automatic check_verdicts(input int edge_number);
    logic [103:0] expected [PORTS];
    bit present [PORTS];
    for (int p = 0; p < PORTS; p++)
      present[p] = 1'b0;
    while (verdict_next < verdict_count && int'(verdict_mem[verdict_next][103:72]) == edge_number) begin
      automatic int p = verdict_mem[verdict_next][71:68];
      expected[p] = verdict_mem[verdict_next];
      present[p] = 1'b1;
      verdict_next++;
    end
    if (edge_number < check_from)
      return;
    for (int p = 0; p < PORTS; p++) begin
      automatic logic valid = vrd_valid[p];
      if (valid === 1'b1) begin
        automatic int tag = vrd_tag[p];
        if (sent_edge[p][tag] < 0)
          fail($sformatf("edge %0d port %0d: verdict with tag %h that was never sent",
                         edge_number, p, vrd_tag[p]));
        else begin
          automatic int latency = edge_number - sent_edge[p][tag];
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (latency < port_latency_min[p]) port_latency_min[p] = latency;
          if (latency > port_latency_max[p]) port_latency_max[p] = latency;
        end
        verdicts_seen[p]++;
        if (load_figures != 0 && edge_number >= window_first && edge_number <= window_last)
          window_verdicts[p]++;
      end
      if (present[p]) begin
        automatic int group = expected[p][67:60];
        automatic bit optional = expected[p][56];
        automatic logic [15:0] tag = expected[p][55:40];
        automatic logic [15:0] estimate0 = expected[p][39:24];
        automatic logic over0 = expected[p][20];
        automatic logic [15:0] estimate1 = expected[p][19:4];
        automatic logic over1 = expected[p][0];
        if (valid === 1'b1) begin
          if (vrd_tag[p] !== tag)
            fail($sformatf("edge %0d port %0d: verdict tag %h, expected %h",
                           edge_number, p, vrd_tag[p], tag));
          else begin
            if (vrd_estimate[p] !== estimate0 || vrd_over[p] !== over0)
              alive[group][0] = 1'b0;
            if (vrd_estimate[p] !== estimate1 || vrd_over[p] !== over1)
              alive[group][1] = 1'b0;
            if (!alive[group][0] && !alive[group][1])
              fail($sformatf("edge %0d port %0d tag %h: estimate %0d over %b, expected %0d over %b%s",
                             edge_number, p, tag, vrd_estimate[p], vrd_over[p], estimate0, over0,
                             (estimate0 != estimate1 || over0 != over1) ?
                             $sformatf(" (or %0d over %b if the write landed a cycle later)",
                                       estimate1, over1) : ""));
          end
        end else if (valid !== 1'b0 || !optional)
          fail($sformatf("edge %0d port %0d: verdict for tag %h missing (valid %b)",
                         edge_number, p, tag, valid));
      end else if (valid !== 1'b0)
        fail($sformatf("edge %0d port %0d: valid %b with no verdict due (tag %h)",
                       edge_number, p, valid, vrd_tag[p]));
      if (valid === 1'b0 && seen[p]) begin
        if (vrd_estimate[p] !== last_estimate[p] || vrd_over[p] !== last_over[p] ||
            vrd_tag[p] !== last_tag[p])
          fail($sformatf("edge %0d port %0d: verdict fields changed while valid is 0",
                         edge_number, p));
      end
      if (valid === 1'b1) begin
        seen[p] = 1'b1;
        last_estimate[p] = vrd_estimate[p];
        last_over[p] = vrd_over[p];
        last_tag[p] = vrd_tag[p];
      end
    end
  endtask

  // alerts
  int alert_next = 0;

  task automatic check_alerts(input int edge_number, input logic ready);
    automatic logic expected_valid = valid_mem[edge_number / 32][edge_number % 32];
    if (edge_number < check_from)
      return;
    if (alert_valid !== expected_valid)
      fail($sformatf("edge %0d: alert_valid %b, expected %b", edge_number, alert_valid,
                     expected_valid));
    if (alert_valid === 1'b1 && ready === 1'b1) begin
      if (alert_next >= alert_count)
        fail($sformatf("edge %0d: alert taken beyond the %0d expected", edge_number,
                       alert_count));
      else begin
        automatic logic [119:0] expected = alert_mem[alert_next];
        if (int'(expected[119:88]) != edge_number || alert_src !== expected[87:24] ||
            alert_estimate !== expected[23:8] || alert_ports !== expected[7:4] ||
            alert_epoch !== expected[3:0])
          fail($sformatf("edge %0d: alert %0d is src %h estimate %0d ports %b epoch %0d, expected src %h estimate %0d ports %b epoch %0d at edge %0d",
                         edge_number, alert_next, alert_src, alert_estimate, alert_ports,
                         alert_epoch, expected[87:24], expected[23:8], expected[7:4],
                         expected[3:0], expected[119:88]));
        alert_next++;
      end
    end
  endtask

  // resets
  task automatic drive_resets(input bit cfg_domain, input int edge_number);
    for (int i = 0; i < reset_count; i++)
      if (reset_mem[i][36] == cfg_domain && int'(reset_mem[i][31:0]) == edge_number) begin
        if (cfg_domain)
          cfg_rst_n = reset_mem[i][32];
        else
          core_rst_n = reset_mem[i][32];
      end
  endtask

  // core side: outputs are sampled and inputs driven at the falling edge
  // before the rising edge that samples them
  always @(negedge core_clk) begin
    automatic int edge_number = core_edges + 1;
    automatic logic ready = ready_mem[edge_number / 32][edge_number % 32];
    if (!finished) begin
      check_verdicts(edge_number);
      check_alerts(edge_number, ready);
      alert_ready = ready;
      drive_descriptors(edge_number);
      drive_resets(1'b0, edge_number);
      if (edge_number >= cycles)
        finish_run();
    end
  end

  // control master, at the falling edge of cfg_clk
  typedef enum {MASTER_IDLE, MASTER_WAIT_ACK, MASTER_WAIT_LOW} master_state_t;
  master_state_t master_state = MASTER_IDLE;
  int ctl_next = 0;
  int ctl_done = 0;
  int raised_at;
  int ack_at;
  logic [119:0] current;

  always @(negedge cfg_clk) begin
    automatic int negedge_number = cfg_edges - 1;
    if (!finished) begin
      drive_resets(1'b1, negedge_number + 1);
      case (master_state)
        MASTER_WAIT_ACK: begin
          automatic bit timed = current[81];
          if (ctl_ack === 1'b1) begin
            if (timed && negedge_number - raised_at != 4)
              fail($sformatf("transfer %0d: ctl_ack rose %0d cfg_clk cycles after the request, expected 4",
                             ctl_next - 1, negedge_number - raised_at));
            if (current[82] && ctl_rdata !== current[31:0])
              fail($sformatf("transfer %0d: read of %h returned %h, expected %h", ctl_next - 1,
                             current[79:64], ctl_rdata, current[31:0]));
            if (current[80] && timed && ctl_rdata !== 32'h0)
              fail($sformatf("transfer %0d: ctl_rdata %h after a write, expected 0",
                             ctl_next - 1, ctl_rdata));
            ctl_req = 1'b0;
            ack_at = negedge_number;
            master_state = MASTER_WAIT_LOW;
          end else if ((timed && negedge_number - raised_at >= 4) ||
                       negedge_number - raised_at > CTL_TIMEOUT) begin
            fail($sformatf("transfer %0d: no ctl_ack %0d cfg_clk cycles after the request (ack %b)",
                           ctl_next - 1, negedge_number - raised_at, ctl_ack));
            current[81] = 1'b0;
            if (negedge_number - raised_at > CTL_TIMEOUT)
              finish_run();
          end
        end
        MASTER_WAIT_LOW: begin
          automatic bit timed = current[81];
          if (ctl_ack === 1'b0) begin
            if (timed && negedge_number - ack_at != 4)
              fail($sformatf("transfer %0d: ctl_ack fell %0d cfg_clk cycles after the request fell, expected 4",
                             ctl_next - 1, negedge_number - ack_at));
            ctl_done++;
            master_state = MASTER_IDLE;
          end else if ((timed && negedge_number - ack_at >= 4) ||
                       negedge_number - ack_at > CTL_TIMEOUT) begin
            fail($sformatf("transfer %0d: ctl_ack still %b %0d cfg_clk cycles after the request fell",
                           ctl_next - 1, ctl_ack, negedge_number - ack_at));
            current[81] = 1'b0;
            if (negedge_number - ack_at > CTL_TIMEOUT)
              finish_run();
          end
        end
        default: ;
      endcase
      if (master_state == MASTER_IDLE && ctl_next < ctl_count &&
          int'(ctl_mem[ctl_next][119:88]) <= negedge_number) begin
        current = ctl_mem[ctl_next];
        ctl_write = ctl_mem[ctl_next][80];
        ctl_addr = ctl_mem[ctl_next][79:64];
        ctl_wdata = ctl_mem[ctl_next][63:32];
        ctl_req = 1'b1;
        raised_at = negedge_number;
        ctl_next++;
        master_state = MASTER_WAIT_ACK;
      end
    end
  end

  // end of run
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors < MAX_ERRORS) begin
      if (verdict_next != verdict_count)
        fail($sformatf("%0d of %0d verdict lines checked", verdict_next, verdict_count));
      if (alert_next != alert_count)
        fail($sformatf("%0d of %0d alerts taken", alert_next, alert_count));
      if (ctl_done != ctl_count)
        fail($sformatf("%0d of %0d control transfers completed", ctl_done, ctl_count));
      for (int p = 0; p < PORTS; p++)
        if (verdicts_seen[p] == 0)
          fail($sformatf("port %0d: no verdict seen, latency not measured", p));
      for (int p = 0; p < PORTS; p++)
        if (port_latency_min[p] != latency_max || port_latency_max[p] != latency_max)
          fail($sformatf("port %0d: latency %0d to %0d cycles, other ports up to %0d",
                         p, port_latency_min[p], port_latency_max[p], latency_max));
      if (latency_max > 16)
        fail($sformatf("latency %0d cycles exceeds 16", latency_max));
      for (int g = 0; g < 256; g++)
        if (!alive[g][0] && alive[g][1])
          $display("note: group %0d matched the outcome of a write landing one cycle late", g);
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    if (load_figures != 0) begin
      automatic int slowest = 1 << 30;
      for (int p = 0; p < PORTS; p++)
        if (window_verdicts[p] < slowest)
          slowest = window_verdicts[p];
      $display("FIGURE throughput_per_kcycle %0d",
               slowest * 1000 / (window_last - window_first + 1));
    end
    $display("run %s: %0d errors", test_name, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

endmodule
