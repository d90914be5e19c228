// Core side of the register port: the control registers and counters.
// The request level from the control side is synchronized, and the access is
// done at the first core edge at which it is seen while the acknowledge is
// low. Address, write flag and data come straight from the control side's
// flops, which hold still from the request until the acknowledge drops.

module ssd_ctl_regs (
  input             core_clk,
  input             rst_n,

  // from the control side
  input             request,
  input             access_write,
  input      [15:0] access_address,
  input      [31:0] access_data,

  // to the control side
  output reg        core_ack,
  output reg [31:0] core_rdata,

  // registers
  output reg [15:0] vrd_threshold,
  output reg [15:0] alert_threshold,
  output reg [3:0]  epoch,
  output            epoch_change,

  // counter events
  input      [3:0]  report_drop,
  input             stale_event,
  input             alert_accept,
  input             alert_drop
);

  localparam [15:0] ADDR_VRD_THRESHOLD   = 16'h0000;
  localparam [15:0] ADDR_ALERT_THRESHOLD = 16'h0001;
  localparam [15:0] ADDR_EPOCH           = 16'h0002;
  localparam [15:0] ADDR_RPT_DROPS0      = 16'h0010;
  localparam [15:0] ADDR_RPT_DROPS1      = 16'h0011;
  localparam [15:0] ADDR_RPT_DROPS2      = 16'h0012;
  localparam [15:0] ADDR_RPT_DROPS3      = 16'h0013;
  localparam [15:0] ADDR_STALE_REPORTS   = 16'h0014;
  localparam [15:0] ADDR_ALERT_DROPS     = 16'h0015;
  localparam [15:0] ADDR_ALERT_COUNT     = 16'h0016;

  wire request_seen;

  ssd_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  // The address and data are captured from the other clock here. They are
  // stable for at least two core cycles before the synchronized request
  // opens the access.
  wire access = rst_n && request_seen && !core_ack;
  wire write  = access && access_write;

  assign epoch_change = write && (access_address == ADDR_EPOCH) && (access_data[3:0] != epoch);

  // handshake
  always @(posedge core_clk) begin
    if (!rst_n)
      core_ack <= 1'b0;
    else if (access)
      core_ack <= 1'b1;
    else if (!request_seen)
      core_ack <= 1'b0;
  end

  // writable registers
  always @(posedge core_clk) begin
    if (!rst_n) begin
      vrd_threshold <= 16'hFFFF;
      alert_threshold <= 16'hFFFF;
      epoch <= 4'd0;
    end else if (write) begin
      if (access_address == ADDR_VRD_THRESHOLD)
        vrd_threshold <= access_data[15:0];
      if (access_address == ADDR_ALERT_THRESHOLD)
        alert_threshold <= access_data[15:0];
      if (access_address == ADDR_EPOCH)
        epoch <= access_data[3:0];
    end
  end

  // counters
  wire [31:0] rpt_drops0;
  wire [31:0] rpt_drops1;
  wire [31:0] rpt_drops2;
  wire [31:0] rpt_drops3;
  wire [31:0] stale_reports;
  wire [31:0] alert_drops;
  wire [31:0] alert_count;

  ssd_counter u_rpt_drops0 (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .increment (report_drop[0]),
    .count     (rpt_drops0)
  );

  ssd_counter u_rpt_drops1 (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .increment (report_drop[1]),
    .count     (rpt_drops1)
  );

  ssd_counter u_rpt_drops2 (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .increment (report_drop[2]),
    .count     (rpt_drops2)
  );

  ssd_counter u_rpt_drops3 (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .increment (report_drop[3]),
    .count     (rpt_drops3)
  );

  ssd_counter u_stale_reports (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .increment (stale_event),
    .count     (stale_reports)
  );

  ssd_counter u_alert_drops (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .increment (alert_drop),
    .count     (alert_drops)
  );

  ssd_counter u_alert_count (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .increment (alert_accept),
    .count     (alert_count)
  );

  // read mux
  reg [31:0] read_value;

  always @(*) begin
    case (access_address)
      ADDR_VRD_THRESHOLD:   read_value = {16'd0, vrd_threshold};
      ADDR_ALERT_THRESHOLD: read_value = {16'd0, alert_threshold};
      ADDR_EPOCH:           read_value = {28'd0, epoch};
      ADDR_RPT_DROPS0:      read_value = rpt_drops0;
      ADDR_RPT_DROPS1:      read_value = rpt_drops1;
      ADDR_RPT_DROPS2:      read_value = rpt_drops2;
      ADDR_RPT_DROPS3:      read_value = rpt_drops3;
      ADDR_STALE_REPORTS:   read_value = stale_reports;
      ADDR_ALERT_DROPS:     read_value = alert_drops;
      ADDR_ALERT_COUNT:     read_value = alert_count;
      default:              read_value = 32'd0;
    endcase
  end

  // A write returns 0.
  always @(posedge core_clk) begin
    if (access)
      core_rdata <= access_write ? 32'd0 : read_value;
  end

endmodule
