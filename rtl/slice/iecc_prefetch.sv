// Cache prefetch

module iecc_prefetch
  import iecc_pkg::*;
#(
  parameter int PREFETCH_DISTANCE = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   slice_id,
  input  logic         map_hash_enable,

  // Accepted reads and writes, of which only the granules count
  input  logic         read_seen,
  input  logic         write_seen,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [29:0]  read_line,
  input  logic [29:0]  write_line,
  /* verilator lint_on UNUSEDSIGNAL */

  // Touches to the banks
  output logic         touch_valid,
  input  logic         touch_ready,
  output logic [159:0] touch_flit,

  output logic         idle
);

  localparam logic [3:0] FIRST_AHEAD = 4'd2;
  localparam logic [3:0] LAST_AHEAD = 4'(PREFETCH_DISTANCE);

  // Register what was seen
  logic        read_observed;
  logic        write_observed;
  logic [25:0] read_observed_granule;
  logic [25:0] write_observed_granule;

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
    if (read_seen) read_observed_granule <= read_line[29:4];
    if (write_seen) write_observed_granule <= write_line[29:4];
  end

  // Track the last granule of each stream
  logic        read_known;
  logic        write_known;
  logic [25:0] read_granule;
  logic [25:0] write_granule;
  logic        read_step;
  logic        write_step;
  logic        read_jump;
  logic        write_jump;

  assign read_step = read_observed && read_known && read_observed_granule == read_granule + 26'd1;
  assign write_step = write_observed && write_known && write_observed_granule == write_granule + 26'd1;
  assign read_jump = read_observed && !read_step && read_observed_granule != read_granule;
  assign write_jump = write_observed && !write_step && write_observed_granule != write_granule;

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
    if (read_observed) read_granule <= read_observed_granule;
    if (write_observed) write_granule <= write_observed_granule;
  end

  // Keep the next granule to touch for each stream, and how far it lies ahead. Every granule from
  // two to PREFETCH_DISTANCE ahead is touched once, in order, so that a touch held back by the
  // credits goes out late instead of being lost. A step keeps the pointer while it is still ahead
  // of the stream, and moves it on by one when the stream reaches it. A stream that jumps stops its
  // touches until its next step.
  logic        read_armed;
  logic        write_armed;
  logic [25:0] read_next;
  logic [25:0] write_next;
  logic [3:0]  read_lead;
  logic [3:0]  write_lead;
  logic        read_pending;
  logic        write_pending;
  logic        read_restart;
  logic        write_restart;
  logic        read_reached;
  logic        write_reached;
  logic        load;
  logic        take_read;
  logic        take_write;

  assign read_pending = read_armed && read_lead <= LAST_AHEAD;
  assign write_pending = write_armed && write_lead <= LAST_AHEAD;
  assign read_restart = read_step && !read_armed;
  assign write_restart = write_step && !write_armed;
  assign read_reached = read_step && read_armed && read_lead == 4'd1;
  assign write_reached = write_step && write_armed && write_lead == 4'd1;

  assign load = !touch_valid || touch_ready;
  assign take_read = load && read_pending && !read_restart && !read_reached;
  assign take_write = load && write_pending && !write_restart && !write_reached && !take_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_armed <= 1'b0;
      write_armed <= 1'b0;
    end else begin
      read_armed <= read_restart || (read_armed && !read_jump);
      write_armed <= write_restart || (write_armed && !write_jump);
    end
  end

  // A restart sets the pointer from the new granule, which is one past the registered one
  always_ff @(posedge clk) begin
    if (read_restart) begin
      read_next <= read_observed_granule + 26'(FIRST_AHEAD);
      read_lead <= FIRST_AHEAD;
    end else begin
      if (take_read || read_reached) read_next <= read_next + 26'd1;
      read_lead <= read_lead + 4'(take_read) + 4'(read_reached) - 4'(read_step);
    end
    if (write_restart) begin
      write_next <= write_observed_granule + 26'(FIRST_AHEAD);
      write_lead <= FIRST_AHEAD;
    end else begin
      if (take_write || write_reached) write_next <= write_next + 26'd1;
      write_lead <= write_lead + 4'(take_write) + 4'(write_reached) - 4'(write_step);
    end
  end

  // Hold the touch in a register until the crossbar port takes it
  logic [25:0] touch_granule;
  logic [1:0]  touch_channel;
  logic [25:0] chosen_granule;

  assign chosen_granule = take_read ? read_next : write_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch_valid <= 1'b0;
    end else if (load) begin
      touch_valid <= take_read || take_write;
    end
  end

  always_ff @(posedge clk) begin
    if (take_read || take_write) begin
      touch_granule <= chosen_granule;
      touch_channel <= slice_id ^ (map_hash_enable ? fold2_26(chosen_granule) : 2'b00);
    end
  end

  // Form the touch of the check line {granule, channel[1]}, half channel[0]
  always_comb begin
    touch_flit = '0;
    touch_flit[159:157] = OP_TOUCH;
    touch_flit[156:155] = {touch_granule[0], touch_channel[1]};
    touch_flit[154] = 1'b1;
    touch_flit[153:128] = {touch_channel[0], touch_granule[25:1]};
  end

  assign idle = !touch_valid && !read_pending && !write_pending;

endmodule
