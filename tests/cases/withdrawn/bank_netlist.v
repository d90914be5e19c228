// Bank netlist that still instantiates the withdrawn shape
module ssd_bank_bad (
  input         clk,
  input  [6:0]  raddr,
  input  [6:0]  waddr,
  input  [63:0] wdata,
  input         ren,
  input         wen,
  output [63:0] rdata
);
  fakeregfile_128x64 u_bank (
    .rclk(clk),
    .wclk(clk),
    .raddr_in(raddr),
    .waddr_in(waddr),
    .wd_in(wdata),
    .ren_in(ren),
    .we_in(wen),
    .rdata_out(rdata)
  );
endmodule
