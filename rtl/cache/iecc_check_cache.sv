// Check cache

module iecc_check_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [iecc_pkg::CACHE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [iecc_pkg::CACHE_SCAN_CHAINS-1:0] scan_out,

  input  logic         bank0_in_valid,
  input  logic         bank0_in_class,
  input  logic [159:0] bank0_in_flit,
  input  logic [3:0]   bank0_in_credit,
  output logic         bank0_out_valid,
  input  logic         bank0_out_ready,
  output logic         bank0_out_class,
  output logic [159:0] bank0_out_flit,
  output logic [3:0]   bank0_out_credit,

  input  logic         bank1_in_valid,
  input  logic         bank1_in_class,
  input  logic [159:0] bank1_in_flit,
  input  logic [3:0]   bank1_in_credit,
  output logic         bank1_out_valid,
  input  logic         bank1_out_ready,
  output logic         bank1_out_class,
  output logic [159:0] bank1_out_flit,
  output logic [3:0]   bank1_out_credit,

  input  logic         bank2_in_valid,
  input  logic         bank2_in_class,
  input  logic [159:0] bank2_in_flit,
  input  logic [3:0]   bank2_in_credit,
  output logic         bank2_out_valid,
  input  logic         bank2_out_ready,
  output logic         bank2_out_class,
  output logic [159:0] bank2_out_flit,
  output logic [3:0]   bank2_out_credit,

  input  logic         bank3_in_valid,
  input  logic         bank3_in_class,
  input  logic [159:0] bank3_in_flit,
  input  logic [3:0]   bank3_in_credit,
  output logic         bank3_out_valid,
  input  logic         bank3_out_ready,
  output logic         bank3_out_class,
  output logic [159:0] bank3_out_flit,
  output logic [3:0]   bank3_out_credit,

  input  logic         flush_req,
  output logic         flush_done,
  output logic         idle,

  output logic [3:0]   err_valid,
  output logic [11:0]  err_type,
  output logic [107:0] err_line
);

  logic [3:0] bank_flush_complete;
  logic [3:0] bank_idle;
  logic       flush_reported;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  iecc_bank u_bank0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bank_id       (2'd0),
    .in_valid      (bank0_in_valid),
    .in_class      (bank0_in_class),
    .in_flit       (bank0_in_flit),
    .in_credit     (bank0_in_credit),
    .out_valid     (bank0_out_valid),
    .out_ready     (bank0_out_ready),
    .out_class     (bank0_out_class),
    .out_flit      (bank0_out_flit),
    .out_credit    (bank0_out_credit),
    .flush_req     (flush_req),
    .flush_complete(bank_flush_complete[0]),
    .idle          (bank_idle[0]),
    .err_valid     (err_valid[0]),
    .err_type      (err_type[2:0]),
    .err_line      (err_line[26:0])
  );

  iecc_bank u_bank1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bank_id       (2'd1),
    .in_valid      (bank1_in_valid),
    .in_class      (bank1_in_class),
    .in_flit       (bank1_in_flit),
    .in_credit     (bank1_in_credit),
    .out_valid     (bank1_out_valid),
    .out_ready     (bank1_out_ready),
    .out_class     (bank1_out_class),
    .out_flit      (bank1_out_flit),
    .out_credit    (bank1_out_credit),
    .flush_req     (flush_req),
    .flush_complete(bank_flush_complete[1]),
    .idle          (bank_idle[1]),
    .err_valid     (err_valid[1]),
    .err_type      (err_type[5:3]),
    .err_line      (err_line[53:27])
  );

  iecc_bank u_bank2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bank_id       (2'd2),
    .in_valid      (bank2_in_valid),
    .in_class      (bank2_in_class),
    .in_flit       (bank2_in_flit),
    .in_credit     (bank2_in_credit),
    .out_valid     (bank2_out_valid),
    .out_ready     (bank2_out_ready),
    .out_class     (bank2_out_class),
    .out_flit      (bank2_out_flit),
    .out_credit    (bank2_out_credit),
    .flush_req     (flush_req),
    .flush_complete(bank_flush_complete[2]),
    .idle          (bank_idle[2]),
    .err_valid     (err_valid[2]),
    .err_type      (err_type[8:6]),
    .err_line      (err_line[80:54])
  );

  iecc_bank u_bank3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bank_id       (2'd3),
    .in_valid      (bank3_in_valid),
    .in_class      (bank3_in_class),
    .in_flit       (bank3_in_flit),
    .in_credit     (bank3_in_credit),
    .out_valid     (bank3_out_valid),
    .out_ready     (bank3_out_ready),
    .out_class     (bank3_out_class),
    .out_flit      (bank3_out_flit),
    .out_credit    (bank3_out_credit),
    .flush_req     (flush_req),
    .flush_complete(bank_flush_complete[3]),
    .idle          (bank_idle[3]),
    .err_valid     (err_valid[3]),
    .err_type      (err_type[11:9]),
    .err_line      (err_line[107:81])
  );

  // Signal the flush once every bank has finished
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_done <= 1'b0;
      flush_reported <= 1'b0;
      idle <= 1'b0;
    end else begin
      flush_done <= flush_req && (&bank_flush_complete) && !flush_reported;
      flush_reported <= flush_req && (flush_reported || (&bank_flush_complete));
      idle <= &bank_idle;
    end
  end

endmodule
