// Woodlark-LRE: MPLS point-to-multipoint label replication engine.
// Headers enter on the west edge and wait in the header ring while the group
// lookup and the branch walker turn their replication group into copy jobs.
// Two rewrite lanes take one job each per cycle and drive the copies east.
module lre #(
  parameter int PUSH_DEPTH = 5,
  parameter int HW = 384 + 32 * PUSH_DEPTH
) (
  // Clocks and resets
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  // Header input
  input  logic hdr_valid,
  output logic hdr_ready,
  input  logic [383:0] hdr_window,
  input  logic [63:0] hdr_desc,

  // Copy lanes
  output logic copy0_valid,
  output logic [HW-1:0] copy0_header,
  output logic [63:0] copy0_desc,
  output logic copy1_valid,
  output logic [HW-1:0] copy1_header,
  output logic [63:0] copy1_desc,

  // Register port
  input  logic reg_req,
  input  logic reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // Scan
  input  logic scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  import lre_pkg::*;

  // Resets
  logic core_rst;
  logic reg_rst;

  lre_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rst(core_rst)
  );

  lre_reset_sync u_reg_reset (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .rst(reg_rst)
  );

  // Scan chains are stitched after placement, so the outputs stay low until then
  assign scan_out = '0;

  // Table access from the register unit
  logic table_request;
  logic [1:0] table_select;
  logic table_write;
  logic [8:0] table_index;
  logic [127:0] table_write_word;
  logic [127:0] group_table_word;
  logic [127:0] branch_table_word;
  logic [127:0] stack0_table_word;
  logic [127:0] stack1_table_word;

  // Header buffer error injection
  logic header_inject;
  logic [8:0] header_inject_bit_a;
  logic header_inject_enable_a;
  logic [8:0] header_inject_bit_b;
  logic header_inject_enable_b;
  logic header_inject_done;

  // Ingress to group lookup
  logic group_index_valid;
  logic [GROUP_W-1:0] group_index;
  logic group_index_take;

  // Header buffer reads
  logic header_read;
  logic header_word_valid;
  logic [4*HDRQ_N-1:0] header_word;

  // Group lookup to walker
  logic group_valid;
  group_entry_t group_entry;
  logic group_error;
  logic group_take;

  // Walker to lanes
  logic lane0_job_valid;
  job_t lane0_job;
  logic lane0_load_header;
  logic lane1_job_valid;
  job_t lane1_job;
  logic lane1_load_header;

  // Next header
  logic [HDR_DATA_W-1:0] next_header;
  logic next_header_error;

  // ECC and status counts
  logic group_corrected;
  logic group_uncorrectable;
  logic [2:0] branch_corrected;
  logic [2:0] branch_uncorrectable;
  logic stack0_corrected;
  logic stack0_uncorrectable;
  logic stack1_corrected;
  logic stack1_uncorrectable;
  logic [2:0] header_corrected;
  logic [2:0] header_uncorrectable;
  logic [6:0] ring_count;
  logic engine_idle;
  logic ingress_idle;
  logic walker_idle;

  lre_ingress u_ingress (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_window(hdr_window),
    .hdr_desc(hdr_desc),
    .group_index_valid(group_index_valid),
    .group_index(group_index),
    .group_index_take(group_index_take),
    .header_read(header_read),
    .header_word_valid(header_word_valid),
    .header_word(header_word),
    .inject(header_inject),
    .inject_bit_a(header_inject_bit_a),
    .inject_enable_a(header_inject_enable_a),
    .inject_bit_b(header_inject_bit_b),
    .inject_enable_b(header_inject_enable_b),
    .inject_done(header_inject_done),
    .ring_count(ring_count),
    .idle(ingress_idle)
  );

  lre_group u_group (
    .clk(core_clk),
    .rst(core_rst),
    .group_index_valid(group_index_valid),
    .group_index(group_index),
    .group_index_take(group_index_take),
    .group_valid(group_valid),
    .group_entry(group_entry),
    .group_error(group_error),
    .group_take(group_take),
    .table_request(table_request && table_select == TABLE_GROUP),
    .table_write(table_write),
    .table_index(table_index[7:0]),
    .table_write_word(table_write_word),
    .table_read_word(group_table_word),
    .corrected(group_corrected),
    .uncorrectable(group_uncorrectable)
  );

  lre_walker u_walker (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .group_valid(group_valid),
    .group_entry(group_entry),
    .group_error(group_error),
    .group_take(group_take),
    .stack_hole(table_request && (table_select == TABLE_STACK0 || table_select == TABLE_STACK1)),
    .lane0_job_valid(lane0_job_valid),
    .lane0_job(lane0_job),
    .lane0_load_header(lane0_load_header),
    .lane1_job_valid(lane1_job_valid),
    .lane1_job(lane1_job),
    .lane1_load_header(lane1_load_header),
    .header_read(header_read),
    .table_request(table_request && table_select == TABLE_BRANCH),
    .table_write(table_write),
    .table_index(table_index),
    .table_write_word(table_write_word),
    .table_read_word(branch_table_word),
    .corrected(branch_corrected),
    .uncorrectable(branch_uncorrectable),
    .idle(walker_idle)
  );

  lre_next_header u_next_header (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .header_word_valid(header_word_valid),
    .header_word(header_word),
    .next_header(next_header),
    .next_header_error(next_header_error),
    .corrected(header_corrected),
    .uncorrectable(header_uncorrectable)
  );

  lre_lane #(
    .PUSH_DEPTH(PUSH_DEPTH),
    .HW(HW)
  ) u_lane0 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .job_valid(lane0_job_valid),
    .job(lane0_job),
    .load_header(lane0_load_header),
    .next_header(next_header),
    .next_header_error(next_header_error),
    .table_request(table_request && (table_select == TABLE_STACK0 || (table_select == TABLE_STACK1 && table_write))),
    .table_write(table_write),
    .table_index(table_index),
    .table_write_word(table_write_word),
    .table_read_word(stack0_table_word),
    .corrected(stack0_corrected),
    .uncorrectable(stack0_uncorrectable),
    .copy_valid(copy0_valid),
    .copy_header(copy0_header),
    .copy_desc(copy0_desc)
  );

  lre_lane #(
    .PUSH_DEPTH(PUSH_DEPTH),
    .HW(HW)
  ) u_lane1 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .job_valid(lane1_job_valid),
    .job(lane1_job),
    .load_header(lane1_load_header),
    .next_header(next_header),
    .next_header_error(next_header_error),
    .table_request(table_request && (table_select == TABLE_STACK1 || (table_select == TABLE_STACK0 && table_write))),
    .table_write(table_write),
    .table_index(table_index),
    .table_write_word(table_write_word),
    .table_read_word(stack1_table_word),
    .corrected(stack1_corrected),
    .uncorrectable(stack1_uncorrectable),
    .copy_valid(copy1_valid),
    .copy_header(copy1_header),
    .copy_desc(copy1_desc)
  );

  assign engine_idle = ingress_idle && walker_idle;

  lre_regs #(
    .PUSH_DEPTH(PUSH_DEPTH)
  ) u_regs (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .table_request(table_request),
    .table_select(table_select),
    .table_write(table_write),
    .table_index(table_index),
    .table_write_word(table_write_word),
    .group_table_word(group_table_word),
    .branch_table_word(branch_table_word),
    .stack0_table_word(stack0_table_word),
    .stack1_table_word(stack1_table_word),
    .header_inject(header_inject),
    .header_inject_bit_a(header_inject_bit_a),
    .header_inject_enable_a(header_inject_enable_a),
    .header_inject_bit_b(header_inject_bit_b),
    .header_inject_enable_b(header_inject_enable_b),
    .header_inject_done(header_inject_done),
    .group_corrected(group_corrected),
    .group_uncorrectable(group_uncorrectable),
    .branch_corrected(branch_corrected),
    .branch_uncorrectable(branch_uncorrectable),
    .stack0_corrected(stack0_corrected),
    .stack0_uncorrectable(stack0_uncorrectable),
    .stack1_corrected(stack1_corrected),
    .stack1_uncorrectable(stack1_uncorrectable),
    .header_corrected(header_corrected),
    .header_uncorrectable(header_uncorrectable),
    .copy0_valid(copy0_valid),
    .copy1_valid(copy1_valid),
    .ring_count(ring_count),
    .engine_idle(engine_idle)
  );

endmodule
