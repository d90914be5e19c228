// Superspreader engine of one port, a west-to-east strip of intake, sketch
// rows and gather. Every core cycle it takes one descriptor, updates one
// bucket in each row and, 14 edges after its input register, presents the
// verdict (smallest row estimate and threshold compare) and any report.
// Nothing stalls, and same-bucket descriptors see each other by forwarding.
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

  localparam ROWS = 4;

  // Reset: one register at the east edge, one in the middle of the strip
  reg reset_east_n;
  reg reset_middle_n;

  always @(posedge core_clk) begin
    reset_east_n <= rst_n;
    reset_middle_n <= reset_east_n;
  end

  wire reset = !reset_middle_n;

  // Threshold and epoch. The number of registers on each path decides
  // which descriptor is the first to see a register write.
  reg [15:0] threshold_east;
  reg [3:0]  epoch_east;
  reg [3:0]  epoch_middle;
  reg [3:0]  epoch_west;

  always @(posedge core_clk) begin
    threshold_east <= threshold;
    epoch_east <= epoch;
    epoch_middle <= epoch_east;
    epoch_west <= epoch_middle;
  end

  // IN to HB
  wire              hb_valid;
  wire [63:0]       hb_src;
  wire [15:0]       hb_tag;
  wire [3:0]        hb_epoch;
  wire [8*ROWS-1:0] hb_buckets;
  wire [4*ROWS-1:0] hb_banks;
  wire [11:0]       hb_index;
  wire [4:0]        hb_rank;

  ssd_intake #(
    .ROWS (ROWS)
  ) u_intake (
    .core_clk   (core_clk),
    .reset      (reset),
    .desc_valid (desc_valid),
    .desc_src   (desc_src),
    .desc_dst   (desc_dst),
    .desc_tag   (desc_tag),
    .epoch      (epoch_west),
    .hb_valid   (hb_valid),
    .hb_src     (hb_src),
    .hb_tag     (hb_tag),
    .hb_epoch   (hb_epoch),
    .hb_buckets (hb_buckets),
    .hb_banks   (hb_banks),
    .hb_index   (hb_index),
    .hb_rank    (hb_rank)
  );

  // FO to ED in each row
  wire [16*ROWS-1:0] ed_estimates;
  wire [ROWS-1:0]    ed_changed;
  wire [ROWS-1:0]    ed_match;
  wire [60*ROWS-1:0] ed_regs;

  genvar r;
  generate
    for (r = 0; r < ROWS; r = r + 1) begin : row
      ssd_row u_row (
        .core_clk    (core_clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .hb_valid    (hb_valid),
        .hb_src      (hb_src),
        .hb_epoch    (hb_epoch),
        .hb_bucket   (hb_buckets[8*r +: 8]),
        .hb_bank     (hb_banks[4*r +: 4]),
        .hb_index    (hb_index),
        .hb_rank     (hb_rank),
        .ed_estimate (ed_estimates[16*r +: 16]),
        .ed_changed  (ed_changed[r]),
        .ed_match    (ed_match[r]),
        .ed_regs     (ed_regs[60*r +: 60])
      );
    end
  endgenerate

  // Stage valids from FO (edge 4) to GC (edge 14), bit s-4 for edge s
  reg [10:0] stage_valid;

  always @(posedge core_clk) begin
    if (reset)
      stage_valid <= 11'd0;
    else
      stage_valid <= {stage_valid[9:0], hb_valid};
  end

  // Source, tag and epoch travel east alongside the rows
  wire [63:0] gc_src;
  wire [15:0] gc_tag;
  wire [3:0]  gc_epoch;

  ssd_delay #(
    .WIDTH (84),
    .DEPTH (11)
  ) u_descriptor_delay (
    .core_clk (core_clk),
    .enable   ({stage_valid[9:0], hb_valid}),
    .data_in  ({hb_src, hb_tag, hb_epoch}),
    .data_out ({gc_src, gc_tag, gc_epoch})
  );

  // GA to OUT
  ssd_gather #(
    .ROWS (ROWS)
  ) u_gather (
    .core_clk      (core_clk),
    .reset         (reset),
    .stage_valid   (stage_valid[10:7]),
    .ed_estimates  (ed_estimates),
    .ed_changed    (ed_changed),
    .ed_match      (ed_match),
    .ed_regs       (ed_regs),
    .threshold     (threshold_east),
    .gc_src        (gc_src),
    .gc_tag        (gc_tag),
    .gc_epoch      (gc_epoch),
    .vrd_valid     (vrd_valid),
    .vrd_estimate  (vrd_estimate),
    .vrd_over      (vrd_over),
    .vrd_tag       (vrd_tag),
    .rpt_valid     (rpt_valid),
    .rpt_src       (rpt_src),
    .rpt_regs      (rpt_regs),
    .rpt_estimate  (rpt_estimate),
    .rpt_epoch     (rpt_epoch),
    .rpt_candidate (rpt_candidate)
  );

  // Chains are stitched after placement.
  assign scan_out = 8'd0;

endmodule
