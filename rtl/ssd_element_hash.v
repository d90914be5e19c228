// H3 element hash of source and destination, split over two cycles.
// The first cycle registers the XOR of each output bit over each 64-bit
// chunk of the input (source, low and high destination), and the second
// combines the three partial results. The matrix is the same in every row
// and every engine to let register sets from different ports merge.
module ssd_element_hash (
  input         core_clk,
  input         valid,
  input  [63:0] src,
  input  [127:0] dst,
  output [39:0] element
);

  localparam [63:0] SEED = 64'hD1B54A32D192ED03;

  // Column j lists the input bits that feed element bit j. Input bits 0 to
  // 63 are the source and 64 to 191 the destination.
  function [40*192-1:0] columns;
    input [63:0] seed;
    reg   [63:0] state;
    integer i;
    integer j;
    begin
      state = seed;
      columns = {40*192{1'b0}};
      for (i = 0; i < 192; i = i + 1) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        for (j = 0; j < 40; j = j + 1)
          columns[j*192+i] = state[24+j];
      end
    end
  endfunction

  localparam [40*192-1:0] MATRIX = columns(SEED);

  wire [191:0] key = {dst, src};
  reg  [3*40-1:0] partial;

  integer j;
  integer c;

  // HA: one partial XOR per output bit and input chunk
  always @(posedge core_clk) begin
    if (valid) begin
      for (j = 0; j < 40; j = j + 1) begin
        for (c = 0; c < 3; c = c + 1)
          partial[c*40+j] <= ^(key[c*64 +: 64] & MATRIX[j*192 + c*64 +: 64]);
      end
    end
  end

  // HB: combine the chunks
  assign element = partial[39:0] ^ partial[79:40] ^ partial[119:80];

endmodule
