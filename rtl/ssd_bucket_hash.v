// H3 bucket hash of the source key for one sketch row
module ssd_bucket_hash #(
  parameter [63:0] SEED = 64'h9E3779B97F4A7C15
) (
  input  [63:0] src,
  output [7:0]  bucket
);

  // Column j of the matrix lists the source bits that feed bucket bit j.
  // Matrix row i is the top 8 bits of the xorshift state after i+1 steps.
  function [8*64-1:0] columns;
    input [63:0] seed;
    reg   [63:0] state;
    integer i;
    integer j;
    begin
      state = seed;
      columns = {8*64{1'b0}};
      for (i = 0; i < 64; i = i + 1) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        for (j = 0; j < 8; j = j + 1)
          columns[j*64+i] = state[56+j];
      end
    end
  endfunction

  localparam [8*64-1:0] MATRIX = columns(SEED);

  genvar j;
  generate
    for (j = 0; j < 8; j = j + 1) begin : bit_xor
      assign bucket[j] = ^(src & MATRIX[j*64 +: 64]);
    end
  endgenerate

endmodule
