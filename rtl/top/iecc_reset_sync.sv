// Reset synchronizer and distribution

module iecc_reset_sync (
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] slice_rst_n,
  output logic       cache_rst_n,
  output logic       top_rst_n
);

  localparam int RESET_STAGES = 2;

  logic             synchronized_n;
  logic [5:0]       stage [RESET_STAGES];

  iecc_sync_reset u_sync (
    .clk        (clk),
    .rst_async_n(rst_n),
    .rst_sync_n (synchronized_n)
  );

  // Give every destination its own chain of equal length, so that the
  // partitions and the top leave reset on the same edge
  always_ff @(posedge clk) begin
    stage[0] <= {6{synchronized_n}};
    for (int i = 1; i < RESET_STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign {top_rst_n, cache_rst_n, slice_rst_n} = stage[RESET_STAGES-1];

endmodule
