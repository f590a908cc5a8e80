// Bank queue

module iecc_bank_fifo #(
  parameter int WIDTH = 160,
  parameter int POINTER_BITS = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             empty
);

  localparam int DEPTH = 1 << POINTER_BITS;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [WIDTH-1:0]        entries [DEPTH];

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  // Load each entry through its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] stored;

    iecc_clock_gate u_gate (
      .clk      (clk),
      .enable   (push && (write_pointer == POINTER_BITS'(i))),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= push_data;
    end

    assign entries[i] = stored;
  end

  assign head_data = entries[read_pointer];
  assign empty = (count == '0);

  // Check that the senders keep within the depth
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && (count == (POINTER_BITS + 1)'(DEPTH))));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(pop && empty));

endmodule
