// Register FIFO

module iecc_fifo #(
  parameter int WIDTH = 8,
  parameter int POINTER_BITS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head_data,
  output logic [POINTER_BITS:0] count
);

  localparam int DEPTH = 1 << POINTER_BITS;

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;

  // Move the pointers, with both counts prepared so that a late pop only selects
  logic [POINTER_BITS:0] count_pushed;

  assign count_pushed = count + (POINTER_BITS + 1)'(push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (pop) read_pointer <= read_pointer + 1'b1;
      count <= pop ? count_pushed - 1'b1 : count_pushed;
    end
  end

  // Entries, each on its own gated clock
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    iecc_clock_gate u_gate (
      .clk      (clk),
      .enable   (push && write_pointer == POINTER_BITS'(e)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign storage[e] = entry_data;
  end

  assign head_data = storage[read_pointer];

endmodule
