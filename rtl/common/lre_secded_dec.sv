// Extended Hamming SEC-DED decoder: corrects one flipped bit, flags two
module lre_secded_dec #(
  parameter int K = 57,
  parameter int R = 6
) (
  input  logic [K+R:0] codeword,
  output logic [K-1:0] data,
  output logic corrected,
  output logic uncorrectable
);

  function automatic int data_position(input int j);
    int position;
    int seen;
    position = 0;
    seen = -1;
    while (seen < j) begin
      position = position + 1;
      if ((position & (position - 1)) != 0) seen = seen + 1;
    end
    return position;
  endfunction

  logic [K-1:0] received;
  logic [R-1:0] syndrome;
  logic parity_error;
  logic syndrome_zero;
  logic syndrome_known;

  assign received = codeword[K-1:0];

  // Syndrome
  always_comb begin
    syndrome = codeword[K+R-1:K];
    for (int i = 0; i < R; i++) begin
      for (int j = 0; j < K; j++) begin
        if ((data_position(j) >> i) & 1) syndrome[i] = syndrome[i] ^ received[j];
      end
    end
  end

  assign parity_error = ^codeword;
  assign syndrome_zero = (syndrome == '0);

  // A syndrome beyond the last used position means three or more flips
  assign syndrome_known = (int'(syndrome) <= K + R);

  // Correction
  always_comb begin
    for (int j = 0; j < K; j++) begin
      data[j] = received[j] ^ (parity_error && (int'(syndrome) == data_position(j)));
    end
  end

  assign corrected = parity_error && syndrome_known;
  assign uncorrectable = (!parity_error && !syndrome_zero) || (parity_error && !syndrome_known);

endmodule
