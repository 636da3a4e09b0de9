// Group lookup: reads the group entry of each header in order and queues it for the walker.
// A lookup issues when the ingress offers an index and the four-entry group queue has room
// for it after every lookup in flight. The table word is registered, the selected half is
// decoded, and the entry enters the queue two edges after the read.
module lre_group
  import lre_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic group_index_valid,
  input  logic [GROUP_W-1:0] group_index,
  output logic group_index_take,

  output logic group_valid,
  output group_entry_t group_entry,
  output logic group_error,
  input  logic group_take,

  input  logic table_request,
  input  logic table_write,
  input  logic [7:0] table_index,
  input  logic [127:0] table_write_word,
  output logic [127:0] table_read_word,

  output logic corrected,
  output logic uncorrectable
);

  localparam int DEPTH = 4;
  localparam int CHECK_R = ENTRY_N - ENTRY_K - 1;

  typedef struct packed {
    logic error;
    logic [7:0] local_port;
    logic bud;
    logic [10:0] count;
    logic [9:0] base;
  } queued_t;

  // Issue
  // The table port belongs to the register unit in its request cycle.
  logic room;

  assign group_index_take = group_index_valid && room && !table_request;

  // Group table
  logic [127:0] table_out;

  lre_sram_256x128 u_table (
    .clk(clk),
    .enable(group_index_take || table_request),
    .write(table_request && table_write),
    .address(table_request ? table_index : group_index[GROUP_W-1:1]),
    .write_data(table_write_word),
    .read_data(table_out)
  );

  // Word register
  // It loads every cycle, because the read data is used only in the cycle after a read
  // and the unit has no scan enable for a clock gate.
  logic looked_up;
  logic looked_up_half;
  logic word_valid;
  logic word_half;
  logic [127:0] word;

  always_ff @(posedge clk) begin
    if (rst) begin
      looked_up <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      looked_up <= group_index_take;
      word_valid <= looked_up;
    end
  end

  always_ff @(posedge clk) begin
    looked_up_half <= group_index[0];
    word_half <= looked_up_half;
    word <= table_out;
  end

  assign table_read_word = word;

  // Decode
  logic [ENTRY_K-1:0] data;
  logic data_corrected;
  logic data_uncorrectable;
  group_entry_t decoded;
  queued_t fresh;

  lre_secded_dec #(
    .K(ENTRY_K),
    .R(CHECK_R)
  ) u_decode (
    .codeword(word_half ? word[127:64] : word[63:0]),
    .data(data),
    .corrected(data_corrected),
    .uncorrectable(data_uncorrectable)
  );

  assign decoded = data;
  assign fresh = '{
    error: data_uncorrectable,
    local_port: decoded.local_port,
    bud: decoded.bud,
    count: decoded.count,
    base: decoded.base
  };

  always_ff @(posedge clk) begin
    if (rst) begin
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      corrected <= word_valid && data_corrected;
      uncorrectable <= word_valid && data_uncorrectable;
    end
  end

  // Group queue, head at entry 0
  queued_t queue [DEPTH];
  logic [2:0] count;
  logic [2:0] kept;
  logic [2:0] count_next;

  assign kept = count - 3'(group_take);
  assign count_next = kept + 3'(word_valid);

  always_ff @(posedge clk) begin
    if (rst) count <= '0;
    else count <= count_next;
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    always_ff @(posedge clk) begin
      if (word_valid && kept == 3'(i)) queue[i] <= fresh;
      else if (i < DEPTH - 1 && group_take) queue[i] <= queue[(i + 1) % DEPTH];
    end
  end

  // Credit
  always_ff @(posedge clk) begin
    if (rst) room <= 1'b0;
    else room <= 32'(count_next) + 32'(group_index_take) + 32'(looked_up) < DEPTH;
  end

  assign group_valid = count != '0;
  assign group_error = queue[0].error;
  assign group_entry = '{
    unused: '0,
    local_port: queue[0].local_port,
    bud: queue[0].bud,
    count: queue[0].count,
    base: queue[0].base
  };

endmodule
