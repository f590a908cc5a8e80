// Crossbar source stage

module iecc_xbar_source_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // From the source
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_class,
  input  logic [159:0] in_flit,
  input  logic [3:0]   in_credit,

  // Toward the destination stages
  output logic [3:0]   request,
  output logic         head_class,
  output logic [159:0] head_flit,
  input  logic         head_taken,
  output logic [3:0]   credit,

  output logic         idle
);

  logic [1:0]   entry_valid;
  logic [3:0]   first_request;
  logic         first_class;
  logic [159:0] first_flit;
  logic [3:0]   second_request;
  logic         second_class;
  logic [159:0] second_flit;
  logic         first_clk;
  logic         second_clk;
  logic         write_pointer;
  logic         read_pointer;
  logic         push;
  logic         pop;
  logic         full_next;

  assign push = in_valid && in_ready;
  assign pop = head_taken;

  // Keep ready a register, so it is low once both entries are taken
  assign full_next = (entry_valid == 2'b11 && !pop) || (entry_valid != 2'b00 && push && !pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (push) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
      in_ready <= !full_next;
    end
  end

  // Store each entry on its own gated clock
  iecc_clock_gate u_first_gate (
    .clk      (clk),
    .enable   (push && !write_pointer),
    .scan_en  (scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_request <= 4'b0001 << in_flit[156:155];
    first_class <= in_class;
    first_flit <= in_flit;
  end

  iecc_clock_gate u_second_gate (
    .clk      (clk),
    .enable   (push && write_pointer),
    .scan_en  (scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_request <= 4'b0001 << in_flit[156:155];
    second_class <= in_class;
    second_flit <= in_flit;
  end

  // Present the older entry
  assign request = !entry_valid[read_pointer] ? 4'b0000 : read_pointer ? second_request : first_request;
  assign head_class = read_pointer ? second_class : first_class;
  assign head_flit = read_pointer ? second_flit : first_flit;

  // Register credit pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 4'b0000;
    end else begin
      credit <= in_credit;
    end
  end

  assign idle = entry_valid == 2'b00 && credit == 4'b0000;

endmodule
