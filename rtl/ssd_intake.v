// Intake at the west end of the engine: descriptor capture and hashing.
// IN registers the descriptor with its epoch, HA computes the row hashes and
// the first half of the element hash, and HB finishes the element hash and
// decodes the register index, the rank and each row's bank.
module ssd_intake #(
  parameter ROWS = 4
) (
  input                   core_clk,
  input                   reset,
  input                   desc_valid,
  input  [63:0]           desc_src,
  input  [127:0]          desc_dst,
  input  [15:0]           desc_tag,
  input  [3:0]            epoch,
  output reg              hb_valid,
  output reg [63:0]       hb_src,
  output reg [15:0]       hb_tag,
  output reg [3:0]        hb_epoch,
  output reg [8*ROWS-1:0] hb_buckets,
  output reg [4*ROWS-1:0] hb_banks,
  output reg [11:0]       hb_index,
  output reg [4:0]        hb_rank
);

  localparam [63:0] ROW_SEED = 64'h9E3779B97F4A7C15;

  function [5:0] leading_zeros;
    input [31:0] value;
    integer i;
    begin
      leading_zeros = 6'd32;
      for (i = 0; i < 32; i = i + 1) begin
        if (value[i])
          leading_zeros = 6'd31 - i[5:0];
      end
    end
  endfunction

  // IN
  reg         in_valid;
  reg [63:0]  in_src;
  reg [127:0] in_dst;
  reg [15:0]  in_tag;
  reg [3:0]   in_epoch;

  always @(posedge core_clk) begin
    if (reset)
      in_valid <= 1'b0;
    else
      in_valid <= desc_valid;
  end

  always @(posedge core_clk) begin
    if (desc_valid) begin
      in_src <= desc_src;
      in_dst <= desc_dst;
      in_tag <= desc_tag;
    end
  end

  // The epoch moves with every slot, valid or not.
  always @(posedge core_clk) begin
    in_epoch <= epoch;
  end

  // HA
  wire [8*ROWS-1:0] buckets;
  wire [39:0]       element;

  genvar r;
  generate
    for (r = 0; r < ROWS; r = r + 1) begin : row_hash
      ssd_bucket_hash #(
        .SEED (ROW_SEED + r)
      ) u_bucket_hash (
        .src    (in_src),
        .bucket (buckets[8*r +: 8])
      );
    end
  endgenerate

  ssd_element_hash u_element_hash (
    .core_clk (core_clk),
    .valid    (in_valid),
    .src      (in_src),
    .dst      (in_dst),
    .element  (element)
  );

  reg               ha_valid;
  reg [63:0]        ha_src;
  reg [15:0]        ha_tag;
  reg [3:0]         ha_epoch;
  reg [8*ROWS-1:0]  ha_buckets;

  always @(posedge core_clk) begin
    if (reset)
      ha_valid <= 1'b0;
    else
      ha_valid <= in_valid;
  end

  always @(posedge core_clk) begin
    if (in_valid) begin
      ha_src     <= in_src;
      ha_tag     <= in_tag;
      ha_buckets <= buckets;
    end
  end

  always @(posedge core_clk) begin
    ha_epoch <= in_epoch;
  end

  // HB: index k = (e[39:32] * 12) >> 8, rank q = min(31, 1 + clz(e[31:0]))
  wire [11:0] index_scaled = element[39:32] * 4'd12;
  wire [3:0]  index = index_scaled[11:8];
  wire [5:0]  zeros = leading_zeros(element[31:0]);
  wire [4:0]  rank = (zeros >= 6'd30) ? 5'd31 : zeros[4:0] + 5'd1;

  reg [11:0]       index_onehot;
  reg [4*ROWS-1:0] banks;
  integer i;

  always @(*) begin
    for (i = 0; i < 12; i = i + 1)
      index_onehot[i] = (index == i[3:0]);
    for (i = 0; i < 4 * ROWS; i = i + 1)
      banks[i] = (ha_buckets[8*(i/4)+6 +: 2] == i[1:0]);
  end

  always @(posedge core_clk) begin
    if (reset)
      hb_valid <= 1'b0;
    else
      hb_valid <= ha_valid;
  end

  always @(posedge core_clk) begin
    if (ha_valid) begin
      hb_src     <= ha_src;
      hb_tag     <= ha_tag;
      hb_buckets <= ha_buckets;
      hb_banks   <= banks;
      hb_index   <= index_onehot;
      hb_rank    <= rank;
    end
  end

  always @(posedge core_clk) begin
    hb_epoch <= ha_epoch;
  end

endmodule
