// Scan shift through every chain of a netlist
`timescale 1ns/1ps

module scan_shift_tb;

  // SCAN_CHAINS, CHAIN_LENGTH and CHAIN_INVERTS, counted from the netlist
  `include "chains.svh"

  localparam int MARGIN = 256;

  reg                    clock = 1'b0;
  reg                    scan_en = 1'b1;
  reg  [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  // shift clock, 10 ns
  always #5 clock = ~clock;

  // Functional data inputs are left open, so an unknown that leaks past a
  // scan mux shows up at scan_out.
`ifdef SCAN_TOP_LEVEL
  ssd_top dut (
    .core_clk    (clock),
    .cfg_clk     (clock),
    .core_rst_n  (1'b0),
    .cfg_rst_n   (1'b0),
    .desc0_valid (1'b0),
    .desc1_valid (1'b0),
    .desc2_valid (1'b0),
    .desc3_valid (1'b0),
    .alert_ready (1'b0),
    .ctl_req     (1'b0),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  ssd_engine dut (
    .core_clk    (clock),
    .rst_n       (1'b0),
    .desc_valid  (1'b0),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // one 32-bit LFSR a chain
  bit [31:0] lfsr [SCAN_CHAINS];
  bit        sent [SCAN_CHAINS][$];
  int        checked [SCAN_CHAINS];
  int        errors [SCAN_CHAINS];

  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  int longest;
  int failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      lfsr[chain] = 32'h1F35_A7C9 ^ (32'h0101_0101 * (chain + 1));
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    end

    // Drive each bit at a falling edge and read scan_out 1 ns before the
    // next rising edge. A bit sent in cycle t must be out in cycle t + length.
    for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][cycle];
      end
      #4;
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          bit expected;
          expected = sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 4)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
      #6;
    end

    // results
    failed = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d wrong", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "not inverting", checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < MARGIN)
        failed++;
    end
    $display("%0d shift cycles at 10 ns", longest + MARGIN);
    if (failed != 0) begin
      $error("%0d of %0d chains failed", failed, SCAN_CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
