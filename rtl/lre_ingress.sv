// Ingress: the input registers, the header ring and the group-index FIFO.
// A header waits in the input register until its (120,112) codewords are written into the
// next ring slot, and its group index goes to the group lookup, through the FIFO unless the
// FIFO is empty and the lookup takes it in the write cycle. The walker reads a slot back when
// the group's first job leaves the job queue. A read wins the single port and frees the slot.
module lre_ingress
  import lre_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic hdr_valid,
  output logic hdr_ready,
  input  logic [WINDOW_W-1:0] hdr_window,
  input  logic [DESC_W-1:0] hdr_desc,

  output logic group_index_valid,
  output logic [GROUP_W-1:0] group_index,
  input  logic group_index_take,

  input  logic header_read,
  output logic header_word_valid,
  output logic [4*HDRQ_N-1:0] header_word,

  input  logic inject,
  input  logic [8:0] inject_bit_a,
  input  logic inject_enable_a,
  input  logic [8:0] inject_bit_b,
  input  logic inject_enable_b,
  output logic inject_done,

  output logic [6:0] ring_count,
  output logic idle
);

  localparam int CHECK_R = HDRQ_N - HDRQ_K - 1;

  // Input registers
  // A second register takes the next header while the first one waits for the port,
  // so that a ring read in the write cycle does not cost the input a cycle.
  logic accept;
  logic held;
  logic spare_held;
  logic ring_write;
  logic input_clk;
  logic spare_clk;
  logic [HDR_DATA_W-1:0] header;
  logic [HDR_DATA_W-1:0] spare;

  assign accept = hdr_valid && hdr_ready;
  assign ring_write = held && !header_read;

  lre_clock_gate u_input_gate (
    .clk(clk),
    .enable((accept && !(held && !ring_write)) || (ring_write && spare_held)),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  lre_clock_gate u_spare_gate (
    .clk(clk),
    .enable(accept && held),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge input_clk) begin
    header <= spare_held ? spare : {hdr_window, hdr_desc};
  end

  always_ff @(posedge spare_clk) begin
    spare <= {hdr_window, hdr_desc};
  end

  // Ring pointers and hdr_ready
  // The reset also masks the registered ready, so that no header is taken at
  // the first edge of a core reset, before the register itself has cleared.
  logic ready_register;

  assign hdr_ready = ready_register && !rst;

  // Every header taken in needs a free slot, so the waiting headers count against the ring.
  logic held_next;
  logic spare_next;
  logic [SLOT_W-1:0] write_slot;
  logic [SLOT_W-1:0] read_slot;
  logic [6:0] count_next;

  assign held_next = accept || spare_held || (held && !ring_write);
  assign spare_next = (accept && held && !ring_write) || (spare_held && !ring_write);
  assign count_next = ring_count + 7'(ring_write) - 7'(header_read);

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
      spare_held <= 1'b0;
      ready_register <= 1'b0;
      write_slot <= '0;
      read_slot <= '0;
      ring_count <= '0;
    end else begin
      held <= held_next;
      spare_held <= spare_next;
      ready_register <= !accept && !spare_next && count_next + 7'(held_next) < 7'(SLOTS);
      if (ring_write) write_slot <= write_slot + 1'b1;
      if (header_read) read_slot <= read_slot + 1'b1;
      ring_count <= count_next;
    end
  end

  // Encode the four quarters
  logic [HDR_WORD_W-1:0] encoded;

  for (genvar q = 0; q < 4; q++) begin : g_encode
    lre_secded_enc #(
      .K(HDRQ_K),
      .R(CHECK_R)
    ) u_encode (
      .data(header[HDRQ_K*q +: HDRQ_K]),
      .codeword(encoded[HDRQ_N*q +: HDRQ_N])
    );
  end

  assign encoded[HDR_WORD_W-1:4*HDRQ_N] = '0;

  // Error injection on the next word written
  logic armed;
  logic [HDR_WORD_W-1:0] flips;
  logic [HDR_WORD_W-1:0] ring_data;

  assign armed = inject && !inject_done;
  assign flips = (HDR_WORD_W'(armed && inject_enable_a) << inject_bit_a)
               | (HDR_WORD_W'(armed && inject_enable_b) << inject_bit_b);
  assign ring_data = encoded ^ flips;

  always_ff @(posedge clk) begin
    if (rst) inject_done <= 1'b0;
    else inject_done <= armed && ring_write;
  end

  // Header buffer
  logic ring_enable;
  logic [SLOT_W-1:0] ring_address;
  logic [HDR_WORD_W-1:0] ring_out;

  assign ring_enable = ring_write || header_read;
  assign ring_address = header_read ? read_slot : write_slot;

  lre_sram_64x256 u_header0 (
    .clk(clk),
    .enable(ring_enable),
    .write(!header_read),
    .address(ring_address),
    .write_data(ring_data[255:0]),
    .read_data(ring_out[255:0])
  );

  lre_sram_64x256 u_header1 (
    .clk(clk),
    .enable(ring_enable),
    .write(!header_read),
    .address(ring_address),
    .write_data(ring_data[511:256]),
    .read_data(ring_out[511:256])
  );

  // Read word register
  logic read_pending;
  logic word_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      header_word_valid <= 1'b0;
    end else begin
      read_pending <= header_read;
      header_word_valid <= read_pending;
    end
  end

  lre_clock_gate u_word_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    header_word <= ring_out[4*HDRQ_N-1:0];
  end

  // Group-index FIFO
  // It never holds more indices than the ring holds headers, so the ring count alone
  // decides when it is full.
  logic [GROUP_W-1:0] fifo [SLOTS];
  logic [SLOT_W-1:0] fifo_write;
  logic [SLOT_W-1:0] fifo_read;
  logic [6:0] fifo_count;
  logic fifo_empty;
  logic fifo_push;
  logic fifo_pop;

  assign fifo_empty = fifo_count == '0;
  assign fifo_push = ring_write && !(fifo_empty && group_index_take);
  assign fifo_pop = !fifo_empty && group_index_take;

  assign group_index_valid = !fifo_empty || ring_write;
  assign group_index = fifo_empty ? header[GROUP_W-1:0] : fifo[fifo_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) fifo_write <= fifo_write + 1'b1;
      if (fifo_pop) fifo_read <= fifo_read + 1'b1;
      fifo_count <= fifo_count + 7'(fifo_push) - 7'(fifo_pop);
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_fifo
    logic entry_clk;
    logic [GROUP_W-1:0] entry;

    lre_clock_gate u_entry_gate (
      .clk(clk),
      .enable(fifo_push && fifo_write == SLOT_W'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= header[GROUP_W-1:0];
    end

    assign fifo[i] = entry;
  end

  assign idle = !held && ring_count == '0;

endmodule
