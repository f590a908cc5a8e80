// Crossbar, one direction

module iecc_xbar_direction (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Sources, credit bit d for destination d
  input  logic [3:0]             source_valid,
  output logic [3:0]             source_ready,
  input  logic [3:0]             source_class,
  input  logic [3:0][159:0]      source_flit,
  input  logic [3:0][3:0]        source_credit,

  // Destinations, credit bit s from source s
  output logic [3:0]             dest_valid,
  output logic [3:0]             dest_class,
  output logic [3:0][159:0]      dest_flit,
  output logic [3:0][3:0]        dest_credit,

  output logic                   idle
);

  logic [3:0][3:0]    request;
  logic [3:0]         head_class;
  logic [3:0][159:0]  head_flit;
  logic [3:0][3:0]    staged_credit;
  logic [3:0]         head_taken;
  logic [3:0][3:0]    grant;
  logic [3:0][3:0]    request_to;
  logic [3:0][3:0]    credit_to;
  logic [3:0]         source_idle;
  logic [3:0]         dest_idle;

  for (genvar s = 0; s < 4; s++) begin : g_source
    iecc_xbar_source_stage u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (source_valid[s]),
      .in_ready  (source_ready[s]),
      .in_class  (source_class[s]),
      .in_flit   (source_flit[s]),
      .in_credit (source_credit[s]),
      .request   (request[s]),
      .head_class(head_class[s]),
      .head_flit (head_flit[s]),
      .head_taken(head_taken[s]),
      .credit    (staged_credit[s]),
      .idle      (source_idle[s])
    );

    // Collect the grant from whichever destination took the head
    always_comb begin
      head_taken[s] = 1'b0;
      for (int d = 0; d < 4; d++) begin
        head_taken[s] = head_taken[s] | grant[d][s];
      end
    end
  end

  // Transpose requests and credits toward the destinations
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      for (int s = 0; s < 4; s++) begin
        request_to[d][s] = request[s][d];
        credit_to[d][s] = staged_credit[s][d];
      end
    end
  end

  for (genvar d = 0; d < 4; d++) begin : g_dest
    iecc_xbar_dest_stage u_stage (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .request      (request_to[d]),
      .source_class (head_class),
      .source_flit  (head_flit),
      .grant        (grant[d]),
      .source_credit(credit_to[d]),
      .out_valid    (dest_valid[d]),
      .out_class    (dest_class[d]),
      .out_flit     (dest_flit[d]),
      .out_credit   (dest_credit[d]),
      .idle         (dest_idle[d])
    );
  end

  assign idle = &source_idle && &dest_idle;

endmodule
