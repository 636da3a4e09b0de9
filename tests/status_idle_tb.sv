// STATUS[0] against the edge at which the last copy of a header is valid
`timescale 1ns/1ps

module status_idle_tb;

  import lre_model_pkg::*;

  localparam logic [15:0] STATUS = 16'h004;
  localparam logic [15:0] TBL_DATA0 = 16'h010;
  localparam logic [15:0] TBL_CMD = 16'h020;
  localparam int LATENCY = 11;
  localparam int SHAPES = 4;
  localparam int STREAM = SHAPES;
  localparam int REQUEST_DELAY = 4;
  localparam int EARLIEST_LEAD = -3;
  localparam int LATEST_LEAD = 28;
  localparam realtime WATCHDOG_NS = 200000.0;

  // Group shapes
  string shape_name [SHAPES + 1] = '{"one branch", "16 from even", "bud, 9 from odd", "5 from odd", "stream"};
  int shape_group [SHAPES] = '{1, 2, 3, 4};
  int shape_base [SHAPES] = '{2, 8, 33, 51};
  int shape_count [SHAPES] = '{1, 16, 9, 5};
  bit shape_bud [SHAPES] = '{0, 0, 1, 0};
  int stream_shapes [$] = '{3, 1, 2, 0, 3, 3};

  // Clocks
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  always #0.4545 core_clk = ~core_clk;
  always #5 reg_clk = ~reg_clk;

  // Design under test
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic hdr_valid = 1'b0;
  logic hdr_ready;
  logic [383:0] hdr_window = '0;
  logic [63:0] hdr_desc = '0;
  logic copy0_valid;
  logic copy1_valid;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [16:0] scan_out;

  lre dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_window(hdr_window),
    .hdr_desc(hdr_desc),
    .copy0_valid(copy0_valid),
    .copy0_header(),
    .copy0_desc(),
    .copy1_valid(copy1_valid),
    .copy1_header(),
    .copy1_desc(),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  int errors = 0;
  int trials = 0;

  function automatic void fail(input string message);
    errors++;
    $display("FAIL %s", message);
  endfunction

  function automatic string signed_text(input longint value);
    if (value >= 0) return $sformatf("+%0d", value);
    return $sformatf("%0d", value);
  endfunction

  // Core edge monitor
  // A copy sampled high at edge e is recorded as valid after edge e - 1.
  longint core_edges = 0;
  realtime core_edge_ns = 0.0;
  realtime core_step_ns = 0.909;
  bit outputs_live = 0;
  longint accept_edge [$];
  longint copy_edge [$];

  always @(posedge core_clk) begin
    core_edges++;
    core_step_ns = $realtime - core_edge_ns;
    core_edge_ns = $realtime;
    if (hdr_valid && hdr_ready === 1'b1) accept_edge.push_back(core_edges);
    if (copy0_valid === 1'b1) copy_edge.push_back(core_edges - 1);
    if (copy1_valid === 1'b1) copy_edge.push_back(core_edges - 1);
    if (outputs_live && $isunknown({copy0_valid, copy1_valid, hdr_ready}))
      fail($sformatf("unknown control output at core edge %0d", core_edges));
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog at %0.1f ns after %0d trials", $realtime, trials));
    $fatal(1, "STATUS IDLE FAIL: %0d errors", errors);
  end

  // Register port
  longint capture_edges;

  task automatic reg_transfer(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int waited;
    rdata = 'x;
    @(negedge reg_clk);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;

    // The front end registers the request here
    @(posedge reg_clk);
    capture_edges = core_edges;

    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      if (++waited > 40) begin
        fail($sformatf("no reg_ack for address %h", addr));
        reg_req = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    reg_req = 1'b0;

    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (++waited > 40) begin
        fail($sformatf("reg_ack stuck high after address %h", addr));
        return;
      end
    end
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_transfer(1'b1, addr, data, unused);
  endtask

  // Table programming
  logic [31:0] data_cache [4];
  bit data_known = 0;
  logic [56:0] group_entry [512];
  logic [56:0] branch_entry [1024];
  bit branch_used [512];

  task automatic table_write(input int table_id, input int index, input logic [127:0] data);
    for (int i = 0; i < 4; i++) begin
      if (!data_known || data[32 * i +: 32] !== data_cache[i]) begin
        reg_write(TBL_DATA0 + 16'(4 * i), data[32 * i +: 32]);
        data_cache[i] = data[32 * i +: 32];
      end
    end
    data_known = 1;
    reg_write(TBL_CMD, {15'd0, 1'b1, 2'd0, 2'(table_id), 3'd0, 9'(index)});
  endtask

  task automatic program_tables();
    foreach (group_entry[i]) group_entry[i] = '0;
    foreach (branch_entry[i]) branch_entry[i] = '0;
    foreach (branch_used[i]) branch_used[i] = 0;

    table_write(2, 0, {8'd0, stack_data(0, '0)});

    for (int s = 0; s < SHAPES; s++) begin
      group_entry[shape_group[s]] = group_data(shape_base[s], shape_count[s], shape_bud[s], 100 + s);
      for (int k = 0; k < shape_count[s]; k++) begin
        int entry;
        entry = (shape_base[s] + k) % 1024;
        branch_entry[entry] = branch_data(entry % 256, 1000 + entry, 0, 20'(16 + entry));
        branch_used[entry / 2] = 1;
      end
    end

    foreach (branch_used[w])
      if (branch_used[w]) table_write(1, w, {7'd0, branch_entry[2 * w + 1], 7'd0, branch_entry[2 * w]});
    for (int w = 0; w < 3; w++) table_write(0, w, {7'd0, group_entry[2 * w + 1], 7'd0, group_entry[2 * w]});
  endtask

  function automatic int copies_of(input int shape);
    return shape_count[shape] + int'(shape_bud[shape]);
  endfunction

  // Trial coverage
  bit covered [SHAPES][int];
  int measured_lead [$];

  // STATUS read at access edge A, first header taken at A - lead
  task automatic run_trial(input int kind, input int shapes [$], input int lead);
    logic [31:0] status;
    longint predicted_access;
    longint target;
    longint access;
    longint last_valid [$];
    longint first_valid;
    int expected_copies;
    int index;
    int in_engine;
    bit expect_idle;
    string where;

    accept_edge.delete();
    copy_edge.delete();
    expected_copies = 0;
    foreach (shapes[i]) expected_copies += copies_of(shapes[i]);

    // Predicted A
    // The request rises at the negedge REQUEST_DELAY + 1 after this edge and is registered
    // at the posedge after that. Core and reg_clk edges never meet at these periods.
    @(posedge reg_clk);
    predicted_access = core_edges + longint'($floor(($realtime + 10.0 * (REQUEST_DELAY + 1) - core_edge_ns)
                                                    / core_step_ns)) + 4;
    target = predicted_access - lead;

    fork
      begin
        repeat (REQUEST_DELAY) @(negedge reg_clk);
        reg_transfer(1'b0, STATUS, '0, status);
      end
      begin
        @(negedge core_clk);
        if (core_edges >= target) fail($sformatf("%s lead %0d: no time to place the header", shape_name[kind], lead));
        while (core_edges < target - 1) @(negedge core_clk);
        foreach (shapes[i]) begin
          int waited;
          hdr_valid = 1'b1;
          hdr_window = {12{$urandom}};
          hdr_desc = {32'(trials * 16 + i), 23'd0, 9'(shape_group[shapes[i]])};
          waited = 0;
          while (accept_edge.size() == i) begin
            @(negedge core_clk);
            if (++waited > 500) begin
              fail($sformatf("%s lead %0d: header %0d not taken", shape_name[kind], lead, i));
              break;
            end
          end
        end
        hdr_valid = 1'b0;
      end
    join

    // Drain
    for (int waited = 0; copy_edge.size() < expected_copies && waited < 1000; waited++) @(negedge core_clk);
    repeat (30) @(negedge core_clk);
    trials++;

    access = capture_edges + 4;
    where = $sformatf("%s, offset %s, read %h", shape_name[kind],
                      accept_edge.size() > 0 ? signed_text(accept_edge[$] - access) : "none", status);
    if (accept_edge.size() != shapes.size() || copy_edge.size() != expected_copies) begin
      fail($sformatf("%s: %0d headers taken and %0d copies seen, expected %0d and %0d", where,
                     accept_edge.size(), copy_edge.size(), shapes.size(), expected_copies));
      return;
    end

    // Last copy of each header, in job order
    index = 0;
    foreach (shapes[i]) begin
      index += copies_of(shapes[i]);
      last_valid.push_back(copy_edge[index - 1]);
    end
    first_valid = copy_edge[0];
    where = $sformatf("%s, last copy valid after edge A%s", where, signed_text(last_valid[$] - access));

    if (first_valid - accept_edge[0] != LATENCY)
      fail($sformatf("%s: first copy valid after edge %0d of its header", where, first_valid - accept_edge[0]));

    // A header holds the engine from its transfer to the edge at which its last job
    // leaves the queue, four edges before that copy is valid
    in_engine = 0;
    foreach (shapes[i])
      if (accept_edge[i] <= access - 1 && last_valid[i] - access >= 4) in_engine++;
    expect_idle = in_engine == 0;

    if (status[0] !== expect_idle)
      fail($sformatf("%s: STATUS[0] %b, expected %b", where, status[0], expect_idle));
    if (status[31:15] !== '0 || status[7:1] !== '0)
      fail($sformatf("%s: bits outside the fields set", where));
    if ($isunknown(status) || int'(status[14:8]) > in_engine || (status[0] === 1'b1 && status[14:8] !== '0))
      fail($sformatf("%s: %0d headers in the ring with %0d in the engine", where, status[14:8], in_engine));

    if (kind < SHAPES) covered[kind][int'(access - (last_valid[$] - 4))] = 1;
    else measured_lead.push_back(int'(last_valid[$] - accept_edge[0]));
  endtask

  initial begin
    logic [31:0] status;

    // Both resets from power-up
    #100.0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;

    // The core leaves reset two cycles after the rise and then ignores the request
    // level for 64 cycles
    repeat (100) @(negedge core_clk);
    outputs_live = 1;

    program_tables();
    reg_transfer(1'b0, STATUS, '0, status);
    if (status !== 32'h0000_0001) fail($sformatf("STATUS %h after programming, expected 00000001", status));

    // Idle engine, one header against each access edge
    for (int s = 0; s < SHAPES; s++)
      for (int lead = EARLIEST_LEAD; lead <= LATEST_LEAD; lead++) run_trial(s, '{s}, lead);

    for (int s = 0; s < SHAPES; s++)
      for (int position = -8; position <= 3; position++)
        if (!covered[s].exists(position))
          fail($sformatf("%s: no trial with A at (last copy valid edge - 4) %s", shape_name[s],
                         signed_text(position)));

    // Short stream, read at its end
    // The first read comes well after the stream and gives the edge of its last copy.
    // The others put A from eleven edges before that copy to one edge after it.
    run_trial(STREAM, stream_shapes, 55);
    if (measured_lead.size() > 0)
      for (int ahead = 11; ahead >= -1; ahead--) run_trial(STREAM, stream_shapes, measured_lead[0] - ahead);

    $display("%0d trials, %0d core edges", trials, core_edges);
    if (errors != 0) $fatal(1, "STATUS IDLE FAIL: %0d errors", errors);
    $display("STATUS IDLE PASS");
    $finish;
  end

endmodule
