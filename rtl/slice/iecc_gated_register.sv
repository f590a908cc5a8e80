// Register on a gated clock

module iecc_gated_register #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic gated_clk;

  iecc_clock_gate u_gate (
    .clk      (clk),
    .enable   (load),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    data_out <= data_in;
  end

endmodule
