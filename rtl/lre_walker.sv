// Branch walker: turns queued group entries into copy jobs for the two lanes.
// Each cycle it reads list words w and w+1, one from each branch macro, and two edges later
// decodes them and queues up to four jobs, the local, error or discard job taking the first
// place. A read is issued only when its jobs, with those queued and in flight, come to at most
// one more than the ten queue entries.
// The queue hands out one or two jobs a cycle under the pairing rules for group starts.
module lre_walker
  import lre_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic group_valid,
  input  group_entry_t group_entry,
  input  logic group_error,
  output logic group_take,

  input  logic stack_hole,
  output logic lane0_job_valid,
  output job_t lane0_job,
  output logic lane0_load_header,
  output logic lane1_job_valid,
  output job_t lane1_job,
  output logic lane1_load_header,
  output logic header_read,

  input  logic table_request,
  input  logic table_write,
  input  logic [8:0] table_index,
  input  logic [127:0] table_write_word,
  output logic [127:0] table_read_word,

  output logic [2:0] corrected,
  output logic [2:0] uncorrectable,
  output logic idle
);

  localparam int DEPTH = 10;
  localparam int CHECK_R = ENTRY_N - ENTRY_K - 1;

  // List position
  logic busy;
  logic [9:0] position;
  logic [10:0] remaining;

  // Queued jobs plus the jobs of both reads in flight
  // A read may commit one job more than the queue holds. Its jobs arrive three pops
  // later, and the queue pops at least once in that time, because it is not empty and
  // a stack hole lasts a single cycle.
  logic [3:0] committed;

  // Read decision
  // A bud group takes at most three branches in its first read, so that no read
  // makes more than four jobs.
  logic [9:0] pointer;
  logic [10:0] left;
  logic [2:0] step;
  logic more;
  logic [2:0] branches;
  logic special;
  logic local_copy;
  logic [2:0] jobs;
  logic issue;
  logic start;
  logic reading;

  assign pointer = busy ? position : group_entry.base;
  assign left = busy ? remaining : group_entry.count;
  assign step = (!busy && group_entry.bud) || pointer[0] ? 3'd3 : 3'd4;
  assign more = left > 11'(step);
  assign branches = more ? step : left[2:0];
  assign special = !busy && (group_error || group_entry.count == '0);
  assign local_copy = !busy && group_entry.bud && !group_error;
  assign jobs = special ? 3'd1 : branches + 3'(local_copy);

  assign issue = (busy || group_valid) && !table_request && committed + 4'(jobs) <= 4'(DEPTH + 1);
  assign start = issue && !busy;
  assign reading = issue && !special;
  assign group_take = start;

  always_ff @(posedge clk) begin
    if (rst) busy <= 1'b0;
    else if (issue) busy <= more && !special;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      position <= pointer + 10'(step);
      remaining <= left - 11'(step);
    end
  end

  // Branch macros
  // Word w lives in macro w[0] at address w[8:1], so macro 1 always reads pointer[9:2]
  // and macro 0 reads one word further on when w is odd.
  logic table_odd;
  logic [1:0] macro_enable;
  logic [7:0] address0;
  logic [7:0] address1;
  logic [127:0] branch_out0;
  logic [127:0] branch_out1;

  assign table_odd = table_index[0];
  assign macro_enable[0] = reading || (table_request && !table_odd);
  assign macro_enable[1] = reading || (table_request && table_odd);
  assign address0 = table_request ? table_index[8:1] : pointer[9:2] + 8'(pointer[1]);
  assign address1 = table_request ? table_index[8:1] : pointer[9:2];

  lre_sram_256x128 u_branch0 (
    .clk(clk),
    .enable(macro_enable[0]),
    .write(table_request && table_write),
    .address(address0),
    .write_data(table_write_word),
    .read_data(branch_out0)
  );

  lre_sram_256x128 u_branch1 (
    .clk(clk),
    .enable(macro_enable[1]),
    .write(table_request && table_write),
    .address(address1),
    .write_data(table_write_word),
    .read_data(branch_out1)
  );

  // Read stage
  logic read_valid;
  logic read_first;
  logic read_last;
  logic read_local;
  logic read_error;
  logic read_discard;
  logic [1:0] read_offset;
  logic [2:0] read_branches;
  logic [2:0] read_jobs;
  logic [7:0] read_port;
  logic [1:0] macro_read;
  logic table_read_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      macro_read <= '0;
    end else begin
      read_valid <= issue;
      macro_read <= macro_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_first <= start;
    read_last <= !(more && !special);
    read_local <= local_copy;
    read_error <= !busy && group_error;
    read_discard <= special && !group_error && !group_entry.bud;
    read_offset <= pointer[1:0];
    read_branches <= special ? 3'd0 : branches;
    read_jobs <= jobs;
    read_port <= group_entry.local_port;
    if (table_request) table_read_odd <= table_odd;
  end

  // Word stage
  logic word_valid;
  logic word_first;
  logic [3:0] word_last;
  logic word_special;
  logic word_local;
  logic word_error;
  logic word_discard;
  logic [1:0] word_rotate;
  logic [3:0] word_used;
  logic [3:0] word_slots;
  logic [2:0] word_jobs;
  logic [7:0] word_port;
  logic [3:0] used;
  logic [3:0] slots;
  logic [3:0] last_slot;
  logic [1:0][127:0] word;

  always_comb begin
    used = '0;
    slots = '0;
    last_slot = '0;
    for (int k = 0; k < 4; k++) begin
      if (k < int'(read_branches)) used[2'(read_offset + 2'(k))] = 1'b1;
      if (k < int'(read_jobs)) slots[k] = 1'b1;
    end
    if (read_last) last_slot[2'(read_jobs - 3'd1)] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_used <= '0;
      word_slots <= '0;
    end else begin
      word_valid <= read_valid;
      word_used <= read_valid ? used : '0;
      word_slots <= read_valid ? slots : '0;
    end
  end

  always_ff @(posedge clk) begin
    word_first <= read_first;
    word_last <= last_slot;
    word_special <= read_local || read_error || read_discard;
    word_local <= read_local;
    word_error <= read_error;
    word_discard <= read_discard;
    word_rotate <= read_offset - 2'(read_local);
    word_jobs <= read_jobs;
    word_port <= read_port;
  end

  for (genvar m = 0; m < 2; m++) begin : g_word
    logic word_clk;
    logic [127:0] stored;

    lre_clock_gate u_word_gate (
      .clk(clk),
      .enable(macro_read[m]),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= m == 0 ? branch_out0 : branch_out1;
    end

    assign word[m] = stored;
  end

  assign table_read_word = word[table_read_odd];

  // Decode the four entries, 0 and 1 from macro 0, 2 and 3 from macro 1
  logic [3:0][ENTRY_K-1:0] entry_data;
  logic [3:0] entry_corrected;
  logic [3:0] entry_uncorrectable;
  job_t [3:0] entry_job;

  for (genvar d = 0; d < 4; d++) begin : g_decode
    branch_entry_t branch;

    lre_secded_dec #(
      .K(ENTRY_K),
      .R(CHECK_R)
    ) u_decode (
      .codeword(word[d / 2][64 * (d % 2) +: 64]),
      .data(entry_data[d]),
      .corrected(entry_corrected[d]),
      .uncorrectable(entry_uncorrectable[d])
    );

    assign branch = entry_data[d];

    always_comb begin
      entry_job[d] = '0;
      entry_job[d].error = entry_uncorrectable[d];
      if (!entry_uncorrectable[d]) begin
        entry_job[d].port = branch.port;
        entry_job[d].next_hop = branch.next_hop;
        entry_job[d].stack_index = branch.stack_index;
        entry_job[d].swap_label = branch.swap_label;
      end
    end
  end

  // Place the jobs in list order
  job_t [3:0] fresh;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      fresh[j] = entry_job[2'(word_rotate + 2'(j))];
      if (j == 0 && word_special) begin
        fresh[j] = '0;
        fresh[j].local_copy = word_local;
        fresh[j].error = word_error;
        fresh[j].discard = word_discard;
        if (word_local) fresh[j].port = word_port;
      end
      fresh[j].first = j == 0 && word_first;
      fresh[j].last = word_last[j];
    end
  end

  // Branch ECC counts
  always_ff @(posedge clk) begin
    if (rst) begin
      corrected <= '0;
      uncorrectable <= '0;
    end else begin
      corrected <= 3'($countones(word_used & entry_corrected));
      uncorrectable <= 3'($countones(word_used & entry_uncorrectable));
    end
  end

  // Pairing
  // A pair never starts two groups, and a pair that starts a group leaves a job of the
  // previous group behind when that job is the first of its group in lane 0, because the
  // new header would reach the shared register just as lane 0 loads it.
  job_t queue [DEPTH];
  logic [3:0] count;
  logic lane0_current;
  logic lane1_current;
  logic pop0;
  logic pop1;

  assign pop0 = count != '0 && !stack_hole;
  assign pop1 = pop0 && count > 4'd1 && !(queue[1].first && (queue[0].first || !lane0_current));

  assign lane0_job_valid = pop0;
  assign lane1_job_valid = pop1;
  assign lane0_job = queue[0];
  assign lane1_job = queue[1];
  assign lane0_load_header = queue[0].first || !lane0_current;
  assign lane1_load_header = queue[0].first || queue[1].first || !lane1_current;
  assign header_read = pop0 && (queue[0].first || (pop1 && queue[1].first));

  always_ff @(posedge clk) begin
    if (rst) begin
      lane0_current <= 1'b0;
      lane1_current <= 1'b0;
    end else if (pop0) begin
      lane0_current <= !(pop1 && queue[1].first);
      lane1_current <= pop1 || (lane1_current && !queue[0].first);
    end
  end

  // Job queue, head at entry 0
  logic [3:0] kept;
  logic [3:0] count_next;

  assign kept = count - 4'(pop0) - 4'(pop1);
  assign count_next = kept + (word_valid ? 4'(word_jobs) : 4'd0);

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (4'(i) < kept) begin
        if (pop1) queue[i] <= queue[(i + 2) % DEPTH];
        else if (pop0) queue[i] <= queue[(i + 1) % DEPTH];
      end else begin
        for (int j = 0; j < 4; j++) begin
          if (4'(i) == kept + 4'(j) && word_slots[j]) queue[i] <= fresh[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      committed <= '0;
    end else begin
      count <= count_next;
      committed <= count_next + (read_valid ? 4'(read_jobs) : 4'd0) + (issue ? 4'(jobs) : 4'd0);
    end
  end

  assign idle = !busy && !group_valid && !read_valid && !word_valid && count == '0;

  // Checks
  hole_single: assert property (@(posedge clk) disable iff (rst !== 1'b0) stack_hole |=> !stack_hole);
  queue_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) count <= 4'(DEPTH));

endmodule
