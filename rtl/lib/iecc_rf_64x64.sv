// Write-buffer register file wrapper

module iecc_rf_64x64 (
  input  logic        clk,
  input  logic        write,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  // Both ports on the one clock, whole words written
  fakeregfile_64x64 u_macro (
    .wclk     (clk),
    .rclk     (clk),
    .wen_in   (write),
    .ren_in   (read),
    .waddr_in (write_addr),
    .raddr_in (read_addr),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
