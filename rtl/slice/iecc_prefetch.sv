// Cache prefetch

module iecc_prefetch
  import iecc_pkg::*;
#(
  parameter int PREFETCH_DISTANCE = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   slice_id,
  input  logic         map_hash_enable,

  // Accepted reads and writes
  input  logic         read_seen,
  input  logic [29:0]  read_line,
  input  logic         write_seen,
  input  logic [29:0]  write_line,

  // Touches to the banks
  output logic         touch_valid,
  input  logic         touch_ready,
  output logic [159:0] touch_flit,

  output logic         idle
);

  // Register what was seen
  logic        read_observed;
  logic        write_observed;
  logic [29:0] read_observed_line;
  logic [29:0] write_observed_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_observed <= 1'b0;
      write_observed <= 1'b0;
    end else begin
      read_observed <= read_seen;
      write_observed <= write_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (read_seen) read_observed_line <= read_line;
    if (write_seen) write_observed_line <= write_line;
  end

  // Track the last granule of each stream
  logic        read_known;
  logic        write_known;
  logic [25:0] read_granule;
  logic [25:0] write_granule;
  logic        read_step;
  logic        write_step;

  assign read_step = read_observed && read_known && read_observed_line[29:4] == read_granule + 26'd1;
  assign write_step = write_observed && write_known && write_observed_line[29:4] == write_granule + 26'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_known <= 1'b0;
      write_known <= 1'b0;
    end else begin
      if (read_observed) read_known <= 1'b1;
      if (write_observed) write_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_observed) read_granule <= read_observed_line[29:4];
    if (write_observed) write_granule <= write_observed_line[29:4];
  end

  // Pick the granule ahead, the read stream first
  logic        step;
  logic [29:0] step_line;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [29:0] ahead_line;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [27:0] ahead_key;
  logic        last_known;
  logic [27:0] last_key;

  assign step = read_step || write_step;
  assign step_line = read_step ? read_observed_line : write_observed_line;
  assign ahead_line = granule_ahead(step_line, slice_id, map_hash_enable, 26'(PREFETCH_DISTANCE));
  assign ahead_key = ahead_line[29:2];

  // Queue at most one touch per granule, and drop a touch that finds the queue full
  logic        queue_push;
  logic        queue_pop;
  logic [27:0] queue_head;
  logic [1:0]  queue_count;

  assign queue_push = step && !(last_known && last_key == ahead_key) && queue_count != 2'd2;
  assign queue_pop = touch_valid && touch_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_known <= 1'b0;
    end else if (queue_push) begin
      last_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) last_key <= ahead_key;
  end

  iecc_fifo #(.WIDTH(28), .POINTER_BITS(1)) u_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (queue_push),
    .push_data(ahead_key),
    .pop      (queue_pop),
    .head_data(queue_head),
    .count    (queue_count)
  );

  assign touch_valid = queue_count != 2'd0;

  always_comb begin
    touch_flit = '0;
    touch_flit[159:157] = OP_TOUCH;
    touch_flit[156:155] = queue_head[2:1];
    touch_flit[154] = 1'b1;
    touch_flit[153:128] = {queue_head[0], queue_head[27:3]};
  end

  assign idle = queue_count == 2'd0;

endmodule
