// Write-buffer register file wrapper

module iecc_rf_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;

  // Clock each port only on the cycles that use it
  iecc_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (write),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  iecc_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  // Whole words written
  fakeregfile_64x64 u_macro (
    .wclk     (write_clk),
    .rclk     (read_clk),
    .wen_in   (write),
    .ren_in   (read),
    .waddr_in (write_addr),
    .raddr_in (read_addr),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
