// Report queue of one port.
// Holds up to 8 reports from the engine at the east edge of its band and
// offers the oldest to the arbiter. With 7 reports held, only a report whose
// source is its min row's candidate is taken, and with 8 every report is
// dropped. The watch entry is hashed on the way in, so the arbiter gets it
// from a flop.

module ssd_report_queue (
  input          core_clk,
  input          rst_n,

  // engine side
  input          rpt_valid,
  input  [63:0]  rpt_src,
  input  [59:0]  rpt_regs,
  input  [15:0]  rpt_estimate,
  input  [3:0]   rpt_epoch,
  input          rpt_candidate,

  // arbiter side
  input          pop,
  output         head_valid,
  output [8:0]   head_entry,
  output [143:0] head_report,

  output         drop
);

  wire [3:0] count;
  wire [8:0] entry;

  ssd_watch_hash u_watch_hash (
    .source (rpt_src),
    .entry  (entry)
  );

  // accept rule
  wire room   = (count <= 4'd6);
  wire last   = (count == 4'd7);
  wire accept = rpt_valid && (room || (last && rpt_candidate));

  assign drop = rpt_valid && !accept;

  ssd_queue #(
    .WIDTH (153)
  ) u_queue (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .push       (accept),
    .push_data  ({entry, rpt_epoch, rpt_estimate, rpt_regs, rpt_src}),
    .pop        (pop),
    .count      (count),
    .head_valid (head_valid),
    .head_data  ({head_entry, head_report})
  );

endmodule
