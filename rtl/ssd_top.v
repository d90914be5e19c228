// Queanbeyan-SSD top level.
// Four port engines feed their verdicts to output registers at the east edge
// and their reports to per-port queues. An arbiter hands one report a cycle
// to the watch table, which merges flagged sources across ports and queues
// alerts. The control port crosses from cfg_clk into the core registers.

module ssd_top (
  input          core_clk,
  input          core_rst_n,
  input          cfg_clk,
  input          cfg_rst_n,

  input          desc0_valid,
  input  [63:0]  desc0_src,
  input  [127:0] desc0_dst,
  input  [15:0]  desc0_tag,

  input          desc1_valid,
  input  [63:0]  desc1_src,
  input  [127:0] desc1_dst,
  input  [15:0]  desc1_tag,

  input          desc2_valid,
  input  [63:0]  desc2_src,
  input  [127:0] desc2_dst,
  input  [15:0]  desc2_tag,

  input          desc3_valid,
  input  [63:0]  desc3_src,
  input  [127:0] desc3_dst,
  input  [15:0]  desc3_tag,

  output         vrd0_valid,
  output [15:0]  vrd0_estimate,
  output         vrd0_over,
  output [15:0]  vrd0_tag,

  output         vrd1_valid,
  output [15:0]  vrd1_estimate,
  output         vrd1_over,
  output [15:0]  vrd1_tag,

  output         vrd2_valid,
  output [15:0]  vrd2_estimate,
  output         vrd2_over,
  output [15:0]  vrd2_tag,

  output         vrd3_valid,
  output [15:0]  vrd3_estimate,
  output         vrd3_over,
  output [15:0]  vrd3_tag,

  output         alert_valid,
  input          alert_ready,
  output [63:0]  alert_src,
  output [15:0]  alert_estimate,
  output [3:0]   alert_ports,
  output [3:0]   alert_epoch,

  input          ctl_req,
  input          ctl_write,
  input  [15:0]  ctl_addr,
  input  [31:0]  ctl_wdata,
  output         ctl_ack,
  output [31:0]  ctl_rdata,

  input          scan_en,
  input  [8:0]   scan_in,
  output [8:0]   scan_out
);

  genvar p;

  // core reset
  wire core_reset_synced;

  ssd_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_reset_synced)
  );

  reg top_rst_n;

  always @(posedge core_clk) begin
    top_rst_n <= core_reset_synced;
  end

  // control reset
  wire cfg_reset_synced;

  ssd_sync u_cfg_reset_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_reset_synced)
  );

  // control port
  wire        request;
  wire        access_write;
  wire [15:0] access_address;
  wire [31:0] access_data;
  wire        core_ack;
  wire [31:0] core_rdata;

  ssd_ctl_bridge u_ctl_bridge (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_reset_synced),
    .ctl_req        (ctl_req),
    .ctl_write      (ctl_write),
    .ctl_addr       (ctl_addr),
    .ctl_wdata      (ctl_wdata),
    .ctl_ack        (ctl_ack),
    .ctl_rdata      (ctl_rdata),
    .request        (request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata)
  );

  wire [15:0] vrd_threshold;
  wire [15:0] alert_threshold;
  wire [3:0]  epoch;
  wire        epoch_change;
  wire [3:0]  report_drop;
  wire        stale_event;
  wire        alert_push;
  wire        alert_drop;

  ssd_ctl_regs u_ctl_regs (
    .core_clk        (core_clk),
    .rst_n           (top_rst_n),
    .request         (request),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .vrd_threshold   (vrd_threshold),
    .alert_threshold (alert_threshold),
    .epoch           (epoch),
    .epoch_change    (epoch_change),
    .report_drop     (report_drop),
    .stale_event     (stale_event),
    .alert_accept    (alert_push),
    .alert_drop      (alert_drop)
  );

  // engine reset and settings, one register each beside every engine
  wire [3:0]  engine_rst_n;
  wire [63:0] engine_threshold;
  wire [15:0] engine_epoch;

  generate
    for (p = 0; p < 4; p = p + 1) begin : g_settings
      ssd_engine_settings u_settings (
        .core_clk         (core_clk),
        .top_rst_n        (top_rst_n),
        .vrd_threshold    (vrd_threshold),
        .epoch            (epoch),
        .engine_rst_n     (engine_rst_n[p]),
        .engine_threshold (engine_threshold[16*p +: 16]),
        .engine_epoch     (engine_epoch[4*p +: 4])
      );
    end
  endgenerate

  // engines
  wire [3:0]   engine_vrd_valid;
  wire [63:0]  engine_vrd_estimate;
  wire [3:0]   engine_vrd_over;
  wire [63:0]  engine_vrd_tag;
  wire [3:0]   rpt_valid;
  wire [255:0] rpt_src;
  wire [239:0] rpt_regs;
  wire [63:0]  rpt_estimate;
  wire [15:0]  rpt_epoch;
  wire [3:0]   rpt_candidate;
  wire [39:0]  scan_link;

  assign scan_link[7:0] = scan_in[7:0];

  ssd_engine u_engine0 (
    .core_clk      (core_clk),
    .rst_n         (engine_rst_n[0]),
    .desc_valid    (desc0_valid),
    .desc_src      (desc0_src),
    .desc_dst      (desc0_dst),
    .desc_tag      (desc0_tag),
    .vrd_valid     (engine_vrd_valid[0]),
    .vrd_estimate  (engine_vrd_estimate[15:0]),
    .vrd_over      (engine_vrd_over[0]),
    .vrd_tag       (engine_vrd_tag[15:0]),
    .rpt_valid     (rpt_valid[0]),
    .rpt_src       (rpt_src[63:0]),
    .rpt_regs      (rpt_regs[59:0]),
    .rpt_estimate  (rpt_estimate[15:0]),
    .rpt_epoch     (rpt_epoch[3:0]),
    .rpt_candidate (rpt_candidate[0]),
    .threshold     (engine_threshold[15:0]),
    .epoch         (engine_epoch[3:0]),
    .scan_en       (scan_en),
    .scan_in       (scan_link[7:0]),
    .scan_out      (scan_link[15:8])
  );

  ssd_engine u_engine1 (
    .core_clk      (core_clk),
    .rst_n         (engine_rst_n[1]),
    .desc_valid    (desc1_valid),
    .desc_src      (desc1_src),
    .desc_dst      (desc1_dst),
    .desc_tag      (desc1_tag),
    .vrd_valid     (engine_vrd_valid[1]),
    .vrd_estimate  (engine_vrd_estimate[31:16]),
    .vrd_over      (engine_vrd_over[1]),
    .vrd_tag       (engine_vrd_tag[31:16]),
    .rpt_valid     (rpt_valid[1]),
    .rpt_src       (rpt_src[127:64]),
    .rpt_regs      (rpt_regs[119:60]),
    .rpt_estimate  (rpt_estimate[31:16]),
    .rpt_epoch     (rpt_epoch[7:4]),
    .rpt_candidate (rpt_candidate[1]),
    .threshold     (engine_threshold[31:16]),
    .epoch         (engine_epoch[7:4]),
    .scan_en       (scan_en),
    .scan_in       (scan_link[15:8]),
    .scan_out      (scan_link[23:16])
  );

  ssd_engine u_engine2 (
    .core_clk      (core_clk),
    .rst_n         (engine_rst_n[2]),
    .desc_valid    (desc2_valid),
    .desc_src      (desc2_src),
    .desc_dst      (desc2_dst),
    .desc_tag      (desc2_tag),
    .vrd_valid     (engine_vrd_valid[2]),
    .vrd_estimate  (engine_vrd_estimate[47:32]),
    .vrd_over      (engine_vrd_over[2]),
    .vrd_tag       (engine_vrd_tag[47:32]),
    .rpt_valid     (rpt_valid[2]),
    .rpt_src       (rpt_src[191:128]),
    .rpt_regs      (rpt_regs[179:120]),
    .rpt_estimate  (rpt_estimate[47:32]),
    .rpt_epoch     (rpt_epoch[11:8]),
    .rpt_candidate (rpt_candidate[2]),
    .threshold     (engine_threshold[47:32]),
    .epoch         (engine_epoch[11:8]),
    .scan_en       (scan_en),
    .scan_in       (scan_link[23:16]),
    .scan_out      (scan_link[31:24])
  );

  ssd_engine u_engine3 (
    .core_clk      (core_clk),
    .rst_n         (engine_rst_n[3]),
    .desc_valid    (desc3_valid),
    .desc_src      (desc3_src),
    .desc_dst      (desc3_dst),
    .desc_tag      (desc3_tag),
    .vrd_valid     (engine_vrd_valid[3]),
    .vrd_estimate  (engine_vrd_estimate[63:48]),
    .vrd_over      (engine_vrd_over[3]),
    .vrd_tag       (engine_vrd_tag[63:48]),
    .rpt_valid     (rpt_valid[3]),
    .rpt_src       (rpt_src[255:192]),
    .rpt_regs      (rpt_regs[239:180]),
    .rpt_estimate  (rpt_estimate[63:48]),
    .rpt_epoch     (rpt_epoch[15:12]),
    .rpt_candidate (rpt_candidate[3]),
    .threshold     (engine_threshold[63:48]),
    .epoch         (engine_epoch[15:12]),
    .scan_en       (scan_en),
    .scan_in       (scan_link[31:24]),
    .scan_out      (scan_link[39:32])
  );

  assign scan_out[7:0] = scan_link[39:32];
  assign scan_out[8] = 1'b0;

  // verdict output registers
  // The valid bit follows the engine every cycle and needs no reset.
  reg [3:0]  vrd_valid_out;
  reg [63:0] vrd_estimate_out;
  reg [3:0]  vrd_over_out;
  reg [63:0] vrd_tag_out;

  generate
    for (p = 0; p < 4; p = p + 1) begin : g_verdict
      always @(posedge core_clk) begin
        vrd_valid_out[p] <= engine_vrd_valid[p];
      end

      always @(posedge core_clk) begin
        if (engine_vrd_valid[p]) begin
          vrd_estimate_out[16*p +: 16] <= engine_vrd_estimate[16*p +: 16];
          vrd_over_out[p] <= engine_vrd_over[p];
          vrd_tag_out[16*p +: 16] <= engine_vrd_tag[16*p +: 16];
        end
      end
    end
  endgenerate

  assign vrd0_valid = vrd_valid_out[0];
  assign vrd0_estimate = vrd_estimate_out[15:0];
  assign vrd0_over = vrd_over_out[0];
  assign vrd0_tag = vrd_tag_out[15:0];

  assign vrd1_valid = vrd_valid_out[1];
  assign vrd1_estimate = vrd_estimate_out[31:16];
  assign vrd1_over = vrd_over_out[1];
  assign vrd1_tag = vrd_tag_out[31:16];

  assign vrd2_valid = vrd_valid_out[2];
  assign vrd2_estimate = vrd_estimate_out[47:32];
  assign vrd2_over = vrd_over_out[2];
  assign vrd2_tag = vrd_tag_out[47:32];

  assign vrd3_valid = vrd_valid_out[3];
  assign vrd3_estimate = vrd_estimate_out[63:48];
  assign vrd3_over = vrd_over_out[3];
  assign vrd3_tag = vrd_tag_out[63:48];

  // report queues
  wire [3:0]   head_valid;
  wire [35:0]  head_entry;
  wire [575:0] head_report;
  wire [3:0]   pop;

  generate
    for (p = 0; p < 4; p = p + 1) begin : g_report
      ssd_report_queue u_report_queue (
        .core_clk      (core_clk),
        .rst_n         (top_rst_n),
        .rpt_valid     (rpt_valid[p]),
        .rpt_src       (rpt_src[64*p +: 64]),
        .rpt_regs      (rpt_regs[60*p +: 60]),
        .rpt_estimate  (rpt_estimate[16*p +: 16]),
        .rpt_epoch     (rpt_epoch[4*p +: 4]),
        .rpt_candidate (rpt_candidate[p]),
        .pop           (pop[p]),
        .head_valid    (head_valid[p]),
        .head_entry    (head_entry[9*p +: 9]),
        .head_report   (head_report[144*p +: 144]),
        .drop          (report_drop[p])
      );
    end
  endgenerate

  // arbiter
  wire         grant_valid;
  wire [1:0]   grant_port;
  wire [8:0]   grant_entry;
  wire [143:0] grant_report;
  wire [2:0]   busy_valid;
  wire [23:0]  busy_address;

  ssd_arbiter u_arbiter (
    .core_clk     (core_clk),
    .rst_n        (top_rst_n),
    .head_valid   (head_valid),
    .head_entry   (head_entry),
    .head_report  (head_report),
    .pop          (pop),
    .busy_valid   (busy_valid),
    .busy_address (busy_address),
    .grant_valid  (grant_valid),
    .grant_port   (grant_port),
    .grant_entry  (grant_entry),
    .grant_report (grant_report)
  );

  // watch table
  wire        alert_room;
  wire [87:0] alert_data;

  ssd_watch_table u_watch_table (
    .core_clk        (core_clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .grant_valid     (grant_valid),
    .grant_port      (grant_port),
    .grant_entry     (grant_entry),
    .grant_report    (grant_report),
    .busy_valid      (busy_valid),
    .busy_address    (busy_address),
    .epoch           (epoch),
    .epoch_change    (epoch_change),
    .alert_threshold (alert_threshold),
    .alert_room      (alert_room),
    .alert_push      (alert_push),
    .alert_data      (alert_data),
    .stale_event     (stale_event),
    .alert_drop      (alert_drop)
  );

  // alert queue
  wire [3:0]  alert_count;
  wire [87:0] alert_head;

  assign alert_room = (alert_count != 4'd8);

  ssd_queue #(
    .WIDTH (88)
  ) u_alert_queue (
    .core_clk   (core_clk),
    .rst_n      (top_rst_n),
    .push       (alert_push),
    .push_data  (alert_data),
    .pop        (alert_valid && alert_ready),
    .count      (alert_count),
    .head_valid (alert_valid),
    .head_data  (alert_head)
  );

  assign alert_src = alert_head[63:0];
  assign alert_estimate = alert_head[79:64];
  assign alert_ports = alert_head[83:80];
  assign alert_epoch = alert_head[87:84];

endmodule
