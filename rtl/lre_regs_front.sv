// Register port front end on reg_clk
module lre_regs_front (
  input  logic reg_clk,
  input  logic reg_rst,
  input  logic scan_en,
  input  logic reg_req,
  input  logic reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic request_level,
  output logic command_write,
  output logic [15:0] command_address,
  output logic [31:0] command_data,
  input  logic ack_level,
  input  logic [31:0] read_data
);

  logic request_rise;
  logic command_clk;
  logic ack_synced;
  logic ack_rise;
  logic rdata_clk;

  // Request level
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request_level <= 1'b0;
    end else begin
      request_level <= reg_req;
    end
  end

  // Held command
  // The command loads only with a rising request outside reset, so it stays
  // fixed for as long as the core can still see that request.
  assign request_rise = reg_req && !request_level && !reg_rst;

  lre_clock_gate u_command_gate (
    .clk(reg_clk),
    .enable(request_rise),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= reg_we;
    command_address <= reg_addr;
    command_data <= reg_wdata;
  end

  // Acknowledge
  // reg_ack rises only while the request level is high. The initiator can be
  // reset a few cycles ahead of us and drop its request before our reset takes
  // effect, and an acknowledge still in flight must not then reach the port.
  lre_sync u_ack_sync (
    .clk(reg_clk),
    .rst(reg_rst),
    .async_in(ack_level),
    .sync_out(ack_synced)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= ack_synced && (reg_ack || request_level);
    end
  end

  // Read data
  assign ack_rise = ack_synced && !reg_ack && request_level && !reg_rst;

  lre_clock_gate u_rdata_gate (
    .clk(reg_clk),
    .enable(ack_rise),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= read_data;
  end

  // An acknowledge answers a live request
  assert property (@(posedge reg_clk) disable iff (reg_rst !== 1'b0) $rose(reg_ack) |-> $past(request_level));

endmodule
