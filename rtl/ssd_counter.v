// 32-bit event counter that stops at all ones

module ssd_counter (
  input             core_clk,
  input             rst_n,
  input             increment,
  output reg [31:0] count
);

  wire saturated = &count;

  always @(posedge core_clk) begin
    if (!rst_n)
      count <= 32'd0;
    else if (increment && !saturated)
      count <= count + 32'd1;
  end

endmodule
