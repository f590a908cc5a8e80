// Reset synchronizer and distribution

module iecc_reset_sync (
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] slice_rst_n,
  output logic       cache_rst_n,
  output logic       top_rst_n
);

  localparam int RESET_STAGES = 4;

  logic [5:0] released_n;

  // Give every destination a chain of its own, asserted at once by the pin,
  // so that no partition runs on a stale reset in the first cycles and all
  // of them leave reset on the same edge
  for (genvar destination = 0; destination < 6; destination++) begin : g_chain
    iecc_sync_reset #(.STAGES(RESET_STAGES)) u_sync (
      .clk        (clk),
      .rst_async_n(rst_n),
      .rst_sync_n (released_n[destination])
    );
  end

  assign slice_rst_n = released_n[3:0];
  assign cache_rst_n = released_n[4];
  assign top_rst_n = released_n[5];

endmodule
