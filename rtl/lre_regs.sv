// Register unit: register file, ECC and copy counters, table access and the
// crossing from the register port. The front end holds a request as a level on
// reg_clk. We synchronize that level, copy the held command, perform the access
// and raise our acknowledge level, which stays high until the request falls.
// A TBL_CMD write lends the addressed memory one cycle (table_request) and is
// acknowledged only after the word is written or its raw contents are captured.
module lre_regs #(
  parameter int PUSH_DEPTH = 5
) (
  input  logic core_clk,
  input  logic core_rst,
  input  logic reg_clk,
  input  logic reg_rst,
  input  logic scan_en,

  // Register port
  input  logic reg_req,
  input  logic reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // Table access
  output logic table_request,
  output logic [1:0] table_select,
  output logic table_write,
  output logic [8:0] table_index,
  output logic [127:0] table_write_word,
  input  logic [127:0] group_table_word,
  input  logic [127:0] branch_table_word,
  input  logic [127:0] stack0_table_word,
  input  logic [127:0] stack1_table_word,

  // Header buffer error injection
  output logic header_inject,
  output logic [8:0] header_inject_bit_a,
  output logic header_inject_enable_a,
  output logic [8:0] header_inject_bit_b,
  output logic header_inject_enable_b,
  input  logic header_inject_done,

  // Counts and status
  input  logic group_corrected,
  input  logic group_uncorrectable,
  input  logic [2:0] branch_corrected,
  input  logic [2:0] branch_uncorrectable,
  input  logic stack0_corrected,
  input  logic stack0_uncorrectable,
  input  logic stack1_corrected,
  input  logic stack1_uncorrectable,
  input  logic [2:0] header_corrected,
  input  logic [2:0] header_uncorrectable,
  input  logic copy0_valid,
  input  logic copy1_valid,
  input  logic [6:0] ring_count,
  input  logic engine_idle
);

  import lre_pkg::*;

  // Register map, word index from address bits 5:2
  localparam logic [3:0] REG_ID = 4'h0;
  localparam logic [3:0] REG_STATUS = 4'h1;
  localparam logic [3:0] REG_COPY_COUNT = 4'h2;
  localparam logic [3:0] REG_TBL_DATA0 = 4'h4;
  localparam logic [3:0] REG_TBL_CMD = 4'h8;
  localparam logic [3:0] REG_ERR_INJECT = 4'h9;
  localparam logic [3:0] REG_ECC_GROUP = 4'hC;

  localparam logic [31:0] ID_VALUE = {16'h4C52, 8'd1, 8'(PUSH_DEPTH)};

  // Hold-off after a core reset, in core cycles
  localparam int HOLDOFF_W = 6;

  logic request_level;
  logic command_write;
  logic [15:0] command_address;
  logic [31:0] command_data;
  logic ack_level;
  logic [31:0] read_data;

  lre_regs_front u_front (
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request_level(request_level),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data),
    .ack_level(ack_level),
    .read_data(read_data)
  );

  // Request crossing
  logic request_synced;
  logic [HOLDOFF_W-1:0] holdoff;
  logic ready;
  logic busy;
  logic start;
  logic access;
  logic finish;
  logic table_access;
  logic table_after_e1;
  logic table_after_e2;

  lre_sync u_request_sync (
    .clk(core_clk),
    .rst(core_rst),
    .async_in(request_level),
    .sync_out(request_synced)
  );

  // We wait 64 cycles after a core reset before serving. A transfer that was
  // acknowledged just before the reset must have its request dropped by then,
  // or we would serve it a second time and send a stale acknowledge. The worst
  // case needs about 73 ns from the reset, and 55 + 64 cycles give 108 ns.
  assign ready = &holdoff;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      holdoff <= '0;
    end else if (!ready) begin
      holdoff <= holdoff + 1'b1;
    end
  end

  assign busy = access || table_request || table_after_e1 || table_after_e2;
  assign start = request_synced && !ack_level && !busy && ready;

  // Core copy of the command
  logic command_clk;
  logic core_write;
  logic [15:0] core_address;
  logic [31:0] core_data;

  lre_clock_gate u_command_gate (
    .clk(core_clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    core_write <= command_write;
    core_address <= command_address;
    core_data <= command_data;
  end

  // Access sequence
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      access <= 1'b0;
      table_request <= 1'b0;
      table_after_e1 <= 1'b0;
      table_after_e2 <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      access <= start;
      table_request <= table_access;
      table_after_e1 <= table_request;
      table_after_e2 <= table_after_e1;
      ack_level <= request_synced && (ack_level || finish);
    end
  end

  // Address decode
  logic mapped_block;
  logic [3:0] register_index;
  logic write_access;
  logic read_access;
  logic [15:0] write_select;

  assign mapped_block = (core_address[15:6] == '0) && (core_address[1:0] == 2'b00);
  assign register_index = core_address[5:2];
  assign write_access = access && core_write && mapped_block;
  assign read_access = access && !core_write;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      write_select[i] = write_access && register_index == 4'(i);
    end
  end

  assign table_access = write_select[REG_TBL_CMD];
  assign finish = (access && !table_access) || table_after_e2;

  // TBL_CMD
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      table_index <= '0;
      table_select <= '0;
      table_write <= 1'b0;
    end else if (write_select[REG_TBL_CMD]) begin
      table_index <= core_data[8:0];
      table_select <= core_data[13:12];
      table_write <= core_data[16];
    end
  end

  // ERR_INJECT
  logic inject_header;
  logic inject_enable_a;
  logic inject_enable_b;
  logic [8:0] inject_bit_a;
  logic [8:0] inject_bit_b;
  logic table_write_start;
  logic inject_used;

  assign table_write_start = table_access && core_data[16];
  assign inject_used = inject_header ? header_inject_done : table_write_start;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      inject_header <= 1'b0;
      inject_enable_a <= 1'b0;
      inject_enable_b <= 1'b0;
      inject_bit_a <= '0;
      inject_bit_b <= '0;
    end else if (write_select[REG_ERR_INJECT]) begin
      inject_header <= core_data[31];
      inject_enable_a <= core_data[9];
      inject_enable_b <= core_data[25];
      inject_bit_a <= core_data[8:0];
      inject_bit_b <= core_data[24:16];
    end else if (inject_used) begin
      inject_enable_a <= 1'b0;
      inject_enable_b <= 1'b0;
    end
  end

  assign header_inject = inject_header && (inject_enable_a || inject_enable_b);
  assign header_inject_bit_a = inject_bit_a;
  assign header_inject_enable_a = inject_enable_a;
  assign header_inject_bit_b = inject_bit_b;
  assign header_inject_enable_b = inject_enable_b;

  // TBL_DATA0..3
  // These keep their contents through a core reset, so a TBL_CMD write that is
  // served again after the reset writes the same word.
  logic [31:0] table_data [4];
  logic [127:0] table_read_word;
  logic capture;

  assign capture = table_after_e2 && !table_write;

  always_comb begin
    case (table_select)
      TABLE_GROUP: table_read_word = group_table_word;
      TABLE_BRANCH: table_read_word = branch_table_word;
      TABLE_STACK0: table_read_word = stack0_table_word;
      default: table_read_word = stack1_table_word;
    endcase
  end

  for (genvar n = 0; n < 4; n++) begin : g_table_data
    logic data_clk;
    logic [31:0] stored;

    lre_clock_gate u_data_gate (
      .clk(core_clk),
      .enable(capture || write_select[REG_TBL_DATA0+n]),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      stored <= capture ? table_read_word[32*n+:32] : core_data;
    end

    assign table_data[n] = stored;
  end

  // Table write word
  logic [127:0] encoded_word;
  logic word_clk;

  lre_regs_encode u_encode (
    .data({table_data[3][24:0], table_data[2], table_data[1], table_data[0]}),
    .stack_word(core_data[13]),
    .bit_a(inject_bit_a),
    .enable_a(inject_enable_a && !inject_header),
    .bit_b(inject_bit_b),
    .enable_b(inject_enable_b && !inject_header),
    .word(encoded_word)
  );

  lre_clock_gate u_word_gate (
    .clk(core_clk),
    .enable(table_write_start),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    table_write_word <= encoded_word;
  end

  // Count inputs
  // Registered on entry because they come from decoders across the die.
  logic copy0_seen;
  logic copy1_seen;
  logic [2:0] corrected_seen [4];
  logic [2:0] uncorrectable_seen [4];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      copy0_seen <= 1'b0;
      copy1_seen <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        corrected_seen[i] <= '0;
        uncorrectable_seen[i] <= '0;
      end
    end else begin
      copy0_seen <= copy0_valid;
      copy1_seen <= copy1_valid;
      corrected_seen[0] <= {2'b00, group_corrected};
      uncorrectable_seen[0] <= {2'b00, group_uncorrectable};
      corrected_seen[1] <= branch_corrected;
      uncorrectable_seen[1] <= branch_uncorrectable;
      corrected_seen[2] <= 3'(stack0_corrected) + 3'(stack1_corrected);
      uncorrectable_seen[2] <= 3'(stack0_uncorrectable) + 3'(stack1_uncorrectable);
      corrected_seen[3] <= header_corrected;
      uncorrectable_seen[3] <= header_uncorrectable;
    end
  end

  // COPY_COUNT
  logic [31:0] copy_count;

  always_ff @(posedge core_clk) begin
    if (core_rst || write_select[REG_COPY_COUNT]) begin
      copy_count <= '0;
    end else begin
      copy_count <= copy_count + 32'(copy0_seen) + 32'(copy1_seen);
    end
  end

  // ECC counters, saturating halves
  logic [15:0] corrected_count [4];
  logic [15:0] uncorrectable_count [4];

  for (genvar i = 0; i < 4; i++) begin : g_ecc
    logic [16:0] corrected_sum;
    logic [16:0] uncorrectable_sum;

    assign corrected_sum = {1'b0, corrected_count[i]} + 17'(corrected_seen[i]);
    assign uncorrectable_sum = {1'b0, uncorrectable_count[i]} + 17'(uncorrectable_seen[i]);

    always_ff @(posedge core_clk) begin
      if (core_rst || write_select[REG_ECC_GROUP+i]) begin
        corrected_count[i] <= '0;
        uncorrectable_count[i] <= '0;
      end else begin
        corrected_count[i] <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
        uncorrectable_count[i] <= uncorrectable_sum[16] ? 16'hFFFF : uncorrectable_sum[15:0];
      end
    end
  end

  // Read data
  logic [31:0] read_value;
  logic read_clk;

  always_comb begin
    read_value = '0;
    case (register_index)
      REG_ID: read_value = ID_VALUE;
      REG_STATUS: read_value = {17'b0, ring_count, 7'b0, engine_idle};
      REG_COPY_COUNT: read_value = copy_count;
      4'h4: read_value = table_data[0];
      4'h5: read_value = table_data[1];
      4'h6: read_value = table_data[2];
      4'h7: read_value = table_data[3];
      REG_TBL_CMD: read_value = {15'b0, table_write, 2'b00, table_select, 3'b000, table_index};
      REG_ERR_INJECT: read_value = {inject_header, 5'b0, inject_enable_b, inject_bit_b, 6'b0, inject_enable_a, inject_bit_a};
      4'hC: read_value = {uncorrectable_count[0], corrected_count[0]};
      4'hD: read_value = {uncorrectable_count[1], corrected_count[1]};
      4'hE: read_value = {uncorrectable_count[2], corrected_count[2]};
      4'hF: read_value = {uncorrectable_count[3], corrected_count[3]};
      default: read_value = '0;
    endcase
    if (!mapped_block) begin
      read_value = '0;
    end
  end

  lre_clock_gate u_read_gate (
    .clk(core_clk),
    .enable(read_access),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

  // Checks
  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) table_request |=> !table_request);
  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) ack_level |-> !busy);

endmodule
