// Tag SEC-DED decoder

module iecc_tag_secded_decode
  import iecc_pkg::*;
(
  input  logic [27:0] code_word,
  output logic [21:0] data,
  output logic        error,
  output logic        correctable
);

  logic [5:0]  expected;
  logic [4:0]  syndrome;
  logic        parity;
  logic [21:0] flip;

  // Recompute the check bits
  assign expected = secded22_encode(code_word[21:0]);
  assign syndrome = expected[4:0] ^ code_word[26:22];
  assign parity = expected[5] ^ code_word[27] ^ (^syndrome);

  // Locate a single data-bit error by its code position
  always_comb begin
    int index;
    index = 0;
    flip = '0;
    for (int position = 1; position < 28; position++) begin
      if ((position & (position - 1)) != 0) begin
        flip[index] = parity & (syndrome == 5'(position));
        index++;
      end
    end
  end

  // Classify and correct
  assign error = parity | (syndrome != 5'd0);
  assign correctable = parity & (syndrome < 5'd28);
  assign data = code_word[21:0] ^ flip;

endmodule
