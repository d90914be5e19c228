// Single-port 256x128 SRAM with its clock gated by chip enable

module ssd_sp_256x128 (
  input          clk,
  input          scan_en,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [127:0] wdata,
  output [127:0] rdata
);

  wire gated_clk;

  ssd_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (ce),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
