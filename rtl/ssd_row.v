// One sketch row: 256 buckets in four register banks and four key banks.
// Each descriptor reads its bucket at RA, merges the words still in flight
// at RD, updates one register and the candidate at UP and writes the bucket
// back at WR, while the row's estimator works on the updated registers.
// Forwarding picks the youngest in-flight word of the same bucket, and
// liveness (written bit and epoch tag) is applied only after that choice.
module ssd_row (
  input             core_clk,
  input             reset,
  input             scan_en,
  input             hb_valid,
  input      [63:0] hb_src,
  input      [3:0]  hb_epoch,
  input      [7:0]  hb_bucket,
  input      [3:0]  hb_bank,
  input      [11:0] hb_index,
  input      [4:0]  hb_rank,
  output     [15:0] ed_estimate,
  output            ed_changed,
  output            ed_match,
  output     [59:0] ed_regs
);

  integer b;
  integer j;

  // FO: fan-out registers
  reg        fo_valid;
  reg [7:0]  fo_bucket;
  reg [3:0]  fo_bank;
  reg [11:0] fo_index;
  reg [4:0]  fo_rank;
  reg [63:0] fo_src;
  reg [3:0]  fo_epoch;

  always @(posedge core_clk) begin
    if (reset)
      fo_valid <= 1'b0;
    else
      fo_valid <= hb_valid;
  end

  always @(posedge core_clk) begin
    if (hb_valid) begin
      fo_bucket <= hb_bucket;
      fo_bank   <= hb_bank;
      fo_index  <= hb_index;
      fo_rank   <= hb_rank;
      fo_src    <= hb_src;
    end
  end

  // Epoch registers load in every cycle, valid or not, because the
  // written bits are cleared on an epoch change between idle slots too.
  always @(posedge core_clk) begin
    fo_epoch <= hb_epoch;
  end

  // RA: bank read and select copy
  reg        ra_valid;
  reg [7:0]  ra_bucket;
  reg [3:0]  ra_bank;
  reg [11:0] ra_index;
  reg [4:0]  ra_rank;
  reg [63:0] ra_src;
  reg [3:0]  ra_epoch;

  always @(posedge core_clk) begin
    if (reset)
      ra_valid <= 1'b0;
    else
      ra_valid <= fo_valid;
  end

  always @(posedge core_clk) begin
    if (fo_valid) begin
      ra_bucket <= fo_bucket;
      ra_bank   <= fo_bank;
      ra_index  <= fo_index;
      ra_rank   <= fo_rank;
      ra_src    <= fo_src;
    end
  end

  always @(posedge core_clk) begin
    ra_epoch <= fo_epoch;
  end

  // Banks
  reg         up_valid;
  reg  [7:0]  up_bucket;
  reg  [3:0]  up_bank;
  reg  [63:0] up_word;
  reg  [63:0] up_key;

  wire [4*64-1:0] register_data;
  wire [4*64-1:0] key_data;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : bank
      ssd_rf_64x64 u_register_bank (
        .clk           (core_clk),
        .scan_en       (scan_en),
        .read_enable   (fo_valid & fo_bank[g]),
        .read_address  (fo_bucket[5:0]),
        .read_data     (register_data[64*g +: 64]),
        .write_enable  (up_valid & up_bank[g]),
        .write_address (up_bucket[5:0]),
        .write_data    (up_word)
      );

      ssd_rf_64x64 u_key_bank (
        .clk           (core_clk),
        .scan_en       (scan_en),
        .read_enable   (fo_valid & fo_bank[g]),
        .read_address  (fo_bucket[5:0]),
        .read_data     (key_data[64*g +: 64]),
        .write_enable  (up_valid & up_bank[g]),
        .write_address (up_bucket[5:0]),
        .write_data    (up_key)
      );
    end
  endgenerate

  // RD: bank mux
  reg [63:0] bank_word;
  reg [63:0] bank_key;

  always @(*) begin
    bank_word = 64'd0;
    bank_key = 64'd0;
    for (b = 0; b < 4; b = b + 1) begin
      bank_word = bank_word | ({64{ra_bank[b]}} & register_data[64*b +: 64]);
      bank_key = bank_key | ({64{ra_bank[b]}} & key_data[64*b +: 64]);
    end
  end

  // RD: merge of the words in flight. UP holds the descriptor two slots
  // ahead and WR the one three slots ahead, whose writes the bank read has
  // not seen. The descriptor one slot ahead is still in RD and is taken in
  // UP instead.
  reg         rd_valid;
  reg  [7:0]  rd_bucket;
  reg  [3:0]  rd_bank;
  reg  [11:0] rd_index;
  reg  [4:0]  rd_rank;
  reg  [63:0] rd_src;
  reg  [3:0]  rd_epoch;
  reg  [59:0] rd_regs;
  reg  [63:0] rd_key;
  reg         rd_take_up;

  reg         wr_valid;
  reg  [7:0]  wr_bucket;
  reg  [63:0] wr_word;
  reg  [63:0] wr_key;
  reg         wr_changed;
  reg         wr_match;

  reg  [255:0] written;

  wire        hit_1 = rd_valid && rd_bucket == ra_bucket;
  wire        hit_2 = up_valid && up_bucket == ra_bucket;
  wire        hit_3 = wr_valid && wr_bucket == ra_bucket;
  wire [63:0] merged_word = hit_2 ? up_word : hit_3 ? wr_word : bank_word;
  wire [63:0] merged_key = hit_2 ? up_key : hit_3 ? wr_key : bank_key;
  wire        merged_written = hit_2 || hit_3 || written[ra_bucket];

  // RD: liveness after the merge. A word of another epoch reads as empty
  // even when it is in flight, because the epoch changed since it was written.
  wire        live = merged_written && merged_word[63:60] == ra_epoch;
  wire        keep = live && !hit_1;

  always @(posedge core_clk) begin
    if (reset)
      rd_valid <= 1'b0;
    else
      rd_valid <= ra_valid;
  end

  always @(posedge core_clk) begin
    if (ra_valid) begin
      rd_bucket  <= ra_bucket;
      rd_bank    <= ra_bank;
      rd_index   <= ra_index;
      rd_rank    <= ra_rank;
      rd_src     <= ra_src;
      rd_regs    <= keep ? merged_word[59:0] : 60'd0;
      rd_key     <= keep ? merged_key : 64'd0;
      rd_take_up <= hit_1 && rd_epoch == ra_epoch;
    end
  end

  always @(posedge core_clk) begin
    rd_epoch <= ra_epoch;
  end

  // UP: distance-1 loop, max update and candidate decision
  wire [59:0] word_in = rd_take_up ? up_word[59:0] : rd_regs;
  wire [63:0] key_in = rd_take_up ? up_key : rd_key;

  reg [11:0] beats;
  reg [11:0] raise;
  reg [59:0] updated;

  always @(*) begin
    for (j = 0; j < 12; j = j + 1) begin
      beats[j] = rd_rank > word_in[5*j +: 5];
      raise[j] = rd_index[j] && beats[j];
      updated[5*j +: 5] = raise[j] ? rd_rank : word_in[5*j +: 5];
    end
  end

  wire        changed = |raise;
  wire        replace = &beats;
  wire [63:0] new_key = replace ? rd_src : key_in;
  wire        match = replace || key_in == rd_src;

  reg        up_changed;
  reg        up_match;
  reg [3:0]  up_epoch;

  always @(posedge core_clk) begin
    if (reset)
      up_valid <= 1'b0;
    else
      up_valid <= rd_valid;
  end

  always @(posedge core_clk) begin
    if (rd_valid) begin
      up_bucket  <= rd_bucket;
      up_bank    <= rd_bank;
      up_word    <= {rd_epoch, updated};
      up_key     <= new_key;
      up_changed <= changed;
      up_match   <= match;
    end
  end

  always @(posedge core_clk) begin
    up_epoch <= rd_epoch;
  end

  // Written bits. The descriptor in UP when the epoch changes between RD
  // and UP belongs to the old epoch, so losing its set to the clear is safe.
  always @(posedge core_clk) begin
    if (reset || rd_epoch != up_epoch)
      written <= 256'd0;
    else if (up_valid)
      written[up_bucket] <= 1'b1;
  end

  // WR: word being written, for distance 3
  always @(posedge core_clk) begin
    if (reset)
      wr_valid <= 1'b0;
    else
      wr_valid <= up_valid;
  end

  always @(posedge core_clk) begin
    if (up_valid) begin
      wr_bucket  <= up_bucket;
      wr_word    <= up_word;
      wr_key     <= up_key;
      wr_changed <= up_changed;
      wr_match   <= up_match;
    end
  end

  // EA to ED: row estimate
  ssd_hll_estimator u_estimator (
    .core_clk (core_clk),
    .valid    (up_valid),
    .regs     (up_word[59:0]),
    .estimate (ed_estimate)
  );

  reg eb_valid;
  reg ec_valid;

  always @(posedge core_clk) begin
    if (reset) begin
      eb_valid <= 1'b0;
      ec_valid <= 1'b0;
    end
    else begin
      eb_valid <= wr_valid;
      ec_valid <= eb_valid;
    end
  end

  ssd_delay #(
    .WIDTH (62),
    .DEPTH (3)
  ) u_result_delay (
    .core_clk (core_clk),
    .enable   ({ec_valid, eb_valid, wr_valid}),
    .data_in  ({wr_changed, wr_match, wr_word[59:0]}),
    .data_out ({ed_changed, ed_match, ed_regs})
  );

endmodule
