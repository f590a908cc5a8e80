// Crossbar destination stage

module iecc_xbar_dest_stage (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Head flits of the four source stages
  input  logic [3:0]         request,
  input  logic [3:0]         source_class,
  input  logic [3:0][159:0]  source_flit,
  output logic [3:0]         grant,
  input  logic [3:0]         source_credit,

  // To the destination
  output logic               out_valid,
  output logic               out_class,
  output logic [159:0]       out_flit,
  output logic [3:0]         out_credit,

  output logic               idle
);

  logic       locked;
  logic [1:0] lock_source;
  logic [1:0] pointer;
  logic       found;
  logic [1:0] pick;
  logic       pick_last;
  logic       flit_clk;

  // Pick round robin, or stay with the source whose message is open
  always_comb begin
    found = 1'b0;
    pick = pointer;
    if (locked) begin
      found = request[lock_source];
      pick = lock_source;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (!found && request[pointer + 2'(i)]) begin
          found = 1'b1;
          pick = pointer + 2'(i);
        end
      end
    end
  end

  assign grant = found ? 4'b0001 << pick : 4'b0000;
  assign pick_last = source_flit[pick][154];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      lock_source <= 2'd0;
      pointer <= 2'd0;
      out_valid <= 1'b0;
      out_class <= 1'b0;
      out_credit <= 4'b0000;
    end else begin
      out_valid <= found;
      out_credit <= source_credit;
      if (found) begin
        out_class <= source_class[pick];
        locked <= !pick_last;
        lock_source <= pick;
        pointer <= pick + 2'd1;
      end
    end
  end

  // Deliver the flit with its port field set to the source
  iecc_clock_gate u_flit_gate (
    .clk      (clk),
    .enable   (found),
    .scan_en  (scan_en),
    .gated_clk(flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    out_flit <= {source_flit[pick][159:157], pick, source_flit[pick][154:0]};
  end

  assign idle = !out_valid && out_credit == 4'b0000;

endmodule
