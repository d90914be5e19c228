// Scan flop and clock gate models of ASAP7 for the scan shift simulation
`timescale 1ns/1ps

// The routed netlist's clock tree has no delay in simulation, so each flop's
// output moves 20 ps after its clock edge to keep every flop sampling its old
// scan input first.
`define ASAP7_SCAN_FLOP(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) QN <= #0.02 ~(SE ? SI : D); \
endmodule

`ASAP7_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`ASAP7_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`ASAP7_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`ASAP7_SCAN_FLOP(SDFHx4_ASAP7_75t_R)

// latch open while the clock is low
`define ASAP7_CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable; \
  always_latch if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`ASAP7_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx5_ASAP7_75t_R)

// spare flops, clock tied low until a fix uses them
module DFFHQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= #0.02 ~D;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input CLK, input SETN, input RESETN);
  always @(posedge CLK or negedge SETN or negedge RESETN)
    if (!RESETN) QN <= #0.02 1'b1;
    else if (!SETN) QN <= #0.02 1'b0;
    else QN <= #0.02 ~D;
endmodule
