// Rewrite lane. A job leaves the walker at edge 7 and reads its label stack
// word, which we register at edge 8 and decode into a push count and labels at
// edge 9. At edge 10 the lane builds the swapped and pushed LSEs from its
// group's header and registers a one-hot shift select, and at edge 11 the output
// register takes the header shifted by that select.
module lre_lane #(
  parameter int PUSH_DEPTH = 5,
  parameter int HW = 384 + 32 * PUSH_DEPTH
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Job from the walker
  input  logic job_valid,
  input  lre_pkg::job_t job,
  input  logic load_header,

  // Shared next-header register
  input  logic [lre_pkg::HDR_DATA_W-1:0] next_header,
  input  logic next_header_error,

  // Stack table access
  input  logic table_request,
  input  logic table_write,
  input  logic [8:0] table_index,
  input  logic [127:0] table_write_word,
  output logic [127:0] table_read_word,
  output logic corrected,
  output logic uncorrectable,

  // Copy output
  output logic copy_valid,
  output logic [HW-1:0] copy_header,
  output logic [63:0] copy_desc
);

  import lre_pkg::*;

  // Copy header words count from the top, and window[351:0] fills eleven of them
  localparam int WORDS = HW / LSE_W;
  localparam int WINDOW_WORDS = 11;
  localparam int CHOICES = PUSH_DEPTH + 2;
  localparam int SELECT_COPIES = (WORDS + 1) / 2;

  // Job fields that travel with the pipeline
  typedef struct packed {
    logic first;
    logic last;
    logic local_copy;
    logic error;
    logic [7:0] port;
    logic [15:0] next_hop;
    logic [LABEL_W-1:0] swap_label;
  } step_t;

  // Stack macros
  logic need_stack;
  logic stack_write;
  logic [7:0] stack_address;
  logic [1:0] stack_enable;
  logic [127:0] stack_read_data [2];

  assign need_stack = job_valid && !job.discard && !job.local_copy && !job.error;
  assign stack_write = table_request && table_write;
  assign stack_address = table_request ? table_index[7:0] : job.stack_index[7:0];
  assign stack_enable[0] = table_request ? !table_index[8] : need_stack && !job.stack_index[8];
  assign stack_enable[1] = table_request ? table_index[8] : need_stack && job.stack_index[8];

  lre_sram_256x128 u_stack0 (
    .clk(clk),
    .enable(stack_enable[0]),
    .write(stack_write),
    .address(stack_address),
    .write_data(table_write_word),
    .read_data(stack_read_data[0])
  );

  lre_sram_256x128 u_stack1 (
    .clk(clk),
    .enable(stack_enable[1]),
    .write(stack_write),
    .address(stack_address),
    .write_data(table_write_word),
    .read_data(stack_read_data[1])
  );

  // Edge 7: job taken, stack read
  logic read_copy;
  logic read_load;
  logic read_branch;
  logic read_table;
  logic read_macro;
  step_t read_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_copy <= 1'b0;
      read_load <= 1'b0;
      read_branch <= 1'b0;
      read_table <= 1'b0;
    end else begin
      read_copy <= job_valid && !job.discard;
      read_load <= job_valid && load_header;
      read_branch <= need_stack;
      read_table <= table_request && !table_write;
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= table_request ? table_index[8] : job.stack_index[8];
    read_step.first <= job.first;
    read_step.last <= job.last;
    read_step.local_copy <= job.local_copy;
    read_step.error <= job.error;
    read_step.port <= job.port;
    read_step.next_hop <= job.local_copy && !job.error ? 16'd0 : job.next_hop;
    read_step.swap_label <= job.swap_label;
  end

  // Edge 8: stack word registered
  logic word_clk;
  logic [127:0] stack_word;
  logic word_copy;
  logic word_load;
  logic word_branch;
  step_t word_step;

  lre_clock_gate u_word_gate (
    .clk(clk),
    .enable(read_branch || read_table),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    stack_word <= read_macro ? stack_read_data[1] : stack_read_data[0];
  end

  assign table_read_word = stack_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_copy <= 1'b0;
      word_load <= 1'b0;
      word_branch <= 1'b0;
    end else begin
      word_copy <= read_copy;
      word_load <= read_load;
      word_branch <= read_branch;
    end
  end

  always_ff @(posedge clk) begin
    word_step <= read_step;
  end

  // Edge 9: stack word decoded
  logic [STACK_K-1:0] stack_data;
  logic stack_corrected;
  logic stack_uncorrectable;
  logic [2:0] push_count;
  logic push_bad;

  lre_secded_dec #(
    .K(STACK_K),
    .R(STACK_N - STACK_K - 1)
  ) u_stack_dec (
    .codeword(stack_word),
    .data(stack_data),
    .corrected(stack_corrected),
    .uncorrectable(stack_uncorrectable)
  );

  assign push_count = stack_data[2:0];
  assign push_bad = stack_uncorrectable || push_count > 3'(PUSH_DEPTH);

  logic label_clk;
  logic [2:0] label_push;
  logic label_bad;
  logic [LABEL_W-1:0] label_value [PUSH_DEPTH];
  logic label_copy;
  logic label_load;
  logic label_branch;
  step_t label_step;

  lre_clock_gate u_label_gate (
    .clk(clk),
    .enable(word_branch),
    .test_enable(scan_en),
    .gated_clk(label_clk)
  );

  always_ff @(posedge label_clk) begin
    label_push <= push_bad ? 3'd0 : push_count;
    label_bad <= push_bad;
    for (int k = 0; k < PUSH_DEPTH; k++) begin
      label_value[k] <= stack_data[3 + LABEL_W * k +: LABEL_W];
    end
  end

  // ECC pulses for used words
  always_ff @(posedge clk) begin
    if (rst) begin
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
      label_copy <= 1'b0;
      label_load <= 1'b0;
      label_branch <= 1'b0;
    end else begin
      corrected <= word_branch && stack_corrected;
      uncorrectable <= word_branch && stack_uncorrectable;
      label_copy <= word_copy;
      label_load <= word_load;
      label_branch <= word_branch;
    end
  end

  always_ff @(posedge clk) begin
    label_step <= word_step;
  end

  // Edge 10: top LSE of the header
  logic [LSE_W-1:0] next_top;
  logic [LSE_W-1:0] held_top;
  logic [LSE_W-1:0] top;
  logic source_error;
  logic [7:0] next_ttl;
  logic [7:0] held_ttl;
  logic [7:0] ttl_out;
  logic ttl_expired;

  logic header_clk;
  logic [WINDOW_W-1:0] header_window;
  logic [31:0] header_handle;
  logic header_error;

  assign next_top = next_header[HDR_DATA_W-1 -: LSE_W];
  assign held_top = header_window[WINDOW_W-1 -: LSE_W];
  assign top = label_load ? next_top : held_top;
  assign source_error = label_load ? next_header_error : header_error;

  // Decrement both TTLs before the choice to keep label_load off the head of the path
  assign next_ttl = next_top[7:0] - 8'(next_top[7:0] != 8'd0);
  assign held_ttl = held_top[7:0] - 8'(held_top[7:0] != 8'd0);
  assign ttl_out = label_load ? next_ttl : held_ttl;
  assign ttl_expired = label_load ? next_top[7:1] == 7'd0 : held_top[7:1] == 7'd0;

  // Lane header register
  lre_clock_gate u_header_gate (
    .clk(clk),
    .enable(label_load),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_window <= next_header[HDR_DATA_W-1:DESC_W];
    header_handle <= next_header[DESC_W-1:32];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      header_error <= 1'b0;
    end else if (label_load) begin
      header_error <= next_header_error;
    end
  end

  // LSE build and shift select
  logic pop;
  logic [2:0] push;
  logic [CHOICES-1:0] select;

  assign pop = label_step.local_copy && !label_step.error;
  assign push = label_branch ? label_push : 3'd0;

  always_comb begin
    select[0] = pop;
    for (int n = 0; n <= PUSH_DEPTH; n++) begin
      select[n + 1] = !pop && push == 3'(n);
    end
  end

  logic build_clk;
  logic build_copy;
  logic [LSE_W-1:0] build_swapped;
  logic [LSE_W-1:0] build_pushed [PUSH_DEPTH];
  logic [CHOICES-1:0] build_select [SELECT_COPIES];
  logic [31:0] build_desc;

  lre_clock_gate u_build_gate (
    .clk(clk),
    .enable(label_copy),
    .test_enable(scan_en),
    .gated_clk(build_clk)
  );

  // An error job takes the push 0 path with its top LSE left as it came
  always_ff @(posedge build_clk) begin
    build_swapped <= label_step.error ? top : {label_step.swap_label, top[11:8], ttl_out};
    for (int k = 0; k < PUSH_DEPTH; k++) begin
      build_pushed[k] <= {label_value[k], top[11:9], 1'b0, ttl_out};
    end
    for (int c = 0; c < SELECT_COPIES; c++) begin
      build_select[c] <= select;
    end
    build_desc[OD_PORT_LSB +: 8] <= label_step.port;
    build_desc[OD_NEXT_HOP_LSB +: 16] <= label_step.next_hop;
    build_desc[OD_PUSH_LSB +: 3] <= push;
    build_desc[OD_LOCAL] <= label_step.local_copy;
    build_desc[OD_ERROR] <= label_step.error || source_error || (label_branch && label_bad);
    build_desc[OD_TTL_EXPIRED] <= label_branch && ttl_expired;
    build_desc[OD_FIRST] <= label_step.first;
    build_desc[OD_LAST] <= label_step.last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      build_copy <= 1'b0;
    end else begin
      build_copy <= label_copy;
    end
  end

  // Shift candidates, one word at a time
  logic [LSE_W-1:0] window_word [WINDOW_WORDS];
  logic [LSE_W-1:0] candidate [CHOICES][WORDS];

  for (genvar w = 0; w < WINDOW_WORDS; w++) begin : g_window_word
    assign window_word[w] = header_window[WINDOW_W - LSE_W * (w + 2) +: LSE_W];
  end

  for (genvar t = 0; t < WORDS; t++) begin : g_word
    if (t < WINDOW_WORDS) begin : g_pop
      assign candidate[0][t] = window_word[t];
    end else begin : g_pop_zero
      assign candidate[0][t] = '0;
    end

    for (genvar n = 0; n <= PUSH_DEPTH; n++) begin : g_push
      if (t < n) begin : g_label
        assign candidate[n + 1][t] = build_pushed[t];
      end else if (t == n) begin : g_swap
        assign candidate[n + 1][t] = build_swapped;
      end else if (t - n - 1 < WINDOW_WORDS) begin : g_window
        assign candidate[n + 1][t] = window_word[t - n - 1];
      end else begin : g_zero
        assign candidate[n + 1][t] = '0;
      end
    end
  end

  // Each pair of header words reads its own select copy, which holds every select flop to 64 loads
  logic [HW-1:0] shifted;

  always_comb begin
    for (int t = 0; t < WORDS; t++) begin
      shifted[HW - 1 - LSE_W * t -: LSE_W] = '0;
      for (int c = 0; c < CHOICES; c++) begin
        shifted[HW - 1 - LSE_W * t -: LSE_W] |= {LSE_W{build_select[t / 2][c]}} & candidate[c][t];
      end
    end
  end

  // Edge 11: output register
  logic copy_clk;

  // During a core reset the header and descriptor hold, and no copy leaves,
  // from the first edge of the reset on.
  logic valid_register;

  assign copy_valid = valid_register && !rst;

  lre_clock_gate u_copy_gate (
    .clk(clk),
    .enable(build_copy && !rst),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_header <= shifted;
    copy_desc <= {header_handle, build_desc};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_register <= 1'b0;
    end else begin
      valid_register <= build_copy;
    end
  end

  // Checks
  discard_sends_nothing: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(job_valid && job.discard, 5) |-> !copy_valid);

  fixed_latency: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(job_valid && !job.discard, 5) |-> copy_valid);

  no_job_in_table_cycle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    table_request |-> !job_valid);

endmodule
