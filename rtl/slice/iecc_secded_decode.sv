// SEC-DED (72,64) decoder

module iecc_secded_decode
  import iecc_pkg::*;
(
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected,
  output logic [1:0]  status
);

  // Code position of each data bit, skipping the powers of two
  function automatic logic [6:0] data_position(input int index);
    int count;
    logic [6:0] result;
    count = 0;
    result = 7'd0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) result = 7'(position);
        count++;
      end
    end
    return result;
  endfunction

  logic [7:0]  expected;
  logic [6:0]  syndrome;
  logic        parity;
  logic [63:0] flip;
  logic        hit;

  assign expected = secded64_encode(data);
  assign syndrome = expected[6:0] ^ check[6:0];
  // Overall parity of the 72 bits, folded from the recomputed code
  assign parity = expected[7] ^ check[7] ^ ^syndrome;

  // Locate a single flipped data bit
  for (genvar i = 0; i < 64; i++) begin : g_flip
    localparam logic [6:0] POSITION = data_position(i);
    assign flip[i] = parity && syndrome == POSITION;
  end

  assign hit = |flip;
  assign corrected = data ^ flip;

  // Classify the word, where a lone flipped check bit leaves the data intact
  always_comb begin
    if (!parity && syndrome == 7'd0) begin
      status = STATUS_CLEAN;
    end else if (parity && (hit || syndrome == 7'd0 || (syndrome & (syndrome - 7'd1)) == 7'd0)) begin
      status = STATUS_CORRECTED;
    end else begin
      status = STATUS_UNCORRECTABLE;
    end
  end

endmodule
