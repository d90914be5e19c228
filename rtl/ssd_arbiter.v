// Arbiter between the four report queues and the watch table.
// Each cycle it serves the watch bank named by phase, so the banks alternate
// and each reads every other cycle. A head is skipped while a report to the
// same entry, granted 2, 4 or 6 cycles ago, has not yet written back. Among
// the eligible heads the round-robin pointer picks one and moves past it.

module ssd_arbiter (
  input            core_clk,
  input            rst_n,

  // queue heads
  input  [3:0]     head_valid,
  input  [35:0]    head_entry,
  input  [575:0]   head_report,
  output [3:0]     pop,

  // grants still in flight, 2, 4 and 6 cycles old
  input  [2:0]     busy_valid,
  input  [23:0]    busy_address,

  // grant
  output           grant_valid,
  output [1:0]     grant_port,
  output [8:0]     grant_entry,
  output [143:0]   grant_report
);

  reg       phase;
  reg [1:0] pointer;

  // eligibility
  // Grants 2, 4 and 6 cycles old went to the bank served now, so their bank
  // addresses are enough for the compare.
  reg [3:0] eligible;
  integer p;
  integer b;

  always @(*) begin
    for (p = 0; p < 4; p = p + 1) begin
      eligible[p] = head_valid[p] && (head_entry[9*p+8] == phase);
      for (b = 0; b < 3; b = b + 1) begin
        if (busy_valid[b] && head_entry[9*p +: 8] == busy_address[8*b +: 8])
          eligible[p] = 1'b0;
      end
    end
  end

  // round robin, pointer first
  reg [3:0] grant;
  reg [1:0] granted;
  reg [1:0] candidate;
  integer step;

  always @(*) begin
    grant = 4'b0000;
    granted = 2'd0;
    for (step = 3; step >= 0; step = step - 1) begin
      candidate = pointer + step[1:0];
      if (eligible[candidate]) begin
        grant = 4'b0001 << candidate;
        granted = candidate;
      end
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      pointer <= 2'd0;
    end else begin
      phase <= !phase;
      if (grant != 4'b0000)
        pointer <= granted + 2'd1;
    end
  end

  // head mux
  reg [8:0]   entry_mux;
  reg [143:0] report_mux;
  integer q;

  always @(*) begin
    entry_mux = 9'd0;
    report_mux = 144'd0;
    for (q = 0; q < 4; q = q + 1) begin
      entry_mux = entry_mux | ({9{grant[q]}} & head_entry[9*q +: 9]);
      report_mux = report_mux | ({144{grant[q]}} & head_report[144*q +: 144]);
    end
  end

  assign pop = grant;
  assign grant_valid = (grant != 4'b0000);
  assign grant_port = granted;
  assign grant_entry = entry_mux;
  assign grant_report = report_mux;

endmodule
