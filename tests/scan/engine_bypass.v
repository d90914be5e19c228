// Stand-in for the engine in the top-only shift run: its chains are wires
module ssd_engine (
  input          desc_valid,
  input  [63:0]  desc_src,
  input  [127:0] desc_dst,
  input  [15:0]  desc_tag,
  output         vrd_valid,
  output [15:0]  vrd_estimate,
  output         vrd_over,
  output [15:0]  vrd_tag,
  output         rpt_valid,
  output [63:0]  rpt_src,
  output [59:0]  rpt_regs,
  output [15:0]  rpt_estimate,
  output [3:0]   rpt_epoch,
  output         rpt_candidate,
  input  [15:0]  threshold,
  input  [3:0]   epoch,
  input          rst_n,
  input          core_clk,
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  assign vrd_valid = 1'b0;
  assign vrd_estimate = 16'd0;
  assign vrd_over = 1'b0;
  assign vrd_tag = 16'd0;
  assign rpt_valid = 1'b0;
  assign rpt_src = 64'd0;
  assign rpt_regs = 60'd0;
  assign rpt_estimate = 16'd0;
  assign rpt_epoch = 4'd0;
  assign rpt_candidate = 1'b0;
  assign scan_out = scan_in;

endmodule
