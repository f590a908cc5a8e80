// Data-way SRAM wrapper

module iecc_ram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic gated_clk;

  // Clock the macro only on the cycles that access it
  iecc_clock_gate u_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  fakeram_256x128 u_macro (
    .clk    (gated_clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(addr),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
