// Check directory top-level testbench

`define IECC_TB_CHANNEL(c) \
    .noc``c``_rd_valid  (noc_rd_valid[c]), \
    .noc``c``_rd_ready  (noc_rd_ready[c]), \
    .noc``c``_rd_addr   (noc_rd_addr[c]), \
    .noc``c``_rd_id     (noc_rd_id[c]), \
    .noc``c``_rd_config (noc_rd_config[c]), \
    .noc``c``_wr_valid  (noc_wr_valid[c]), \
    .noc``c``_wr_ready  (noc_wr_ready[c]), \
    .noc``c``_wr_addr   (noc_wr_addr[c]), \
    .noc``c``_wr_id     (noc_wr_id[c]), \
    .noc``c``_wr_config (noc_wr_config[c]), \
    .noc``c``_wr_data   (noc_wr_data[c]), \
    .noc``c``_wr_mask   (noc_wr_mask[c]), \
    .noc``c``_wr_last   (noc_wr_last[c]), \
    .noc``c``_rsp_valid (noc_rsp_valid[c]), \
    .noc``c``_rsp_ready (noc_rsp_ready[c]), \
    .noc``c``_rsp_id    (noc_rsp_id[c]), \
    .noc``c``_rsp_data  (noc_rsp_data[c]), \
    .noc``c``_rsp_status(noc_rsp_status[c]), \
    .noc``c``_rsp_last  (noc_rsp_last[c]), \
    .noc``c``_ack_valid (noc_ack_valid[c]), \
    .noc``c``_ack_ready (noc_ack_ready[c]), \
    .noc``c``_ack_id    (noc_ack_id[c]), \
    .noc``c``_ack_status(noc_ack_status[c]), \
    .mc``c``_rd_valid   (mc_rd_valid[c]), \
    .mc``c``_rd_ready   (mc_rd_ready[c]), \
    .mc``c``_rd_addr    (mc_rd_addr[c]), \
    .mc``c``_rd_id      (mc_rd_id[c]), \
    .mc``c``_wr_valid   (mc_wr_valid[c]), \
    .mc``c``_wr_ready   (mc_wr_ready[c]), \
    .mc``c``_wr_addr    (mc_wr_addr[c]), \
    .mc``c``_wr_data    (mc_wr_data[c]), \
    .mc``c``_wr_mask    (mc_wr_mask[c]), \
    .mc``c``_wr_last    (mc_wr_last[c]), \
    .mc``c``_rsp_valid  (mc_rsp_valid[c]), \
    .mc``c``_rsp_ready  (mc_rsp_ready[c]), \
    .mc``c``_rsp_id     (mc_rsp_id[c]), \
    .mc``c``_rsp_data   (mc_rsp_data[c]), \
    .mc``c``_rsp_error  (mc_rsp_error[c]), \
    .mc``c``_rsp_last   (mc_rsp_last[c]),

module iecc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import iecc_model::*;
  import iecc_tb_pkg::*;

  localparam int SCAN_CHAINS = 82;
  localparam int RESET_GRACE_EDGES = 3;
  localparam int RESET_HOLD_EDGES = 4;
  localparam int PROGRESS_LIMIT = 4000;
  localparam int QUIET_CYCLES = 300;
  localparam int WRITE_BUFFER_LINES = 16;
  localparam int TOUCH_GRANULES = 4;
  localparam int TOUCH_FIRST_AHEAD = 2;
  localparam int TOUCH_LAST_AHEAD = 6;

  // Bank lookup of a read, from noc_rd acceptance (slice request register at 5, lookup at bank cycle 4)
  localparam int LOOKUP_CYCLES = 9;

  // Offsets swept by the races of protocol finding F2
  localparam int F2_STEPS = 21;
  localparam int F2_FILL_DELAY = 30;
  localparam int F2_UPDATE_DELAY = 4;

  // Resets in a flush, after a number of its check-line write beats at every controller
  localparam int FLUSH_RESET_BEATS [3] = '{76, 128, 176};
  localparam int FLUSH_RESET_TIMEOUT = 2000;

  // Writebacks meeting at one slice, and resets in their flush after a number of write beats at its controller
  localparam int HOMED_SLICE = 1;
  localparam int HOMED_SETS = 4;
  localparam int HOMED_RESET_BEATS [3] = '{4, 18, 4};

  // Planned resets, each round holding a controller's write port after a number of beats of a line
  localparam int PLANNED_ROUNDS = 3;
  localparam int HELD_BEATS [PLANNED_ROUNDS] = '{2, 3, 1};
  localparam int HELD_CYCLES = 300;

  // Controller read data by class: the fill wait bound, and the cycles a data beat may wait after the NoC
  // last held read data back
  localparam int FILL_WAIT_LIMIT = 32;
  localparam int NOC_DRAIN_CYCLES = 8;
  localparam int SLOW_NOC_PERCENT = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  real period_ns = 1.0;
  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned cycle_limit = 200000;
  int unsigned latency_override = 0;

  // NoC channels
  logic         noc_rd_valid   [4];
  logic         noc_rd_ready   [4];
  logic [35:6]  noc_rd_addr    [4];
  logic [7:0]   noc_rd_id      [4];
  logic         noc_rd_config  [4];
  logic         noc_wr_valid   [4];
  logic         noc_wr_ready   [4];
  logic [35:6]  noc_wr_addr    [4];
  logic [7:0]   noc_wr_id      [4];
  logic         noc_wr_config  [4];
  logic [127:0] noc_wr_data    [4];
  logic [1:0]   noc_wr_mask    [4];
  logic         noc_wr_last    [4];
  logic         noc_rsp_valid  [4];
  logic         noc_rsp_ready  [4];
  logic [7:0]   noc_rsp_id     [4];
  logic [127:0] noc_rsp_data   [4];
  logic [1:0]   noc_rsp_status [4];
  logic         noc_rsp_last   [4];
  logic         noc_ack_valid  [4];
  logic         noc_ack_ready  [4];
  logic [7:0]   noc_ack_id     [4];
  logic [1:0]   noc_ack_status [4];

  // Controller channels
  logic         mc_rd_valid  [4];
  logic         mc_rd_ready  [4];
  logic [33:6]  mc_rd_addr   [4];
  logic [5:0]   mc_rd_id     [4];
  logic         mc_wr_valid  [4];
  logic         mc_wr_ready  [4];
  logic [33:6]  mc_wr_addr   [4];
  logic [127:0] mc_wr_data   [4];
  logic [1:0]   mc_wr_mask   [4];
  logic         mc_wr_last   [4];
  logic         mc_rsp_valid [4];
  logic         mc_rsp_ready [4];
  logic [5:0]   mc_rsp_id    [4];
  logic [127:0] mc_rsp_data  [4];
  logic         mc_rsp_error [4];
  logic         mc_rsp_last  [4];

  logic [SCAN_CHAINS-1:0] scan_out;

  iecc_top dut (
    `IECC_TB_CHANNEL(0)
    `IECC_TB_CHANNEL(1)
    `IECC_TB_CHANNEL(2)
    `IECC_TB_CHANNEL(3)
    .scan_en (1'b0),
    .scan_in ({SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out),
    .rst_n   (rst_n),
    .clk     (clk)
  );

  // NoC and controller models of every channel
  for (genvar channel = 0; channel < 4; channel++) begin : gen_channel
    iecc_tb_noc #(.CHANNEL(channel)) u_noc (
      .clk       (clk),
      .rst_n     (rst_n),
      .rd_valid  (noc_rd_valid[channel]),
      .rd_ready  (noc_rd_ready[channel]),
      .rd_addr   (noc_rd_addr[channel]),
      .rd_id     (noc_rd_id[channel]),
      .rd_config (noc_rd_config[channel]),
      .wr_valid  (noc_wr_valid[channel]),
      .wr_ready  (noc_wr_ready[channel]),
      .wr_addr   (noc_wr_addr[channel]),
      .wr_id     (noc_wr_id[channel]),
      .wr_config (noc_wr_config[channel]),
      .wr_data   (noc_wr_data[channel]),
      .wr_mask   (noc_wr_mask[channel]),
      .wr_last   (noc_wr_last[channel]),
      .rsp_valid (noc_rsp_valid[channel]),
      .rsp_ready (noc_rsp_ready[channel]),
      .rsp_id    (noc_rsp_id[channel]),
      .rsp_data  (noc_rsp_data[channel]),
      .rsp_status(noc_rsp_status[channel]),
      .rsp_last  (noc_rsp_last[channel]),
      .ack_valid (noc_ack_valid[channel]),
      .ack_ready (noc_ack_ready[channel]),
      .ack_id    (noc_ack_id[channel]),
      .ack_status(noc_ack_status[channel])
    );

    iecc_tb_controller #(.CHANNEL(channel)) u_controller (
      .clk      (clk),
      .rst_n    (rst_n),
      .rd_valid (mc_rd_valid[channel]),
      .rd_ready (mc_rd_ready[channel]),
      .rd_addr  (mc_rd_addr[channel]),
      .rd_id    (mc_rd_id[channel]),
      .wr_valid (mc_wr_valid[channel]),
      .wr_ready (mc_wr_ready[channel]),
      .wr_addr  (mc_wr_addr[channel]),
      .wr_data  (mc_wr_data[channel]),
      .wr_mask  (mc_wr_mask[channel]),
      .wr_last  (mc_wr_last[channel]),
      .rsp_valid(mc_rsp_valid[channel]),
      .rsp_ready(mc_rsp_ready[channel]),
      .rsp_id   (mc_rsp_id[channel]),
      .rsp_data (mc_rsp_data[channel]),
      .rsp_error(mc_rsp_error[channel]),
      .rsp_last (mc_rsp_last[channel])
    );
  end

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Count cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check that no port can take a transfer while the block is in reset
  // The partitions sample the reset from the third edge after rst_n falls, and still hold it for four edges
  // after rst_n rises.
  int unsigned edges_in_reset = 0;
  int unsigned edges_after_reset = 0;

  function automatic string port_active_in_reset();
    for (int channel = 0; channel < 4; channel++) begin
      if (noc_rd_ready[channel] !== 1'b0) return $sformatf("noc%0d_rd_ready", channel);
      if (noc_wr_ready[channel] !== 1'b0) return $sformatf("noc%0d_wr_ready", channel);
      if (noc_rsp_valid[channel] !== 1'b0) return $sformatf("noc%0d_rsp_valid", channel);
      if (noc_ack_valid[channel] !== 1'b0) return $sformatf("noc%0d_ack_valid", channel);
      if (mc_rd_valid[channel] !== 1'b0) return $sformatf("mc%0d_rd_valid", channel);
      if (mc_wr_valid[channel] !== 1'b0) return $sformatf("mc%0d_wr_valid", channel);
      if (mc_rsp_ready[channel] !== 1'b0) return $sformatf("mc%0d_rsp_ready", channel);
    end
    return "";
  endfunction

  always @(posedge clk) begin
    string active;
    if (!rst_n) begin
      edges_in_reset <= edges_in_reset + 1;
      edges_after_reset <= 0;
    end else begin
      edges_in_reset <= 0;
      edges_after_reset <= edges_after_reset + 1;
    end
    if ((!rst_n && edges_in_reset >= RESET_GRACE_EDGES) || (rst_n && edges_after_reset < RESET_HOLD_EDGES)) begin
      active = port_active_in_reset();
      if (active != "") begin
        scoreboard::fail($sformatf("%s is high in reset", active));
      end
    end
  end

  // Watchdogs
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      scoreboard::fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
    end
    if (rst_n && scoreboard::busy_count() != 0 && cycle - last_progress > PROGRESS_LIMIT) begin
      scoreboard::fail($sformatf("watchdog: %0d requests in flight and no answer for %0d cycles",
                                 scoreboard::busy_count(), PROGRESS_LIMIT));
    end
  end

  // Sequence helpers

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic note(input string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endtask

  task automatic wait_quiet(input string label);
    int unsigned started;
    started = cycle;
    @(negedge clk);
    while (scoreboard::busy_count() != 0) begin
      @(negedge clk);
    end
    last_progress = cycle;
    if (verbose) begin
      note($sformatf("%s done after %0d cycles", label, cycle - started));
    end
  endtask

  // Wait until nothing is outstanding and the controller ports have been still for a number of cycles
  // The ports do not show check-cache traffic alone, so the count also runs from the last answer.
  task automatic wait_idle(input string label, input int unsigned still_cycles);
    wait_quiet(label);
    while (cycle - last_controller_activity < still_cycles || cycle - last_progress < still_cycles) begin
      @(negedge clk);
    end
  endtask

  function automatic line_t stream_line(input int unsigned granule, input int slice, input int position);
    return {26'(granule), 2'(slice), 2'(position)};
  endfunction

  function automatic check_t make_check(input int unsigned tag, input int set, input int bank);
    return {19'(tag), 6'(set), 2'(bank)};
  endfunction

  // Line of a check line that a slice owns without the hash
  function automatic line_t owned_line(input check_t check, input int slice, input int position);
    if (check[0] != 1'(slice >> 1)) begin
      scoreboard::fail($sformatf("bench error: slice %0d owns no half of check line %h", slice, check));
    end
    return line_of_half(check, 1'(slice & 1), 2'(position));
  endfunction

  // First check line from a tag onward, in a set and bank, whose home is a given channel
  function automatic check_t check_with_home(input int unsigned tag, input int set, input int bank, input int home);
    check_t check;
    for (int unsigned step = 0; step < 64; step++) begin
      check = make_check(tag + step, set, bank);
      if (home_of(check) == 2'(home)) begin
        return check;
      end
    end
    return make_check(tag, set, bank);
  endfunction

  task automatic read_line(input line_t line, input int channel = -1);
    read_command_t command;
    command = '0;
    command.line = line;
    command.kind = EXPECT_MEMORY;
    read_pending[(channel < 0) ? int'(channel_of(line, map_hash)) : channel].push_back(command);
  endtask

  task automatic read_given(input line_t line, input read_outcome_t outcome, input int channel = -1);
    read_command_t command;
    command = '0;
    command.line = line;
    command.kind = EXPECT_GIVEN;
    command.given = outcome;
    read_pending[(channel < 0) ? int'(channel_of(line, map_hash)) : channel].push_back(command);
  endtask

  task automatic write_line(input line_t line, input data_line_t data, input logic [7:0] mask = 8'hFF,
                            input int channel = -1, input bit status_given = 1'b0,
                            input logic [1:0] status = STATUS_CLEAN);
    write_command_t command;
    command = '0;
    command.line = line;
    command.data = data;
    command.mask = mask;
    command.status_given = status_given;
    command.status = status;
    write_pending[(channel < 0) ? int'(channel_of(line, map_hash)) : channel].push_back(command);
  endtask

  // Configuration packets on channel 0
  task automatic wait_capture(input string label, ref logic [1:0] queue_status [$]);
    int unsigned started;
    started = cycle;
    while (queue_status.size() == 0) begin
      @(negedge clk);
      if (cycle - started > 20000) begin
        scoreboard::fail($sformatf("no answer to configuration %s", label));
        return;
      end
    end
  endtask

  task automatic config_read(input logic [7:0] index, output logic [63:0] value, output logic [1:0] status);
    read_command_t command;
    command = '0;
    command.line = 30'(index);
    command.config_packet = 1'b1;
    command.kind = EXPECT_CAPTURE;
    read_pending[0].push_back(command);
    wait_capture($sformatf("read of register %h", index), capture_status);
    value = capture_value.pop_front();
    status = capture_status.pop_front();
  endtask

  task automatic config_write(input logic [7:0] index, input logic [63:0] value, output logic [1:0] status);
    write_command_t command;
    command = '0;
    command.line = 30'(index);
    command.config_packet = 1'b1;
    command.data[63:0] = value;
    command.mask = 8'hFF;
    command.capture = 1'b1;
    write_pending[0].push_back(command);
    wait_capture($sformatf("write of register %h", index), capture_ack);
    status = capture_ack.pop_front();
  endtask

  task automatic expect_register(input logic [7:0] index, input logic [63:0] expected, input logic [63:0] mask);
    logic [63:0] value;
    logic [1:0] status;
    config_read(index, value, status);
    if (status != STATUS_CLEAN || (value & mask) != (expected & mask)) begin
      scoreboard::fail($sformatf("register %h reads %h status %0d, expected %h", index, value & mask, status,
                     expected & mask));
    end
  endtask

  task automatic register_write(input logic [7:0] index, input logic [63:0] value);
    logic [1:0] status;
    config_write(index, value, status);
    if (status != STATUS_CLEAN) begin
      scoreboard::fail($sformatf("write of register %h answers status %0d", index, status));
    end
  endtask

  task automatic map_write(input logic [7:0] index, input logic [63:0] value);
    register_write(index, value);
    case (index)
      REGISTER_MAP_CTRL: map_hash = value[0];
      REGISTER_CHECK_BASE: map_check_base = value[27:0];
      REGISTER_PROT_BASE: map_prot_base = value[29:0];
      REGISTER_PROT_LIMIT: map_prot_limit = value[29:0];
      default: ;
    endcase
  endtask

  task automatic flush_cache();
    last_flush_cycle = cycle;
    register_write(REGISTER_FLUSH, 64'h1);
    expect_register(REGISTER_FLUSH, 64'h0, 64'h1);
  endtask

  task automatic clear_events();
    for (int source = 0; source < 8; source++) begin
      register_write(REGISTER_ERR_COUNT + 8'(source), 64'h0);
      register_write(REGISTER_ERR_LAST + 8'(source), 64'h0);
    end
  endtask

  function automatic bit counts_as_corrected(input logic [2:0] kind);
    return kind == EVENT_DATA_CORRECTED || kind == EVENT_TAG_CORRECTED;
  endfunction

  task automatic expect_event(input int source, input logic [2:0] kind, input line_t line);
    logic [63:0] value;
    logic [1:0] status;
    config_read(REGISTER_ERR_LAST + 8'(source), value, status);
    if (status != STATUS_CLEAN || !value[63] || value[62:60] != kind || value[29:0] != line) begin
      scoreboard::fail($sformatf("error record %0d is %h, expected valid, type %0d, line %h", source, value, kind,
                                 line));
    end
    config_read(REGISTER_ERR_COUNT + 8'(source), value, status);
    if (counts_as_corrected(kind) ? (value[31:0] == 0) : (value[63:32] == 0)) begin
      scoreboard::fail($sformatf("error count %0d is %h after an event of type %0d", source, value, kind));
    end
  endtask

  task automatic expect_counts(input int source, input int unsigned corrected, input int unsigned other);
    logic [63:0] value;
    logic [1:0] status;
    config_read(REGISTER_ERR_COUNT + 8'(source), value, status);
    if (status != STATUS_CLEAN || value != {32'(other), 32'(corrected)}) begin
      scoreboard::fail($sformatf("error count %0d is %h, expected %0d corrected and %0d other events", source, value,
                                 corrected, other));
    end
  endtask

  task automatic expect_no_events(input string label);
    logic [63:0] value;
    logic [1:0] status;
    for (int source = 0; source < 8; source++) begin
      config_read(REGISTER_ERR_COUNT + 8'(source), value, status);
      if (status != STATUS_CLEAN || value != 64'h0) begin
        scoreboard::fail($sformatf("%s: error count %0d is %h, expected none", label, source, value));
      end
    end
  endtask

  task automatic flush_and_audit(input string label);
    int unsigned differences;
    wait_quiet(label);
    flush_cache();
    differences = scoreboard::audit_memory();
    if (differences != 0) begin
      scoreboard::fail($sformatf("%s: %0d differences between DRAM and the written data after a flush", label,
                                 differences));
    end else begin
      note($sformatf("%s: DRAM matches every written line and its check bytes", label));
    end
  endtask

  // Reset of the block together with its NoC and controllers
  task automatic assert_reset();
    @(negedge clk);
    reset_now();
  endtask

  // Assert reset in this cycle, from a falling edge
  task automatic reset_now();
    rst_n = 1'b0;
    scoreboard::discard_in_flight();
    scoreboard::forget_unflushed();

    // Return the map to its reset values, as the block does
    map_hash = HASH_ENABLE_RESET;
    map_check_base = CHECK_BASE_RESET;
    map_prot_base = PROT_BASE_RESET;
    map_prot_limit = PROT_LIMIT_RESET;
  endtask

  task automatic release_reset();
    @(negedge clk);
    rst_n = 1'b1;
    last_progress = cycle;
  endtask

  // Line of a granule that the map places on a channel
  function automatic line_t line_on_channel(input int unsigned granule, input int channel, input int position);
    line_t line;
    line = stream_line(granule, channel, position);
    if (map_hash) begin
      line[3:2] = 2'(channel) ^ fold(line[29:4]);
    end
    return line;
  endfunction

  // Queue a read on every channel, to be presented in the first cycle after the reset ends
  // Each granule is one that the hash moves, so a block that leaves reset without the hash rejects every read.
  int unsigned hashed_granule = 32'h3000;

  task automatic queue_hashed_reads();
    while (fold(hashed_granule[25:0]) == 2'b00) begin
      hashed_granule++;
    end
    for (int channel = 0; channel < 4; channel++) begin
      read_line(line_on_channel(hashed_granule, channel, channel));
    end
    hashed_granule++;
  endtask

  // Read ID and MAP_CTRL as a reset leaves them
  task automatic expect_reset_registers(input string label);
    note($sformatf("%s: ID and MAP_CTRL at their reset values", label));
    expect_register(REGISTER_ID, ID_VALUE, 64'hFFFF_FFFF_FFFF_FFFF);
    expect_register(REGISTER_MAP_CTRL, register_reset_value(REGISTER_MAP_CTRL), 64'hFFFF_FFFF_FFFF_FFFF);
  endtask

  // Beats in a window of every slice, read data or write beats
  function automatic int unsigned beat_count(input bit writes, input int channel);
    return writes ? write_beats[channel] : response_beats[channel];
  endfunction

  task automatic measure_window(input int unsigned start_delay, input int unsigned length, input bit writes,
                                output real smallest, output int slowest);
    int unsigned start_count [4];
    real rate;
    wait_cycles(start_delay);
    for (int channel = 0; channel < 4; channel++) start_count[channel] = beat_count(writes, channel);
    wait_cycles(length);
    smallest = 2.0;
    slowest = 0;
    for (int channel = 0; channel < 4; channel++) begin
      rate = real'(beat_count(writes, channel) - start_count[channel]) / real'(length);
      note($sformatf("slice %0d moved %0.3f %s beats a cycle", channel, rate, writes ? "write" : "read"));
      if (rate < smallest) begin
        smallest = rate;
        slowest = channel;
      end
    end
  endtask

  task automatic print_figure(input string name, input real value);
    $display("FIGURE %s %0.3f", name, value);
  endtask

  task automatic check_lower_bound(input string name, input real value, input real bound);
    if (value < bound) begin
      scoreboard::fail($sformatf("%s is %0.3f, below its bound %0.2f", name, value, bound));
    end
  endtask

  // Stream of whole granules on every slice
  task automatic push_stream(input int unsigned first_granule, input int granules, input bit writes);
    for (int granule = 0; granule < granules; granule++) begin
      for (int position = 0; position < 4; position++) begin
        for (int slice = 0; slice < 4; slice++) begin
          if (writes) begin
            write_line(stream_line(first_granule + granule, slice, position), scoreboard::random_line());
          end else begin
            read_line(stream_line(first_granule + granule, slice, position));
          end
        end
      end
    end
  endtask

  // Wait until a channel has taken a number of writes or reads
  task automatic wait_writes_accepted(input int channel, input int unsigned count);
    while (writes_accepted[channel] < count) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_reads_accepted(input int channel, input int unsigned count);
    while (reads_accepted[channel] < count) begin
      @(negedge clk);
    end
  endtask

  // Line with a few bits changed from what it holds now
  function automatic data_line_t changed_line(input line_t line, input int word, input logic [63:0] flip);
    data_line_t data;
    data = scoreboard::final_value(line);
    data[64*word +: 64] ^= flip;
    return data;
  endfunction

  function automatic controller_injection_t fill_error(input check_t check, input int count);
    controller_injection_t injection;
    injection.channel = home_of(check);
    injection.local_line = home_local(check, map_check_base);
    injection.flip = '0;
    injection.beat_error = 4'b0001;
    injection.count = count;
    return injection;
  endfunction

  function automatic controller_injection_t data_error(input line_t line, input data_line_t flip,
                                                       input logic [3:0] beat_error);
    controller_injection_t injection;
    injection.channel = channel_of(line, map_hash);
    injection.local_line = local_of(line);
    injection.flip = flip;
    injection.beat_error = beat_error;
    injection.count = 1;
    return injection;
  endfunction

  function automatic read_outcome_t uncorrectable_outcome();
    read_outcome_t outcome;
    outcome = '0;
    outcome.status = STATUS_UNCORRECTABLE;
    return outcome;
  endfunction

  // Time one read of slice 0 from noc0_rd to mc0_rd, with no fill, writeback or prefetch in flight
  task automatic time_read(input line_t line, input int unsigned still_cycles, output int cycles);
    wait_idle("before a timed read", still_cycles);
    read_line(line);
    wait_quiet("timed read");
    cycles = int'(controller_read_accepted_at[0]) - int'(noc_read_accepted_at[0]);
  endtask

  // Workload: reads and writes at once on every slice, check lines resident
  task automatic test_workload();
    localparam int GRANULES = 82;
    localparam int WINDOW_START = 200;
    localparam int WINDOW_LENGTH = 1000;
    int unsigned read_granule;
    int unsigned write_granule;
    int cache_cycles [2];
    int buffer_cycles [2];
    int row_latency [2];
    int hit_latency;
    real read_rate;
    real write_rate;
    int read_slowest;
    int write_slowest;
    int unsigned stream_start;
    int unsigned stream_end;

    // Turn the hash off, so that every slice streams on its own channel and the timed reads stay on channel 0
    note("channel hash off");
    map_write(REGISTER_MAP_CTRL, 64'h0);

    // Start the read stream at check line 0x1000 and the write stream at 0x2000, one line of each in a set
    read_granule = 32'h800;
    write_granule = 32'h1000;

    note("warming the check lines of both streams");
    for (int granule = 0; granule < GRANULES; granule++) begin
      for (int slice = 0; slice < 4; slice++) begin
        read_line(stream_line(read_granule + granule, slice, 0));
      end
    end
    for (int granule = 0; granule < GRANULES; granule++) begin
      for (int slice = 0; slice < 4; slice++) begin
        read_line(stream_line(write_granule + granule, slice, 0));
      end
    end
    wait_quiet("warm");

    // Time a line-buffer miss that hits the check cache, then a line-buffer hit of the same half-line, for a
    // line of the first row (line 1) and one of the second row (line 2) of a half
    note("timing check-cache hits against line-buffer hits on slice 0, with the block quiet");
    time_read(stream_line(read_granule + 40, 0, 1), QUIET_CYCLES, cache_cycles[0]);
    time_read(stream_line(read_granule + 40, 0, 0), QUIET_CYCLES, buffer_cycles[0]);
    time_read(stream_line(read_granule + 50, 0, 2), QUIET_CYCLES, cache_cycles[1]);
    time_read(stream_line(read_granule + 50, 0, 3), QUIET_CYCLES, buffer_cycles[1]);
    hit_latency = 0;
    for (int row = 0; row < 2; row++) begin
      row_latency[row] = cache_cycles[row] - buffer_cycles[row] + HIT_PATH_ADJUST_CYCLES;
      note($sformatf("row %0d: NoC to controller %0d cycles through the check cache, %0d from a line buffer",
                     row, cache_cycles[row], buffer_cycles[row]));
      note($sformatf("row %0d: bank round trip %0d cycles", row, row_latency[row]));
      if (buffer_cycles[row] <= 0 || cache_cycles[row] <= buffer_cycles[row]) begin
        scoreboard::fail("the check-cache hit could not be told apart from a line-buffer hit");
      end
      if (buffer_cycles[row] > BUFFER_HIT_CYCLES) begin
        scoreboard::fail($sformatf("a line-buffer hit reaches mc0_rd after %0d cycles, the slice's stages give %0d",
                                   buffer_cycles[row], BUFFER_HIT_CYCLES));
      end
      if (row_latency[row] > hit_latency) begin
        hit_latency = row_latency[row];
      end
    end
    if (cache_cycles[0] > CACHE_HIT_FIRST_ROW_CYCLES || cache_cycles[1] > CACHE_HIT_SECOND_ROW_CYCLES) begin
      scoreboard::fail($sformatf("check-cache hits reach mc0_rd after %0d and %0d cycles, the stages give %0d and %0d",
                                 cache_cycles[0], cache_cycles[1], CACHE_HIT_FIRST_ROW_CYCLES,
                                 CACHE_HIT_SECOND_ROW_CYCLES));
    end

    note("streaming reads and writes on every slice");
    stream_start = cycle;
    push_stream(read_granule, GRANULES, 1'b0);
    push_stream(write_granule, GRANULES, 1'b1);
    fork
      measure_window(WINDOW_START, WINDOW_LENGTH, 1'b0, read_rate, read_slowest);
      measure_window(WINDOW_START, WINDOW_LENGTH, 1'b1, write_rate, write_slowest);
    join
    wait_quiet("streams");
    stream_end = cycle;
    note($sformatf("slowest slices: %0d for reads, %0d for writes", read_slowest, write_slowest));

    flush_and_audit("workload");
    expect_no_events("workload");

    $display("FIGURE workload_start_ns %0d", int'(real'(stream_start) * period_ns));
    $display("FIGURE workload_end_ns %0d", int'(real'(stream_end) * period_ns));
    $display("FIGURE cycles %0d", stream_end - stream_start);
    print_figure("read_beats_per_cycle", read_rate);
    print_figure("write_beats_per_cycle", write_rate);
    $display("FIGURE hit_latency_cycles %0d", hit_latency);
    check_lower_bound("read_beats_per_cycle", read_rate, 0.95);
    check_lower_bound("write_beats_per_cycle", write_rate, 0.95);
    if (hit_latency > HIT_LIMIT_CYCLES) begin
      scoreboard::fail($sformatf("hit_latency_cycles is %0d, above its bound %0d", hit_latency, HIT_LIMIT_CYCLES));
    end
  endtask

  // Cold streams with the check cache full of dirty lines
  task automatic test_cold();
    localparam int DIRTY_GRANULES = 128;
    localparam int COLD_GRANULES = 58;
    localparam int WINDOW_START = 250;
    localparam int WINDOW_LENGTH = 600;
    int unsigned dirty_granule;
    int unsigned write_granule;
    int unsigned read_granule;
    real read_rate;
    real write_rate;
    int slowest;

    // Write one line in each granule of check lines 0x4000 to 0x41FF, every set and way of every bank
    dirty_granule = 32'h2000;
    write_granule = 32'h4000;
    read_granule = 32'h6000;

    // Turn the hash off, so that every slice streams on its own channel
    note("channel hash off");
    map_write(REGISTER_MAP_CTRL, 64'h0);

    note("filling the check cache with dirty lines");
    for (int granule = 0; granule < DIRTY_GRANULES; granule++) begin
      write_line(stream_line(dirty_granule + granule, 0, 0), scoreboard::random_line());
      write_line(stream_line(dirty_granule + DIRTY_GRANULES + granule, 1, 0), scoreboard::random_line());
      write_line(stream_line(dirty_granule + granule, 2, 0), scoreboard::random_line());
      write_line(stream_line(dirty_granule + DIRTY_GRANULES + granule, 3, 0), scoreboard::random_line());
    end
    wait_quiet("dirty fill");

    // Run the write and the read streams apart: at once, the fills of both would share every home
    // channel's read data with the data reads, which alone caps the rate at 0.80
    note("cold write streams on every slice");
    push_stream(write_granule, COLD_GRANULES, 1'b1);
    measure_window(WINDOW_START, WINDOW_LENGTH, 1'b1, write_rate, slowest);
    wait_quiet("cold writes");
    note($sformatf("slowest slice for writes: %0d", slowest));

    note("cold read streams on every slice");
    push_stream(read_granule, COLD_GRANULES, 1'b0);
    measure_window(WINDOW_START, WINDOW_LENGTH, 1'b0, read_rate, slowest);
    wait_quiet("cold reads");
    note($sformatf("slowest slice for reads: %0d", slowest));

    flush_and_audit("cold");
    expect_no_events("cold");
    print_figure("cold_read_beats_per_cycle", read_rate);
    print_figure("cold_write_beats_per_cycle", write_rate);
    check_lower_bound("cold_read_beats_per_cycle", read_rate, 0.80);
    check_lower_bound("cold_write_beats_per_cycle", write_rate, 0.80);
  endtask

  // Random mixed traffic on a small pool of lines that share sets
  task automatic random_operation(ref check_t pool [$], ref int unsigned stream_next [4]);
    line_t line;
    int channel;
    int length;
    bit writes;
    logic [7:0] mask;

    // Short sequential run on one slice, for the prefetchers
    if (scoreboard::random_percent(8)) begin
      channel = scoreboard::random_below(4);
      length = 4 + scoreboard::random_below(9);
      writes = scoreboard::random_percent(40);
      for (int index = 0; index < length; index++) begin
        line = stream_line(stream_next[channel] / 4, channel, stream_next[channel] % 4);
        if (map_hash) begin
          line[3:2] = 2'(channel) ^ fold(line[29:4]);
        end
        stream_next[channel]++;
        if (writes) write_line(line, scoreboard::random_line());
        else if ((!history.exists(line) || readable_now(line)) && !location_taken(line)) read_line(line);
      end
      return;
    end

    line = line_of_half(pool[scoreboard::random_below(pool.size())], 1'(scoreboard::random_below(2)),
                        2'(scoreboard::random_below(4)));
    channel = channel_of(line, map_hash);
    if (scoreboard::random_percent(3)) begin
      channel = (channel + 1 + scoreboard::random_below(3)) % 4;
    end else if (scoreboard::random_percent(2)) begin
      line = PROT_LIMIT_RESET + 30'(scoreboard::random_below(4096));
      channel = channel_of(line, map_hash);
    end
    if (scoreboard::random_percent(55)) begin
      read_line(line, channel);
    end else begin
      mask = scoreboard::random_percent(50) ? 8'hFF : 8'(scoreboard::random_word());
      write_line(line, scoreboard::random_line(), mask, channel);
    end
  endtask

  // Whole line or random words
  function automatic logic [7:0] random_mask();
    return scoreboard::random_percent(50) ? 8'hFF : 8'(scoreboard::random_word());
  endfunction

  // Register value that a configuration read returns under the map that software has set
  function automatic logic [63:0] register_value(input logic [7:0] index);
    case (index)
      REGISTER_MAP_CTRL: return 64'(map_hash);
      REGISTER_CHECK_BASE: return 64'(map_check_base);
      REGISTER_PROT_BASE: return 64'(map_prot_base);
      REGISTER_PROT_LIMIT: return 64'(map_prot_limit);
      default: return register_reset_value(index);
    endcase
  endfunction

  // Configuration read among the traffic of channel 0, checked when it returns
  // FLUSH is left out because its busy bit depends on timing; an unknown index takes its place.
  task automatic queue_register_read();
    read_command_t command;
    logic [7:0] index;
    index = 8'(scoreboard::random_below(6));
    command = '0;
    command.config_packet = 1'b1;
    command.kind = EXPECT_GIVEN;
    if (index == REGISTER_FLUSH) begin
      index = 8'h3F;
      command.given = register_outcome(64'h0, STATUS_ERROR);
    end else begin
      command.given = register_outcome(register_value(index), STATUS_CLEAN);
    end
    command.line = 30'(index);
    read_pending[0].push_back(command);
  endtask

  // Line of a channel that lies outside the protected region
  function automatic line_t unprotected_line(input int channel);
    line_t line;
    line = map_prot_limit + 30'(scoreboard::random_below(4096));
    line[3:2] = 2'(channel) ^ (map_hash ? fold(line[29:4]) : 2'b00);
    return line;
  endfunction

  // Reads and a write of one line, presented together behind a request that waits on the same channel: a
  // configuration read on channel 0, or a rejected read or write
  task automatic ordering_burst(ref check_t pool [$]);
    line_t line;
    int channel;
    int shape;
    line = line_of_half(pool[scoreboard::random_below(pool.size())], 1'(scoreboard::random_below(2)),
                        2'(scoreboard::random_below(4)));
    channel = channel_of(line, map_hash);

    // Queue the request that waits
    case (scoreboard::random_below(4))
      0: if (channel == 0) queue_register_read(); else read_line(line ^ 30'h4, channel);
      1: read_line(line ^ 30'h4, channel);
      2: read_line(unprotected_line(channel), channel);
      default: write_line(line ^ 30'h4, scoreboard::random_line(), 8'hFF, channel);
    endcase

    // Queue the line's reads and write
    shape = scoreboard::random_below(3);
    if (shape != 1) begin
      read_line(line, channel);
    end
    write_line(line, scoreboard::random_line(), random_mask(), channel);
    if (shape != 2) begin
      read_line(line, channel);
    end
  endtask

  // Wait until a channel has taken everything queued for it
  task automatic wait_channel_taken(input int channel);
    while (read_pending[channel].size() != 0 || write_pending[channel].size() != 0 || read_presented[channel] ||
           write_presented[channel]) begin
      @(negedge clk);
    end
  endtask

  // Reads and writes of one line presented in the same cycle on both ports of a channel, some of them while a
  // configuration read or a rejected request ahead of them waits
  task automatic aligned_pairs(ref check_t pool [$], input int count);
    line_t line;
    int channel;
    int unsigned saved_read_gap;
    int unsigned saved_write_gap;
    saved_read_gap = read_gap_percent;
    saved_write_gap = write_gap_percent;
    read_gap_percent = 0;
    write_gap_percent = 0;
    for (int pair = 0; pair < count; pair++) begin
      line = line_of_half(pool[scoreboard::random_below(pool.size())], 1'(scoreboard::random_below(2)),
                          2'(scoreboard::random_below(4)));
      channel = channel_of(line, map_hash);
      wait_channel_taken(channel);

      // Put a request ahead that waits for its answer
      case (pair % 4)
        1: if (channel == 0) queue_register_read(); else read_line(line ^ 30'h4, channel);
        2: read_line(unprotected_line(channel), channel);
        3: write_line(line ^ 30'h4, scoreboard::random_line(), 8'hFF, channel);
        default: ;
      endcase
      wait_channel_taken(channel);

      // Present a read and a write of the line together, and a second read behind them
      read_line(line, channel);
      write_line(line, scoreboard::random_line(), random_mask(), channel);
      read_line(line, channel);
    end
    read_gap_percent = saved_read_gap;
    write_gap_percent = saved_write_gap;
  endtask

  // Let what is queued be accepted, and present nothing new
  task automatic hold_traffic();
    for (int channel = 0; channel < 4; channel++) begin
      wait_channel_taken(channel);
    end
  endtask

  // Map writes issued while the traffic of a batch runs
  // Software holds the NoC's traffic for a hash change only, because the NoC routes by the same map. Requests
  // already accepted are still in flight when the write is accepted.
  task automatic map_write_in_traffic(input int batch);
    logic [7:0] index;
    logic [63:0] value;
    case (batch)
      2, 8: begin
        index = REGISTER_PROT_LIMIT;
        value = 64'(map_prot_limit);
      end
      4: begin
        index = REGISTER_CHECK_BASE;
        value = 64'(map_check_base);
      end
      7, 10: begin
        hold_traffic();
        index = REGISTER_MAP_CTRL;
        value = 64'(!map_hash);
      end
      default: return;
    endcase
    map_write(index, value);
    note($sformatf("map write of register %h answered, %0d requests outstanding when it was accepted", index,
                   outstanding_at_config_write));
    if (outstanding_at_config_write == 0) begin
      scoreboard::fail($sformatf("bench error: the map write of register %h met no traffic", index));
    end
  endtask

  // Whether a read under the current map finds the line where its writes went
  function automatic bit readable_now(input line_t line);
    foreach (history[line][index]) begin
      if (channel_of(line, history[line][index].hash) != channel_of(line, map_hash)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Whether another line was written, under some map, to the location that this line has now
  function automatic bit location_taken(input line_t line);
    line_t other;
    for (int slot = 0; slot < 4; slot++) begin
      other = line;
      other[3:2] = 2'(slot);
      if (other == line || !history.exists(other)) continue;
      foreach (history[other][index]) begin
        if (channel_of(other, history[other][index].hash) == channel_of(line, map_hash)) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic test_random();
    localparam int OPERATIONS = 1200;
    localparam int BATCH = 100;
    check_t pool [$];
    int unsigned stream_next [4];
    int unsigned base_tag;
    int unsigned tag;
    bit mix_config;
    bit map_writes;
    int unsigned skipped;

    // Settings of this seed
    mix_config = $test$plusargs("mix_config");
    map_writes = $test$plusargs("map_writes");
    base_tag = 32'h300 + 16 * (seed % 64);
    for (int channel = 0; channel < 4; channel++) begin
      controller_latency[channel] = 20 + scoreboard::random_below(41);
      if (latency_override != 0) begin
        controller_latency[channel] = latency_override;
      end
      stream_next[channel] = 4 * (32'h9000 + 64 * channel);
    end
    response_ready_percent = 60 + scoreboard::random_below(41);
    ack_ready_percent = 60 + scoreboard::random_below(41);
    read_gap_percent = scoreboard::random_below(30);
    write_gap_percent = scoreboard::random_below(30);
    controller_read_ready_percent = 80 + scoreboard::random_below(21);
    controller_write_ready_percent = 80 + scoreboard::random_below(21);
    note($sformatf("latency %0d %0d %0d %0d, response ready %0d%%, hash %0d, configuration reads %0d, map writes %0d",
                   controller_latency[0], controller_latency[1], controller_latency[2], controller_latency[3],
                   response_ready_percent, seed % 2 == 0, mix_config, map_writes));
    // Keep the hash of the reset map on even seeds, and turn it off on odd ones
    if (seed % 2 != 0) begin
      map_write(REGISTER_MAP_CTRL, 64'h0);
    end

    // Four tags in two sets of every bank, so that sets overflow their two ways
    // With map writes the pool keeps to lines that the hash leaves on their channel, so that they stay readable
    // across a hash change; the sequential runs still move.
    for (int set = 3; set < 5; set++) begin
      for (int bank = 0; bank < 4; bank++) begin
        tag = base_tag;
        for (int count = 0; count < 4; tag++) begin
          if (!map_writes || !hash_moves(line_of_half(make_check(tag, set, bank), 1'b0, 2'd0))) begin
            pool.push_back(make_check(tag, set, bank));
            count++;
          end
        end
      end
    end

    for (int done = 0; done < OPERATIONS; done += BATCH) begin
      for (int index = 0; index < BATCH; index++) begin
        if (mix_config && scoreboard::random_percent(6)) begin
          ordering_burst(pool);
        end else if (mix_config && scoreboard::random_percent(2)) begin
          queue_register_read();
        end else begin
          random_operation(pool, stream_next);
        end
      end
      if (mix_config && done % (4 * BATCH) == 2 * BATCH) begin
        aligned_pairs(pool, 24);
      end
      if (map_writes) begin
        map_write_in_traffic(done / BATCH);
      end
      while (scoreboard::busy_count() > 40) begin
        @(negedge clk);
      end
      if (done == OPERATIONS / 2) begin
        note("flush in mid-traffic");
        flush_cache();
      end
    end
    wait_quiet("random traffic");
    note($sformatf("%0d reads and %0d writes answered", reads_answered[0] + reads_answered[1] +
                   reads_answered[2] + reads_answered[3], writes_answered[0] + writes_answered[1] +
                   writes_answered[2] + writes_answered[3]));
    note($sformatf("order: %0d read and write pairs in one cycle, %0d reads behind a write, %0d writes behind a read",
                   same_cycle_pairs, reads_behind_writes, writes_behind_reads));
    note($sformatf("order: %0d requests behind a configuration read, %0d behind a rejected request",
                   accepted_behind_config, accepted_behind_rejected));
    if (mix_config && (accepted_behind_config == 0 || accepted_behind_rejected == 0 || same_cycle_pairs == 0)) begin
      scoreboard::fail("bench error: the traffic missed an ordering case");
    end

    flush_and_audit("random");
    note("reading back every written line");
    response_ready_percent = 100;
    skipped = 0;
    foreach (history[line]) begin
      if (unreliable.exists(line)) begin
        continue;
      end
      if (!readable_now(line) || location_taken(line)) begin
        skipped++;
        continue;
      end
      read_line(line);
    end
    wait_quiet("read back");
    if (skipped != 0) begin
      note($sformatf("%0d lines that the hash moved were not read back", skipped));
    end
    for (int source = 0; source < 8; source++) begin
      logic [63:0] value;
      logic [1:0] status;
      config_read(REGISTER_ERR_COUNT + 8'(source), value, status);
      if (value[31:0] != 0 || (source >= SOURCE_BANK0 && value[63:32] != 0)) begin
        scoreboard::fail($sformatf("error count %0d is %h after clean traffic", source, value));
      end
    end
  endtask

  // Correctable tag error on a dirty line, found by the other half's slice
  task automatic tag_error_correctable(input int unsigned tag, input int bank = 2);
    check_t check;
    line_t line;
    int unsigned applied_before;
    check = make_check(tag, 63, bank);
    line = owned_line(check, 2 * (bank % 2), 0);
    read_line(line);
    wait_quiet("tag error install");

    // Flip one tag bit of the entry as the update marks it dirty
    clear_events();
    applied_before = iecc_tb_inject_pkg::applied;
    iecc_tb_inject_pkg::match_mask = 28'h027_FFFF;
    iecc_tb_inject_pkg::match_value = {6'h00, 1'b1, 2'b00, tag_of(check)};
    iecc_tb_inject_pkg::flip = 28'h000_0010;
    iecc_tb_inject_pkg::armed = 1'b1;
    write_line(line, changed_line(line, 1, 64'h0000_0100_0000_0000));
    wait_quiet("tag error update");
    iecc_tb_inject_pkg::armed = 1'b0;
    if (iecc_tb_inject_pkg::applied == applied_before) begin
      scoreboard::fail("no tag write of a valid entry took the injected error");
    end
    read_line(owned_line(check, 2 * (bank % 2) + 1, 0));
    wait_quiet("tag error read");
    expect_event(SOURCE_BANK0 + bank, EVENT_TAG_CORRECTED, event_line_of_bank(check));
    expect_counts(SOURCE_BANK0 + bank, 1, 0);
  endtask

  // Uncorrectable tag error on a clean line
  // The event comes from whichever access reads the entry first, often the owner's replay just after the fill
  // installs the line, so the records are cleared before the injection is armed.
  task automatic tag_error_uncorrectable(input int unsigned tag, input int bank = 2);
    check_t check;
    int unsigned applied_before;
    check = make_check(tag, 63, bank);
    clear_events();
    applied_before = iecc_tb_inject_pkg::applied;
    iecc_tb_inject_pkg::match_mask = 28'h03F_FFFF;
    iecc_tb_inject_pkg::match_value = {6'h00, 1'b1, 2'b00, tag_of(check)};
    iecc_tb_inject_pkg::flip = 28'h000_0204;
    iecc_tb_inject_pkg::armed = 1'b1;
    read_line(owned_line(check, 2 * (bank % 2), 0));
    wait_quiet("fatal tag install");
    iecc_tb_inject_pkg::armed = 1'b0;
    if (iecc_tb_inject_pkg::applied == applied_before) begin
      scoreboard::fail("no tag write of a valid clean entry took the injected error");
    end
    read_line(owned_line(check, 2 * (bank % 2) + 1, 0));
    wait_quiet("fatal tag read");
    expect_event(SOURCE_BANK0 + bank, EVENT_TAG_FATAL, event_line_of_bank(check));
    expect_counts(SOURCE_BANK0 + bank, 0, 1);
  endtask

  // Fill that fails twice under a read, then an update of the other half
  task automatic fill_failure_read(input check_t check);
    line_t line;
    line = owned_line(check, int'(check[0]) * 2, 0);
    injections.push_back(fill_error(check, 2));
    clear_events();
    read_given(line, uncorrectable_outcome());
    wait_quiet("failed fill under a read");
    expect_event(SOURCE_BANK0 + int'(bank_of(check)), EVENT_FILL_FAILED, event_line_of_bank(check));
    expect_event(SOURCE_SLICE0 + int'(check[0]) * 2, EVENT_DATA_UNCORRECTABLE, line);
    write_line(owned_line(check, int'(check[0]) * 2 + 1, 1), scoreboard::random_line());
    wait_quiet("update after a failed fill");
    read_line(owned_line(check, int'(check[0]) * 2, 0));
    read_line(owned_line(check, int'(check[0]) * 2 + 1, 1));
    wait_quiet("reads after a failed fill");
  endtask

  // Fill that fails twice under a write, which must be dropped
  task automatic fill_failure_write(input check_t check);
    line_t line;
    line = owned_line(check, int'(check[0]) * 2, 2);
    injections.push_back(fill_error(check, 2));
    clear_events();
    write_line(line, scoreboard::random_line(), 8'hFF, -1, 1'b1, STATUS_ERROR);
    wait_quiet("failed fill under a write");
    expect_event(SOURCE_BANK0 + int'(bank_of(check)), EVENT_FILL_FAILED, event_line_of_bank(check));
    read_line(line);
    wait_quiet("read after a dropped write");
  endtask

  // Errors in data, check bytes, controller answers and tags
  // Write and read lines whose tags alternate their bits, two to a set, so that every
  // tag bit is stored both high and low in each way
  task automatic wide_tags();
    check_t check;
    clear_events();
    for (int bank = 0; bank < 4; bank++) begin
      for (int pattern = 0; pattern < 2; pattern++) begin
        check = make_check(pattern == 0 ? 32'h2AAAA : 32'h55555, 40, bank);
        write_line(owned_line(check, 2 * int'(check[0]), 1), scoreboard::random_line());
        read_line(owned_line(check, 2 * int'(check[0]) + 1, 2));
      end
    end
    wait_quiet("wide tags");
    expect_no_events("wide tags");
  endtask

  // Single-bit errors at every check bit and every data bit of both decoders on every slice
  // Each line has one error in an odd word and one in an even word, so it is corrected.
  task automatic error_sweep();
    localparam int DATA_LINES = 64;
    localparam int CHECK_LINES = 8;
    line_t line;
    data_line_t value;
    data_line_t flip;
    logic [63:0] checks;
    int high;
    int low;
    clear_events();

    // Corrupt the stored check bytes before anything fetches their check lines
    for (int slice = 0; slice < 4; slice++) begin
      for (int bit_index = 0; bit_index < CHECK_LINES; bit_index++) begin
        line = stream_line(32'h30040 + bit_index / 4, slice, bit_index % 4);
        high = 2 * (bit_index % 4) + 1;
        low = 2 * ((bit_index + 1) % 4);
        value = scoreboard::final_value(line);
        checks = encode_line(value);
        scoreboard::corrupt_check_byte(line, high, 8'h01 << bit_index);
        scoreboard::corrupt_check_byte(line, low, 8'h80 >> bit_index);
        checks[8*high +: 8] ^= 8'h01 << bit_index;
        checks[8*low +: 8] ^= 8'h80 >> bit_index;
        audit_exempt[line] = 1'b1;
        read_given(line, read_outcome(value, checks, 4'b0000));
      end
    end

    // Flip data bits as the controller returns them
    for (int slice = 0; slice < 4; slice++) begin
      for (int bit_index = 0; bit_index < DATA_LINES; bit_index++) begin
        line = stream_line(32'h30000 + bit_index / 4, slice, bit_index % 4);
        value = scoreboard::final_value(line);
        flip = '0;
        flip[64 * (2 * (bit_index % 4) + 1) + bit_index] = 1'b1;
        flip[64 * (2 * ((bit_index + 1) % 4)) + 63 - bit_index] = 1'b1;
        injections.push_back(data_error(line, flip, 4'b0000));
        read_given(line, read_outcome(value ^ flip, encode_line(value), 4'b0000));
      end
    end
    wait_quiet("single-bit error sweep");
    for (int slice = 0; slice < 4; slice++) begin
      expect_counts(SOURCE_SLICE0 + slice, DATA_LINES + CHECK_LINES, 0);
    end
  endtask

  task automatic test_errors();
    line_t line;
    data_line_t value;
    data_line_t flip;
    logic [63:0] checks;

    // Turn the hash off, so that each slice owns the lines that the cases give it
    note("channel hash off");
    map_write(REGISTER_MAP_CTRL, 64'h0);

    note("single-bit data error");
    line = owned_line(make_check(32'h500, 1, 0), 0, 0);
    value = scoreboard::final_value(line);
    flip = '0;
    flip[64*3 + 17] = 1'b1;
    injections.push_back(data_error(line, flip, 4'b0000));
    clear_events();
    read_given(line, read_outcome(value ^ flip, encode_line(value), 4'b0000));
    wait_quiet("single-bit data error");
    expect_event(SOURCE_SLICE0, EVENT_DATA_CORRECTED, line);

    note("double-bit data error");
    line = owned_line(make_check(32'h501, 1, 0), 0, 1);
    value = scoreboard::final_value(line);
    flip = '0;
    flip[64*6 + 3] = 1'b1;
    flip[64*6 + 40] = 1'b1;
    injections.push_back(data_error(line, flip, 4'b0000));
    clear_events();
    read_given(line, read_outcome(value ^ flip, encode_line(value), 4'b0000));
    wait_quiet("double-bit data error");
    expect_event(SOURCE_SLICE0, EVENT_DATA_UNCORRECTABLE, line);

    note("single-bit errors in stored check bytes");
    line = owned_line(make_check(32'h502, 1, 1), 2, 0);
    value = scoreboard::final_value(line);
    scoreboard::corrupt_check_byte(line, 5, 8'h04);
    scoreboard::corrupt_check_byte(line, 0, 8'h80);
    checks = encode_line(value);
    checks[8*5 +: 8] ^= 8'h04;
    checks[8*0 +: 8] ^= 8'h80;
    audit_exempt[line] = 1'b1;
    clear_events();
    read_given(line, read_outcome(value, checks, 4'b0000), 2);
    wait_quiet("check-byte error");
    expect_event(SOURCE_SLICE0 + 2, EVENT_DATA_CORRECTED, line);

    note("double-bit error in a stored check byte");
    line = owned_line(make_check(32'h503, 1, 1), 3, 0);
    value = scoreboard::final_value(line);
    scoreboard::corrupt_check_byte(line, 7, 8'h11);
    checks = encode_line(value);
    checks[8*7 +: 8] ^= 8'h11;
    audit_exempt[line] = 1'b1;
    clear_events();
    read_given(line, read_outcome(value, checks, 4'b0000), 3);
    wait_quiet("check-byte double error");
    expect_event(SOURCE_SLICE0 + 3, EVENT_DATA_UNCORRECTABLE, line);

    note("single-bit errors at every bit of every slice's decoders");
    error_sweep();

    note("controller error on a data beat");
    line = owned_line(make_check(32'h504, 2, 0), 1, 3);
    value = scoreboard::final_value(line);
    injections.push_back(data_error(line, '0, 4'b0100));
    clear_events();
    read_given(line, read_outcome(value, encode_line(value), 4'b0100), 1);
    wait_quiet("controller error on data");
    expect_event(SOURCE_SLICE0 + 1, EVENT_CONTROLLER, line);

    note("controller error on one fill, retried");
    injections.push_back(fill_error(make_check(32'h505, 2, 2), 1));
    read_line(owned_line(make_check(32'h505, 2, 2), 0, 0));
    wait_quiet("retried fill");

    note("controller errors on both fill attempts, under a read and under a write");
    fill_failure_read(make_check(32'h506, 2, 1));
    fill_failure_write(make_check(32'h507, 2, 3));

    note("update parked on a line whose fill fails twice");
    update_parked_on_failed_fill(make_check(32'h520, 2, 3));

    note("correctable and uncorrectable tag errors in every bank");
    for (int bank = 0; bank < 4; bank++) begin
      tag_error_correctable(32'h508 + 2 * bank, bank);
      tag_error_uncorrectable(32'h509 + 2 * bank, bank);
    end

    note("tag event in bank 0 beside the last row of a fill that fails twice");
    fill_failure_after_tag_event();

    note("tags with alternating bits in both ways of every bank");
    wide_tags();

    flush_and_audit("errors");
  endtask

  // Map write of PROT_LIMIT with a configuration read of it accepted one cycle after its first beat
  // The read waits for the write's answer, so the map write must complete without it and the read returns the
  // new value.
  task automatic config_read_behind_map_write(input logic [63:0] value);
    read_command_t command;
    write_command_t packet;
    int unsigned accepted;
    logic [1:0] status;
    packet = '0;
    packet.line = 30'(REGISTER_PROT_LIMIT);
    packet.config_packet = 1'b1;
    packet.data[63:0] = value;
    packet.mask = 8'hFF;
    packet.capture = 1'b1;
    accepted = writes_accepted[0];
    write_pending[0].push_back(packet);
    wait_writes_accepted(0, accepted + 1);
    command = '0;
    command.line = 30'(REGISTER_PROT_LIMIT);
    command.config_packet = 1'b1;
    command.kind = EXPECT_GIVEN;
    command.given = register_outcome(value, STATUS_CLEAN);
    read_pending[0].push_back(command);
    wait_capture("write of PROT_LIMIT with a read behind it", capture_ack);
    status = capture_ack.pop_front();
    if (status != STATUS_CLEAN) begin
      scoreboard::fail($sformatf("map write with a read behind it answers status %0d", status));
    end
    map_prot_limit = value[29:0];
    wait_quiet("configuration read behind a map write");
  endtask

  // Configuration packets, map writes, flush and the error log
  task automatic test_config();
    logic [63:0] value;
    logic [1:0] status;
    line_t line;
    line_t base;
    line_t limit;
    read_command_t command;
    write_command_t packet;

    note("register values after reset");
    for (int index = 0; index <= 5; index++) begin
      expect_register(8'(index), register_reset_value(8'(index)), 64'hFFFF_FFFF_FFFF_FFFF);
    end
    config_read(8'h3F, value, status);
    if (status != STATUS_ERROR) begin
      scoreboard::fail($sformatf("read of unknown register 3F answers status %0d", status));
    end

    note("configuration packets on channels 1 to 3");
    clear_events();
    for (int channel = 1; channel < 4; channel++) begin
      command = '0;
      command.line = 30'(REGISTER_ID);
      command.config_packet = 1'b1;
      read_pending[channel].push_back(command);
    end
    wait_quiet("configuration reads on channels 1 to 3");
    for (int channel = 1; channel < 4; channel++) begin
      packet = '0;
      packet.line = 30'(REGISTER_MAP_CTRL);
      packet.config_packet = 1'b1;
      packet.data[63:0] = 64'(!HASH_ENABLE_RESET);
      packet.mask = 8'hFF;
      write_pending[channel].push_back(packet);
    end
    wait_quiet("configuration writes on channels 1 to 3");
    expect_register(REGISTER_MAP_CTRL, 64'(HASH_ENABLE_RESET), 64'h1);
    for (int channel = 1; channel < 4; channel++) begin
      expect_event(SOURCE_SLICE0 + channel, EVENT_REJECTED, 30'(REGISTER_MAP_CTRL));
    end

    // Turn the hash off, so that the cases below start from the unhashed map and enable it later
    note("map write that turns the hash off");
    map_write(REGISTER_MAP_CTRL, 64'h0);
    expect_register(REGISTER_MAP_CTRL, 64'h0, 64'h1);

    note("requests that belong to another channel");
    clear_events();
    line = stream_line(32'h500, 1, 2);
    read_line(line, 0);
    write_line(line, scoreboard::random_line(), 8'hFF, 0);
    wait_quiet("wrong channel");
    expect_event(SOURCE_SLICE0, EVENT_REJECTED, line);
    read_line(line);
    wait_quiet("read on the right channel");

    note("rejected write and read entering their paths together, a normal write next");
    rejected_write_behind_read();

    note("requests outside the protected region");
    base = stream_line(32'h600, 0, 0);
    limit = stream_line(32'h610, 0, 0);
    map_write(REGISTER_PROT_BASE, 64'(base));
    map_write(REGISTER_PROT_LIMIT, 64'(limit));
    read_line(base - 30'd1);
    read_line(base);
    read_line(limit - 30'd1);
    read_line(limit);
    write_line(limit, scoreboard::random_line());
    write_line(base + 30'd1, scoreboard::random_line());
    write_line(base - 30'd1, scoreboard::random_line());
    wait_quiet("protected region");
    map_write(REGISTER_PROT_BASE, 64'(PROT_BASE_RESET));
    map_write(REGISTER_PROT_LIMIT, 64'(PROT_LIMIT_RESET));

    note("flush");
    for (int granule = 0; granule < 8; granule++) begin
      for (int slice = 0; slice < 4; slice++) begin
        write_line(stream_line(32'h700 + granule, slice, granule % 4), scoreboard::random_line(),
                   8'(scoreboard::random_word()));
      end
    end
    flush_and_audit("flush");

    note("map write that enables the hash while reads are in flight");
    for (int granule = 0; granule < 8; granule++) begin
      for (int slice = 0; slice < 4; slice++) begin
        read_line(stream_line(32'h800 + granule, slice, 0));
        write_line(stream_line(32'h880 + granule, slice, 1), scoreboard::random_line());
      end
    end
    for (int channel = 0; channel < 4; channel++) begin
      while (read_pending[channel].size() != 0 || write_pending[channel].size() != 0) begin
        @(negedge clk);
      end
    end
    map_write(REGISTER_MAP_CTRL, 64'h1);
    wait_quiet("map write");
    expect_register(REGISTER_MAP_CTRL, 64'h1, 64'h1);

    note("traffic under the hash");
    for (int granule = 0; granule < 8; granule++) begin
      for (int position = 0; position < 4; position++) begin
        for (int slice = 0; slice < 4; slice++) begin
          line = stream_line(32'h900 + granule, slice, position);
          if (position % 2 == 0) read_line(line);
          else write_line(line, scoreboard::random_line());
        end
      end
    end
    wait_quiet("hashed traffic");
    for (int granule = 0; granule < 8; granule++) begin
      for (int slice = 0; slice < 4; slice++) begin
        read_line(stream_line(32'h900 + granule, slice, 1));
      end
    end

    // Send a line whose channel the hash moved to the channel it had before
    line = stream_line(32'hA00, 0, 0);
    for (int granule = 32'hA00; channel_of(line, 1'b1) == 2'd0; granule++) begin
      line = stream_line(granule, 0, 0);
    end
    clear_events();
    read_line(line, 0);
    wait_quiet("wrong channel under the hash");
    expect_event(SOURCE_SLICE0, EVENT_REJECTED, line);
    flush_and_audit("hash");

    note("configuration read accepted behind a map write");
    config_read_behind_map_write(64'h3000_0000);
    config_read_behind_map_write(64'(PROT_LIMIT_RESET));

    note("error log read and clear");
    clear_events();
    for (int source = 0; source < 8; source++) begin
      expect_register(REGISTER_ERR_COUNT + 8'(source), 64'h0, 64'hFFFF_FFFF_FFFF_FFFF);
      expect_register(REGISTER_ERR_LAST + 8'(source), 64'h0, 64'h8000_0000_0000_0000);
    end
  endtask

  // Traffic on every slice over a few granules
  task automatic push_mixed(input int unsigned read_granule, input int unsigned write_granule, input int granules);
    for (int granule = 0; granule < granules; granule++) begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int position = 0; position < 4; position++) begin
          read_line(stream_line(read_granule + granule, slice, position));
          write_line(stream_line(write_granule + granule, slice, position), scoreboard::random_line());
        end
      end
    end
  endtask

  // Reset with transfers outstanding at slow controllers, then accesses from the first cycle
  task automatic reset_in_traffic(input int unsigned latency, input int unsigned resident_granule,
                                  input int unsigned cold_granule, input int unsigned write_granule,
                                  input int unsigned after_granule);
    int unsigned release_cycle;
    for (int channel = 0; channel < 4; channel++) begin
      controller_latency[channel] = latency;
    end
    push_mixed(resident_granule, write_granule, 2);
    for (int granule = 0; granule < 4; granule++) begin
      for (int slice = 0; slice < 4; slice++) begin
        read_line(stream_line(cold_granule + granule, slice, 3));
      end
    end
    wait_cycles(latency / 2);
    note($sformatf("asserting reset with %0d requests in flight", scoreboard::busy_count()));
    assert_reset();
    wait_cycles(12);
    for (int channel = 0; channel < 4; channel++) begin
      controller_latency[channel] = 40;
    end

    // Queue an access on every port, so that each is driven in the first cycle after reset
    queue_hashed_reads();
    for (int slice = 0; slice < 4; slice++) begin
      read_line(stream_line(cold_granule, slice, 2));
      write_line(stream_line(after_granule, slice, 0), scoreboard::random_line());
    end
    release_reset();
    release_cycle = cycle;
    wait_reads_accepted(0, reads_accepted[0] + 1);
    note($sformatf("first read after reset accepted %0d cycles after the release", cycle - release_cycle));
    wait_quiet("accesses after reset");
    expect_reset_registers("reset in traffic");

    // Read lines whose fills were in flight at the reset
    for (int granule = 0; granule < 4; granule++) begin
      for (int slice = 0; slice < 4; slice++) begin
        read_line(stream_line(cold_granule + granule, slice, 3));
        read_line(stream_line(resident_granule + granule / 2, slice, granule));
      end
    end
    read_line(stream_line(after_granule, 0, 0));
    wait_quiet("reads after reset");
  endtask

  // Reset in mid-traffic
  task automatic test_reset();
    int unsigned accepted;
    int unsigned answered;
    note("first access in the first cycle after the power-on reset");
    queue_hashed_reads();
    for (int slice = 0; slice < 4; slice++) begin
      read_line(stream_line(32'h1000, slice, 0));
      write_line(stream_line(32'h1100, slice, 0), scoreboard::random_line());
    end
    release_reset();
    wait_quiet("first accesses");
    expect_reset_registers("power-on reset");

    note("traffic, then a flush");
    push_mixed(32'h1200, 32'h1300, 4);
    flush_and_audit("before reset");

    note("map registers and error record set before the reset");
    map_write(REGISTER_PROT_LIMIT, 64'h3000_0000);
    map_write(REGISTER_MAP_CTRL, 64'(!HASH_ENABLE_RESET));
    read_line(stream_line(32'h1200, 1, 0), 0);
    wait_quiet("rejected read");
    expect_event(SOURCE_SLICE0, EVENT_REJECTED, stream_line(32'h1200, 1, 0));

    note("reset with reads outstanding at controllers of 400 cycles latency");
    reset_in_traffic(400, 32'h1200, 32'h1400, 32'h1500, 32'h1600);
    expect_register(REGISTER_PROT_LIMIT, 64'(PROT_LIMIT_RESET), 64'hFFFF_FFFF_FFFF_FFFF);
    expect_register(REGISTER_ERR_COUNT, 64'h0, 64'hFFFF_FFFF_FFFF_FFFF);
    expect_register(REGISTER_ERR_LAST, 64'h0, 64'h8000_0000_0000_0000);

    note("reset while write lines stream on every slice");
    flush_cache();
    push_mixed(32'h1700, 32'h1800, 4);
    wait_cycles(70);
    note($sformatf("asserting reset with %0d requests in flight", scoreboard::busy_count()));
    assert_reset();
    wait_cycles(8);
    queue_hashed_reads();
    for (int slice = 0; slice < 4; slice++) begin
      read_line(stream_line(32'h1900, slice, 1));
    end
    release_reset();
    wait_quiet("after second reset");
    expect_reset_registers("reset in streams");
    push_mixed(32'h1A00, 32'h1B00, 2);
    flush_and_audit("after reset");

    // Each pass resets at another point of the flush, and the next flush must then write back correct lines
    for (int pass = 0; pass < 3; pass++) begin
      note($sformatf("reset in the middle of a flush, pass %0d", pass));
      dirty_check_lines(32'h1C00 + 32'h40 * pass);
      reset_in_flush(FLUSH_RESET_BEATS[pass], -1);
      wait_cycles(8);
      queue_hashed_reads();
      release_reset();
      expect_reset_registers("reset in a flush");
      dirty_check_lines(32'h1E00 + 32'h40 * pass);
      flush_and_audit("flush after a reset in a flush");
    end

    // Every bank writes back to one home slice at once, so bank 3's writebacks wait in its output queue. That
    // queue has taken two flits of the flush by the fourth write beat at the home's controller and five by the
    // eighteenth, so a write pointer that missed its reset is out of step after one of the three resets,
    // whatever came before. Each flush after a reset must pass its writebacks through the queue intact.
    foreach (HOMED_RESET_BEATS[pass]) begin
      note($sformatf("reset %0d write beats into a flush whose writebacks meet at slice %0d", HOMED_RESET_BEATS[pass],
                     HOMED_SLICE));
      dirty_homed_lines(32'h2800 + 32'h100 * pass);
      reset_in_flush(HOMED_RESET_BEATS[pass], HOMED_SLICE);
      wait_cycles(8);
      queue_hashed_reads();
      release_reset();
      expect_reset_registers("reset in a homed flush");
      dirty_homed_lines(32'h2880 + 32'h100 * pass);
      flush_and_audit("flush of homed lines after a reset");
    end

    note("write buffer filled in front of a held controller from the first cycle after a reset");
    assert_reset();
    accepted = writes_accepted[3];
    answered = writes_answered[3];
    queue_hashed_reads();
    queue_held_writes(32'h2400, 3, 1'b1);
    wait_cycles(8);
    release_reset();
    check_held_writes("held write buffer after a reset", 32'h2400, 3, 1'b1, accepted, answered);
    expect_reset_registers("reset under held writes");
    flush_and_audit("held write buffer after a reset");
  endtask

  // Write one line of each check line over a range of granules, so that every bank holds dirty lines
  task automatic dirty_check_lines(input int unsigned first_granule);
    for (int granule = 0; granule < 32; granule++) begin
      for (int slice = 0; slice < 4; slice++) begin
        write_line(stream_line(first_granule + granule, slice, 0), scoreboard::random_line());
      end
    end
    wait_quiet("dirty check lines");
  endtask

  // Write one line of a few sets in every bank, all homed on one slice
  task automatic dirty_homed_lines(input int unsigned tag);
    check_t check;
    for (int set = 0; set < HOMED_SETS; set++) begin
      for (int bank = 0; bank < 4; bank++) begin
        check = check_with_home(tag, set, bank, HOMED_SLICE);
        write_line(owned_line(check, 2 * (bank % 2) + set % 2, 0), scoreboard::random_line());
      end
    end
    wait_quiet("homed dirty lines");
  endtask

  // Send a flush, and assert reset once its check-line writes have given a number of beats at the controllers,
  // at every channel or at one
  task automatic reset_in_flush(input int unsigned beats, input int channel);
    int unsigned answers;
    int unsigned accepted;
    int unsigned beats_before [4];
    int unsigned seen;
    int unsigned started;

    // Count beats from the flush packet's first beat
    answers = capture_ack.size();
    accepted = writes_accepted[0];
    beats_before = controller_check_beats;
    flush_packet();
    wait_writes_accepted(0, accepted + 1);
    started = cycle;
    seen = 0;
    while (seen < beats && capture_ack.size() == answers && cycle - started < FLUSH_RESET_TIMEOUT) begin
      @(negedge clk);
      seen = 0;
      for (int index = 0; index < 4; index++) begin
        if (channel < 0 || channel == index) begin
          seen += controller_check_beats[index] - beats_before[index];
        end
      end
    end

    // Fail unless the reset falls inside the flush
    if (capture_ack.size() != answers) begin
      scoreboard::fail($sformatf("reset in a flush: the flush was answered after %0d write beats, before its reset",
                                 seen));
    end else if (seen == 0) begin
      scoreboard::fail("reset in a flush: no write-back of the flush was seen before its reset");
    end else if (seen < beats) begin
      scoreboard::fail($sformatf("reset in a flush: %0d of %0d write beats seen in %0d cycles", seen, beats,
                                 FLUSH_RESET_TIMEOUT));
    end
    note($sformatf("asserting reset %0d cycles after the flush packet, %0d write beats into the flush",
                   cycle - started, seen));
    reset_now();
  endtask

  // Flush command whose answer nothing waits for
  task automatic flush_packet();
    write_command_t packet;
    packet = '0;
    packet.line = 30'(REGISTER_FLUSH);
    packet.config_packet = 1'b1;
    packet.data[63:0] = 64'h1;
    packet.mask = 8'hFF;
    packet.capture = 1'b1;
    write_pending[0].push_back(packet);
  endtask

  // Design review R2: a slice's own writes against its buffers and prefetches
  task automatic review_own_writes();
    line_t line;
    line_t next;
    int unsigned accepted;
    line = owned_line(make_check(32'h110, 5, 0), 0, 1);
    read_line(line);
    wait_quiet("R2 first read");
    for (int change = 0; change < 2; change++) begin
      accepted = writes_accepted[0];
      write_line(line, changed_line(line, 2 + change, (change == 0) ? 64'h80 : 64'h0000_0400_0000_0080));
      wait_writes_accepted(0, accepted + 1);
      read_line(line);
      wait_quiet("R2 read after write");
    end

    // Write into the next granule while its prefetch is in flight
    for (int delay = 0; delay < 24; delay += 3) begin
      line = stream_line(32'h8880 + 4 * delay, 0, 0);
      next = stream_line(32'h8880 + 4 * delay + 1, 0, 2);
      read_line(line);
      wait_cycles(delay);
      accepted = writes_accepted[0];
      write_line(next, changed_line(next, 0, 64'h1));
      wait_writes_accepted(0, accepted + 1);
      read_line(next);
      read_line(stream_line(32'h8880 + 4 * delay + 1, 0, 3));
      wait_quiet("R2 write racing a prefetch");
    end
  endtask

  // Read a line whose cold write is still buffered, at both parities of the buffer's tail
  task automatic review_read_behind_write();
    line_t line;
    int unsigned accepted;
    for (int pass = 0; pass < 2; pass++) begin
      line = owned_line(make_check(32'h170 + pass, 9, 0), 0, 0);
      accepted = writes_accepted[0];
      write_line(line, changed_line(line, 1, 64'h10));
      wait_writes_accepted(0, accepted + 1);
      read_line(line);
      wait_quiet("read behind a buffered write");
    end
  endtask

  // Design review R3: set conflicts and misses on a bank full of dirty lines
  task automatic review_set_conflicts();
    check_t checks [3];
    line_t line;
    for (int index = 0; index < 3; index++) begin
      checks[index] = make_check(32'h120 + index, 9, 0);
      if (set_of(checks[index]) != 6'd9 || bank_of(checks[index]) != 2'd0) begin
        scoreboard::fail("bench error: the three lines do not share a set");
      end
    end
    for (int step = 0; step < 60; step++) begin
      line = line_of_half(checks[scoreboard::random_below(3)], 1'(scoreboard::random_below(2)),
                          2'(scoreboard::random_below(4)));
      if (scoreboard::random_percent(50)) read_line(line);
      else write_line(line, scoreboard::random_line(), 8'(scoreboard::random_word() | 1));
    end
    wait_quiet("R3 three lines in one set");

    for (int set = 16; set < 32; set++) begin
      write_line(owned_line(make_check(32'h130, set, 0), 0, 0), scoreboard::random_line());
      write_line(owned_line(make_check(32'h131, set, 0), 1, 0), scoreboard::random_line());
    end
    wait_quiet("R3 dirty sets");
    for (int set = 16; set < 32; set++) begin
      read_line(owned_line(make_check(32'h132, set, 0), set % 2, 1));
    end
    wait_quiet("R3 misses on dirty sets");
  endtask

  // Design review R4: in-order answers through a shared controller port
  task automatic review_shared_port();
    check_t held;
    check_t missing;
    held = check_with_home(32'h140, 3, 2, 1);
    read_line(owned_line(held, 1, 0));
    wait_quiet("R4 buffer load");
    missing = check_with_home(32'h148, 3, 0, 1);
    write_line(owned_line(missing, 1, 0), scoreboard::random_line());
    read_line(owned_line(held, 1, 1));
    wait_quiet("R4 write miss then read hit");
    missing = check_with_home(32'h150, 4, 0, 1);
    read_line(owned_line(missing, 1, 0));
    read_line(owned_line(held, 1, 2));
    read_line(owned_line(held, 1, 3));
    wait_quiet("R4 read miss then read hits");
  endtask

  // Design review R8: fills that fail twice
  task automatic review_failed_fills();
    fill_failure_read(make_check(32'h170, 7, 0));
    fill_failure_write(make_check(32'h171, 7, 2));
  endtask

  // Design review R15: wrong channel, and a hash change
  task automatic review_map_change();
    line_t line;
    clear_events();
    line = stream_line(32'h600, 2, 0);
    read_line(line, 0);
    write_line(line, scoreboard::random_line(), 8'hFF, 0);
    wait_quiet("R15 wrong channel");
    expect_event(SOURCE_SLICE0, EVENT_REJECTED, line);
    map_write(REGISTER_MAP_CTRL, 64'h1);
    push_mixed(32'h610, 32'h620, 2);
    wait_quiet("R15 hashed traffic");
    map_write(REGISTER_MAP_CTRL, 64'h0);
  endtask

  // Second review case 1: a write after a read of the same line, the read held at the controller
  task automatic review_write_after_read();
    check_t check;
    line_t line;
    int unsigned accepted;
    for (int variant = 0; variant < 2; variant++) begin
      check = make_check(32'h180 + variant, 11, 0);
      line = owned_line(check, 0, 0);
      read_line(owned_line(check, 0, 1));
      wait_quiet("case 1 buffer load");
      controller_read_hold[0] = 1'b1;
      accepted = reads_accepted[0];
      read_line(line);
      wait_reads_accepted(0, accepted + 1);
      write_line(line, changed_line(line, 4, 64'h10), (variant == 0) ? 8'hFF : 8'h30);
      wait_cycles(50);
      controller_read_hold[0] = 1'b0;
      wait_quiet("case 1 read and write");
      read_line(line);
      wait_quiet("case 1 read back");
    end
  endtask

  // Second review case 2: victims that another access holds
  task automatic review_locked_victims();
    check_t victim;
    check_t other;
    check_t missing;
    check_t filling;
    for (int variant = 0; variant < 4; variant++) begin
      victim = make_check(32'h190, 20 + variant, 0);
      other = make_check(32'h191, 20 + variant, 0);
      missing = make_check(32'h192, 20 + variant, 0);
      write_line(owned_line(victim, 0, 0), scoreboard::random_line());
      wait_quiet("case 2 dirty victim");
      read_line(owned_line(other, 1, 0));
      wait_quiet("case 2 other way");
      read_line(owned_line(missing, 0, 1));
      wait_cycles(variant);
      read_line(owned_line(victim, 1, 1));
      wait_quiet("case 2 miss and read of its victim");
    end

    for (int variant = 0; variant < 7; variant++) begin
      victim = check_with_home(32'h1A0, 40 + variant, 0, 0);
      missing = check_with_home(32'h1B0, 40 + variant, 0, 1);
      filling = check_with_home(32'h1C0, 40 + variant, 0, 3);
      read_line(owned_line(victim, 1, 0));
      wait_quiet("case 2 victim resident");
      controller_read_hold[3] = 1'b1;
      read_line(owned_line(filling, 1, 1));
      wait_cycles(30);
      write_line(owned_line(victim, 0, 2), scoreboard::random_line());
      wait_cycles(4 * variant);
      read_line(owned_line(missing, 0, 3));
      wait_cycles(60);
      controller_read_hold[3] = 1'b0;
      wait_quiet("case 2 update of a victim while the other way fills");
    end
  endtask

  // Second review case 3: a failed update against the slice's buffered copy
  // Each pass leaves the other check-line buffer current, so the two passes hold the line in different buffers.
  task automatic review_failed_update();
    check_t check;
    line_t line;
    for (int pass = 0; pass < 2; pass++) begin
      check = make_check(32'h1D0, 13 + pass, 2);
      line = owned_line(check, 0, 0);
      read_line(line);
      wait_quiet("case 3 buffer load");
      read_line(owned_line(make_check(32'h1D1, 13 + pass, 2), 1, 0));
      wait_quiet("case 3 first eviction read");
      read_line(owned_line(make_check(32'h1D2, 13 + pass, 2), 1, 0));
      wait_quiet("case 3 second eviction read");
      injections.push_back(fill_error(check, 2));
      clear_events();
      write_line(line, changed_line(line, 0, 64'h0000_0000_0001_0000), 8'hFF, -1, 1'b1, STATUS_ERROR);
      wait_quiet("case 3 failed update");
      expect_event(SOURCE_BANK0 + 2, EVENT_FILL_FAILED, event_line_of_bank(check));
      read_line(line);
      read_line(owned_line(check, 0, 1));
      wait_quiet("case 3 reads after the failed update");
    end
  endtask

  // Writes of slice 0 while its controller takes no write beats
  // A write is acknowledged only once the controller has taken its last beat, so none may be acknowledged until
  // the port is released, however full the write buffer is.
  task automatic review_write_buffer();
    localparam int LINES = 20;
    int unsigned accepted;
    int unsigned answered;
    accepted = writes_accepted[0];
    answered = writes_answered[0];
    controller_write_hold[0] = 1'b1;
    for (int index = 0; index < LINES; index++) begin
      write_line(stream_line(32'h8C00 + index / 4, 0, index % 4), scoreboard::random_line());
    end
    wait_cycles(400);
    note($sformatf("%0d writes accepted while mc0_wr is held", writes_accepted[0] - accepted));
    if (writes_answered[0] != answered) begin
      scoreboard::fail($sformatf("%0d writes acknowledged while mc0_wr takes no beats", writes_answered[0] - answered));
    end
    controller_write_hold[0] = 1'b0;
    wait_quiet("writes after the held controller");
  endtask

  // Lines of a held write buffer. Plain, they come four to a half-line, so the four update slots hold all
  // sixteen. Spread, twelve come three to a half-line and take every slot, and the last four wait in the
  // completed-write queue, so the buffer and that queue are full together. The extra line is the seventeenth.
  function automatic line_t held_write_line(input int unsigned base, input int slice, input bit spread,
                                            input int index);
    if (!spread) return line_on_channel(base + index / 4, slice, index % 4);
    if (index < 12) return line_on_channel(base + index / 3, slice, index % 3);
    return line_on_channel(base + 4 + (index - 12), slice, 0);
  endfunction

  // Queue sixteen writes and one more to a slice whose controller takes no write beats
  task automatic queue_held_writes(input int unsigned base, input int slice, input bit spread);
    controller_write_hold[slice] = 1'b1;
    for (int index = 0; index <= WRITE_BUFFER_LINES; index++) begin
      write_line(held_write_line(base, slice, spread, index), scoreboard::random_line());
    end
  endtask

  // Every entry of the write buffer must take a line while the controller is held, the seventeenth line must
  // wait, and once the port is released every write is acknowledged once and every line reads back as written
  task automatic check_held_writes(input string label, input int unsigned base, input int slice, input bit spread,
                                   input int unsigned accepted, input int unsigned answered);
    int unsigned started;
    started = cycle;
    while (writes_accepted[slice] - accepted < WRITE_BUFFER_LINES && cycle - started < 400) begin
      @(negedge clk);
    end
    wait_cycles(200);
    note($sformatf("%s: %0d of %0d writes accepted while mc%0d_wr is held", label, writes_accepted[slice] - accepted,
                   WRITE_BUFFER_LINES, slice));
    if (writes_accepted[slice] - accepted < WRITE_BUFFER_LINES) begin
      scoreboard::fail($sformatf("%s: %0d writes accepted while mc%0d_wr is held, the write buffer holds %0d",
                                 label, writes_accepted[slice] - accepted, slice, WRITE_BUFFER_LINES));
    end
    if (writes_accepted[slice] - accepted > WRITE_BUFFER_LINES) begin
      scoreboard::fail($sformatf("%s: %0d writes accepted while mc%0d_wr is held, beyond the write buffer's %0d",
                                 label, writes_accepted[slice] - accepted, slice, WRITE_BUFFER_LINES));
    end
    if (writes_answered[slice] != answered) begin
      scoreboard::fail($sformatf("%s: %0d writes acknowledged while mc%0d_wr takes no beats", label,
                                 writes_answered[slice] - answered, slice));
    end

    // Release the port and read every line back
    controller_write_hold[slice] = 1'b0;
    wait_quiet($sformatf("%s: writes after the release", label));
    if (writes_answered[slice] - answered != WRITE_BUFFER_LINES + 1) begin
      scoreboard::fail($sformatf("%s: %0d acknowledgements for %0d writes", label, writes_answered[slice] - answered,
                                 WRITE_BUFFER_LINES + 1));
    end
    for (int index = 0; index <= WRITE_BUFFER_LINES; index++) begin
      read_line(held_write_line(base, slice, spread, index));
    end
    wait_quiet($sformatf("%s: read back", label));
  endtask

  task automatic review_write_room();
    int unsigned accepted;
    int unsigned answered;
    for (int spread = 0; spread < 2; spread++) begin
      accepted = writes_accepted[0];
      answered = writes_answered[0];
      queue_held_writes(32'h9800 + 32'h10 * spread, 0, 1'(spread));
      check_held_writes(spread ? "held write buffer, completed writes queued" : "held write buffer",
                        32'h9800 + 32'h10 * spread, 0, 1'(spread), accepted, answered);
    end
  endtask

  // Slice 0 reads G + 1 and then G, so that G is its current half-line and G + 1 the prefetched next one
  // A read of G + 1 must then hit its buffer, even after G + 1 has left the check cache and while its home
  // controller takes no reads.
  task automatic review_prefetch_loaded();
    int unsigned granule;
    int home;
    int cycles;
    granule = 32'h8E00;
    while (home_of(check_of(stream_line(granule + 1, 0, 0))) == 2'd0 ||
           home_of(check_of(stream_line(granule, 0, 0))) == home_of(check_of(stream_line(granule + 1, 0, 0)))) begin
      granule += 2;
    end
    home = int'(home_of(check_of(stream_line(granule + 1, 0, 0))));

    // Make G resident, load G + 1 into the buffers, then push G + 1 out of its set
    read_line(stream_line(granule, 1, 0));
    wait_idle("loaded prefetch target: G resident", 100);
    read_line(stream_line(granule + 1, 0, 0));
    wait_idle("loaded prefetch target: G + 1 in a buffer", 100);
    for (int step = 1; step <= 2; step++) begin
      read_line(stream_line(granule + 1 + 128 * step, 1, 0));
      wait_idle("loaded prefetch target: eviction read", 100);
    end

    // Read G with the home of G + 1 held, then G + 1
    controller_read_hold[home] = 1'b1;
    read_line(stream_line(granule, 0, 1));
    wait_quiet("loaded prefetch target: read of G");
    read_line(stream_line(granule + 1, 0, 2));
    wait_cycles(40);
    cycles = int'(controller_read_accepted_at[0]) - int'(noc_read_accepted_at[0]);
    if (cycles <= 0 || cycles > BUFFER_HIT_CYCLES) begin
      scoreboard::fail($sformatf("the prefetched half-line %h is not a line-buffer hit (%0d cycles to mc0_rd)",
                                 granule + 1, cycles));
    end
    controller_read_hold[home] = 1'b0;
    wait_quiet("loaded prefetch target: read of G + 1");
  endtask

  // Read of a line whose write has younger writes of other lines behind it in the write buffer
  // The first younger write waits for a fill at a held controller. The read must issue once its own write has
  // left, and not wait for the younger one. The second pass adds an older write to the same half-line, so that the
  // buffer's tail has the other parity when the read arrives. Younger writes after the first come in gathers of
  // four lines, to keep within the update slots.
  task automatic read_behind_old_write(input int slice, input int younger, input int unsigned base);
    int unsigned accepted;
    int unsigned answered;
    int unsigned released;
    check_t missing;
    line_t line;
    int home;
    for (int pass = 0; pass < 2; pass++) begin
      missing = check_with_home(4 * base, 30 + pass, slice / 2, (slice + 1 + pass) % 4);
      home = int'(home_of(missing));
      line = stream_line(base + 16 * pass, slice, 0);
      for (int granule = 0; granule < 3; granule++) begin
        read_line(stream_line(base + 16 * pass + granule, slice ^ 1, 0));
      end
      wait_idle("old write: check lines resident", 100);

      // Queue the writes behind a held data port
      controller_write_hold[slice] = 1'b1;
      controller_read_hold[home] = 1'b1;
      accepted = writes_accepted[slice];
      if (pass == 1) begin
        write_line(stream_line(base + 16 * pass, slice, 1), scoreboard::random_line());
      end
      write_line(line, scoreboard::random_line());
      write_line(owned_line(missing, slice, 0), scoreboard::random_line());
      for (int index = 0; index < younger - 1; index++) begin
        write_line(stream_line(base + 16 * pass + 1 + index / 4, slice, index % 4), scoreboard::random_line());
      end
      wait_writes_accepted(slice, accepted + younger + 1 + pass);
      answered = reads_answered[slice];
      read_line(line);
      wait_reads_accepted(slice, reads_accepted[slice] + 1);
      wait_cycles(20);

      // Release the data port, and the read must come back while the fill is still held
      controller_write_hold[slice] = 1'b0;
      released = cycle;
      while (reads_answered[slice] == answered && cycle - released < 300) begin
        @(negedge clk);
      end
      if (reads_answered[slice] == answered) begin
        scoreboard::fail($sformatf("read of line %h waits for a younger write of another line", line));
      end
      controller_read_hold[home] = 1'b0;
      wait_quiet("old write: writes and read");
    end
  endtask

  task automatic review_read_behind_old_write();
    for (int slice = 0; slice < 4; slice++) begin
      read_behind_old_write(slice, 1, 32'h8F00 + 32'h40 * slice);
      read_behind_old_write(slice, 9, 32'h8F20 + 32'h40 * slice);
    end
  endtask

  // Short read and write streams on every slice, on check lines that nothing has used
  // The cache prefetch touches every granule from 2 to 6 ahead of a stream, so the check lines of those
  // granules past the last one of the stream must have been filled from their homes.
  task automatic review_stream_touches();
    localparam int GRANULES = 4;
    int unsigned base;
    check_t check;
    for (int writes = 0; writes < 2; writes++) begin
      for (int slice = 0; slice < 4; slice++) begin
        base = 32'h9400 + 32'h40 * (4 * writes + slice);
        for (int granule = 0; granule < GRANULES; granule++) begin
          if (writes == 1) write_line(stream_line(base + granule, slice, 0), scoreboard::random_line());
          else read_line(stream_line(base + granule, slice, 0));
        end
      end
    end
    wait_idle("touches ahead of streams", 100);
    for (int writes = 0; writes < 2; writes++) begin
      for (int slice = 0; slice < 4; slice++) begin
        base = 32'h9400 + 32'h40 * (4 * writes + slice);
        for (int ahead = 2; ahead <= 6; ahead++) begin
          check = check_of(stream_line(base + GRANULES - 1 + ahead, slice, 0));
          if (!filled.exists(scoreboard::dram_key(home_of(check), home_local(check, map_check_base)))) begin
            scoreboard::fail($sformatf("check line %h, %0d granules ahead of a %s stream on slice %0d, was not filled",
                                       check, ahead, writes ? "write" : "read", slice));
          end
        end
      end
    end
  endtask

  // Wait until a held controller is offered a check-line fill
  task automatic wait_fill_offered(input int channel, input string label);
    int unsigned started;
    started = cycle;
    while (!(mc_rd_valid[channel] && mc_rd_id[channel][5])) begin
      @(negedge clk);
      if (cycle - started > 2000) begin
        scoreboard::fail($sformatf("%s: no fill read reaches mc%0d_rd", label, channel));
        return;
      end
    end
  endtask

  // Protocol model finding F1: the oldest read needs a check-line buffer while younger reads wait on both
  // Slice 0 first holds granule G as its current half-line and G + 1 as the prefetched one. Then a read of a
  // third half-line X is accepted, followed by reads of the two buffered ones, and X must take a buffer that a
  // younger read waits on. Variants 0 to 3 load the buffers first (a timed buffer hit of G + 1 shows the
  // prefetch, and moves the pair on to G + 1 and G + 2); variants 4 to 7 send the three reads while the
  // prefetch may still be in flight. Odd variants leave X out of the check cache.
  task automatic review_buffer_pin();
    int unsigned base;
    int unsigned far;
    int unsigned first;
    int unsigned second;
    int unsigned accepted;
    int unsigned started;
    int cycles;
    for (int variant = 0; variant < 8; variant++) begin
      base = 32'h12000 + 64 * variant;
      far = base + ((variant % 2 == 0) ? 16 : 24);

      // Make the half-lines resident through the other half's slice
      for (int granule = 0; granule < 3; granule++) begin
        read_line(stream_line(base + granule, 1, 0));
      end
      if (variant % 2 == 0) begin
        read_line(stream_line(far, 1, 0));
      end
      wait_idle("F1 lines resident", 100);

      // Load the two buffers of slice 0
      accepted = reads_accepted[0];
      read_line(stream_line(base, 0, 0));
      if (variant < 4) begin
        time_read(stream_line(base + 1, 0, 0), 100, cycles);
        if (cycles > BUFFER_HIT_CYCLES) begin
          scoreboard::fail($sformatf("F1: granule %h was not prefetched (its read took %0d cycles)", base + 1,
                                     cycles));
        end
        wait_idle("F1 buffers loaded", 100);
        first = base + 1;
        second = base + 2;
      end else begin
        wait_reads_accepted(0, accepted + 1);
        wait_cycles(3 * (variant - 4));
        first = base;
        second = base + 1;
      end

      // Queue the oldest read, then one read of each buffered half-line
      read_line(stream_line(far, 0, 1));
      if (variant % 4 < 2) begin
        read_line(stream_line(first, 0, 2));
        read_line(stream_line(second, 0, 3));
      end else begin
        read_line(stream_line(second, 0, 3));
        read_line(stream_line(first, 0, 2));
      end
      started = cycle;
      wait_quiet("F1 reads");
      note($sformatf("F1 variant %0d: three reads answered in %0d cycles", variant, cycle - started));
    end
  endtask

  // Protocol model finding F2, first case: a fill installed in the cycle of a lookup of another line of its set
  // In bank 1, one way holds a resident line and an update of a second line misses and reserves the other way.
  // Its fill read waits at a held controller, which is then released, and a read that misses on a third line of
  // the set is accepted at a different offset for every set. The update must survive: the updated line is read
  // back at once, and the flush audit at the end of the run checks its check bytes.
  task automatic review_fill_race();
    check_t resident;
    check_t updated;
    check_t missing;
    line_t line;
    int home;
    int lookup;
    for (int step = 0; step < F2_STEPS; step++) begin
      resident = make_check(32'h280, 8 + step, 1);
      updated = make_check(32'h281, 8 + step, 1);
      missing = make_check(32'h282, 8 + step, 1);
      line = owned_line(updated, 2, 0);
      read_line(owned_line(resident, 3, 0));
      wait_idle("F2 resident line", 40);

      // Hold the fill of the update, then release it and send the read after a delay
      home = int'(home_of(updated));
      controller_read_hold[home] = 1'b1;
      write_line(line, scoreboard::random_line());
      wait_fill_offered(home, "F2 update miss");
      controller_read_hold[home] = 1'b0;
      wait_cycles(F2_FILL_DELAY + step);
      read_line(owned_line(missing, 3, 1));
      wait_quiet("F2 fill and lookup");

      // Lookup cycle of the read by the slice's stages, against the last fill beat at the controller
      lookup = int'(noc_read_accepted_at[3]) + LOOKUP_CYCLES - int'(fill_data_done_at[home]);
      if (verbose) begin
        note($sformatf("F2 fill case, set %0d: lookup %0d cycles after the last fill beat", 8 + step, lookup));
      end
      read_line(line);
      wait_quiet("F2 read of the updated line");
    end
  endtask

  // Protocol model finding F2, second case: an update hit, and in the next cycle a miss of a third line of its set
  // In bank 0 a clean line is resident in one way, and a read of another line holds the other way reserved
  // behind a held controller, so that the resident line is the only victim. The resident line is then updated,
  // and a read that misses on a third line is accepted at a different offset from the write for every set.
  task automatic review_update_race();
    check_t updated;
    check_t reserving;
    check_t missing;
    line_t line;
    int home;
    int unsigned accepted;
    int unsigned write_cycle;
    int lookup;
    for (int step = 0; step < F2_STEPS; step++) begin
      updated = make_check(32'h290, 8 + step, 0);
      reserving = make_check(32'h291, 8 + step, 0);
      missing = make_check(32'h292, 8 + step, 0);
      line = owned_line(updated, 0, 0);
      read_line(owned_line(updated, 0, 1));
      wait_idle("F2 resident line", 40);

      // Reserve the other way behind a held fill
      home = int'(home_of(reserving));
      controller_read_hold[home] = 1'b1;
      read_line(owned_line(reserving, 0, 2));
      wait_fill_offered(home, "F2 reserving miss");

      // Update the resident line, and send the missing read after a delay
      accepted = writes_accepted[0];
      write_line(line, scoreboard::random_line());
      wait_writes_accepted(0, accepted + 1);
      write_cycle = cycle;
      wait_cycles(F2_UPDATE_DELAY + step);
      accepted = reads_accepted[1];
      read_line(owned_line(missing, 1, 0));
      wait_reads_accepted(1, accepted + 1);
      wait_cycles(80);
      controller_read_hold[home] = 1'b0;
      wait_quiet("F2 update and miss");

      // Lookup cycle of the read by the slice's stages, against the write's first beat at the controller
      lookup = int'(noc_read_accepted_at[1]) + LOOKUP_CYCLES - int'(data_write_started_at[0]);
      if (verbose) begin
        note($sformatf("F2 update case, set %0d: lookup %0d cycles after the write data left, %0d after the NoC write",
                       8 + step, lookup, int'(noc_read_accepted_at[1]) + LOOKUP_CYCLES - int'(write_cycle)));
      end
      read_line(line);
      wait_quiet("F2 read of the updated line");
    end
  endtask

  task automatic test_review();
    note("R7: first access in the first cycle after reset");
    queue_hashed_reads();
    for (int slice = 0; slice < 4; slice++) begin
      read_line(stream_line(32'h8000, slice, 0));
    end
    release_reset();
    wait_quiet("R7 first access");
    expect_reset_registers("power-on reset");

    // Turn the hash off, so that each slice owns the lines that the cases give it
    note("channel hash off");
    map_write(REGISTER_MAP_CTRL, 64'h0);

    note("R1 and R5: read and write streams on every slice");
    push_mixed(32'h8001, 32'h8100, 8);
    wait_quiet("R1 and R5 streams");

    note("R2: read, write and read of one line, and writes racing a prefetch");
    review_own_writes();

    note("read of a line whose write waits for its fill");
    review_read_behind_write();

    note("R3: three lines in one set, and misses on dirty sets");
    review_set_conflicts();

    note("victim choice while a writeback waits at its home");
    victim_behind_writeback(32'h3A0, 50, 2);

    note("R4: misses and hits homed on the same channel");
    review_shared_port();

    note("R6: cold write and read streams");
    push_mixed(32'h8200, 32'h8300, 6);
    wait_quiet("R6 cold streams");

    note("R7: tag errors");
    tag_error_correctable(32'h160);
    tag_error_uncorrectable(32'h161);

    note("R8: fills that fail twice");
    review_failed_fills();

    note("case 1: write after a read held at the controller");
    review_write_after_read();

    note("case 2: victims held by other accesses");
    review_locked_victims();

    note("case 3: failed update and the slice's buffer");
    review_failed_update();

    note("write buffer full in front of a held controller");
    review_write_buffer();

    note("sixteen writes into the write buffer in front of a held controller");
    review_write_room();

    note("read in tracker entry 14 behind the youngest line of a full write buffer");
    read_behind_full_buffer();

    note("read of a prefetched half-line that is already loaded");
    review_prefetch_loaded();

    note("read behind its write with younger writes waiting");
    review_read_behind_old_write();

    note("touches ahead of short streams");
    review_stream_touches();

    note("rejected requests one granule past a stream on slice 3");
    rejected_stream_steps();

    note("update and a fetch of its half-line back to back at bank 1");
    update_then_fetch();

    note("F1: oldest read behind two buffered half-lines");
    review_buffer_pin();

    note("F2: fill installed during a lookup of its set");
    review_fill_race();

    note("F2: update hit followed by a miss in its set");
    review_update_race();

    note("case 2: victim choice beside an update held for a replay");
    victim_lock_sweep();

    note("R15: wrong channel and hash change");
    review_map_change();

    flush_and_audit("review");

    note("case 5: reset with reads outstanding at slow controllers");
    reset_in_traffic(300, 32'h8400, 32'h8500, 32'h8600, 32'h8700);
    flush_and_audit("review after reset");
  endtask

  // Key of a check line's place in its home channel
  function automatic logic [29:0] home_key(input check_t check);
    return scoreboard::dram_key(home_of(check), home_local(check, map_check_base));
  endfunction

  // A rejected write whose event waits behind a rejected read, with a normal write taken in the next cycle
  // Two configuration reads held by noc0_rsp_ready keep the rejected read in its queue and the rejected write in
  // the write stage, so that the rejected read and write enter their paths in one cycle and the normal write in
  // the next. The error record must name the rejected write's line.
  task automatic rejected_write_behind_read();
    read_command_t command;
    line_t read_rejected;
    line_t write_rejected;
    line_t write_kept;
    int unsigned reads_before;
    int unsigned writes_before;
    int unsigned ready_before;
    read_rejected = unprotected_line(0);
    write_rejected = unprotected_line(0);
    write_kept = stream_line(32'h740, 0, 1);
    write_kept[3:2] = map_hash ? fold(write_kept[29:4]) : 2'b00;
    clear_events();

    // Hold the answers of two configuration reads, then queue the rejected read behind them
    ready_before = response_ready_percent;
    response_ready_percent = 0;
    reads_before = reads_accepted[0];
    writes_before = writes_accepted[0];
    for (int index = 0; index < 2; index++) begin
      command = '0;
      command.line = 30'(REGISTER_PROT_LIMIT);
      command.config_packet = 1'b1;
      command.kind = EXPECT_GIVEN;
      command.given = register_outcome(register_value(REGISTER_PROT_LIMIT), STATUS_CLEAN);
      read_pending[0].push_back(command);
    end
    read_line(read_rejected, 0);
    wait_reads_accepted(0, reads_before + 3);

    // Queue the rejected write and the normal one, then release the answers
    write_line(write_rejected, scoreboard::random_line(), 8'hFF, 0);
    write_line(write_kept, scoreboard::random_line(), 8'hFF, 0);
    wait_writes_accepted(0, writes_before + 2);
    wait_cycles(20);
    response_ready_percent = ready_before;
    wait_quiet("rejected write behind a rejected read");
    expect_event(SOURCE_SLICE0, EVENT_REJECTED, write_rejected);
    expect_counts(SOURCE_SLICE0, 0, 2);
  endtask

  // An update parked behind an update whose fill fails twice
  // In an idle bank the first update holds request slot 0 until its fill has failed, and the second, from the
  // other half's slice, parks on the line in slot 1. Both must be acknowledged with ERROR.
  task automatic update_parked_on_failed_fill(input check_t check);
    line_t first;
    line_t second;
    int channel;
    int unsigned accepted;
    first = line_of_half(check, 1'b0, 2'd1);
    second = line_of_half(check, 1'b1, 2'd1);
    channel = int'(channel_of(first, map_hash));
    wait_idle("before an update parked on a failing fill", 100);
    injections.push_back(fill_error(check, 2));
    clear_events();
    accepted = writes_accepted[channel];
    write_line(first, scoreboard::random_line(), 8'hFF, -1, 1'b1, STATUS_ERROR);
    wait_writes_accepted(channel, accepted + 1);
    wait_cycles(20);
    write_line(second, scoreboard::random_line(), 8'hFF, -1, 1'b1, STATUS_ERROR);
    wait_quiet("update parked on a failing fill");
    expect_event(SOURCE_BANK0 + int'(bank_of(check)), EVENT_FILL_FAILED, event_line_of_bank(check));
    expect_counts(SOURCE_BANK0 + int'(bank_of(check)), 0, 1);
    read_line(first);
    read_line(second);
    wait_quiet("reads after the parked update");
  endtask

  // Victim choice while the writeback of an earlier victim waits at its home
  // The set holds a dirty line and a clean one. A miss evicts the dirty line, whose writeback is held at the
  // controller, and installs a third line, which a hit on the clean line then makes the LRU way. The victim
  // entry holds only the written-back line, so the next miss must evict the third line and keep the clean one.
  task automatic victim_behind_writeback(input int unsigned tag, input int set, input int bank);
    check_t dirty;
    check_t clean;
    check_t installed;
    check_t missing;
    logic hash_before;
    int home;
    hash_before = map_hash;
    map_write(REGISTER_MAP_CTRL, 64'h0);
    dirty = check_with_home(tag, set, bank, 3);
    clean = check_with_home(tag + 32'h40, set, bank, 0);
    installed = check_with_home(tag + 32'h80, set, bank, 2);
    missing = check_with_home(tag + 32'hC0, set, bank, 0);
    home = int'(home_of(dirty));

    // Fill the set with the dirty and the clean line, the dirty one LRU
    write_line(owned_line(dirty, 2 * int'(dirty[0]), 0), scoreboard::random_line());
    wait_quiet("victim choice: dirty line");
    read_line(owned_line(clean, 2 * int'(clean[0]) + 1, 0));
    wait_quiet("victim choice: clean line");

    // Evict the dirty line with its writeback held, then hit the clean line from the other slice
    controller_write_hold[home] = 1'b1;
    read_line(owned_line(installed, 2 * int'(installed[0]) + 1, 1));
    wait_quiet("victim choice: miss on the dirty line");
    read_line(owned_line(clean, 2 * int'(clean[0]), 0));
    wait_quiet("victim choice: hit on the clean line");
    read_line(owned_line(missing, 2 * int'(missing[0]), 1));
    wait_quiet("victim choice: miss with the writeback held");
    controller_write_hold[home] = 1'b0;
    wait_idle("victim choice: writeback released", 100);

    // Read both lines through slices whose buffers do not hold them, the clean line first because the other
    // read evicts it: only the third line may be filled again
    filled.delete(home_key(installed));
    filled.delete(home_key(clean));
    read_line(owned_line(clean, 2 * int'(clean[0]) + 1, 2));
    wait_idle("victim choice: read of the clean line", 100);
    read_line(owned_line(installed, 2 * int'(installed[0]), 2));
    wait_idle("victim choice: read of the third line", 100);
    if (!filled.exists(home_key(installed))) begin
      scoreboard::fail($sformatf("bank %0d kept check line %h, the LRU way, and evicted another while a writeback waited",
                                 bank, installed));
    end
    if (filled.exists(home_key(clean))) begin
      scoreboard::fail($sformatf("bank %0d evicted check line %h, the MRU way, while a writeback waited", bank, clean));
    end
    map_write(REGISTER_MAP_CTRL, 64'(hash_before));
  endtask

  // Line of a granule that the current map sends to a channel
  function automatic line_t channel_line(input int unsigned granule, input int channel, input int position);
    line_t line;
    line = stream_line(granule, channel, position);
    if (map_hash) begin
      line[3:2] = 2'(channel) ^ fold(line[29:4]);
    end
    return line;
  endfunction

  // Next read tracker entry of every slice, from the identifiers of its data reads on mc<c>_rd
  logic [3:0] next_tracker_entry [4] = '{4'd0, 4'd0, 4'd0, 4'd0};

  always @(posedge clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      if (!rst_n) begin
        next_tracker_entry[channel] <= 4'd0;
      end else if (mc_rd_valid[channel] && mc_rd_ready[channel] && !mc_rd_id[channel][5]) begin
        next_tracker_entry[channel] <= mc_rd_id[channel][3:0] + 4'd1;
      end
    end
  end

  // Rejected requests on slice 3, each one granule past a stream's first request
  // A rejected request is no step of a stream, so the cache prefetch must touch no granule ahead of it.
  task automatic rejected_stream_steps();
    localparam int SLICE = 3;
    int unsigned granules [2];
    check_t check;
    granules[0] = 32'h52000;
    granules[1] = 32'h52100;
    read_line(channel_line(granules[0], SLICE, 0));
    write_line(channel_line(granules[1], SLICE, 0), scoreboard::random_line());
    wait_quiet("first requests of two streams");
    read_line(channel_line(granules[0] + 1, (SLICE + 1) % 4, 0), SLICE);
    write_line(channel_line(granules[1] + 1, (SLICE + 1) % 4, 0), scoreboard::random_line(), 8'hFF, SLICE);
    wait_idle("rejected steps of two streams", 100);
    for (int writes = 0; writes < 2; writes++) begin
      for (int ahead = 2; ahead <= 7; ahead++) begin
        check = check_of(channel_line(granules[writes] + ahead, SLICE, 0));
        if (filled.exists(scoreboard::dram_key(home_of(check), home_local(check, map_check_base)))) begin
          scoreboard::fail($sformatf("check line %h, %0d granules past a %s stream on slice %0d, was filled after a %s",
                                     check, ahead, writes ? "write" : "read", SLICE, "rejected step"));
        end
      end
    end
  endtask

  // Read in tracker entry 14 of slice 2 behind the sixteenth write of a full write buffer
  // The writes wait at a held controller, and the read must return the sixteenth write's data once the port is
  // released. The second pass shifts the buffer by four entries, so that one of the two passes puts the read's
  // write at an entry whose index has bit 2 clear.
  task automatic read_behind_full_buffer();
    localparam int SLICE = 2;
    localparam int ENTRY = 14;
    int unsigned base;
    int unsigned accepted;
    int padding;
    for (int pass = 0; pass < 2; pass++) begin
      base = 32'h52200 + 32'h20 * pass;
      if (pass == 1) begin
        for (int index = 0; index < 4; index++) begin
          write_line(channel_line(base + 8, SLICE, index), scoreboard::random_line());
        end
      end

      // Bring the read tracker to the entry
      wait_quiet("full buffer: shift");
      padding = (ENTRY - int'(next_tracker_entry[SLICE]) + 16) % 16;
      for (int index = 0; index < padding; index++) begin
        read_line(channel_line(base + 12, SLICE, index % 4));
      end
      wait_quiet("full buffer: tracker");
      if (next_tracker_entry[SLICE] != 4'(ENTRY)) begin
        scoreboard::fail($sformatf("bench error: slice %0d's next tracker entry is %0d, not %0d", SLICE,
                                   next_tracker_entry[SLICE], ENTRY));
      end

      // Fill the write buffer behind a held port, then read its youngest line
      controller_write_hold[SLICE] = 1'b1;
      accepted = writes_accepted[SLICE];
      for (int index = 0; index < WRITE_BUFFER_LINES; index++) begin
        write_line(channel_line(base + index / 4, SLICE, index % 4), scoreboard::random_line());
      end
      wait_writes_accepted(SLICE, accepted + WRITE_BUFFER_LINES);
      read_line(channel_line(base + 3, SLICE, 3));
      wait_cycles(40);
      controller_write_hold[SLICE] = 1'b0;
      wait_quiet("full buffer: release");
      if (next_tracker_entry[SLICE] != 4'(ENTRY + 1)) begin
        scoreboard::fail($sformatf("bench error: the read behind the full buffer did not take tracker entry %0d",
                                   ENTRY));
      end
    end
  endtask

  // Write, then a read of another line of the same half-line, on a check line of bank 1
  // The read fetches the half-line after the write's update left the slice. Swept over the read's delay, the fetch
  // follows the update at once on some step, and the bank must still take them in that order, or the slice's
  // buffer misses the update and the read of the written line fails its check.
  task automatic update_then_fetch();
    localparam int STEPS = 24;
    check_t check;
    line_t written;
    int channel;
    int unsigned accepted;
    for (int step = 0; step < STEPS; step++) begin
      check = make_check(32'hA80 + step, step, 1);
      written = line_of_half(check, 1'b0, 2'd0);
      channel = int'(channel_of(written, map_hash));
      accepted = writes_accepted[channel];
      write_line(written, scoreboard::random_line());
      wait_writes_accepted(channel, accepted + 1);
      wait_cycles(step);
      read_line(line_of_half(check, 1'b0, 2'd1));
      read_line(written);
      wait_quiet("update then fetch");
    end
  endtask

  // Tag event in bank 0 next to the last row of a fill that fails twice
  // Reads and updates are not looked up while fill rows arrive, so the corrupted tag is found by the flush probe of
  // set 0. Swept over the flush's delay, the probe's tag event meets the fill's last row on some step, and bank 0
  // must then log both events, each with its own line.
  task automatic fill_failure_after_tag_event();
    localparam int STEPS = 12;
    localparam int FIRST_DELAY = 118;
    check_t marked;
    check_t failing;
    line_t line;
    int unsigned applied_before;
    logic [1:0] status;
    logic [63:0] record;
    line_t expected;
    flush_cache();
    for (int step = 0; step < STEPS; step++) begin
      marked = make_check(32'hA00 + step, 0, 0);
      failing = make_check(32'hA20 + step, 1 + step, 0);
      line = line_of_half(marked, 1'b0, 2'd0);

      // Corrupt one tag bit of the marked line as an update marks it dirty
      read_line(line);
      wait_quiet("tag event: install");
      clear_events();
      applied_before = iecc_tb_inject_pkg::applied;
      iecc_tb_inject_pkg::match_mask = 28'h027_FFFF;
      iecc_tb_inject_pkg::match_value = {6'h00, 1'b1, 2'b00, tag_of(marked)};
      iecc_tb_inject_pkg::flip = 28'h000_0010;
      iecc_tb_inject_pkg::armed = 1'b1;
      write_line(line, changed_line(line, 1, 64'h0000_0100_0000_0000));
      wait_quiet("tag event: update");
      iecc_tb_inject_pkg::armed = 1'b0;
      if (iecc_tb_inject_pkg::applied == applied_before) begin
        scoreboard::fail("no tag write of a valid entry took the injected error");
      end

      // Fail a fill twice, and start a flush after a delay
      injections.push_back(fill_error(failing, 2));
      read_given(line_of_half(failing, 1'b0, 2'd0), uncorrectable_outcome());
      wait_cycles(FIRST_DELAY + step);
      flush_packet();
      wait_capture("flush behind a failing fill", capture_ack);
      status = capture_ack.pop_front();
      if (status != STATUS_CLEAN) begin
        scoreboard::fail($sformatf("flush behind a failing fill answers status %0d", status));
      end
      wait_quiet("tag event and failed fill");
      expect_counts(SOURCE_BANK0, 1, 1);

      // Check that the later event is logged with its own line
      config_read(REGISTER_ERR_LAST + 8'(SOURCE_BANK0), record, status);
      expected = (record[62:60] == EVENT_FILL_FAILED) ? event_line_of_bank(failing) : event_line_of_bank(marked);
      if (!record[63] || record[29:0] != expected) begin
        scoreboard::fail($sformatf("error record of bank 0 is %h after a tag event and a failed fill, expected line %h",
                                   record, expected));
      end
    end
  endtask

  // Home channel of the check line that holds a slice's half of a granule, without the hash
  function automatic int granule_home(input int unsigned granule, input int slice);
    return int'(home_of(check_of(stream_line(granule, slice, 0))));
  endfunction

  function automatic bit granule_filled(input int unsigned granule, input int slice);
    return filled.exists(home_key(check_of(stream_line(granule, slice, 0))));
  endfunction

  // Whether every granule that a stream from first must touch has its check line filled
  function automatic bit stream_touched(input int slice, input int unsigned first);
    for (int unsigned granule = first + 1 + TOUCH_FIRST_AHEAD;
         granule <= first + TOUCH_GRANULES - 1 + TOUCH_LAST_AHEAD; granule++) begin
      if (!granule_filled(granule, slice)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Check that the touches of one stream filled the check line of every granule from the second plus two to the
  // last plus six
  task automatic check_stream_touches(input string label, input int slice, input int unsigned first);
    int unsigned missing;
    missing = 0;
    for (int unsigned granule = first + 1 + TOUCH_FIRST_AHEAD;
         granule <= first + TOUCH_GRANULES - 1 + TOUCH_LAST_AHEAD; granule++) begin
      if (!granule_filled(granule, slice)) begin
        missing++;
        scoreboard::fail($sformatf("%s on slice %0d from granule %h: granule %h was never touched", label, slice,
                                   first, granule));
      end
    end
    if (missing == 0) begin
      note($sformatf("%s on slice %0d: granules %h to %h touched", label, slice, first + 1 + TOUCH_FIRST_AHEAD,
                     first + TOUCH_GRANULES - 1 + TOUCH_LAST_AHEAD));
    end
  endtask

  // Sequential streams of one slice on cold check lines while its touches are held back
  // Two writes whose updates wait for fills at a held home keep both of the slice's request credits for the bank of
  // the streams' fourth granules, so the first touch waits in the touch register while the streams step on. The
  // home of a read stream's first granule is held as well, which stops the slice's lookups at that granule. Until
  // it is released, only touches can fill the check lines of the fourth and fifth granules, which the line buffers
  // would otherwise fetch. A write stream has three lines a granule, so that it reaches its last granule while the
  // blocked writes fill the rest of the write buffer.
  task automatic touch_round(input int slice, input bit reads, input bit writes, input int unsigned base);
    int unsigned read_first;
    int unsigned write_first;
    int unsigned blocker [2];
    int held;
    int blocked;
    int unsigned accepted;
    int unsigned started;

    // Choose even first granules, whose fourth ones lie in the blocked bank
    read_first = base;
    while (granule_home(read_first + 1, slice) == granule_home(read_first, slice) ||
           granule_home(read_first + 3, slice) == granule_home(read_first, slice) ||
           granule_home(read_first + 4, slice) == granule_home(read_first, slice)) begin
      read_first += 2;
    end
    held = reads ? granule_home(read_first, slice) : -1;
    write_first = base + 32'h40;

    // Choose two odd granules homed on another channel
    blocked = (held + 1) % 4;
    blocker[0] = base + 32'h81;
    while (granule_home(blocker[0], slice) != blocked) blocker[0] += 2;
    blocker[1] = blocker[0] + 2;
    while (granule_home(blocker[1], slice) != blocked) blocker[1] += 2;

    // Take the bank's credits with the blocked writes
    if (reads) controller_read_hold[held] = 1'b1;
    controller_read_hold[blocked] = 1'b1;
    accepted = writes_accepted[slice];
    for (int index = 0; index < 2; index++) begin
      write_line(stream_line(blocker[index], slice, 0), scoreboard::random_line());
    end
    wait_writes_accepted(slice, accepted + 2);
    wait_cycles(40);

    // Send the streams, and wait until each has stepped into its last granule
    if (reads) begin
      accepted = reads_accepted[slice];
      for (int granule = 0; granule < TOUCH_GRANULES; granule++) begin
        for (int position = 0; position < 4; position++) begin
          read_line(stream_line(read_first + granule, slice, position));
        end
      end
      wait_reads_accepted(slice, accepted + 4 * TOUCH_GRANULES - 3);
    end
    if (writes) begin
      accepted = writes_accepted[slice];
      for (int granule = 0; granule < TOUCH_GRANULES; granule++) begin
        for (int position = 0; position < 3; position++) begin
          write_line(stream_line(write_first + granule, slice, position), scoreboard::random_line());
        end
      end
      wait_writes_accepted(slice, accepted + 3 * TOUCH_GRANULES - 2);
    end
    wait_cycles(20);

    // Release the credits, and give the touches time before the lookups go on
    controller_read_hold[blocked] = 1'b0;
    if (reads) begin
      started = cycle;
      while (!(granule_filled(read_first + 3, slice) && granule_filled(read_first + 4, slice)) &&
             cycle - started < 1000) begin
        @(negedge clk);
      end
      for (int granule = 3; granule <= 4; granule++) begin
        if (!granule_filled(read_first + granule, slice)) begin
          scoreboard::fail($sformatf("read stream on slice %0d: granule %h was not touched ahead of the lookups",
                                     slice, read_first + granule));
        end
      end
      controller_read_hold[held] = 1'b0;
    end

    // Wait for the last touches and check both streams
    wait_quiet("touch round");
    started = cycle;
    while (!((!reads || stream_touched(slice, read_first)) && (!writes || stream_touched(slice, write_first))) &&
           cycle - started < 1000) begin
      @(negedge clk);
    end
    if (reads) check_stream_touches("read stream", slice, read_first);
    if (writes) check_stream_touches("write stream", slice, write_first);
  endtask

  // Touches ahead of read, write and mixed streams on every slice
  task automatic test_prefetch_touch();
    note("channel hash off");
    map_write(REGISTER_MAP_CTRL, 64'h0);
    for (int slice = 0; slice < 4; slice++) begin
      note($sformatf("read stream on slice %0d", slice));
      touch_round(slice, 1'b1, 1'b0, 32'hB000 + 32'h400 * slice);
      note($sformatf("write stream on slice %0d", slice));
      touch_round(slice, 1'b0, 1'b1, 32'hB100 + 32'h400 * slice);
      note($sformatf("read and write streams at once on slice %0d", slice));
      touch_round(slice, 1'b1, 1'b1, 32'hB200 + 32'h400 * slice);
    end
  endtask

  // Configuration write accepted behind data writes held in channel 0's write buffer, and a read of the same
  // register a few cycles later. The read must return the written value.
  int unsigned order_granule = 32'h3400;

  task automatic config_order_round(input logic [7:0] index, input logic [63:0] value, input logic [63:0] expected);
    write_command_t packet;
    read_command_t command;
    int unsigned accepted;
    int unsigned read_accepted;
    int lines;
    logic [63:0] seen;
    logic [1:0] status;

    // Queue data writes behind the held controller port
    controller_write_hold[0] = 1'b1;
    accepted = writes_accepted[0];
    lines = 1 + int'(scoreboard::random_below(4));
    for (int line = 0; line < lines; line++) begin
      write_line(line_on_channel(order_granule, 0, line), scoreboard::random_line());
    end
    order_granule++;
    wait_writes_accepted(0, accepted + lines);

    // Send the configuration write, then the read
    packet = '0;
    packet.line = 30'(index);
    packet.config_packet = 1'b1;
    packet.data[63:0] = value;
    packet.mask = 8'hFF;
    packet.capture = 1'b1;
    write_pending[0].push_back(packet);
    wait_writes_accepted(0, accepted + lines + 1);
    wait_cycles(1 + int'(scoreboard::random_below(3)));
    command = '0;
    command.line = 30'(index);
    command.config_packet = 1'b1;
    command.kind = EXPECT_CAPTURE;
    read_accepted = reads_accepted[0];
    read_pending[0].push_back(command);
    wait_reads_accepted(0, read_accepted + 1);

    // Release the data writes and collect both answers
    wait_cycles(40);
    controller_write_hold[0] = 1'b0;
    wait_capture($sformatf("write of register %h", index), capture_ack);
    status = capture_ack.pop_front();
    if (status != STATUS_CLEAN) begin
      scoreboard::fail($sformatf("write of register %h behind held data writes answers status %0d", index, status));
    end
    wait_capture($sformatf("read of register %h", index), capture_status);
    seen = capture_value.pop_front();
    status = capture_status.pop_front();
    if (status != STATUS_CLEAN || seen != expected) begin
      scoreboard::fail($sformatf("read of register %h right behind its write returns %h status %0d, expected %h",
                                 index, seen, status, expected));
    end else begin
      note($sformatf("register %h reads %h right behind its write", index, seen));
    end

    // Follow the map
    case (index)
      REGISTER_MAP_CTRL: map_hash = value[0];
      REGISTER_PROT_BASE: map_prot_base = value[29:0];
      REGISTER_PROT_LIMIT: map_prot_limit = value[29:0];
      default: ;
    endcase
    wait_quiet($sformatf("write and read of register %h", index));
  endtask

  // Error events for every source: a rejected read on each channel, and a failed fill in each bank
  task automatic raise_events(input int unsigned tag);
    check_t check;
    for (int channel = 0; channel < 4; channel++) begin
      read_line(line_on_channel(32'h3300 + tag, (channel + 1) % 4, 0), channel);
    end
    for (int bank = 0; bank < 4; bank++) begin
      check = make_check(tag, 20 + bank, bank);
      injections.push_back(fill_error(check, 2));
      read_given(line_of_half(check, 1'b0, 2'd0), uncorrectable_outcome());
    end
    wait_quiet("error events");
  endtask

  // Every writable register read right after its write
  task automatic test_config_order();
    note("channel hash off");
    map_write(REGISTER_MAP_CTRL, 64'h0);

    note("map registers");
    config_order_round(REGISTER_MAP_CTRL, 64'h1, 64'h1);
    config_order_round(REGISTER_MAP_CTRL, 64'h0, 64'h0);
    config_order_round(REGISTER_CHECK_BASE, 64'(map_check_base), 64'(map_check_base));
    config_order_round(REGISTER_PROT_BASE, 64'h40, 64'h40);
    config_order_round(REGISTER_PROT_LIMIT, 64'h3000_0000, 64'h3000_0000);
    config_order_round(REGISTER_PROT_BASE, 64'(PROT_BASE_RESET), 64'(PROT_BASE_RESET));
    config_order_round(REGISTER_PROT_LIMIT, 64'(PROT_LIMIT_RESET), 64'(PROT_LIMIT_RESET));

    note("flush");
    config_order_round(REGISTER_FLUSH, 64'h1, 64'h0);

    note("error counts and records");
    for (int source = 0; source < 8; source++) begin
      raise_events(32'h500 + 32'h10 * source);
      config_order_round(REGISTER_ERR_COUNT + 8'(source), 64'h0, 64'h0);
      config_order_round(REGISTER_ERR_LAST + 8'(source), 64'h0, 64'h0);
    end
  endtask

  // Line on a channel, from a granule onward, whose check line has a given home
  // Under the hash some channels never hold a line of a given home, so the search gives up after 64 granules.
  task automatic find_homed_line(inout int unsigned granule, input int channel, input int home, output line_t line,
                                 output bit found);
    found = 1'b0;
    for (int step = 0; step < 64 && !found; step++) begin
      line = line_on_channel(granule + step, channel, 0);
      found = home_of(check_of(line)) == 2'(home);
    end
    if (found) begin
      granule = 32'(line[29:4]) + 1;
    end
  endtask

  // Reset after the planned-reset procedure, rst_n low for four cycles
  task automatic planned_reset(input string label);
    note($sformatf("%s: reset after the flush", label));
    assert_reset();
    wait_cycles(3);
    for (int channel = 0; channel < 4; channel++) begin
      controller_write_budget[channel] = -1;
    end
    release_reset();
  endtask

  // Write the flush register with nothing else in flight and wait for its answer, the home's write port taking a
  // number of beats of the writeback of the only dirty check line and then held for a while
  task automatic flush_held_writeback(input string label, input int home, input int beats, input int unsigned tag);
    check_t check;
    line_t line;
    int unsigned writes_before;
    int unsigned answers;
    int unsigned started;
    logic [1:0] status;
    check = check_with_home(tag, 16 + home, home, home);
    line = line_of_half(check, 1'b1, 2'd1);

    // Make the check line the only dirty one
    flush_cache();
    write_line(line, scoreboard::random_line());
    wait_idle($sformatf("%s: write", label), 100);

    // Flush with the home's port held after some beats of the writeback
    writes_before = controller_check_writes[home];
    answers = capture_ack.size();
    controller_write_budget[home] = beats;
    last_flush_cycle = cycle;
    flush_packet();
    started = cycle;
    while (capture_ack.size() == answers && cycle - started < HELD_CYCLES) begin
      @(negedge clk);
    end
    if (capture_ack.size() != answers) begin
      if (controller_check_writes[home] == writes_before) begin
        scoreboard::fail($sformatf("%s: FLUSH acknowledged while mc%0d_wr has taken %0d of the 4 beats of the %s %h",
                                   label, home, controller_open_beats[home], "writeback of check line", check));
      end
    end else begin
      note($sformatf("%s: FLUSH unanswered while mc%0d_wr holds the writeback after %0d of its beats", label, home,
                     controller_open_beats[home]));
      if (controller_open_beats[home] != beats) begin
        scoreboard::fail($sformatf("bench error: mc%0d_wr took %0d beats of the writeback, not %0d", home,
                                   controller_open_beats[home], beats));
      end
      controller_write_budget[home] = -1;
      wait_capture("flush after the held writeback", capture_ack);
    end
    status = capture_ack.pop_front();
    if (status != STATUS_CLEAN) begin
      scoreboard::fail($sformatf("%s: FLUSH answers status %0d", label, status));
    end

    // Reset, then read the line and an unwritten one of its check line
    planned_reset(label);
    read_line(line);
    read_line(line_of_half(check, 1'b1, 2'd0));
    wait_quiet($sformatf("%s: read back", label));
  endtask

  // A write whose last beats a held controller port keeps, then the flush and a reset once it is acknowledged
  task automatic flush_after_held_write(input string label, input int channel, input int beats,
                                        input int unsigned granule);
    line_t line;
    int unsigned answered;
    int unsigned started;
    line = line_on_channel(granule, channel, 1);
    while (home_of(check_of(line)) == 2'(channel)) begin
      granule++;
      line = line_on_channel(granule, channel, 1);
    end

    // Make the check line resident and clean
    read_line(line);
    wait_quiet($sformatf("%s: check line resident", label));
    flush_cache();
    wait_idle($sformatf("%s: flushed", label), 100);

    // Write the line with the port held after some beats, and wait for its acknowledgement
    answered = writes_answered[channel];
    controller_write_budget[channel] = beats;
    write_line(line, scoreboard::random_line());
    started = cycle;
    while (writes_answered[channel] == answered && cycle - started < HELD_CYCLES) begin
      @(negedge clk);
    end
    if (writes_answered[channel] == answered) begin
      note($sformatf("%s: write unacknowledged while mc%0d_wr holds it after %0d of its beats", label, channel,
                     controller_open_beats[channel]));
      if (controller_open_beats[channel] != beats) begin
        scoreboard::fail($sformatf("bench error: mc%0d_wr took %0d beats of the write, not %0d", channel,
                                   controller_open_beats[channel], beats));
      end
      controller_write_budget[channel] = -1;
      wait_quiet($sformatf("%s: write after the release", label));
    end

    // Every write is acknowledged: flush, reset and read the line back
    last_flush_cycle = cycle;
    register_write(REGISTER_FLUSH, 64'h1);
    planned_reset(label);
    read_line(line);
    wait_quiet($sformatf("%s: read back", label));
  endtask

  // Planned resets with a controller write port held part way through a writeback or a write, on every channel
  task automatic test_flush_reset();
    data_line_commits.delete();
    data_line_acks.delete();
    ack_commit_check = 1'b1;
    for (int round = 0; round < PLANNED_ROUNDS; round++) begin
      for (int channel = 0; channel < 4; channel++) begin
        flush_held_writeback($sformatf("round %0d, writeback held at mc%0d_wr after %0d beats", round, channel,
                                       HELD_BEATS[round]),
                             channel, HELD_BEATS[round], 32'h3000 + 32'h100 * (4 * round + channel));
        flush_after_held_write($sformatf("round %0d, write held at mc%0d_wr after %0d beats", round, channel,
                                         HELD_BEATS[round]),
                               channel, HELD_BEATS[round], 32'h5000 + 32'h40 * (4 * round + channel));
      end
    end
    flush_and_audit("planned resets");
    ack_commit_check = 1'b0;
  endtask

  // Waits of controller read data, checked in the rsp_classes test
  // A fill beat may wait only while writeback rows arrive at its home agent, which the test allows only in its
  // second case, and then for at most FILL_WAIT_LIMIT cycles. A data beat may wait only shortly after the NoC held
  // read data of its channel back.
  bit rsp_class_check = 1'b0;
  bit writebacks_in_flight = 1'b0;
  int unsigned fill_wait [4] = '{0, 0, 0, 0};
  int unsigned fill_wait_longest [4] = '{0, 0, 0, 0};
  int unsigned fill_wait_cycles [4] = '{0, 0, 0, 0};
  int unsigned data_wait_cycles [4] = '{0, 0, 0, 0};
  int unsigned noc_held_at [4] = '{0, 0, 0, 0};
  bit data_wait_reported [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      if (!rst_n || !rsp_class_check) begin
        fill_wait[channel] = 0;
        data_wait_reported[channel] = 1'b0;
      end else begin
        if (noc_rsp_valid[channel] && !noc_rsp_ready[channel]) begin
          noc_held_at[channel] = cycle;
        end

        // Fill beats
        if (mc_rsp_valid[channel] && !mc_rsp_ready[channel] && mc_rsp_id[channel][5]) begin
          fill_wait[channel]++;
          fill_wait_cycles[channel]++;
          if (!writebacks_in_flight && fill_wait[channel] == 1) begin
            scoreboard::fail($sformatf("mc%0d_rsp_ready is low for a fill beat (id %h) with no writeback in flight",
                                       channel, mc_rsp_id[channel]));
          end
          if (fill_wait[channel] == FILL_WAIT_LIMIT + 1) begin
            scoreboard::fail($sformatf("mc%0d_rsp holds a fill beat (id %h) for more than %0d cycles", channel,
                                       mc_rsp_id[channel], FILL_WAIT_LIMIT));
          end
          if (fill_wait[channel] > fill_wait_longest[channel]) begin
            fill_wait_longest[channel] = fill_wait[channel];
          end
        end else begin
          fill_wait[channel] = 0;
        end

        // Data beats
        if (mc_rsp_valid[channel] && !mc_rsp_ready[channel] && !mc_rsp_id[channel][5]) begin
          data_wait_cycles[channel]++;
          if (cycle - noc_held_at[channel] > NOC_DRAIN_CYCLES && !data_wait_reported[channel]) begin
            data_wait_reported[channel] = 1'b1;
            scoreboard::fail($sformatf("mc%0d_rsp_ready is low for a data beat (id %h) %0d cycles after %s",
                                       channel, mc_rsp_id[channel], cycle - noc_held_at[channel],
                                       "noc_rsp last held read data back"));
          end
        end else begin
          data_wait_reported[channel] = 1'b0;
        end
      end
    end
  end

  // Report the waits of one case and clear them
  task automatic report_waits(input string label, input int home);
    note($sformatf("%s: at mc%0d_rsp, fill beats waited %0d cycles (longest %0d), data beats %0d cycles", label,
                   home, fill_wait_cycles[home], fill_wait_longest[home], data_wait_cycles[home]));
    fill_wait_cycles[home] = 0;
    fill_wait_longest[home] = 0;
    data_wait_cycles[home] = 0;
  endtask

  // Case A: reads only, the home's NoC slow, its own reads and fills for other slices at its controller
  task automatic fills_behind_slow_noc(input int home, input int unsigned base);
    localparam int STEPS = 12;
    int unsigned granule;
    int unsigned fills;
    line_t line;
    bit found;
    string label;
    label = $sformatf("fills on mc%0d with a slow noc%0d_rsp", home, home);
    note(label);
    granule = base + 32'h100;
    fills = 0;
    writebacks_in_flight = 1'b0;
    response_ready_limit[home] = SLOW_NOC_PERCENT;
    for (int step = 0; step < STEPS; step++) begin
      for (int position = 0; position < 4; position++) begin
        read_line(line_on_channel(base + step, home, position));
      end
      for (int slice = 0; slice < 4; slice++) begin
        if (slice != home) begin
          find_homed_line(granule, slice, home, line, found);
          if (found) begin
            read_line(line);
            fills++;
          end
        end
      end
      wait_cycles(60);
    end
    if (fills < STEPS) begin
      scoreboard::fail($sformatf("bench error: only %0d reads of other slices need check lines homed on %0d", fills,
                                 home));
    end
    wait_quiet(label);
    response_ready_limit[home] = 100;
    report_waits(label, home);
  endtask

  // Case B: the home's own data reads streaming, while misses of other slices' writes bring it fills and
  // writebacks of dirty victims
  task automatic reads_beside_writebacks(input int home, input int unsigned base, input int unsigned tag);
    localparam int STEPS = 48;
    localparam int SETS = 3;
    check_t check;
    string label;
    label = $sformatf("reads on mc%0d beside writebacks", home);
    note(label);
    writebacks_in_flight = 1'b1;
    for (int step = 0; step < STEPS; step++) begin
      for (int position = 0; position < 4; position++) begin
        read_line(line_on_channel(base + step, home, position));
      end
      check = check_with_home(tag + 32'h40 * step, 40 + step % SETS, step % 4, home);
      write_line(line_of_half(check, 1'(step / 4), 2'(step)), scoreboard::random_line());
      wait_cycles(12);
    end
    wait_quiet(label);
    flush_cache();
    wait_idle(label, 100);
    writebacks_in_flight = 1'b0;
    report_waits(label, home);
  endtask

  // Controller read data of fills and of data reads on every channel
  task automatic test_rsp_classes();
    rsp_class_check = 1'b1;
    for (int home = 0; home < 4; home++) begin
      fills_behind_slow_noc(home, 32'h6000 + 32'h400 * home);
      reads_beside_writebacks(home, 32'h7000 + 32'h100 * home, 32'h4000 + 32'h1000 * home);
    end
    rsp_class_check = 1'b0;
  endtask

  // Update held for a replay while another miss of its set looks for a victim
  // Check line C is dirty and LRU in bank 1, and the home controller of C holds its writes behind the writeback of
  // a line from bank 0, so that a writeback of C would wait in the home agent. An update of C hits while the rows
  // of another fill take the data ways, and keeps its lock entry for a replay. A read of a third line of the set
  // then misses. It must not evict C, or the replay misses too and the fill of C reads the copy from before the
  // writeback. Swept over the update's delay behind the fill and the read's delay behind the update.
  task automatic victim_lock_round(input int round, input int delay, input int offset);
    check_t held;
    check_t other;
    check_t missing;
    check_t filling;
    check_t blocker;
    check_t blocker_other;
    check_t blocker_missing;
    int home;
    held = check_with_home(32'hC00 + 4 * round, round, 1, 0);
    other = check_with_home(32'hD00 + 4 * round, round, 1, 2);
    missing = check_with_home(32'hE00 + 4 * round, round, 1, 3);
    filling = check_with_home(32'h1000 + 64 * round, 63, 1, 1);
    blocker = check_with_home(32'hC00 + 4 * round, round, 0, 0);
    blocker_other = check_with_home(32'hD00 + 4 * round, round, 0, 2);
    blocker_missing = check_with_home(32'hE00 + 4 * round, round, 0, 3);
    home = int'(home_of(held));

    // Make C and the blocking line dirty and LRU in their sets
    write_line(owned_line(held, 2, 0), scoreboard::random_line());
    write_line(owned_line(blocker, 1, 0), scoreboard::random_line());
    wait_quiet("victim lock: dirty lines");
    read_line(owned_line(other, 3, 0));
    read_line(owned_line(blocker_other, 0, 0));
    wait_quiet("victim lock: clean lines");

    // Evict the blocking line and hold its writeback at the home controller
    controller_write_hold[home] = 1'b1;
    read_line(owned_line(blocker_missing, 0, 1));
    while (!mc_wr_valid[home]) begin
      @(negedge clk);
    end

    // Time the update of C against a fill, and the read of the third line against the update
    read_line(owned_line(filling, 2, 0));
    wait_fill_offered(int'(home_of(filling)), "victim lock: fill");
    wait_cycles(delay);
    write_line(owned_line(held, 2, 1), scoreboard::random_line());
    wait_cycles(offset);
    read_line(owned_line(missing, 3, 1));
    wait_cycles(150);
    controller_write_hold[home] = 1'b0;
    wait_idle("victim lock: round", 100);
    flush_and_audit($sformatf("victim lock round %0d", round));
  endtask

  // Sweep the update's delay, and the read's delay for each
  task automatic victim_lock_sweep();
    localparam int FIRST_DELAY = 21;
    localparam int DELAYS = 7;
    localparam int FIRST_OFFSET = 10;
    localparam int OFFSETS = 9;
    int round;
    round = 0;
    for (int step = 0; step < DELAYS; step++) begin
      note($sformatf("update %0d cycles after the fill read is offered", FIRST_DELAY + step));
      for (int offset = FIRST_OFFSET; offset < FIRST_OFFSET + OFFSETS; offset++) begin
        victim_lock_round(round, FIRST_DELAY + step, offset);
        round++;
      end
    end
  endtask

  task automatic test_victim_lock();
    map_write(REGISTER_MAP_CTRL, 64'h0);
    victim_lock_sweep();
  endtask

  // A request of channel 0 accepted behind a configuration write that clears slice 0's error count or record,
  // while that write waits for data writes held in the write buffer. The request's event comes after the clear
  // in acceptance order, so the register must show it: ERR_COUNT and ERR_LAST are checked exactly.
  int unsigned clear_granule = 32'h3600;
  int unsigned corrected_granule = 32'h3A00;

  task automatic clear_order_round(input logic [7:0] index, input int probe, input int delay);
    write_command_t packet;
    int unsigned accepted;
    int unsigned read_accepted;
    int unsigned read_answered;
    int unsigned started;
    line_t line;
    data_line_t value;
    data_line_t flip;
    logic [2:0] kind;
    logic [1:0] status;
    register_write(REGISTER_ERR_COUNT + 8'(SOURCE_SLICE0), 64'h0);
    register_write(REGISTER_ERR_LAST + 8'(SOURCE_SLICE0), 64'h0);

    // Four data writes wait behind the held controller port, then the clearing write is accepted
    controller_write_hold[0] = 1'b1;
    accepted = writes_accepted[0];
    for (int position = 0; position < 4; position++) begin
      write_line(line_on_channel(clear_granule, 0, position), scoreboard::random_line());
    end
    clear_granule++;
    wait_writes_accepted(0, accepted + 4);
    packet = '0;
    packet.line = 30'(index);
    packet.config_packet = 1'b1;
    packet.mask = 8'hFF;
    packet.capture = 1'b1;
    write_pending[0].push_back(packet);
    wait_writes_accepted(0, accepted + 5);
    wait_cycles(delay);

    // The request with an event: a rejected read or write, or a read corrected by one flipped data bit
    read_accepted = reads_accepted[0];
    read_answered = reads_answered[0];
    case (probe)
      0: begin
        line = line_on_channel(clear_granule, 1, 0);
        kind = EVENT_REJECTED;
        read_line(line, 0);
        wait_reads_accepted(0, read_accepted + 1);
      end
      1: begin
        line = line_on_channel(clear_granule, 2, 1);
        kind = EVENT_REJECTED;
        write_line(line, scoreboard::random_line(), 8'hFF, 0);
        wait_writes_accepted(0, accepted + 6);
      end
      default: begin
        // A granule far from the held writes, whose check line no held update touches
        line = line_on_channel(corrected_granule, 0, 2);
        corrected_granule += 32'h10;
        kind = EVENT_DATA_CORRECTED;
        value = scoreboard::final_value(line);
        flip = '0;
        flip[64 * (delay % 8) + 5 + delay] = 1'b1;
        injections.push_back(data_error(line, flip, 4'b0000));
        read_given(line, read_outcome(value ^ flip, encode_line(value), 4'b0000), 0);
        wait_reads_accepted(0, read_accepted + 1);
      end
    endcase
    clear_granule++;

    // Hold the data writes until a read has been answered, or at most 60 cycles (200 for the corrected read, whose
    // fill takes longer), then release them: the clearing write is answered once they have left
    started = cycle;
    while (cycle - started < (probe == 2 ? 200 : 60) && !(probe != 1 && reads_answered[0] > read_answered)) begin
      @(negedge clk);
    end
    wait_cycles(8);
    controller_write_hold[0] = 1'b0;
    wait_capture($sformatf("write of register %h", index), capture_ack);
    status = capture_ack.pop_front();
    if (status != STATUS_CLEAN) begin
      scoreboard::fail($sformatf("clearing write of register %h answers status %0d", index, status));
    end
    wait_quiet($sformatf("request with an event behind a write of register %h", index));
    expect_event(SOURCE_SLICE0, kind, line);
    expect_counts(SOURCE_SLICE0, kind == EVENT_DATA_CORRECTED ? 1 : 0, kind == EVENT_DATA_CORRECTED ? 0 : 1);
  endtask

  task automatic test_clear_order();
    string probes [3] = '{"rejected read", "rejected write", "corrected read"};
    for (int probe = 0; probe < 3; probe++) begin
      for (int delay = 0; delay < 3; delay++) begin
        note($sformatf("%s %0d cycles behind a write that clears the error count", probes[probe], delay));
        clear_order_round(REGISTER_ERR_COUNT + 8'(SOURCE_SLICE0), probe, delay);
        note($sformatf("%s %0d cycles behind a write that clears the error record", probes[probe], delay));
        clear_order_round(REGISTER_ERR_LAST + 8'(SOURCE_SLICE0), probe, delay);
      end
    end
  endtask

  // Two reads that each wait for an older write of their own line, on all slices at once: the read of the
  // later-written line must wait for its own write, and not leave when the other read's write leaves the buffer.
  // Two writes of other lines stand between the two, so that a read let go early reaches the controller before its
  // write. Only the older read can be let go early, since reads issue in order, so each round ends with a third
  // read: the tracker's tail then moves by three a round, and in 16 rounds the older read takes every entry.
  task automatic test_wait_entry();
    line_t first [4];
    line_t second [4];
    int unsigned accepted [4];
    int unsigned read_accepted [4];
    for (int slice = 0; slice < 4; slice++) begin
      first[slice] = line_on_channel(32'h3C00 + 32'h10 * slice, slice, 0);
      second[slice] = line_on_channel(32'h3C00 + 32'h10 * slice, slice, 1);
      read_line(first[slice]);
      read_line(second[slice]);
    end
    wait_quiet("check lines resident");
    for (int round = 0; round < 16; round++) begin
      note($sformatf("round %0d: two reads behind writes of their lines on every slice", round));
      for (int slice = 0; slice < 4; slice++) begin
        controller_write_hold[slice] = 1'b1;
        accepted[slice] = writes_accepted[slice];
        read_accepted[slice] = reads_accepted[slice];
        write_line(first[slice], scoreboard::random_line());
        write_line(line_on_channel(32'h3C01 + 32'h10 * slice, slice, 0), scoreboard::random_line());
        write_line(line_on_channel(32'h3C01 + 32'h10 * slice, slice, 1), scoreboard::random_line());
        write_line(second[slice], scoreboard::random_line());
      end
      for (int slice = 0; slice < 4; slice++) begin
        wait_writes_accepted(slice, accepted[slice] + 4);
        read_line(second[slice]);
        read_line(first[slice]);
      end
      for (int slice = 0; slice < 4; slice++) begin
        wait_reads_accepted(slice, read_accepted[slice] + 2);
      end
      wait_cycles(20);
      for (int slice = 0; slice < 4; slice++) begin
        controller_write_hold[slice] = 1'b0;
      end
      wait_quiet("two reads behind writes of their lines");
      for (int slice = 0; slice < 4; slice++) begin
        read_line(first[slice]);
      end
      wait_quiet("third read");
    end
  endtask

  // Run one test by its name
  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "cold": test_cold();
      "random": test_random();
      "errors": test_errors();
      "config": test_config();
      "reset": test_reset();
      "review": test_review();
      "flush_reset": test_flush_reset();
      "rsp_classes": test_rsp_classes();
      "victim_lock": test_victim_lock();
      "config_order": test_config_order();
      "prefetch_touch": test_prefetch_touch();
      "clear_order": test_clear_order();
      "wait_entry": test_wait_entry();
      default: scoreboard::fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Split a list of test names at its commas
  function automatic void split_tests(input string names, ref string tests [$]);
    int start;
    start = 0;
    for (int index = 0; index <= names.len(); index++) begin
      if (index == names.len() || names[index] == ",") begin
        tests.push_back(names.substr(start, index - 1));
        start = index + 1;
      end
    end
  endfunction

  // Run the tests named on the command line, one after another in one run
  // The first test starts from the power-on reset. A later test starts once the one before it is quiet, and
  // must bring the block to the state that it needs, since the sign-off counts each run against its limit.
  initial begin
    int unsigned limit;
    string test_names;
    string tests [$];
    if ($value$plusargs("test=%s", test_names)) begin end
    split_tests(test_names, tests);
    test_name = tests[0];
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("cycles=%d", limit)) cycle_limit = limit;
    if ($value$plusargs("latency=%d", limit)) latency_override = limit;
    if ($test$plusargs("keep_going")) error_limit = 100;
    if ($test$plusargs("verbose")) verbose = 1'b1;
    if ($test$plusargs("trace")) trace = 1'b1;
    scoreboard::seed_random(seed);

    // Assert the power-on reset before the first clock edge, as a falling edge, so that the reset
    // synchronizer asserts at once; the reset and review tests release it themselves
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns / 4.0);
    rst_n = 1'b0;
    $display("[0] %s: seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
    wait_cycles(16);
    // Keep the workload run's start as in release 1.0. Four more check lines and the register reads ahead of its
    // streams moved them off a race at bank 1's lock table that the run is seen to catch.
    if (test_name != "reset" && test_name != "review") begin
      if (test_name != "workload") begin
        queue_hashed_reads();
      end
      release_reset();
      if (test_name != "workload") begin
        expect_reset_registers("power-on reset");
      end
    end

    foreach (tests[index]) begin
      if (index > 0) begin
        wait_quiet($sformatf("test %s", test_name));
        $display("[%0d] %s: finished, %s follows", cycle, test_name, tests[index]);
        test_name = tests[index];
      end
      run_test();
    end

    wait_quiet("end of test");
    if (error_count == 0) begin
      $display("[%0d] %s: finished", cycle, test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  end

endmodule
