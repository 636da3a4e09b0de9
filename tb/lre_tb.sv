// Self-checking testbench of the replication engine
`timescale 1ns/1ps

module lre_tb;

  import lre_model_pkg::*;

  // Register map
  localparam logic [15:0] ID = 16'h000;
  localparam logic [15:0] STATUS = 16'h004;
  localparam logic [15:0] COPY_COUNT = 16'h008;
  localparam logic [15:0] TBL_DATA0 = 16'h010;
  localparam logic [15:0] TBL_CMD = 16'h020;
  localparam logic [15:0] ERR_INJECT = 16'h024;
  localparam logic [15:0] ECC_BASE = 16'h030;
  localparam logic [31:0] ID_VALUE = {16'h4C52, 8'd1, 8'(PUSH_DEPTH)};
  localparam int LATENCY = 11;

  // Clocks
  real core_period = 0.909;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  always #5 reg_clk = ~reg_clk;

  // Design under test
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic hdr_valid = 1'b0;
  logic hdr_ready;
  logic [383:0] hdr_window = '0;
  logic [63:0] hdr_desc = '0;
  logic copy0_valid;
  logic [HW-1:0] copy0_header;
  logic [63:0] copy0_desc;
  logic copy1_valid;
  logic [HW-1:0] copy1_header;
  logic [63:0] copy1_desc;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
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
    .copy0_header(copy0_header),
    .copy0_desc(copy0_desc),
    .copy1_valid(copy1_valid),
    .copy1_header(copy1_header),
    .copy1_desc(copy1_desc),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  lre_model model = new();
  string test_name = "workload";
  bit trace = $test$plusargs("trace");
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures >= 10) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic logic [31:0] inject_word(input bit header, input bit enable_a, input int bit_a,
                                              input bit enable_b, input int bit_b);
    return {header, 5'd0, enable_b, 9'(bit_b), 6'd0, enable_a, 9'(bit_a)};
  endfunction

  // Reset bookkeeping, in edges of each clock
  longint core_cycle = 0;
  realtime core_edge_ns = 0.0;
  realtime core_step_ns = 0.0;
  longint reg_cycle = 0;
  longint core_fall_cycle = 0;
  longint core_rise_cycle = -1;
  longint core_fall_reg_cycle = 0;
  longint reg_fall_cycle = 0;
  longint reg_rise_cycle = -1;
  bit core_active = 0;
  bit reg_active = 0;

  // Header and copy monitor state
  int accept_count = 0;
  bit offer_idle = 0;
  bit last_accept = 0;
  longint last_accept_cycle = 0;
  longint last_copy_cycle = 0;
  int lane_last_id [2] = '{-1, -1};
  logic [HW-1:0] last_header [2] = '{'0, '0};
  logic [63:0] last_desc [2] = '{'0, '0};
  bit outputs_reported = 0;
  logic [HW-1:0] previous_header [2];
  logic [63:0] previous_desc [2];
  bit previous_known = 0;
  bit latency_figures = 0;
  int latency_min = 1000;
  int latency_max = -1;
  int latency_count = 0;
  int copies_in_cycle [$];
  bit backlog_in_cycle [$];
  bit rate_record = 0;
  longint group_end [int];

  // Headers placed against a register table access, by header id
  typedef struct {
    int table_id;
    bit write;
    int offset;
  } access_trial_t;

  access_trial_t access_trials [int];
  int first_copy_latency [int];

  // Register monitor state
  bit request_open = 0;
  bit last_request_open = 0;
  bit last_ack = 0;
  logic [31:0] last_rdata = '0;
  bit last_req = 0;

  // Core side checks
  always @(posedge core_clk) begin
    longint since_fall;
    longint since_rise;
    bit in_reset;
    lre_copy copies [2];

    core_cycle++;
    core_step_ns = $realtime - core_edge_ns;
    core_edge_ns = $realtime;
    since_fall = core_cycle - core_fall_cycle;
    since_rise = (core_rise_cycle >= core_fall_cycle) ? core_cycle - core_rise_cycle : -1;
    in_reset = since_fall >= 3 && (since_rise < 0 || since_rise <= 3);

    // Reset takes effect two edges after the fall, seen at the fourth
    if (since_fall == 4) begin
      core_active = 1;
      model.core_reset();
      lane_last_id = '{-1, -1};
    end

    if (core_active) begin
      if (in_reset) begin
        if (hdr_ready !== 1'b0) fail("hdr_ready high during core reset");
        if (copy0_valid !== 1'b0 || copy1_valid !== 1'b0) fail("copy valid during core reset");
        if (!outputs_reported && previous_known && since_fall > 3
            && (copy0_header !== previous_header[0] || copy0_desc !== previous_desc[0]
                || copy1_header !== previous_header[1] || copy1_desc !== previous_desc[1])) begin
          fail($sformatf("copy header or descriptor changed during core reset: desc %h %h", copy0_desc, copy1_desc));
          outputs_reported = 1;
        end
      end
      previous_header = '{copy0_header, copy1_header};
      previous_desc = '{copy0_desc, copy1_desc};
      previous_known = 1;
      if (since_rise == 4 && hdr_ready !== 1'b1) fail("hdr_ready not high at the third edge after core reset");
      if (last_accept && hdr_ready === 1'b1) fail("hdr_ready high in the cycle after a transfer");

      // Header transfer
      last_accept = 0;
      if (hdr_valid && hdr_ready === 1'b1) begin
        lre_header h;
        h = model.accept(hdr_window, hdr_desc, core_cycle);
        h.idle = offer_idle;
        h.accept_ns = $realtime;
        if (trace) $display("%0d accept header %0d group %0d handle %h", core_cycle, h.id, hdr_desc[8:0], hdr_desc[63:32]);
        accept_count++;
        last_accept = 1;
        last_accept_cycle = core_cycle;
      end

      // Copies, lane 0 older
      copies = '{null, null};
      if (copy1_valid === 1'b1 && copy0_valid !== 1'b1) fail("lane 1 copy without a lane 0 copy");
      if (trace && copy0_valid === 1'b1) $display("%0d lane 0 %h", core_cycle, copy0_desc);
      if (trace && copy1_valid === 1'b1) $display("%0d lane 1 %h", core_cycle, copy1_desc);
      if (copy0_valid === 1'b1) copies[0] = take_copy(0, copy0_header, copy0_desc);
      if (copy1_valid === 1'b1) copies[1] = take_copy(1, copy1_header, copy1_desc);
      if (copies[0] != null && copies[1] != null) begin
        if (copies[0].starts_group && copies[1].starts_group)
          fail($sformatf("one pair starts headers %0d and %0d", copies[0].header_id, copies[1].header_id));
        if (copies[1].starts_group && lane_last_id[0] != copies[0].header_id)
          fail($sformatf("pair starts header %0d beside the first lane 0 copy of header %0d",
                         copies[1].header_id, copies[0].header_id));
      end
      foreach (copies[lane])
        if (copies[lane] != null) lane_last_id[lane] = copies[lane].header_id;
      if (copy0_valid === 1'b1 || copy1_valid === 1'b1) last_copy_cycle = core_cycle;

      // Outputs hold while valid is low
      if (!(since_fall >= 1 && since_fall <= 3)) begin
        if (copy0_valid !== 1'b1 && (copy0_header !== last_header[0] || copy0_desc !== last_desc[0]))
          fail("lane 0 outputs changed while valid was low");
        if (copy1_valid !== 1'b1 && (copy1_header !== last_header[1] || copy1_desc !== last_desc[1]))
          fail("lane 1 outputs changed while valid was low");
      end

      while (model.model_errors.size() > 0) fail(model.model_errors.pop_front());

      if (rate_record) begin
        copies_in_cycle.push_back(int'(copy0_valid === 1'b1) + int'(copy1_valid === 1'b1));
        backlog_in_cycle.push_back(model.pending.size() >= 10);
      end
    end

    last_header[0] = copy0_header;
    last_header[1] = copy1_header;
    last_desc[0] = copy0_desc;
    last_desc[1] = copy1_desc;
  end

  function automatic lre_copy take_copy(int lane, logic [HW-1:0] header, logic [63:0] desc);
    lre_copy c;
    int latency;
    c = model.check_copy(lane, header, desc);
    if (c == null) begin
      fail(model.last_error);
      return null;
    end
    group_end[c.header_id] = core_cycle;
    latency = int'(core_cycle - 1 - model.current.accept_cycle);
    if (c.starts_group) first_copy_latency[c.header_id] = latency;
    if (c.starts_group && model.current.idle) begin
      if (latency != LATENCY)
        fail($sformatf("header %0d first copy after %0d edges on an idle engine", c.header_id, latency));
      if (latency_figures) begin
        latency_count++;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
      end
    end
    return c;
  endfunction

  // Register port checks
  always @(posedge reg_clk) begin
    longint since_fall;
    longint since_rise;
    bit ack_rise;

    reg_cycle++;
    since_fall = reg_cycle - reg_fall_cycle;
    since_rise = (reg_rise_cycle >= reg_fall_cycle) ? reg_cycle - reg_rise_cycle : -1;

    if (reg_active) begin
      ack_rise = reg_ack === 1'b1 && !last_ack;
      if (since_fall >= 4 && (since_rise < 0 || since_rise <= 3) && reg_ack !== 1'b0)
        fail("reg_ack high during register reset");
      if (ack_rise && !last_request_open && !(since_rise < 0 && since_fall <= 3))
        fail($sformatf("reg_ack rose with no request open, %0d reg_clk edges after the last register reset fall", since_fall));
      if (ack_rise && core_rst_n === 1'b0 && reg_cycle - core_fall_reg_cycle >= 5)
        fail("reg_ack rose while the core was in reset");
      if (reg_rdata !== last_rdata && !ack_rise) fail("reg_rdata changed without a rising reg_ack");
      if (reg_ack !== 1'b1 && last_ack && last_req && reg_rst_n === 1'b1 && core_rst_n === 1'b1
          && reg_cycle - core_fall_reg_cycle > 8 && since_fall > 8)
        fail("reg_ack fell while reg_req was still high");
    end
    if (since_fall == 4 && !reg_active) reg_active = 1;
    last_ack = reg_ack === 1'b1;
    last_rdata = reg_rdata;
    last_req = reg_req;
    last_request_open = request_open;
  end

  // Watchdog
  realtime watchdog_ns = 400000.0;

  initial begin
    #(watchdog_ns);
    $display("BENCH FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

  // Register transfers

  bit drop_on_reset = 0;
  logic [31:0] tbl_data_cache [4] = '{'0, '0, '0, '0};
  bit tbl_data_known = 0;
  logic [31:0] err_inject_value = '0;

  // done stays 0 when a register reset drops the request
  task automatic reg_transfer(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit done, input int limit = 60);
    int waited;
    done = 0;
    rdata = '0;
    @(negedge reg_clk);
    if (reg_ack === 1'b1) fail("reg_ack high before the request");
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    request_open = 1;

    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      if (drop_on_reset && reg_rst_n === 1'b0) begin
        reg_req = 1'b0;
        request_open = 0;
        @(posedge reg_rst_n);
        return;
      end
      if (++waited > limit) begin
        fail($sformatf("no reg_ack for address %h", addr));
        reg_req = 1'b0;
        request_open = 0;
        return;
      end
    end
    rdata = reg_rdata;
    request_open = 0;
    done = 1;
    reg_req = 1'b0;

    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1 && reg_rdata !== rdata) fail("reg_rdata changed while reg_ack was high");
      if (++waited > limit) begin
        fail($sformatf("reg_ack stuck high after address %h", addr));
        return;
      end
    end
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_transfer(1'b1, addr, data, unused, done);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bit done;
    reg_transfer(1'b0, addr, '0, data, done);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("%s: read %h at %h, expected %h", what, data, addr, expected));
  endtask

  task automatic set_inject(input logic [31:0] value);
    reg_write(ERR_INJECT, value);
    err_inject_value = value;
    model.set_inject(value);
  endtask

  task automatic upset_header(input int bits [$]);
    logic [255:0] mask;
    mask = '0;
    foreach (bits[i]) mask[bits[i]] = 1'b1;
    fakeram7_64x256_backdoor::upset_mask = mask;
    fakeram7_64x256_backdoor::upset_requests++;
    model.upset_header(mask);
  endtask

  // Table access

  task automatic load_table_data(input logic [127:0] data);
    for (int i = 0; i < 4; i++) begin
      if (!tbl_data_known || data[32 * i +: 32] !== tbl_data_cache[i]) begin
        reg_write(TBL_DATA0 + 16'(4 * i), data[32 * i +: 32]);
        tbl_data_cache[i] = data[32 * i +: 32];
      end
    end
    tbl_data_known = 1;
  endtask

  task automatic table_write(input int table_id, input int index, input logic [127:0] data);
    load_table_data(data);
    reg_write(TBL_CMD, {15'd0, 1'b1, 2'd0, 2'(table_id), 3'd0, 9'(index)});
    if (!err_inject_value[31] && (err_inject_value[9] || err_inject_value[25]))
      err_inject_value = model.inject_after_use(err_inject_value);
    model.table_write(table_id, index, data);
  endtask

  task automatic table_check(input int table_id, input int index);
    logic [127:0] expected;
    logic [31:0] data;
    reg_write(TBL_CMD, {15'd0, 1'b0, 2'd0, 2'(table_id), 3'd0, 9'(index)});
    expected = model.table_raw(table_id, index);
    tbl_data_known = 1;
    for (int i = 0; i < 4; i++) begin
      reg_read(TBL_DATA0 + 16'(4 * i), data);
      tbl_data_cache[i] = expected[32 * i +: 32];
      if (data !== expected[32 * i +: 32])
        fail($sformatf("table %0d word %0d bits %0d up: read %h, expected %h", table_id, index, 32 * i, data,
                       expected[32 * i +: 32]));
    end
  endtask

  // Entries as written, so a word can be rebuilt from its two halves
  logic [56:0] group_entry [512];
  logic [56:0] branch_entry [1024];
  logic [119:0] stack_value [512];

  initial begin
    foreach (group_entry[i]) group_entry[i] = '0;
    foreach (branch_entry[i]) branch_entry[i] = '0;
    foreach (stack_value[i]) stack_value[i] = '0;
  end

  task automatic write_group_word(input int word);
    table_write(0, word, {7'd0, group_entry[2 * word + 1], 7'd0, group_entry[2 * word]});
  endtask

  task automatic write_branch_word(input int word);
    table_write(1, word, {7'd0, branch_entry[2 * word + 1], 7'd0, branch_entry[2 * word]});
  endtask

  task automatic write_stack(input int stack, input int push, input logic [99:0] labels);
    stack_value[stack] = stack_data(push, labels);
    table_write(2 + stack % 2, stack, {8'd0, stack_value[stack]});
  endtask

  function automatic logic [99:0] random_labels();
    return 100'({$urandom, $urandom, $urandom, $urandom});
  endfunction

  task automatic set_group(input int group, input int base, input int count, input bit bud);
    group_entry[group] = group_data(base, count, bud, int'($urandom_range(255)));
  endtask

  function automatic logic [19:0] swap_label(input int entry);
    logic [19:0] labels [4] = '{20'h1A2B3, 20'hFEDCB, 20'h00010, 20'h80001};
    return labels[(entry / 8) % 4];
  endfunction

  task automatic set_branch(input int entry, input int stack);
    branch_entry[entry] = branch_data(int'($urandom_range(255)), int'($urandom_range(65535)), stack, swap_label(entry));
  endtask

  // Shared table set: stacks of every push count, 48 branch entries, groups of every shape
  task automatic program_standard();
    for (int s = 0; s < 12; s++) write_stack(s, (s * 7) % (PUSH_DEPTH + 1), random_labels());
    for (int e = 0; e < 48; e++) set_branch(e, (e * 7 + e / 12) % 12);

    // Groups of four copies or more
    set_group(0, 0, 4, 0);
    set_group(1, 1, 4, 0);
    set_group(2, 3, 5, 0);
    set_group(3, 5, 3, 1);
    set_group(4, 8, 4, 1);
    set_group(5, 11, 6, 0);
    set_group(6, 17, 7, 0);
    set_group(7, 20, 9, 1);
    set_group(8, 30, 4, 1);
    set_group(9, 33, 5, 1);
    set_group(10, 40, 8, 0);
    set_group(11, 43, 4, 0);
    set_group(12, 26, 11, 1);
    set_group(13, 2, 16, 0);
    set_group(14, 39, 5, 0);
    set_group(15, 45, 3, 1);

    // Short and empty groups
    set_group(16, 6, 1, 0);
    set_group(17, 13, 2, 0);
    set_group(18, 21, 3, 0);
    set_group(19, 0, 0, 1);
    set_group(20, 9, 0, 0);
    set_group(21, 15, 2, 1);
    set_group(22, 28, 1, 1);
    set_group(23, 36, 5, 0);
    set_group(24, 31, 16, 0);
    set_group(25, 43, 4, 0);
    set_group(26, 23, 3, 1);
    set_group(27, 10, 2, 0);

    for (int w = 0; w < 24; w++) write_branch_word(w);
    for (int w = 0; w < 14; w++) write_group_word(w);
  endtask

  // Headers

  function automatic logic [383:0] make_window(input int ttl);
    logic [383:0] window;
    for (int i = 0; i < 12; i++) window[32 * i +: 32] = $urandom;
    if (ttl >= 0) window[359:352] = 8'(ttl);
    return window;
  endfunction

  function automatic int random_ttl();
    int pick;
    pick = int'($urandom_range(15));
    if (pick == 0) return 0;
    if (pick == 1) return 1;
    return int'($urandom_range(255, 2));
  endfunction

  function automatic logic [63:0] make_desc(input int group);
    return {$urandom, 23'($urandom), 9'(group)};
  endfunction

  // Called at a falling edge of core_clk; returns at the falling edge after the transfer
  task automatic offer(input int group, input int ttl = -2, input int limit = 3000);
    int waited;
    int start;
    hdr_valid = 1'b1;
    hdr_window = make_window(ttl == -2 ? random_ttl() : ttl);
    hdr_desc = make_desc(group);
    start = accept_count;
    waited = 0;
    while (accept_count == start) begin
      @(negedge core_clk);
      if (++waited > limit) begin
        fail($sformatf("header for group %0d not accepted", group));
        break;
      end
    end
    hdr_valid = 1'b0;
  endtask

  // Drained means no copy owed and no traffic for a while
  task automatic wait_idle(input int limit = 20000);
    int waited;
    waited = 0;
    forever begin
      @(negedge core_clk);
      if (model.owed() == 0 && core_cycle - last_copy_cycle > 20 && core_cycle - last_accept_cycle > 20
          && core_rst_n === 1'b1 && core_cycle - core_rise_cycle > 4) break;
      if (++waited > limit) begin
        fail($sformatf("engine did not drain, %0d copies owed", model.owed()));
        break;
      end
    end
  endtask

  // A header on an idle engine must be taken at once and leave after the fixed latency
  task automatic offer_idle_header(input int group, input int ttl = -2);
    int start;
    wait_idle();
    if (hdr_ready !== 1'b1) fail("hdr_ready low with the engine idle");
    offer_idle = 1;
    start = accept_count;
    offer(group, ttl);
    if (accept_count != start + 1 || last_accept_cycle != core_cycle) fail("idle engine did not take the header at once");
    offer_idle = 0;
  endtask

  task automatic check_counters(input string where);
    for (int m = 0; m < 4; m++)
      reg_expect(ECC_BASE + 16'(4 * m), model.ecc_register(m), $sformatf("%s, ECC counter %0d", where, m));
    reg_expect(COPY_COUNT, model.copy_count, {where, ", COPY_COUNT"});
    reg_expect(STATUS, 32'h0000_0001, {where, ", STATUS"});
  endtask

  task automatic clear_counters();
    for (int m = 0; m < 4; m++) begin
      reg_write(ECC_BASE + 16'(4 * m), $urandom);
      model.ecc_corrected[m] = 0;
      model.ecc_uncorrectable[m] = 0;
    end
    reg_write(COPY_COUNT, $urandom);
    model.copy_count = 0;
  endtask

  // Resets

  task automatic core_reset_pulse(input realtime length);
    @(negedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    core_fall_cycle = core_cycle;
    core_fall_reg_cycle = reg_cycle;
    #(length);
    core_rst_n = 1'b1;
    core_rise_cycle = core_cycle;
    err_inject_value = '0;
  endtask

  task automatic reg_reset_pulse(input realtime length);
    @(negedge reg_clk);
    #0.1;
    reg_rst_n = 1'b0;
    reg_fall_cycle = reg_cycle;
    #(length);
    reg_rst_n = 1'b1;
    reg_rise_cycle = reg_cycle;
  endtask

  task automatic both_reset_pulse(input realtime length);
    @(negedge reg_clk);
    @(negedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_fall_cycle = core_cycle;
    core_fall_reg_cycle = reg_cycle;
    reg_fall_cycle = reg_cycle;
    #(length);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_rise_cycle = core_cycle;
    reg_rise_cycle = reg_cycle;
    err_inject_value = '0;
  endtask

  // Every register after a core reset; table data is kept once known
  task automatic check_reset_registers(input string where);
    reg_expect(ID, ID_VALUE, {where, ", ID"});
    reg_expect(STATUS, 32'h0000_0001, {where, ", STATUS"});
    reg_expect(COPY_COUNT, model.copy_count, {where, ", COPY_COUNT"});
    if (tbl_data_known)
      for (int i = 0; i < 4; i++) reg_expect(TBL_DATA0 + 16'(4 * i), tbl_data_cache[i], {where, ", TBL_DATA"});
    reg_expect(TBL_CMD, 32'h0, {where, ", TBL_CMD"});
    reg_expect(ERR_INJECT, 32'h0, {where, ", ERR_INJECT"});
    for (int m = 0; m < 4; m++) reg_expect(ECC_BASE + 16'(4 * m), model.ecc_register(m), {where, ", ECC counter"});
  endtask

  task automatic reset_pulse(input int kind, input realtime length);
    case (kind)
      0: core_reset_pulse(length);
      1: reg_reset_pulse(length);
      default: both_reset_pulse(length);
    endcase
  endtask

  // A read with a reset of the given kind in reg_clk cycle `cycle` of it; a dropped request is left unchecked
  task automatic swept_read(input int kind, input int cycle, input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    bit done;
    fork
      begin
        reg_transfer(1'b0, addr, '0, data, done, 200);
        if (done && data !== expected)
          fail($sformatf("read %h at %h with reset %0d in cycle %0d, expected %h", data, addr, kind, cycle, expected));
        if (!done && !drop_on_reset) fail($sformatf("held request at %h not served after reset %0d", addr, kind));
      end
      begin
        repeat (cycle) @(negedge reg_clk);
        reset_pulse(kind, 50.0);
      end
    join
  endtask

  // A table write that a reset interrupts must still leave the new word
  task automatic swept_table_write(input int kind, input int cycle, input int word);
    logic [127:0] data;
    logic [31:0] unused;
    bit done;
    group_entry[2 * word] = group_data($urandom_range(1023), $urandom_range(2047), 1'($urandom), $urandom_range(255));
    group_entry[2 * word + 1] = group_data($urandom_range(1023), $urandom_range(2047), 1'($urandom), $urandom_range(255));
    data = {7'd0, group_entry[2 * word + 1], 7'd0, group_entry[2 * word]};
    for (int i = 0; i < 4; i++) begin
      reg_write(TBL_DATA0 + 16'(4 * i), data[32 * i +: 32]);
      tbl_data_cache[i] = data[32 * i +: 32];
    end
    tbl_data_known = 1;
    fork
      reg_transfer(1'b1, TBL_CMD, {15'd0, 1'b1, 2'd0, 2'd0, 3'd0, 9'(word)}, unused, done, 200);
      begin
        repeat (cycle) @(negedge reg_clk);
        reset_pulse(kind, 50.0);
      end
    join
    model.table_write(0, word, data);
    table_check(0, word);
  endtask

  // Streams

  int workload_groups [$] = '{0, 1, 2, 3, 4, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 14, 15};

  task automatic stream(input int count, input int groups [$], input int limit = 3000);
    @(negedge core_clk);
    for (int i = 0; i < count; i++) offer(groups[$urandom_range(groups.size() - 1)], -2, limit);
  endtask

  task automatic stream_list(input int groups [$]);
    @(negedge core_clk);
    foreach (groups[i]) offer(groups[i]);
  endtask

  // Tests

  // DR3: sustained stream of groups of four copies or more
  task automatic test_workload();
    int total;
    int first;
    int last;
    int copies;
    real rate;
    realtime start_ns;

    program_standard();
    check_counters("after programming");

    start_ns = $realtime;
    rate_record = 1;
    stream(400, workload_groups);
    wait_idle();
    rate_record = 0;
    $display("FIGURE stream_start_ns %0.1f", start_ns);
    $display("FIGURE stream_end_ns %0.1f", $realtime);
    $display("FIGURE cycles %0d", copies_in_cycle.size());

    // Steady state starts once the ring holds a backlog and the output has caught up
    first = -1;
    last = -1;
    foreach (backlog_in_cycle[i]) begin
      if (backlog_in_cycle[i] && first < 0) first = i + 2 * LATENCY;
      if (backlog_in_cycle[i]) last = i;
    end
    copies = 0;
    for (int i = first; i <= last; i++) copies += copies_in_cycle[i];
    if (first < 0 || last - first < 200) begin
      fail("workload never built a backlog");
      rate = 0.0;
    end else begin
      rate = real'(copies) / real'(last - first + 1);
    end
    $display("FIGURE copy_rate %0.3f", rate);
    $display("steady state over %0d cycles, %0d copies in all", last - first + 1, model.copies_matched);
    if (rate < 2.0) fail($sformatf("copy rate %0.3f below two per cycle", rate));
    check_counters("after the workload");
  endtask

  // DR6: idle latency over bud flag, push count, list start and TTL
  task automatic test_latency();
    int sweep;
    sweep = 4 * (PUSH_DEPTH + 1);

    // Entries 2p and 2p + 1 push p labels
    for (int p = 0; p <= PUSH_DEPTH; p++) write_stack(p, p, random_labels());
    for (int e = 0; e < 16; e++) set_branch(e, (e / 2) % (PUSH_DEPTH + 1));
    for (int bud = 0; bud < 2; bud++)
      for (int p = 0; p <= PUSH_DEPTH; p++)
        for (int start = 0; start < 2; start++)
          set_group(bud * 2 * (PUSH_DEPTH + 1) + p * 2 + start, 2 * p + start, 3, bud[0]);
    set_group(sweep, 3, 1, 0);
    set_group(sweep + 1, 4, 2, 0);
    set_group(sweep + 2, 9, 4, 1);
    set_group(sweep + 3, 2 * PUSH_DEPTH + 1, 5, 0);
    for (int w = 0; w < 8; w++) write_branch_word(w);
    for (int w = 0; w < sweep / 2 + 2; w++) write_group_word(w);

    latency_figures = 1;
    for (int g = 0; g < sweep + 4; g++) begin
      offer_idle_header(g, 64);
      offer_idle_header(g, g % 2);
    end
    offer_idle_header(7, 255);
    wait_idle();
    check_counters("after the latency sweep");
  endtask

  // DR5: single and double errors in every memory, on an idle engine
  task automatic test_errors();
    for (int s = 0; s < 8; s++) write_stack(s, s % (PUSH_DEPTH + 1), random_labels());
    for (int e = 0; e < 32; e++) set_branch(e, e % 5);
    for (int w = 0; w < 16; w++) write_branch_word(w);
    set_group(0, 0, 4, 0);
    set_group(1, 5, 3, 1);
    set_group(2, 8, 4, 1);
    set_group(3, 13, 5, 0);
    set_group(4, 20, 4, 0);
    set_group(5, 25, 3, 0);
    set_group(6, 0, 0, 1);
    set_group(7, 28, 4, 0);
    for (int w = 0; w < 4; w++) write_group_word(w);
    latency_figures = 1;

    // Group entry: one flip corrected, two flips in count uncorrectable
    set_inject(inject_word(0, 1, 12, 0, 0));
    write_group_word(0);
    offer_idle_header(0);
    set_inject(inject_word(0, 1, 75, 1, 74));
    write_group_word(0);
    offer_idle_header(1);
    offer_idle_header(1);
    set_inject(inject_word(0, 1, 11, 1, 10));
    write_group_word(1);
    offer_idle_header(2);
    offer_idle_header(3);
    wait_idle();
    check_counters("group entry errors");

    // Group entry: check and parity flips, then the base field
    set_inject(inject_word(0, 1, 63, 1, 57));
    write_group_word(2);
    offer_idle_header(4);
    offer_idle_header(5);
    set_inject(inject_word(0, 1, 127, 0, 0));
    write_group_word(2);
    offer_idle_header(4);
    offer_idle_header(5);
    set_inject(inject_word(0, 1, 5, 1, 2));
    write_group_word(3);
    offer_idle_header(6);
    offer_idle_header(7);
    wait_idle();
    check_counters("group entry fields");
    for (int w = 0; w < 4; w++) write_group_word(w);

    // Branch entries: corrected, uncorrectable port field, unused halves
    set_inject(inject_word(0, 1, 3, 1, 84));
    write_branch_word(0);
    set_inject(inject_word(0, 1, 64, 1, 65));
    write_branch_word(3);
    set_inject(inject_word(0, 1, 0, 1, 4));
    write_branch_word(2);
    set_inject(inject_word(0, 1, 70, 1, 126));
    write_branch_word(4);
    offer_idle_header(0);
    offer_idle_header(1);
    offer_idle_header(2);
    wait_idle();
    check_counters("branch entry errors");
    for (int w = 0; w < 16; w++) write_branch_word(w);

    // Four corrected branch entries in one group
    for (int w = 10; w < 12; w++) begin
      set_inject(inject_word(0, 1, w * 5, 1, w * 3 + 64));
      write_branch_word(w);
    end
    offer_idle_header(4);
    wait_idle();
    check_counters("four corrected branch entries");
    for (int w = 10; w < 12; w++) write_branch_word(w);

    // Unused halves beside short lists are never counted
    set_group(8, 13, 2, 0);
    set_group(9, 17, 2, 0);
    set_group(10, 21, 3, 0);
    set_group(11, 24, 1, 0);
    for (int w = 4; w < 6; w++) write_group_word(w);
    set_inject(inject_word(0, 1, 3, 0, 0));
    write_branch_word(6);
    set_inject(inject_word(0, 0, 0, 1, 71));
    write_branch_word(7);
    set_inject(inject_word(0, 1, 9, 0, 0));
    write_branch_word(8);
    set_inject(inject_word(0, 0, 0, 1, 75));
    write_branch_word(9);
    set_inject(inject_word(0, 1, 12, 0, 0));
    write_branch_word(10);
    set_inject(inject_word(0, 0, 0, 1, 77));
    write_branch_word(12);
    for (int g = 8; g < 12; g++) offer_idle_header(g);
    wait_idle();
    check_counters("unused halves");
    for (int w = 6; w < 13; w++) write_branch_word(w);

    // Branch counts for every read offset, read length and bud flag. In the first list
    // even words hold an uncorrectable low entry and odd words two corrected entries.
    // In the second, even words hold two corrected entries and odd words an
    // uncorrectable high entry.
    for (int e = 64; e < 128; e++) set_branch(e, e % 5);
    for (int w = 32; w < 64; w++) begin
      case ({w >= 48, w[0]})
        2'b00: set_inject(inject_word(0, 1, 3, 1, 10));
        2'b01: set_inject(inject_word(0, 1, 5, 1, 71));
        2'b10: set_inject(inject_word(0, 1, 6, 1, 72));
        default: set_inject(inject_word(0, 1, 67, 1, 73));
      endcase
      write_branch_word(w);
    end
    for (int list = 0; list < 2; list++)
      for (int bud = 0; bud < 2; bud++)
        for (int offset = 0; offset < 4; offset++)
          for (int count = 1; count <= 5; count++)
            set_group(64 + 40 * list + 20 * bud + 5 * offset + count - 1, 68 + 32 * list + offset, count, bud[0]);
    for (int w = 32; w < 72; w++) write_group_word(w);
    for (int g = 64; g < 144; g++) begin
      offer_idle_header(g);
      wait_idle();
      reg_expect(ECC_BASE + 16'd4, model.ecc_register(1), $sformatf("ECC_BRANCH after group %0d, base %0d, count %0d",
                                                                    g, group_entry[g][9:0], group_entry[g][20:10]));
    end
    check_counters("branch counts by read shape");

    // Stack words: corrected, push count field uncorrectable, push count above the depth
    set_inject(inject_word(0, 1, 40, 0, 0));
    write_stack(1, 1, random_labels());
    set_inject(inject_word(0, 1, 0, 1, 1));
    write_stack(2, 2, random_labels());
    set_inject(inject_word(0, 1, 121, 1, 127));
    write_stack(3, 3, random_labels());
    offer_idle_header(0);
    offer_idle_header(3);
    write_stack(4, PUSH_DEPTH + 1, random_labels());
    write_stack(0, 7, random_labels());
    offer_idle_header(0);
    offer_idle_header(7);
    wait_idle();
    check_counters("stack errors");
    for (int s = 0; s < 5; s++) write_stack(s, s, random_labels());

    // Header quarters: one flip in each, then two in a quarter
    for (int q = 0; q < 4; q++) begin
      set_inject(inject_word(1, 1, 120 * q + 17 * q + 3, 0, 0));
      offer_idle_header(q);
      reg_expect(ERR_INJECT, inject_word(1, 0, 120 * q + 17 * q + 3, 0, 0),
                 "ERR_INJECT after a header");
    end
    set_inject(inject_word(1, 1, 129, 1, 125));
    offer_idle_header(1);
    set_inject(inject_word(1, 1, 475, 1, 472));
    offer_idle_header(3);
    set_inject(inject_word(1, 1, 114, 1, 119));
    offer_idle_header(6);
    set_inject(inject_word(1, 1, 10, 1, 360));
    offer_idle_header(2);
    wait_idle();
    check_counters("header errors");

    // Two to four uncorrectable quarters in one header word. ERR_INJECT cannot make them,
    // so the flips go into the header macros' model, the same bits in both macros.
    set_group(12, 0, 0, 0);
    write_group_word(6);
    upset_header('{3, 77});                  // quarters 0 and 2
    offer_idle_header(0);
    upset_header('{130, 200});               // 1 and 3
    offer_idle_header(2);
    upset_header('{105, 118});               // 0 and 3
    offer_idle_header(6);
    upset_header('{225, 230, 241, 250});     // 1 and 2
    offer_idle_header(3);
    upset_header('{130, 200, 244, 250});     // 1, 2 and 3
    offer_idle_header(1);
    upset_header('{3, 77, 130, 200});        // all four
    offer_idle_header(4);
    upset_header('{3, 77, 150});             // 0 and 2, with 1 and 3 corrected
    offer_idle_header(7);
    upset_header('{5, 90});                  // 0 and 2 of an empty group
    offer_idle_header(12);
    offer_idle_header(0);                    // clean again
    wait_idle();
    check_counters("two or more bad header quarters");

    // Counters clear on any write
    clear_counters();
    check_counters("counters cleared");
  endtask

  // One flip at every codeword position of every decoder
  task automatic test_ecc_sweep();
    logic [99:0] labels;
    labels = random_labels();

    // Stacks 0, 1, 1, 0 so that both lanes decode both stack words
    write_stack(0, PUSH_DEPTH, labels);
    write_stack(1, PUSH_DEPTH, labels);
    set_branch(0, 0);
    set_branch(1, 1);
    set_branch(2, 1);
    set_branch(3, 0);
    set_group(0, 0, 4, 0);
    set_group(1, 0, 4, 1);

    // Group, branch and stack codewords
    for (int p = 0; p < 64; p++) begin
      set_inject(inject_word(0, 1, p, 1, 64 + (p + 32) % 64));
      write_group_word(0);
      set_inject(inject_word(0, 1, p, 1, 64 + (p + 16) % 64));
      write_branch_word(0);
      set_inject(inject_word(0, 1, (p + 8) % 64, 1, 64 + (p + 40) % 64));
      write_branch_word(1);
      set_inject(inject_word(0, 1, p, 0, 0));
      write_stack(0, PUSH_DEPTH, labels);
      set_inject(inject_word(0, 1, 64 + p, 0, 0));
      write_stack(1, PUSH_DEPTH, labels);
      @(negedge core_clk);
      offer(0);
      offer(1);
    end
    wait_idle();
    check_counters("table codeword sweep");

    // Header quarters, two per header
    for (int p = 0; p < 120; p++) begin
      set_inject(inject_word(1, 1, p, 1, 120 + p));
      @(negedge core_clk);
      offer(p % 2);
      set_inject(inject_word(1, 1, 240 + p, 1, 360 + p));
      @(negedge core_clk);
      offer(1 - p % 2);
    end
    wait_idle();
    check_counters("header codeword sweep");
  endtask

  // R14: a register table access on an idle header's path
  // Offsets count core edges from the reg_clk edge at which the front end captures the
  // request, the first core edge after it being offset 1. The access takes its memory at one
  // offset, the same for every table. We take a header at every offset of a window. Exactly
  // one offset puts the access on the group table at the header's edge 1, on a branch macro
  // at edge 4 or on the stacks at edge 7, which gives 12 edges, so the three aligned offsets
  // lie 3 apart. Every other offset gives 11.
  task automatic access_trial(input int table_id, input bit write, input int index, input int group,
                              input int offset);
    logic [31:0] unused;
    bit done;
    longint accept_edge;
    longint capture_edge;
    realtime capture_ns;

    wait_idle();
    if (write) load_table_data(table_contents(table_id, index));

    // reg_transfer raises the request at the next falling reg_clk edge, and the front end
    // captures it at the rising edge after that
    @(posedge reg_clk);
    capture_ns = $realtime + 10.0;
    accept_edge = core_cycle + longint'($floor((capture_ns - core_edge_ns) / core_step_ns)) + offset;
    fork
      reg_transfer(1'b1, TBL_CMD, {15'd0, write, 2'd0, 2'(table_id), 3'd0, 9'(index)}, unused, done);
      begin
        @(posedge reg_clk);
        capture_edge = core_cycle;
      end
      begin
        @(negedge core_clk);
        while (core_cycle < accept_edge - 1) @(negedge core_clk);
        offer(group);
      end
    join

    if (write) model.table_write(table_id, index, table_contents(table_id, index));
    else begin
      for (int i = 0; i < 4; i++) tbl_data_cache[i] = model.table_raw(table_id, index)[32 * i +: 32];
    end
    access_trials[model.next_id - 1] = '{table_id, write, int'(last_accept_cycle - capture_edge)};
  endtask

  function automatic logic [127:0] table_contents(input int table_id, input int index);
    case (table_id)
      0: return {7'd0, group_entry[2 * index + 1], 7'd0, group_entry[2 * index]};
      1: return {7'd0, branch_entry[2 * index + 1], 7'd0, branch_entry[2 * index]};
      default: return {8'd0, stack_value[index]};
    endcase
  endfunction

  function automatic string access_kind(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  task automatic test_access_latency();
    string table_name [4] = '{"group table", "branch lists", "lane 0 stacks", "lane 1 stacks"};
    int edge_of_use [4] = '{1, 4, 7, 7};
    int hits [4][2][$];
    int seen [4][2][int];
    int memory_edge [$];
    int latency_min;
    int latency_max;

    // Groups of each start: even list, bud with an odd list, one branch
    for (int s = 0; s < 4; s++) write_stack(s, s + 1, random_labels());
    for (int e = 0; e < 12; e++) set_branch(e, e % 4);
    for (int w = 0; w < 6; w++) write_branch_word(w);
    set_group(0, 0, 4, 0);
    set_group(1, 5, 3, 1);
    set_group(2, 9, 1, 0);
    for (int w = 0; w < 2; w++) write_group_word(w);

    for (int table_id = 0; table_id < 4; table_id++) begin
      for (int write = 1; write >= 0; write--) begin
        for (int offset = -8; offset <= 8; offset++) begin
          int group;
          int index;
          group = (offset + 8) % 3;
          case (table_id)
            0: index = group / 2;
            1: index = int'(group_entry[group][9:0]) / 2;
            default: index = int'(branch_entry[group_entry[group][9:0]][32:24]);
          endcase
          access_trial(table_id, write[0], index, group, offset);
        end
      end
    end
    wait_idle();

    // Outcome of every offset
    latency_min = 1000;
    latency_max = -1;
    foreach (access_trials[id]) begin
      access_trial_t trial;
      int latency;
      trial = access_trials[id];
      if (!first_copy_latency.exists(id)) begin
        fail($sformatf("header %0d placed against a table access sent no first copy", id));
        continue;
      end
      latency = first_copy_latency[id];
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      seen[trial.table_id][trial.write][trial.offset] = latency;
      if (latency == LATENCY + 1) hits[trial.table_id][trial.write].push_back(trial.offset);
      else if (latency != LATENCY)
        fail($sformatf("%s %s, header at offset %0d: first copy after %0d edges", table_name[trial.table_id],
                       access_kind(trial.write), trial.offset, latency));
      if (latency > 13) fail($sformatf("header %0d first copy after %0d edges, over the limit of 13", id, latency));
    end

    for (int table_id = 0; table_id < 4; table_id++) begin
      for (int write = 0; write < 2; write++) begin
        string what;
        what = $sformatf("%s %s", table_name[table_id], access_kind(write[0]));
        if (hits[table_id][write].size() != 1) begin
          fail($sformatf("%s: %0d offsets gave %0d edges, expected exactly one", what, hits[table_id][write].size(),
                         LATENCY + 1));
          continue;
        end
        if (!seen[table_id][write].exists(hits[table_id][write][0] - 1)
            || !seen[table_id][write].exists(hits[table_id][write][0] + 1))
          fail($sformatf("%s: offsets beside the aligned one were not reached", what));
        memory_edge.push_back(hits[table_id][write][0] + edge_of_use[table_id]);
        $display("%s: %0d edges with the access at edge %0d of the header, which was taken at offset %0d", what,
                 LATENCY + 1, edge_of_use[table_id], hits[table_id][write][0]);
      end
    end
    foreach (memory_edge[i])
      if (memory_edge[i] != memory_edge[0])
        fail($sformatf("table accesses take their memory at offsets %p", memory_edge));
    if (memory_edge.size() > 0) $display("a table access takes its memory at offset %0d", memory_edge[0]);

    $display("FIGURE access_first_copy_latency_max %0d", latency_max);
    $display("FIGURE access_first_copy_latency_min %0d", latency_min);
    $display("access latency measured over %0d headers", access_trials.size());
    check_counters("after the access latency sweep");
  endtask

  // Copy order across groups of every size
  task automatic test_ordering();
    int sizes [$];
    program_standard();

    // DR1: long group then short groups
    stream_list('{13, 0, 9, 1, 2, 3, 14, 11, 4, 0, 25, 9, 1, 23});
    wait_idle();
    stream_list('{24, 0, 2, 1, 9, 25, 23, 0, 4});
    wait_idle();

    // Empty group between two normal groups
    stream_list('{0, 20, 1});
    wait_idle();
    stream_list('{2, 20, 20, 3, 20, 4, 20, 16, 20, 17});
    wait_idle();

    // Groups of 5, 2 and 4 copies back to back
    stream_list('{23, 17, 0, 9, 21, 1, 2, 27, 25, 23, 17, 0});
    wait_idle();

    // Single copies and local copies alone
    stream_list('{16, 19, 16, 22, 19, 18, 26, 16, 21, 17, 19, 20, 22, 16});
    wait_idle();

    // Every shape mixed
    for (int g = 0; g < 28; g++) sizes.push_back(g);
    stream(200, sizes);
    wait_idle();
    check_counters("after ordering");
  endtask

  // DR2: long group fills the header ring
  task automatic test_fill();
    int long_id;
    longint first_offer;
    longint sixty_fifth;
    logic [31:0] status;

    for (int s = 0; s < 3; s++) write_stack(s, 2 * s, random_labels());
    write_stack(5, PUSH_DEPTH, random_labels());
    write_stack(6, PUSH_DEPTH + 2, random_labels());
    for (int w = 0; w < 512; w++) begin
      branch_entry[2 * w] = branch_data(w / 32, 32'h2222 ^ (w / 32), (w / 32) % 3, 20'h5A5A5);
      branch_entry[2 * w + 1] = branch_data(255 - w / 32, 32'hC3C3, 1 + (w / 32) % 2, 20'h0F0F0);
      write_branch_word(w);
    end
    branch_entry[1022] = branch_data(1, 2, 5, 20'h11111);
    branch_entry[1] = branch_data(3, 4, 6, 20'h22222);
    write_branch_word(511);
    write_branch_word(0);

    set_group(0, 0, 1024, 0);
    set_group(1, 1022, 4, 0);
    set_group(2, 1019, 9, 1);
    set_group(3, 100, 0, 1);
    set_group(4, 100, 0, 0);
    set_group(5, 501, 4, 1);
    set_group(6, 1023, 2047, 0);
    for (int w = 0; w < 4; w++) write_group_word(w);

    // Limits one by one on an idle engine
    for (int g = 1; g < 6; g++) begin
      offer_idle_header(g, 0);
      offer_idle_header(g, 1);
    end
    wait_idle();

    // 64 headers back to back behind a 1,024-branch group
    @(negedge core_clk);
    offer(0);
    long_id = model.next_id - 1;
    first_offer = core_cycle;
    for (int i = 0; i < 64; i++) offer(1 + i % 5, -2, 400);
    if (core_cycle - first_offer > 64 * 2 + 20)
      fail($sformatf("64 headers took %0d cycles behind the long group", core_cycle - first_offer));
    fork
      begin
        reg_read(STATUS, status);
        if (status !== 32'h0000_4000) fail($sformatf("STATUS %h with 64 headers waiting", status));
      end
      begin
        offer(1, -2, 2000);
        sixty_fifth = last_accept_cycle;
      end
    join
    wait_idle();
    if (sixty_fifth < last_group_end(long_id) - 6)
      fail($sformatf("65th header taken at %0d with the ring full until %0d", sixty_fifth, last_group_end(long_id)));

    // A group that runs round the list twice, with the ring count read as it fills
    offer_idle_header(6, 7);
    for (int i = 0; i < 37; i++) offer(1 + i % 3);
    reg_expect(STATUS, 32'h0000_2500, "STATUS with 37 headers waiting");
    @(negedge core_clk);
    for (int i = 0; i < 21; i++) offer(2 + i % 3);
    reg_expect(STATUS, 32'h0000_3A00, "STATUS with 58 headers waiting");
    wait_idle();
    check_counters("after the fill test");
  endtask

  function automatic longint last_group_end(int id);
    return group_end.exists(id) ? group_end[id] : 0;
  endfunction

  // Register map, raw table words and error injection
  task automatic test_registers();
    logic [31:0] data;
    logic [15:0] unmapped [7] = '{16'h000C, 16'h0028, 16'h002C, 16'h0040, 16'h00FC, 16'h1000, 16'h8004};

    check_reset_registers("after power-up reset");

    // Read-write registers
    for (int i = 0; i < 4; i++) begin
      reg_write(TBL_DATA0 + 16'(4 * i), 32'hA5C3_0F00 ^ (32'h1111_1111 << i));
      reg_expect(TBL_DATA0 + 16'(4 * i), 32'hA5C3_0F00 ^ (32'h1111_1111 << i), "TBL_DATA");
      reg_write(TBL_DATA0 + 16'(4 * i), ~(32'hA5C3_0F00 ^ (32'h1111_1111 << i)));
      reg_expect(TBL_DATA0 + 16'(4 * i), ~(32'hA5C3_0F00 ^ (32'h1111_1111 << i)), "TBL_DATA");
      tbl_data_cache[i] = ~(32'hA5C3_0F00 ^ (32'h1111_1111 << i));
    end
    tbl_data_known = 1;
    set_inject(32'h01FF_01FF);
    reg_expect(ERR_INJECT, 32'h01FF_01FF, "ERR_INJECT");
    set_inject(32'h8155_00AA);
    reg_expect(ERR_INJECT, 32'h8155_00AA, "ERR_INJECT");
    set_inject(32'h0);

    // Read-only and unmapped addresses
    reg_write(ID, 32'hFFFF_FFFF);
    reg_write(STATUS, 32'hFFFF_FFFF);
    foreach (unmapped[i]) reg_write(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i]) reg_expect(unmapped[i], 32'h0, "unmapped address");
    reg_expect(ID, ID_VALUE, "ID");
    reg_expect(STATUS, 32'h0000_0001, "STATUS");
    reg_expect(COPY_COUNT, 32'h0, "COPY_COUNT");
    reg_expect(ERR_INJECT, 32'h0, "ERR_INJECT");
    for (int i = 0; i < 4; i++) reg_expect(TBL_DATA0 + 16'(4 * i), tbl_data_cache[i], "TBL_DATA after unmapped writes");
    for (int m = 0; m < 4; m++) begin
      reg_write(ECC_BASE + 16'(4 * m), 32'hFFFF_FFFF);
      reg_expect(ECC_BASE + 16'(4 * m), 32'h0, "ECC counter after a write");
    end

    // Raw codewords of every table
    program_standard();
    write_stack(300, 3, random_labels());
    write_stack(511, 4, random_labels());
    branch_entry[1023] = branch_data(255, 65535, 511, 20'hFFFFF);
    branch_entry[1022] = branch_data(1, 1, 1, 20'h00001);
    write_branch_word(511);
    group_entry[511] = group_data(1023, 2047, 1, 255);
    write_group_word(255);
    for (int w = 0; w < 14; w++) table_check(0, w);
    table_check(0, 255);
    for (int w = 0; w < 24; w++) table_check(1, w);
    table_check(1, 511);
    for (int s = 0; s < 12; s++) begin
      table_check(2, s);
      table_check(3, s);
    end
    table_check(2, 300);
    table_check(3, 511);
    table_check(3, 300);
    reg_expect(TBL_CMD, 32'h0000_312C, "TBL_CMD");

    // Index bits above the group table are ignored
    group_entry[2 * 200] = group_data(40, 4, 1, 77);
    group_entry[2 * 200 + 1] = group_data(1, 4, 0, 0);
    table_write(0, 256 + 200, {7'd0, group_entry[401], 7'd0, group_entry[400]});
    table_check(0, 200);
    table_check(0, 456);
    offer_idle_header(400);
    offer_idle_header(401);

    // Injection into the table word, with positions past bit 127 ignored
    set_inject(inject_word(0, 1, 5, 1, 70));
    write_branch_word(30);
    reg_expect(ERR_INJECT, inject_word(0, 0, 5, 0, 70), "ERR_INJECT after a table write");
    table_check(1, 30);
    set_inject(inject_word(0, 1, 127, 1, 300));
    write_stack(40, 2, random_labels());
    table_check(2, 40);
    table_check(3, 40);
    write_stack(41, 2, random_labels());
    table_check(3, 41);
    set_inject(inject_word(0, 1, 260, 1, 129));
    write_branch_word(31);
    table_check(1, 31);

    // Every position past bit 127, on both enables, into blank words
    for (int p = 0; p < 128; p++) begin
      set_inject(inject_word(0, 1, 256 + p, 1, 128 + (p + 64) % 128));
      table_write(1, 256 + p, '0);
    end
    for (int p = 0; p < 128; p++) begin
      set_inject(inject_word(0, 1, 128 + p, 1, 384 + (p + 32) % 128));
      table_write(1, 384 + p, '0);
    end
    for (int w = 256; w < 512; w++) table_check(1, w);

    // Table injection waits past headers, header injection waits past table writes
    set_inject(inject_word(0, 1, 2, 0, 0));
    offer_idle_header(0);
    offer_idle_header(7);
    write_group_word(20);
    table_check(0, 20);
    set_inject(inject_word(1, 1, 301, 1, 300));
    write_group_word(21);
    table_check(0, 21);
    reg_expect(ERR_INJECT, inject_word(1, 1, 301, 1, 300), "ERR_INJECT before its header");
    offer_idle_header(5);
    wait_idle();
    check_counters("after register tests");
  endtask

  // Table writes and reads while traffic runs at full rate
  task automatic test_live_tables();
    int low_groups [$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int high_groups [$] = '{8, 9, 10, 11, 12, 14, 15};
    int offsets [$] = '{-60, -44, -40, -38, -37, -24, -12, 0, 6, 9, 24, 46};
    logic [31:0] count;
    int copies_before;

    program_standard();
    fork
      stream(260, low_groups);
      begin
        repeat (40) @(negedge core_clk);
        for (int w = 0; w < 4; w++) table_check(0, w);
        for (int w = 0; w < 4; w++) table_check(1, w);
        table_check(2, 2);
        table_check(3, 3);

        // Groups not in use are rebuilt
        set_group(8, 44, 4, 0);
        set_group(9, 3, 6, 1);
        set_group(10, 36, 5, 0);
        set_group(11, 21, 4, 1);
        for (int w = 4; w < 6; w++) write_group_word(w);

        // Entries in use are rewritten with the same shape
        group_entry[3] = group_data(5, 3, 1, 200);
        write_group_word(1);
        set_branch(6, 11);
        set_branch(7, 0);
        write_branch_word(3);
        write_stack(4, 28 % (PUSH_DEPTH + 1), random_labels());
        write_stack(8, 56 % (PUSH_DEPTH + 1), random_labels());

        copies_before = model.copies_matched;
        reg_read(COPY_COUNT, count);
        if (count < copies_before || count > model.copies_matched)
          fail($sformatf("COPY_COUNT %0d outside %0d to %0d", count, copies_before, model.copies_matched));
      end
    join
    wait_idle();
    stream(120, high_groups);
    wait_idle();
    check_counters("after live table access");

    // Two flips in one quarter mark every copy of the header that carries them
    foreach (offsets[i]) begin
      int q;
      q = 1 + i % 3;
      inject_in_stream(offsets[i], inject_word(1, 1, 120 * q + 7 + 3 * i, 1, 120 * q + 60 + i), low_groups);
    end
  endtask

  // R16: ERR_INJECT for a header written while headers stream in
  // The ports bound the target from both sides. A header taken before reg_req rose cannot
  // carry the flips, and the first header taken after reg_ack rose is the latest that can.
  // The stream starts `offset` core cycles after the request rises, so that the window
  // catches the stream's head, its middle or its tail.
  task automatic inject_in_stream(input int offset, input logic [31:0] value, input int groups [$]);
    logic [31:0] unused;
    bit done;
    realtime raise_ns;
    realtime ack_ns;
    bit closed;
    int in_count;
    int hits [$];
    lre_header hit;
    int hit_place;
    string ack_side;

    wait_idle();
    @(negedge reg_clk);
    model.open_window(value);
    fork
      begin
        repeat (8) @(negedge reg_clk);
        fork
          reg_transfer(1'b1, ERR_INJECT, value, unused, done);
          begin
            @(posedge reg_req);
            raise_ns = $realtime;
            @(posedge reg_ack);
            ack_ns = $realtime;
          end
        join
      end
      begin
        repeat (98 + offset) @(negedge core_clk);
        stream(24, groups);
      end
    join

    // Headers after the acknowledge close the window
    stream(4, groups);
    model.close_window();
    wait_idle();

    closed = 0;
    in_count = 0;
    foreach (model.window_headers[i]) begin
      lre_header h;
      bit in_window;
      h = model.window_headers[i];
      in_window = h.accept_ns >= raise_ns && !closed;
      if (in_window) begin
        in_count++;
        closed = h.accept_ns > ack_ns;
      end
      if (h.flipped_copies + h.clean_copies == 0 || h.unclear_copies > 0)
        fail($sformatf("header %0d sent no copy that tells whether it carries the flips", h.id));
      if (h.flipped_copies > 0 && h.clean_copies > 0)
        fail($sformatf("header %0d sent %0d copies with the flips and %0d without", h.id, h.flipped_copies,
                       h.clean_copies));
      if (h.flipped_copies > 0 && !in_window)
        fail($sformatf("header %0d carries the flips, taken at %0.1f ns, outside the window from reg_req at %0.1f ns to the first header after reg_ack at %0.1f ns",
                       h.id, h.accept_ns, raise_ns, ack_ns));
      if (h.flipped_copies > 0 && in_window) begin
        hits.push_back(h.id);
        hit = h;
        hit_place = in_count;
      end
      model.settle(h, int'(h.flipped_copies > 0));
    end
    if (!closed) fail("no header was taken after reg_ack rose");
    if (hits.size() != 1)
      fail($sformatf("stream offset %0d: %0d headers in the window carry the flips %p, expected exactly one", offset,
                     hits.size(), hits));
    else begin
      ack_side = (hit.accept_ns > ack_ns) ? "after" : "before";
      $display("header injection at stream offset %0d: header %0d of %0d in the window carries the flips, taken %0.1f ns after reg_req, %0.1f ns %s reg_ack",
               offset, hit_place, in_count, hit.accept_ns - raise_ns, (hit.accept_ns > ack_ns) ? hit.accept_ns - ack_ns : ack_ns - hit.accept_ns,
               ack_side);
    end

    reg_expect(ERR_INJECT, model.inject_after_use(value), "ERR_INJECT after a header under traffic");
    err_inject_value = model.inject_after_use(value);
    check_counters($sformatf("header injection at stream offset %0d", offset));
  endtask

  // Core reset: idle, in traffic, and in each reg_clk cycle of a transfer
  task automatic test_core_reset();
    int groups [$] = '{0, 1, 2, 3, 4, 5, 9, 12};

    program_standard();
    check_counters("before core reset");

    // Core reset alone on an idle engine
    core_reset_pulse(50.0);
    check_reset_registers("after idle core reset");
    table_check(0, 2);
    offer_idle_header(7);

    // Core reset in traffic, with a header held over the end of reset
    fork
      stream(80, groups);
      begin
        repeat (60) @(negedge core_clk);
        core_reset_pulse(50.0);
      end
    join
    wait_idle();
    check_counters("after core reset in traffic");
    fork
      begin
        repeat (20) @(negedge core_clk);
        core_reset_pulse(50.0);
      end
      begin
        @(negedge core_rst_n);
        repeat (10) @(negedge core_clk);
        offer_idle = 1;
        offer(12);
        offer_idle = 0;
        if (last_accept_cycle != core_rise_cycle + 4)
          fail($sformatf("header taken %0d edges after core reset", last_accept_cycle - core_rise_cycle));
      end
    join
    wait_idle();

    // Header injection is cleared by the reset
    set_inject(inject_word(1, 1, 21, 1, 20));
    core_reset_pulse(50.0);
    offer_idle_header(4);
    wait_idle();
    check_counters("after injection and reset");

    // DR4: core reset in each reg_clk cycle of a transfer
    for (int k = 0; k < 10; k++) begin
      swept_read(0, k, ID, ID_VALUE);
      reg_expect(STATUS, 32'h0000_0001, "STATUS after core reset in a transfer");
      swept_table_write(0, k, 100 + k);
      reg_expect(ID, ID_VALUE, "ID after core reset in a table write");
    end

    // Register request raised as the core leaves reset
    fork
      core_reset_pulse(50.0);
      begin
        @(negedge core_rst_n);
        #45.0;
        reg_expect(ID, ID_VALUE, "ID requested at the end of core reset");
      end
    join
    check_reset_registers("after core reset sweep");
    table_check(1, 5);
    offer_idle_header(7);
    wait_idle();
    check_counters("after core reset tests");
  endtask

  // Register reset: idle, in traffic, and in each reg_clk cycle of a transfer
  task automatic test_reg_reset();
    int groups [$] = '{0, 1, 2, 3, 4, 5, 9, 12};
    logic [31:0] kept;

    program_standard();
    reg_write(TBL_DATA0, 32'hC0DE_0001);
    tbl_data_cache[0] = 32'hC0DE_0001;

    // Register reset alone keeps read data and registers
    reg_read(ID, kept);
    reg_reset_pulse(50.0);
    if (reg_rdata !== kept) fail("reg_rdata not kept over register reset");
    reg_expect(TBL_DATA0, 32'hC0DE_0001, "TBL_DATA0 after register reset");

    // Register reset in traffic leaves copies alone
    fork
      stream(80, groups);
      begin
        repeat (30) @(negedge core_clk);
        reg_reset_pulse(50.0);
        reg_expect(ID, ID_VALUE, "ID after register reset in traffic");
      end
    join
    wait_idle();
    check_counters("after register reset in traffic");

    // DR4: register reset in each reg_clk cycle of a transfer, request held or dropped
    for (int k = 0; k < 10; k++) begin
      swept_read(1, k, TBL_DATA0, 32'hC0DE_0001);
      reg_expect(ID, ID_VALUE, "ID after register reset in a transfer");
      drop_on_reset = 1;
      swept_read(1, k, TBL_DATA0, 32'hC0DE_0001);
      drop_on_reset = 0;
      reg_expect(ID, ID_VALUE, "ID after a request dropped by register reset");
      reg_expect(TBL_DATA0, 32'hC0DE_0001, "TBL_DATA0 after register reset in a transfer");
    end
    for (int k = 0; k < 10; k += 3) begin
      swept_table_write(1, k, 110 + k);
      reg_write(TBL_DATA0, 32'hC0DE_0001);
      tbl_data_cache[0] = 32'hC0DE_0001;
    end

    // Request held over the end of register reset
    fork
      reg_reset_pulse(50.0);
      begin
        @(negedge reg_rst_n);
        #20.0;
        reg_expect(STATUS, 32'h0000_0001, "STATUS requested during register reset");
      end
    join
    table_check(0, 3);
    offer_idle_header(9);
    wait_idle();
    check_counters("after register reset tests");
  endtask

  // Both resets together, in traffic and in each reg_clk cycle of a transfer
  task automatic test_both_resets();
    int groups [$] = '{0, 2, 4, 7, 9, 15};

    program_standard();

    // Both resets in traffic
    fork
      stream(60, groups);
      begin
        repeat (50) @(negedge core_clk);
        both_reset_pulse(50.0);
      end
    join
    wait_idle();
    check_reset_registers("after both resets in traffic");
    table_check(2, 4);

    // DR4: both resets in each reg_clk cycle of a transfer
    for (int k = 0; k < 10; k++) begin
      swept_read(2, k, ID, ID_VALUE);
      reg_expect(STATUS, 32'h0000_0001, "STATUS after both resets");
      swept_table_write(2, k, 120 + k);
    end

    // Header and request at the first allowed cycle
    fork
      both_reset_pulse(50.0);
      begin
        @(negedge reg_rst_n);
        #40.0;
        reg_expect(ID, ID_VALUE, "ID requested at the end of both resets");
      end
      begin
        @(negedge core_rst_n);
        repeat (10) @(negedge core_clk);
        offer_idle = 1;
        offer(4);
        offer_idle = 0;
        if (last_accept_cycle != core_rise_cycle + 4)
          fail($sformatf("header taken %0d edges after both resets", last_accept_cycle - core_rise_cycle));
      end
    join
    wait_idle();
    table_check(1, 2);
    stream(40, groups);
    wait_idle();
    check_counters("after both resets");
  endtask

  // Sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));

    // Power-up reset of both domains
    #100.0;
    reg_rst_n = 1'b1;
    reg_rise_cycle = reg_cycle;
    core_rst_n = 1'b1;
    core_rise_cycle = core_cycle;
    repeat (6) @(negedge core_clk);

    case (test_name)
      "workload": test_workload();
      "access_latency": test_access_latency();
      "latency": test_latency();
      "errors": test_errors();
      "ecc_sweep": test_ecc_sweep();
      "ordering": test_ordering();
      "fill": test_fill();
      "registers": test_registers();
      "live_tables": test_live_tables();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "both_resets": test_both_resets();
      default: fail({"unknown test ", test_name});
    endcase
    wait_idle();

    if (latency_figures) begin
      $display("FIGURE first_copy_latency_max %0d", latency_max);
      $display("FIGURE first_copy_latency_min %0d", latency_min);
      $display("latency measured over %0d headers", latency_count);
    end
    $display("%0d headers, %0d copies checked, %0d core cycles", model.headers_accepted, model.copies_matched, core_cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", failures);
    $finish;
  end

endmodule
