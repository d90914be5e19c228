// Reset and settings registers beside one engine's east edge.
// Each engine has its own copy, and the module is kept as its own level so
// that synthesis does not merge the four copies into one.

(* keep_hierarchy *)
module ssd_engine_settings (
  input             core_clk,
  input             top_rst_n,
  input      [15:0] vrd_threshold,
  input      [3:0]  epoch,
  output reg        engine_rst_n,
  output reg [15:0] engine_threshold,
  output reg [3:0]  engine_epoch
);

  always @(posedge core_clk) begin
    engine_rst_n <= top_rst_n;
    engine_threshold <= vrd_threshold;
    engine_epoch <= epoch;
  end

endmodule
