// Extended Hamming SEC-DED encoder, codeword {parity, check, data}
module lre_secded_enc #(
  parameter int K = 57,
  parameter int R = 6
) (
  input  logic [K-1:0] data,
  output logic [K+R:0] codeword
);

  // Hamming position of data bit j: the (j+1)th position that is not a power of two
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

  logic [R-1:0] check;
  logic parity;

  always_comb begin
    check = '0;
    for (int i = 0; i < R; i++) begin
      for (int j = 0; j < K; j++) begin
        if ((data_position(j) >> i) & 1) check[i] = check[i] ^ data[j];
      end
    end
    parity = ^{check, data};
  end

  assign codeword = {parity, check, data};

endmodule
