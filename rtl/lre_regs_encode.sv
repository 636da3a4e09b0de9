// Table write word: SEC-DED codewords from TBL_DATA with the injected flips
module lre_regs_encode (
  input  logic [120:0] data,
  input  logic stack_word,
  input  logic [8:0] bit_a,
  input  logic enable_a,
  input  logic [8:0] bit_b,
  input  logic enable_b,
  output logic [127:0] word
);

  import lre_pkg::*;

  logic [ENTRY_N-1:0] entry_low;
  logic [ENTRY_N-1:0] entry_high;
  logic [STACK_N-1:0] stack_codeword;
  logic [127:0] flips;

  // Two (64,57) entries
  lre_secded_enc #(
    .K(ENTRY_K),
    .R(6)
  ) u_entry_low (
    .data(data[ENTRY_K-1:0]),
    .codeword(entry_low)
  );

  lre_secded_enc #(
    .K(ENTRY_K),
    .R(6)
  ) u_entry_high (
    .data(data[64+ENTRY_K-1:64]),
    .codeword(entry_high)
  );

  // One (128,120) stack word
  lre_secded_enc #(
    .K(STACK_K),
    .R(7)
  ) u_stack (
    .data(data[STACK_K-1:0]),
    .codeword(stack_codeword)
  );

  // Injected flips
  // Positions 128 to 511 match no bit. When A and B name the same bit it is
  // flipped once.
  always_comb begin
    for (int p = 0; p < 128; p++) begin
      flips[p] = (enable_a && bit_a == 9'(p)) || (enable_b && bit_b == 9'(p));
    end
  end

  assign word = (stack_word ? stack_codeword : {entry_high, entry_low}) ^ flips;

endmodule
