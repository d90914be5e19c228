// HyperLogLog estimate of twelve 5-bit registers in four stages.
// EA counts the registers at each value and EB forms the 35-bit sum of
// 2^(31-M[j]). EC normalises the sum and decodes from its leading one the
// right shift and whether the result saturates or falls to linear counting,
// so that ED only reads the reciprocal table and selects.
module ssd_hll_estimator (
  input             core_clk,
  input             valid,
  input      [59:0] regs,
  output reg [15:0] estimate
);

  // T[f] = floor(97 * 2^25 / (513 + 2f)), the reciprocal of 1.f (f 8 bits)
  function [256*23-1:0] reciprocal_table;
    input integer unused;
    reg [63:0] quotient;
    integer f;
    begin
      reciprocal_table = {256*23{1'b0}};
      for (f = 0; f < 256; f = f + 1) begin
        quotient = (64'd97 << 25) / (64'd513 + 2 * f);
        reciprocal_table[f*23 +: 23] = quotient[22:0];
      end
    end
  endfunction

  localparam [256*23-1:0] RECIPROCAL = reciprocal_table(0);

  // Fractions at which R = T[f] >> (p - 15) saturates for p = 21, or is 30
  // or less for p = 32. T[f] lies between 2^21 and 2^23, so every smaller p
  // saturates, every larger one is low, and no other p is either.
  function [255:0] fraction_mask;
    input integer right_shift;
    input         saturates;
    reg [22:0] scaled;
    integer f;
    begin
      for (f = 0; f < 256; f = f + 1) begin
        scaled = RECIPROCAL[f*23 +: 23] >> right_shift;
        fraction_mask[f] = saturates ? (scaled > 23'd65535) : (scaled <= 23'd30);
      end
    end
  endfunction

  localparam [255:0] SATURATES_AT_21 = fraction_mask(6, 1'b1);
  localparam [255:0] LOW_AT_32       = fraction_mask(17, 1'b0);

  // LC[V] = round(12 ln(12 / V))
  function [4:0] linear_count;
    input [3:0] empty;
    begin
      case (empty)
        4'd1:    linear_count = 5'd30;
        4'd2:    linear_count = 5'd22;
        4'd3:    linear_count = 5'd17;
        4'd4:    linear_count = 5'd13;
        4'd5:    linear_count = 5'd11;
        4'd6:    linear_count = 5'd8;
        4'd7:    linear_count = 5'd6;
        4'd8:    linear_count = 5'd5;
        4'd9:    linear_count = 5'd3;
        4'd10:   linear_count = 5'd2;
        4'd11:   linear_count = 5'd1;
        default: linear_count = 5'd0;
      endcase
    end
  endfunction

  // balanced adder tree, to keep EA short
  function [3:0] count_value;
    input [59:0] values;
    input [4:0]  value;
    reg   [11:0] equal;
    reg   [3:0]  low_half;
    reg   [3:0]  high_half;
    integer j;
    begin
      for (j = 0; j < 12; j = j + 1)
        equal[j] = (values[5*j +: 5] == value);
      low_half = ({3'd0, equal[0]} + {3'd0, equal[1]} + {3'd0, equal[2]}) + ({3'd0, equal[3]} + {3'd0, equal[4]} + {3'd0, equal[5]});
      high_half = ({3'd0, equal[6]} + {3'd0, equal[7]} + {3'd0, equal[8]}) + ({3'd0, equal[9]} + {3'd0, equal[10]} + {3'd0, equal[11]});
      count_value = low_half + high_half;
    end
  endfunction

  // Stage valids only enable the data registers and need no reset.
  reg ea_valid;
  reg eb_valid;
  reg ec_valid;

  always @(posedge core_clk) begin
    ea_valid <= valid;
    eb_valid <= ea_valid;
    ec_valid <= eb_valid;
  end

  // EA: number of registers at each value v, in bits 4v+3:4v
  reg [4*32-1:0] ea_counts;
  integer v;

  always @(posedge core_clk) begin
    if (valid) begin
      for (v = 0; v < 32; v = v + 1)
        ea_counts[4*v +: 4] <= count_value(regs, v[4:0]);
    end
  end

  // EB: S = sum of 2^(31-M[j]), added as four bit planes of the counts
  wire [31:0] plane0;
  wire [31:0] plane1;
  wire [31:0] plane2;
  wire [31:0] plane3;

  genvar g;
  generate
    for (g = 0; g < 32; g = g + 1) begin : planes
      assign plane0[31-g] = ea_counts[4*g];
      assign plane1[31-g] = ea_counts[4*g+1];
      assign plane2[31-g] = ea_counts[4*g+2];
      assign plane3[31-g] = ea_counts[4*g+3];
    end
  endgenerate

  wire [34:0] sum = {3'd0, plane0} + {2'd0, plane1, 1'b0} + {1'd0, plane2, 2'd0} + {plane3, 3'd0};

  reg [34:0] eb_sum;
  reg [3:0]  eb_empty;

  always @(posedge core_clk) begin
    if (ea_valid) begin
      eb_sum   <= sum;
      eb_empty <= ea_counts[3:0];
    end
  end

  // EC: shift the leading one up to bit 34 in five steps, counting the
  // shift (34 - p)
  reg [34:0] shift_16;
  reg [34:0] shift_8;
  reg [34:0] shift_4;
  reg [34:0] shift_2;
  reg [34:0] normalised;
  reg [4:0]  lead_shift;

  always @(*) begin
    lead_shift[4] = (eb_sum[34:19] == 16'd0);
    shift_16 = lead_shift[4] ? {eb_sum[18:0], 16'd0} : eb_sum;
    lead_shift[3] = (shift_16[34:27] == 8'd0);
    shift_8 = lead_shift[3] ? {shift_16[26:0], 8'd0} : shift_16;
    lead_shift[2] = (shift_8[34:31] == 4'd0);
    shift_4 = lead_shift[2] ? {shift_8[30:0], 4'd0} : shift_8;
    lead_shift[1] = (shift_4[34:33] == 2'd0);
    shift_2 = lead_shift[1] ? {shift_4[32:0], 2'd0} : shift_4;
    lead_shift[0] = !shift_2[34];
    normalised = lead_shift[0] ? {shift_2[33:0], 1'b0} : shift_2;
  end

  // leading one of the sum at p = 21 to 34, one-hot, found apart from the
  // normaliser
  wire [34:21] leading;

  generate
    for (g = 21; g < 35; g = g + 1) begin : lead
      if (g == 34) begin : top
        assign leading[g] = eb_sum[g];
      end else begin : below
        assign leading[g] = eb_sum[g] && (eb_sum[34:g+1] == {(34-g){1'b0}});
      end
    end
  endgenerate

  wire overflow  = (eb_sum[34:21] == 14'd0);
  wire saturates = overflow || (leading[21] && SATURATES_AT_21[eb_sum[20:13]]);
  wire low       = (eb_sum[34:33] != 2'd0) || (leading[32] && LOW_AT_32[eb_sum[31:24]]);

  reg [7:0]  ec_fraction;
  reg [13:0] ec_right_shift;
  reg        ec_saturates;
  reg        ec_linear;
  reg [4:0]  ec_linear_count;

  always @(posedge core_clk) begin
    if (eb_valid) begin
      ec_fraction     <= normalised[33:26];
      ec_right_shift  <= leading[34:21];
      ec_saturates    <= saturates;
      ec_linear       <= low && (eb_empty != 4'd0);
      ec_linear_count <= linear_count(eb_empty);
    end
  end

  // ED: R = T[f] >> (p - 15), for p = 21 to 34 (bit p - 21 of the one-hot)
  wire [22:0] reciprocal = RECIPROCAL[ec_fraction*23 +: 23];
  reg  [22:0] shifted;
  reg  [15:0] scaled;
  integer k;

  always @(*) begin
    scaled = 16'd0;
    for (k = 0; k < 14; k = k + 1) begin
      shifted = reciprocal >> (k + 6);
      if (ec_right_shift[k])
        scaled = scaled | shifted[15:0];
    end
  end

  always @(posedge core_clk) begin
    if (ec_valid) begin
      if (ec_linear)
        estimate <= {11'd0, ec_linear_count};
      else if (ec_saturates)
        estimate <= 16'hFFFF;
      else
        estimate <= scaled;
    end
  end

endmodule
