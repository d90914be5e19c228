// H3 hash of the source key to a 9-bit watch table entry.
// The matrix rows come from the xorshift sequence of the watch seed and are
// turned into one 64-bit column mask per output bit at elaboration.

module ssd_watch_hash (
  input  [63:0] source,
  output [8:0]  entry
);

  localparam [63:0] SEED  = 64'hA0761D6478BD642F;
  localparam        WIDTH = 9;

  // Row i is the top WIDTH bits of the state after i+1 steps, so column j
  // collects bit 64-WIDTH+j of every state.
  function [63:0] column_mask;
    input integer column;
    reg [63:0] state;
    integer i;
    begin
      state = SEED;
      column_mask = 64'd0;
      for (i = 0; i < 64; i = i + 1) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        column_mask[i] = state[64 - WIDTH + column];
      end
    end
  endfunction

  genvar j;
  generate
    for (j = 0; j < WIDTH; j = j + 1) begin : g_column
      localparam [63:0] MASK = column_mask(j);
      assign entry[j] = ^(source & MASK);
    end
  endgenerate

endmodule
