// Single-port 256x32 SRAM with its clock gated by chip enable

module ssd_sp_256x32 (
  input          clk,
  input          scan_en,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [31:0]  wdata,
  output [31:0]  rdata
);

  wire gated_clk;

  ssd_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (ce),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  fakeram7_256x32 u_ram (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
