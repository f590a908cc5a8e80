// Bank output queue and register

module iecc_bank_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // One flit a cycle, whole messages in order, in space the sender reserved
  input  logic         enqueue,
  input  logic         enqueue_class,
  input  logic [159:0] enqueue_flit,
  output logic         release_slot,

  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_class,
  output logic [159:0] out_flit,

  output logic         empty
);

  logic         queue_empty;
  logic [160:0] queue_head;
  logic         queue_push;
  logic         queue_pop;
  logic         load;
  logic         output_clock;

  // Move the queue head, or a new flit when the queue is empty, into the output register
  assign load = !out_valid || out_ready;
  assign release_slot = load && (!queue_empty || enqueue);
  assign queue_pop = load && !queue_empty;
  assign queue_push = enqueue && !(load && queue_empty);

  iecc_bank_fifo #(
    .WIDTH       (161),
    .POINTER_BITS(1)
  ) u_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (queue_push),
    .push_data({enqueue_class, enqueue_flit}),
    .pop      (queue_pop),
    .head_data(queue_head),
    .empty    (queue_empty)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= !queue_empty || enqueue;
    end
  end

  iecc_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (release_slot),
    .scan_en  (scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    {out_class, out_flit} <= queue_empty ? {enqueue_class, enqueue_flit} : queue_head;
  end

  assign empty = queue_empty && !out_valid;

endmodule
