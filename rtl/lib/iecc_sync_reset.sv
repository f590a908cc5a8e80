// Reset synchronizer

module iecc_sync_reset (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_sync_n = second_stage;

endmodule
