// Next-header register: the decoded header of the group that starts next, shared by both lanes
module lre_next_header (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic header_word_valid,
  input  logic [4*lre_pkg::HDRQ_N-1:0] header_word,
  output logic [lre_pkg::HDR_DATA_W-1:0] next_header,
  output logic next_header_error,
  output logic [2:0] corrected,
  output logic [2:0] uncorrectable
);

  import lre_pkg::*;

  // Quarter decode
  logic [HDR_DATA_W-1:0] header_data;
  logic [3:0] quarter_corrected;
  logic [3:0] quarter_uncorrectable;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    lre_secded_dec #(
      .K(HDRQ_K),
      .R(HDRQ_N - HDRQ_K - 1)
    ) u_dec (
      .codeword(header_word[HDRQ_N * q +: HDRQ_N]),
      .data(header_data[HDRQ_K * q +: HDRQ_K]),
      .corrected(quarter_corrected[q]),
      .uncorrectable(quarter_uncorrectable[q])
    );
  end

  // Held until the next header word
  logic header_clk;

  lre_clock_gate u_header_gate (
    .clk(clk),
    .enable(header_word_valid),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    next_header <= header_data;
  end

  // Error flag and ECC counts
  logic [2:0] corrected_count;
  logic [2:0] uncorrectable_count;

  always_comb begin
    corrected_count = '0;
    uncorrectable_count = '0;
    for (int q = 0; q < 4; q++) begin
      corrected_count += 3'(quarter_corrected[q]);
      uncorrectable_count += 3'(quarter_uncorrectable[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_header_error <= 1'b0;
      corrected <= 3'd0;
      uncorrectable <= 3'd0;
    end else begin
      if (header_word_valid) begin
        next_header_error <= |quarter_uncorrectable;
      end
      corrected <= header_word_valid ? corrected_count : 3'd0;
      uncorrectable <= header_word_valid ? uncorrectable_count : 3'd0;
    end
  end

endmodule
