// Control outputs after both resets, from an unknown start, in four states
`timescale 1ns/1ps

module reset_x_tb;

  localparam real RESET_NS = 50.0;
  localparam int IDLE_CYCLES = 200;

  // Register values after a core reset
  logic [31:0] reset_value [logic [15:0]] = '{
    16'h000: 32'h4C52_0105,
    16'h004: 32'h0000_0001,
    16'h008: 32'h0,
    16'h020: 32'h0,
    16'h024: 32'h0,
    16'h030: 32'h0,
    16'h034: 32'h0,
    16'h038: 32'h0,
    16'h03C: 32'h0
  };

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic [15:0] reg_addr = '0;
  logic hdr_ready;
  logic copy0_valid;
  logic copy1_valid;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [16:0] scan_out;

  always #0.4545 core_clk = ~core_clk;
  always #5 reg_clk = ~reg_clk;

  lre dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .hdr_valid(1'b0),
    .hdr_ready(hdr_ready),
    .hdr_window(384'd0),
    .hdr_desc(64'd0),
    .copy0_valid(copy0_valid),
    .copy0_header(),
    .copy0_desc(),
    .copy1_valid(copy1_valid),
    .copy1_header(),
    .copy1_desc(),
    .reg_req(reg_req),
    .reg_we(1'b0),
    .reg_addr(reg_addr),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  int errors = 0;
  int core_edges = 0;
  int reg_edges = 0;
  int core_rise_edge = -1;
  bit requested = 0;

  function automatic void report(input string message);
    errors++;
    if (errors <= 20) $display("RESET X FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // Each reset acts from the third edge of its clock after the fall, and the
  // logic leaves it two edges after the rise
  always @(negedge core_clk) begin
    if (core_edges >= 3) begin
      if (copy0_valid !== 1'b0) report($sformatf("copy0_valid is %b", copy0_valid));
      if (copy1_valid !== 1'b0) report($sformatf("copy1_valid is %b", copy1_valid));
      if (core_rise_edge < 0 || core_edges < core_rise_edge + 3) begin
        if (hdr_ready !== 1'b0) report($sformatf("hdr_ready is %b in core reset", hdr_ready));
      end else if (hdr_ready !== 1'b1) begin
        report($sformatf("hdr_ready is %b, %0d edges after core reset", hdr_ready, core_edges - core_rise_edge));
      end
    end
  end

  always @(posedge core_clk) core_edges++;

  always @(negedge reg_clk) begin
    if (reg_edges >= 3) begin
      if (!requested && reg_ack !== 1'b0) report($sformatf("reg_ack is %b with no request", reg_ack));
      if (requested && reg_ack !== 1'b0 && reg_ack !== 1'b1) report($sformatf("reg_ack is %b", reg_ack));
    end
  end

  always @(posedge reg_clk) reg_edges++;

  task automatic read_register(input logic [15:0] address, input logic [31:0] expected);
    int waited;
    @(negedge reg_clk);
    reg_addr = address;
    reg_req = 1'b1;
    requested = 1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 40) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) report($sformatf("no reg_ack for a read at %h", address));
    else if (reg_rdata !== expected) report($sformatf("read %h at %h, expected %h", reg_rdata, address, expected));
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 40) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) report($sformatf("reg_ack is %b after a read at %h", reg_ack, address));
  endtask

  // The walker's assertions are disabled by a reset that is still unknown at the
  // first edges, so they are held off until the reset synchronizer has settled.
  initial begin
    $assertoff(0, dut);
    wait (core_edges == 3);
    $asserton(0, dut);
  end

  initial begin
    // Both resets from power-up, at the minimum length
    #(RESET_NS);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_rise_edge = core_edges;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;

    repeat (IDLE_CYCLES) @(negedge core_clk);

    // Registers that the core reset defines, once the core has left its wait
    foreach (reset_value[address]) read_register(address, reset_value[address]);

    $display("%0d core and %0d reg_clk edges checked", core_edges, reg_edges);
    if (errors != 0) $fatal(1, "RESET X FAIL: %0d errors", errors);
    $display("RESET X PASS");
    $finish;
  end

endmodule
