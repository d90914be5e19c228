// Gather, verdict and report at the east end of the engine.
// GA takes the row estimates and keeps the smaller of each pair of rows,
// GB takes the smaller pair and compares it with the threshold, GC decides
// the report, and OUT holds the verdict and report for the port. Ties go to
// the lower-numbered row, which makes the selected row the min row.
module ssd_gather #(
  parameter ROWS = 4
) (
  input                   core_clk,
  input                   reset,
  input  [3:0]            stage_valid,
  input  [16*ROWS-1:0]    ed_estimates,
  input  [ROWS-1:0]       ed_changed,
  input  [ROWS-1:0]       ed_match,
  input  [60*ROWS-1:0]    ed_regs,
  input  [15:0]           threshold,
  input  [63:0]           gc_src,
  input  [15:0]           gc_tag,
  input  [3:0]            gc_epoch,
  output reg              vrd_valid,
  output reg [15:0]       vrd_estimate,
  output reg              vrd_over,
  output reg [15:0]       vrd_tag,
  output reg              rpt_valid,
  output reg [63:0]       rpt_src,
  output reg [59:0]       rpt_regs,
  output reg [15:0]       rpt_estimate,
  output reg [3:0]        rpt_epoch,
  output reg              rpt_candidate
);

  wire ed_valid = stage_valid[0];
  wire ga_valid = stage_valid[1];
  wire gb_valid = stage_valid[2];
  wire gc_valid = stage_valid[3];

  // Rows missing from four read as the largest estimate, so they never win.
  wire [16*4-1:0] estimates;
  wire [60*4-1:0] regs;
  wire [3:0]      match;

  genvar r;
  generate
    for (r = 0; r < 4; r = r + 1) begin : pad
      if (r < ROWS) begin : present
        assign estimates[16*r +: 16] = ed_estimates[16*r +: 16];
        assign regs[60*r +: 60] = ed_regs[60*r +: 60];
        assign match[r] = ed_match[r];
      end
      else begin : absent
        assign estimates[16*r +: 16] = 16'hFFFF;
        assign regs[60*r +: 60] = 60'd0;
        assign match[r] = 1'b0;
      end
    end
  endgenerate

  // GA: smaller row of each pair
  wire high_wins_0 = estimates[16 +: 16] < estimates[0 +: 16];
  wire high_wins_1 = estimates[48 +: 16] < estimates[32 +: 16];

  reg [15:0] ga_estimate_0;
  reg [15:0] ga_estimate_1;
  reg [59:0] ga_regs_0;
  reg [59:0] ga_regs_1;
  reg        ga_match_0;
  reg        ga_match_1;
  reg        ga_changed;

  always @(posedge core_clk) begin
    if (ed_valid) begin
      ga_estimate_0 <= high_wins_0 ? estimates[16 +: 16] : estimates[0 +: 16];
      ga_estimate_1 <= high_wins_1 ? estimates[48 +: 16] : estimates[32 +: 16];
      ga_regs_0     <= high_wins_0 ? regs[60 +: 60] : regs[0 +: 60];
      ga_regs_1     <= high_wins_1 ? regs[180 +: 60] : regs[120 +: 60];
      ga_match_0    <= high_wins_0 ? match[1] : match[0];
      ga_match_1    <= high_wins_1 ? match[3] : match[2];
      ga_changed    <= |ed_changed;
    end
  end

  // GB: minimum and threshold compare
  wire second_wins = ga_estimate_1 < ga_estimate_0;

  reg [15:0] gb_estimate;
  reg        gb_over;
  reg [59:0] gb_regs;
  reg        gb_match;
  reg        gb_changed;

  always @(posedge core_clk) begin
    if (ga_valid) begin
      gb_estimate <= second_wins ? ga_estimate_1 : ga_estimate_0;
      gb_over     <= ga_estimate_0 > threshold && ga_estimate_1 > threshold;
      gb_regs     <= second_wins ? ga_regs_1 : ga_regs_0;
      gb_match    <= second_wins ? ga_match_1 : ga_match_0;
      gb_changed  <= ga_changed;
    end
  end

  // GC: report decision
  reg [15:0] gc_estimate;
  reg        gc_over;
  reg        gc_report;
  reg [59:0] gc_regs;
  reg        gc_candidate;

  always @(posedge core_clk) begin
    if (gb_valid) begin
      gc_estimate  <= gb_estimate;
      gc_over      <= gb_over;
      gc_report    <= gb_over && gb_changed;
      gc_regs      <= gb_regs;
      gc_candidate <= gb_match;
    end
  end

  // OUT: verdict and report registers
  always @(posedge core_clk) begin
    if (reset) begin
      vrd_valid <= 1'b0;
      rpt_valid <= 1'b0;
    end
    else begin
      vrd_valid <= gc_valid;
      rpt_valid <= gc_valid && gc_report;
    end
  end

  always @(posedge core_clk) begin
    if (gc_valid) begin
      vrd_estimate <= gc_estimate;
      vrd_over     <= gc_over;
      vrd_tag      <= gc_tag;
    end
  end

  always @(posedge core_clk) begin
    if (gc_valid && gc_report) begin
      rpt_src       <= gc_src;
      rpt_regs      <= gc_regs;
      rpt_estimate  <= gc_estimate;
      rpt_epoch     <= gc_epoch;
      rpt_candidate <= gc_candidate;
    end
  end

endmodule
