// Pipeline delay line, each stage loaded when the stage before it is valid
module ssd_delay #(
  parameter WIDTH = 1,
  parameter DEPTH = 1
) (
  input                    core_clk,
  input  [DEPTH-1:0]       enable,
  input  [WIDTH-1:0]       data_in,
  output [WIDTH-1:0]       data_out
);

  reg [WIDTH*DEPTH-1:0] stages;
  integer i;

  always @(posedge core_clk) begin
    if (enable[0])
      stages[WIDTH-1:0] <= data_in;
    for (i = 1; i < DEPTH; i = i + 1) begin
      if (enable[i])
        stages[i*WIDTH +: WIDTH] <= stages[(i-1)*WIDTH +: WIDTH];
    end
  end

  assign data_out = stages[WIDTH*DEPTH-1 -: WIDTH];

endmodule
