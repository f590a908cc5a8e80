// Slice to bank crossbar

module iecc_xbar (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Slices, sending
  input  logic [3:0]             slice_out_valid,
  output logic [3:0]             slice_out_ready,
  input  logic [3:0]             slice_out_class,
  input  logic [3:0][159:0]      slice_out_flit,
  input  logic [3:0][3:0]        slice_out_credit,

  // Slices, receiving
  output logic [3:0]             slice_in_valid,
  output logic [3:0]             slice_in_class,
  output logic [3:0][159:0]      slice_in_flit,
  output logic [3:0][3:0]        slice_in_credit,

  // Banks, receiving
  output logic [3:0]             bank_in_valid,
  output logic [3:0]             bank_in_class,
  output logic [3:0][159:0]      bank_in_flit,
  output logic [3:0][3:0]        bank_in_credit,

  // Banks, sending
  input  logic [3:0]             bank_out_valid,
  output logic [3:0]             bank_out_ready,
  input  logic [3:0]             bank_out_class,
  input  logic [3:0][159:0]      bank_out_flit,
  input  logic [3:0][3:0]        bank_out_credit,

  output logic                   idle
);

  logic upward_idle;
  logic downward_idle;

  // Requests and data toward the banks
  iecc_xbar_direction u_upward (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .source_valid (slice_out_valid),
    .source_ready (slice_out_ready),
    .source_class (slice_out_class),
    .source_flit  (slice_out_flit),
    .source_credit(slice_out_credit),
    .dest_valid   (bank_in_valid),
    .dest_class   (bank_in_class),
    .dest_flit    (bank_in_flit),
    .dest_credit  (bank_in_credit),
    .idle         (upward_idle)
  );

  // Responses and home messages toward the slices
  iecc_xbar_direction u_downward (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .source_valid (bank_out_valid),
    .source_ready (bank_out_ready),
    .source_class (bank_out_class),
    .source_flit  (bank_out_flit),
    .source_credit(bank_out_credit),
    .dest_valid   (slice_in_valid),
    .dest_class   (slice_in_class),
    .dest_flit    (slice_in_flit),
    .dest_credit  (slice_in_credit),
    .idle         (downward_idle)
  );

  assign idle = upward_idle && downward_idle;

endmodule
