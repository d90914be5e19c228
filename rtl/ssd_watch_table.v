// Watch table: 512 direct-mapped entries of flagged sources, merged across
// ports by register max. A report granted in cycle c is read at edge c+2,
// merged in cycle c+2, estimated at edges c+3 to c+7, decided in cycle c+7
// and written back at edge c+9. Written bits and port sets sit in flops and
// change at edge c+8. Bank s (entry bit 8) serves grants made while the
// arbiter's phase is s, so its reads and writes fall in alternate cycles.

module ssd_watch_table (
  input            core_clk,
  input            rst_n,
  input            scan_en,

  // grant from the arbiter
  input            grant_valid,
  input  [1:0]     grant_port,
  input  [8:0]     grant_entry,
  input  [143:0]   grant_report,

  // entries still in flight, for the arbiter
  output [2:0]     busy_valid,
  output [23:0]    busy_address,

  // control registers
  input  [3:0]     epoch,
  input            epoch_change,
  input  [15:0]    alert_threshold,

  // alert queue
  input            alert_room,
  output           alert_push,
  output [87:0]    alert_data,

  // counter events
  output           stale_event,
  output           alert_drop
);

  genvar s;
  integer j;

  // grant fields
  wire [63:0] grant_src      = grant_report[63:0];
  wire [59:0] grant_regs     = grant_report[123:64];
  wire [15:0] grant_estimate = grant_report[139:124];
  wire [3:0]  grant_epoch    = grant_report[143:140];

  // grant register, edge c+1
  reg         s1_valid;
  reg [1:0]   s1_port;
  reg [8:0]   s1_entry;
  reg [63:0]  s1_src;
  reg [59:0]  s1_regs;
  reg [15:0]  s1_estimate;
  reg [3:0]   s1_epoch;

  always @(posedge core_clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= grant_valid;
  end

  always @(posedge core_clk) begin
    if (grant_valid) begin
      s1_port <= grant_port;
      s1_entry <= grant_entry;
      s1_src <= grant_src;
      s1_regs <= grant_regs;
      s1_estimate <= grant_estimate;
      s1_epoch <= grant_epoch;
    end
  end

  reg [511:0]  written;
  reg [2047:0] ports;

  // read stage, edge c+2
  // The written bit and port set are picked from the flops in cycle c+1. No
  // other report to the same entry commits in between. An epoch change in
  // cycle c+1 clears the written bits at edge c+2, which the pick must see
  // too: were the epoch to return to the report's own, the stale check in
  // cycle c+2 would pass and the report would merge with the other epoch's
  // contents. A later epoch change makes the report stale.
  reg         s2_valid;
  reg [1:0]   s2_port;
  reg [8:0]   s2_entry;
  reg [63:0]  s2_src;
  reg [59:0]  s2_regs;
  reg [15:0]  s2_estimate;
  reg [3:0]   s2_epoch;
  // The pick is made in two steps: in cycle c+1
  // each group of 64 entries (entry bits 8 to 6) picks its entry by entry
  // bits 5 to 0 and registers it at edge c+2; in cycle c+2 the group is
  // picked by s2_entry. The values are those of the flops in cycle c+1, as
  // with a one-step pick.
  reg [7:0]   s2_group_written;
  reg [31:0]  s2_group_ports;
  wire        s2_written = s2_group_written[s2_entry[8:6]];
  wire [3:0]  s2_ports   = s2_group_ports[4*s2_entry[8:6] +: 4];

  always @(posedge core_clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always @(posedge core_clk) begin
    if (s1_valid) begin
      s2_port <= s1_port;
      s2_entry <= s1_entry;
      s2_src <= s1_src;
      s2_regs <= s1_regs;
      s2_estimate <= s1_estimate;
      s2_epoch <= s1_epoch;
    end
  end

  generate
    for (s = 0; s < 8; s = s + 1) begin : g_group
      always @(posedge core_clk) begin
        if (s1_valid) begin
          s2_group_written[s] <= written[64*s + s1_entry[5:0]] && !epoch_change;
          s2_group_ports[4*s +: 4] <= ports[256*s + 4*s1_entry[5:0] +: 4];
        end
      end
    end
  endgenerate

  // banks
  reg         s8_write;
  reg [8:0]   s8_entry;
  reg [127:0] s8_word;
  reg [31:0]  s8_state;

  wire [127:0] bank_word [0:1];
  wire [31:0]  bank_state [0:1];

  generate
    for (s = 0; s < 2; s = s + 1) begin : g_bank
      wire read  = s1_valid && (s1_entry[8] == s);
      wire write = s8_write && (s8_entry[8] == s);
      wire [7:0] address = write ? s8_entry[7:0] : s1_entry[7:0];

      ssd_sp_256x128 u_word (
        .clk     (core_clk),
        .scan_en (scan_en),
        .ce      (read || write),
        .we      (write),
        .addr    (address),
        .wdata   (s8_word),
        .rdata   (bank_word[s])
      );

      ssd_sp_256x32 u_state (
        .clk     (core_clk),
        .scan_en (scan_en),
        .ce      (read || write),
        .we      (write),
        .addr    (address),
        .wdata   (s8_state),
        .rdata   (bank_state[s])
      );
    end
  endgenerate

  // merge, cycle c+2
  wire [123:0] read_word  = bank_word[s2_entry[8]][123:0];
  wire [31:0]  read_state = bank_state[s2_entry[8]];

  wire [63:0] read_key      = read_word[63:0];
  wire [59:0] read_regs     = read_word[123:64];
  wire [15:0] read_resident = read_state[15:0];
  wire [15:0] read_level    = read_state[31:16];

  // A set written bit implies that the stored tag is the current epoch,
  // because every epoch change clears the bits and a commit writes the
  // current epoch, so the tag needs no compare here.
  wire live    = s2_written;
  wire same    = (read_key == s2_src);
  wire larger  = (s2_estimate > read_resident);
  wire merge   = live && same;
  wire install = !live || (!same && larger);

  reg [59:0] merged;

  always @(*) begin
    for (j = 0; j < 12; j = j + 1) begin
      if (merge && read_regs[5*j +: 5] > s2_regs[5*j +: 5])
        merged[5*j +: 5] = read_regs[5*j +: 5];
      else
        merged[5*j +: 5] = s2_regs[5*j +: 5];
    end
  end

  wire [15:0] level_kept = merge ? read_level : 16'd0;
  wire [3:0]  ports_kept = merge ? s2_ports : 4'd0;
  wire [3:0]  ports_new  = ports_kept | (4'b0001 << s2_port);

  // merge register and estimator, edges c+3 to c+7
  reg         s3_valid;
  reg         s3_apply;
  reg         s3_stale;
  reg [8:0]   s3_entry;
  reg [63:0]  s3_src;
  reg [59:0]  s3_regs;
  reg [3:0]   s3_epoch;
  reg [15:0]  s3_level;
  reg [3:0]   s3_ports;

  always @(posedge core_clk) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always @(posedge core_clk) begin
    if (s2_valid) begin
      s3_apply <= merge || install;
      s3_stale <= (s2_epoch != epoch);
      s3_entry <= s2_entry;
      s3_src <= s2_src;
      s3_regs <= merged;
      s3_epoch <= s2_epoch;
      s3_level <= level_kept;
      s3_ports <= ports_new;
    end
  end

  wire [15:0] merged_estimate;

  ssd_hll_estimator u_estimator (
    .core_clk (core_clk),
    .valid    (s3_valid && s3_apply),
    .regs     (s3_regs),
    .estimate (merged_estimate)
  );

  // Stages c+4 to c+7 carry the entry alongside the estimator.
  reg [3:0]   carry_valid;
  reg [3:0]   carry_apply;
  reg [3:0]   carry_stale;
  reg [35:0]  carry_entry;
  reg [255:0] carry_src;
  reg [239:0] carry_regs;
  reg [15:0]  carry_epoch;
  reg [63:0]  carry_level;
  reg [15:0]  carry_ports;

  always @(posedge core_clk) begin
    if (!rst_n)
      carry_valid <= 4'd0;
    else
      carry_valid <= {carry_valid[2:0], s3_valid};
  end

  always @(posedge core_clk) begin
    if (s3_valid) begin
      carry_apply[0] <= s3_apply;
      carry_stale[0] <= s3_stale;
      carry_entry[8:0] <= s3_entry;
      carry_src[63:0] <= s3_src;
      carry_regs[59:0] <= s3_regs;
      carry_epoch[3:0] <= s3_epoch;
      carry_level[15:0] <= s3_level;
      carry_ports[3:0] <= s3_ports;
    end
  end

  generate
    for (s = 1; s < 4; s = s + 1) begin : g_carry
      always @(posedge core_clk) begin
        if (carry_valid[s-1]) begin
          carry_apply[s] <= carry_apply[s-1];
          carry_stale[s] <= carry_stale[s-1];
          carry_entry[9*s +: 9] <= carry_entry[9*(s-1) +: 9];
          carry_src[64*s +: 64] <= carry_src[64*(s-1) +: 64];
          carry_regs[60*s +: 60] <= carry_regs[60*(s-1) +: 60];
          carry_epoch[4*s +: 4] <= carry_epoch[4*(s-1) +: 4];
          carry_level[16*s +: 16] <= carry_level[16*(s-1) +: 16];
          carry_ports[4*s +: 4] <= carry_ports[4*(s-1) +: 4];
        end
      end
    end
  endgenerate

  // decision, cycle c+7
  wire        s7_valid = carry_valid[3];
  wire        s7_apply = carry_apply[3];
  wire [63:0] s7_src   = carry_src[255:192];
  wire [59:0] s7_regs  = carry_regs[239:180];
  wire [3:0]  s7_epoch = carry_epoch[15:12];
  wire [15:0] s7_level = carry_level[63:48];

  wire [8:0]  s7_entry = carry_entry[35:27];
  wire [3:0]  s7_ports = carry_ports[15:12];

  // A report whose entry was read under another epoch is stale too, even if
  // the epoch has come back to its own by now.
  wire stale  = carry_stale[3] || (s7_epoch != epoch);
  wire commit = s7_valid && s7_apply && !stale;
  wire alert  = commit && (merged_estimate >= alert_threshold) && (merged_estimate > s7_level);

  wire [15:0] level_next = alert ? merged_estimate : s7_level;

  assign stale_event = s7_valid && stale;
  assign alert_push = alert && alert_room;
  assign alert_drop = alert && !alert_room;
  assign alert_data = {s7_epoch, s7_ports, merged_estimate, s7_src};

  // written bits and port sets, edge c+8
  wire [15:0] commit_high = commit ? (16'd1 << s7_entry[8:5]) : 16'd0;
  wire [31:0] commit_low  = 32'd1 << s7_entry[4:0];

  generate
    for (s = 0; s < 512; s = s + 1) begin : g_entry
      wire select = commit_high[s / 32] && commit_low[s % 32];

      always @(posedge core_clk) begin
        if (!rst_n || epoch_change)
          written[s] <= 1'b0;
        else if (select)
          written[s] <= 1'b1;
      end

      always @(posedge core_clk) begin
        if (select)
          ports[4*s +: 4] <= s7_ports;
      end
    end
  endgenerate

  // write stage, edge c+8
  always @(posedge core_clk) begin
    if (!rst_n)
      s8_write <= 1'b0;
    else
      s8_write <= commit;
  end

  always @(posedge core_clk) begin
    if (commit) begin
      s8_entry <= s7_entry;
      s8_word <= {s7_epoch, s7_regs, s7_src};
      s8_state <= {level_next, merged_estimate};
    end
  end

  // in-flight entries for the arbiter
  assign busy_valid = {carry_valid[2], carry_valid[0], s2_valid};
  assign busy_address = {carry_entry[25:18], carry_entry[7:0], s2_entry[7:0]};

endmodule
