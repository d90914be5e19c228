// Four-state check that no control output of ssd_top or its engines is unknown after reset
`timescale 1ns/1ps

module reset_x_tb;

  localparam int PORTS = 4;
  localparam real CORE_HALF = 0.357;
  localparam real CFG_HALF = 5.0;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int MAX_REPORTS = 20;

  // Core edges are counted from 1. The core reset is low from time 0, so it
  // falls before edge M = 1 and rises between edges K - 1 and K.
  localparam int M = 1;
  localparam int K = M + CORE_RESET_CYCLES;

  // First edge at which each output must be known (interface specification,
  // Resets), counting the synchronizer's extra cycle.
  localparam int VERDICT_KNOWN = M + 9;
  localparam int ALERT_KNOWN = K + 4;
  localparam int FIRST_ACCEPT = K + 7;

  // +check_from=N moves every output's first checked edge to N
  int check_from;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // +core_half_ns=T sets core_clk's half period, for a speed grade
  real core_half;
  initial begin
    if (!$value$plusargs("core_half_ns=%f", core_half))
      core_half = CORE_HALF;
    forever #(core_half) core_clk = ~core_clk;
  end
  initial begin
    #1.3;
    forever #(CFG_HALF) cfg_clk = ~cfg_clk;
  end

  // Data inputs are unknown whenever their valid or request is low.
  logic         desc_valid [PORTS];
  logic [63:0]  desc_src [PORTS];
  logic [127:0] desc_dst [PORTS];
  logic [15:0]  desc_tag [PORTS];
  wire          vrd_valid [PORTS];
  wire [15:0]   vrd_estimate [PORTS];
  wire          vrd_over [PORTS];
  wire [15:0]   vrd_tag [PORTS];
  wire          alert_valid;
  logic         alert_ready = 1'b1;
  wire [63:0]   alert_src;
  wire [15:0]   alert_estimate;
  wire [3:0]    alert_ports;
  wire [3:0]    alert_epoch;
  logic         ctl_req = 1'b0;
  logic         ctl_write = 1'bx;
  logic [15:0]  ctl_addr = 'x;
  logic [31:0]  ctl_wdata = 'x;
  wire          ctl_ack;
  wire [31:0]   ctl_rdata;
  wire [8:0]    scan_out;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      desc_valid[p] = 1'b0;
      desc_src[p] = 'x;
      desc_dst[p] = 'x;
      desc_tag[p] = 'x;
    end
  end

  ssd_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (1'b0),
    .scan_in        (9'bx),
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

  // engine outputs
  wire [PORTS-1:0] engine_vrd_valid = {dut.u_engine3.vrd_valid, dut.u_engine2.vrd_valid,
                                       dut.u_engine1.vrd_valid, dut.u_engine0.vrd_valid};
  wire [PORTS-1:0] engine_rpt_valid = {dut.u_engine3.rpt_valid, dut.u_engine2.rpt_valid,
                                       dut.u_engine1.rpt_valid, dut.u_engine0.rpt_valid};
  wire [33*PORTS-1:0] engine_vrd_data = {
    dut.u_engine3.vrd_estimate, dut.u_engine3.vrd_over, dut.u_engine3.vrd_tag,
    dut.u_engine2.vrd_estimate, dut.u_engine2.vrd_over, dut.u_engine2.vrd_tag,
    dut.u_engine1.vrd_estimate, dut.u_engine1.vrd_over, dut.u_engine1.vrd_tag,
    dut.u_engine0.vrd_estimate, dut.u_engine0.vrd_over, dut.u_engine0.vrd_tag};
  wire [159:0] engine_rpt_data [PORTS];
  assign engine_rpt_data[0] = {dut.u_engine0.rpt_src, dut.u_engine0.rpt_regs, dut.u_engine0.rpt_estimate,
                               dut.u_engine0.rpt_epoch, dut.u_engine0.rpt_candidate, 15'd0};
  assign engine_rpt_data[1] = {dut.u_engine1.rpt_src, dut.u_engine1.rpt_regs, dut.u_engine1.rpt_estimate,
                               dut.u_engine1.rpt_epoch, dut.u_engine1.rpt_candidate, 15'd0};
  assign engine_rpt_data[2] = {dut.u_engine2.rpt_src, dut.u_engine2.rpt_regs, dut.u_engine2.rpt_estimate,
                               dut.u_engine2.rpt_epoch, dut.u_engine2.rpt_candidate, 15'd0};
  assign engine_rpt_data[3] = {dut.u_engine3.rpt_src, dut.u_engine3.rpt_regs, dut.u_engine3.rpt_estimate,
                               dut.u_engine3.rpt_epoch, dut.u_engine3.rpt_candidate, 15'd0};

  int errors = 0;
  int core_edge = 0;
  int cfg_edge = 0;
  int cfg_release_edge = 0;
  int verdicts = 0;
  int reports = 0;
  int alerts = 0;
  int acks = 0;

  task automatic unknown(string name, int edge_number, string clock_name);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("%s unknown at %s edge %0d (time %.3f ns)", name, clock_name, edge_number, $realtime);
  endtask

  function automatic int first_edge(int spec_edge);
    return check_from > 0 ? check_from : spec_edge;
  endfunction

  // core-side outputs, read just before each rising edge
  always @(negedge core_clk) begin
    int sampled;
    sampled = core_edge + 1;
    if (sampled >= first_edge(VERDICT_KNOWN)) begin
      for (int p = 0; p < PORTS; p++) begin
        if ($isunknown(vrd_valid[p]))
          unknown($sformatf("vrd%0d_valid", p), sampled, "core_clk");
        else if (vrd_valid[p] && $isunknown({vrd_estimate[p], vrd_over[p], vrd_tag[p]}))
          unknown($sformatf("vrd%0d data with valid", p), sampled, "core_clk");
        if ($isunknown(engine_vrd_valid[p]))
          unknown($sformatf("u_engine%0d vrd_valid", p), sampled, "core_clk");
        else if (engine_vrd_valid[p] && $isunknown(engine_vrd_data[33*p +: 33]))
          unknown($sformatf("u_engine%0d verdict data with valid", p), sampled, "core_clk");
        if ($isunknown(engine_rpt_valid[p]))
          unknown($sformatf("u_engine%0d rpt_valid", p), sampled, "core_clk");
        else if (engine_rpt_valid[p] && $isunknown(engine_rpt_data[p]))
          unknown($sformatf("u_engine%0d report data with valid", p), sampled, "core_clk");
        if (vrd_valid[p] === 1'b1)
          verdicts++;
        if (engine_rpt_valid[p] === 1'b1)
          reports++;
      end
    end
    if (sampled >= first_edge(ALERT_KNOWN)) begin
      if ($isunknown(alert_valid))
        unknown("alert_valid", sampled, "core_clk");
      else if (alert_valid && $isunknown({alert_src, alert_estimate, alert_ports, alert_epoch}))
        unknown("alert data with valid", sampled, "core_clk");
      if ($isunknown(scan_out))
        unknown("scan_out", sampled, "core_clk");
      if (alert_valid === 1'b1)
        alerts++;
    end
  end

  always @(posedge core_clk) core_edge++;

  // control side, read just before each rising cfg_clk edge
  always @(negedge cfg_clk) begin
    int sampled;
    sampled = cfg_edge + 1;
    if (sampled >= first_edge(cfg_release_edge > 0 ? cfg_release_edge : 1 << 30)) begin
      if ($isunknown(ctl_ack))
        unknown("ctl_ack", sampled, "cfg_clk");
      else if (ctl_ack && $isunknown(ctl_rdata))
        unknown("ctl_rdata with ctl_ack", sampled, "cfg_clk");
      if (ctl_ack === 1'b1)
        acks++;
    end
  end

  always @(posedge cfg_clk) cfg_edge++;

  // four-phase register access, driven on falling cfg_clk edges
  task automatic register_access(bit write, logic [15:0] address, logic [31:0] data);
    @(negedge cfg_clk);
    ctl_write = write;
    ctl_addr = address;
    ctl_wdata = data;
    ctl_req = 1'b1;
    for (int wait_cycles = 0; ctl_ack !== 1'b1; wait_cycles++) begin
      if (wait_cycles == 16) begin
        errors++;
        $display("no ctl_ack for the access to 0x%04h", address);
        break;
      end
      @(negedge cfg_clk);
    end
    ctl_req = 1'b0;
    ctl_write = 1'bx;
    ctl_addr = 'x;
    ctl_wdata = 'x;
    for (int wait_cycles = 0; ctl_ack !== 1'b0; wait_cycles++) begin
      if (wait_cycles == 16) begin
        errors++;
        $display("ctl_ack stays up after the access to 0x%04h", address);
        break;
      end
      @(negedge cfg_clk);
    end
  endtask

  // resets at their minimum lengths
  initial begin
    if (!$value$plusargs("check_from=%d", check_from))
      check_from = 0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_release_edge = cfg_edge + 1;
  end

  // A burst of descriptors from the first accepting edge, then thresholds
  // of 0 so that later verdicts are over and reports and alerts flow.
  initial begin
    wait (core_edge == FIRST_ACCEPT - 1);
    for (int cycle = 0; cycle < 48; cycle++) begin
      @(negedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        desc_valid[p] = 1'b1;
        desc_src[p] = 64'h0A00_0000_0000_0000 | (cycle % 3);
        desc_dst[p] = {$urandom, $urandom, $urandom, $urandom};
        desc_tag[p] = 16'(cycle);
      end
    end
    @(negedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      desc_valid[p] = 1'b0;
      desc_src[p] = 'x;
      desc_dst[p] = 'x;
      desc_tag[p] = 'x;
    end
  end

  initial begin
    wait (cfg_release_edge > 0);
    repeat (3) @(posedge cfg_clk);
    register_access(1'b1, 16'h0000, 32'h0000_0000);
    register_access(1'b1, 16'h0001, 32'h0000_0000);
    register_access(1'b0, 16'h0000, 'x);

    for (int cycle = 0; cycle < 64; cycle++) begin
      @(negedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        desc_valid[p] = 1'b1;
        desc_src[p] = 64'h0B00_0000_0000_0000 | p;
        desc_dst[p] = {$urandom, $urandom, $urandom, $urandom};
        desc_tag[p] = 16'(cycle);
      end
    end
    @(negedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      desc_valid[p] = 1'b0;
      desc_src[p] = 'x;
      desc_dst[p] = 'x;
      desc_tag[p] = 'x;
    end
    repeat (64) @(posedge core_clk);
    register_access(1'b0, 16'h0016, 'x);
    repeat (2) @(posedge cfg_clk);

    $display("core reset low for %0d core_clk cycles, control reset for %0d cfg_clk cycles",
             CORE_RESET_CYCLES, CFG_RESET_CYCLES);
    $display("checked from core edge %0d (verdicts, reports) and %0d (alerts), cfg_clk edge %0d (ctl_ack), to core edge %0d",
             first_edge(VERDICT_KNOWN), first_edge(ALERT_KNOWN), first_edge(cfg_release_edge), core_edge);
    $display("%0d verdicts, %0d engine reports, %0d alert cycles and %0d ctl_ack cycles seen",
             verdicts, reports, alerts, acks);
    if (verdicts == 0 || reports == 0 || alerts == 0 || acks == 0) begin
      errors++;
      $display("a control output never rose, so its check proves little");
    end
    if (errors != 0) begin
      $error("%0d unknown control outputs", errors);
      $display("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
