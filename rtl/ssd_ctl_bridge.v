// Control side of the register port, on cfg_clk.
// A request is taken when the side is idle and the core's acknowledge has
// settled low. The access is copied into local flops and held, with the
// request level, until the core has dropped its acknowledge, so the core side
// only ever reads these copies. The acknowledge comes back through a
// synchronizer and is registered once more onto ctl_ack.

module ssd_ctl_bridge (
  input             cfg_clk,
  input             cfg_rst_n,

  // control port
  input             ctl_req,
  input             ctl_write,
  input      [15:0] ctl_addr,
  input      [31:0] ctl_wdata,
  output reg        ctl_ack,
  output reg [31:0] ctl_rdata,

  // to the core side
  output reg        request,
  output reg        access_write,
  output reg [15:0] access_address,
  output reg [31:0] access_data,

  // from the core side
  input             core_ack,
  input      [31:0] core_rdata
);

  reg  busy;
  wire ack_seen;

  ssd_sync u_ack_sync (
    .clk (cfg_clk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  wire take = cfg_rst_n && !busy && ctl_req && !ack_seen;

  // handshake
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      busy <= 1'b0;
      request <= 1'b0;
      ctl_ack <= 1'b0;
    end else begin
      if (take) begin
        busy <= 1'b1;
        request <= 1'b1;
      end else if (busy && !ctl_req) begin
        request <= 1'b0;
      end
      if (busy && !request && !ack_seen)
        busy <= 1'b0;
      ctl_ack <= busy && ack_seen;
    end
  end

  // access copies
  always @(posedge cfg_clk) begin
    if (take) begin
      access_write <= ctl_write;
      access_address <= ctl_addr;
      access_data <= ctl_wdata;
    end
  end

  // read data, captured as the acknowledge rises
  always @(posedge cfg_clk) begin
    if (busy && ack_seen && !ctl_ack)
      ctl_rdata <= core_rdata;
  end

endmodule
