// Testbench state, memory image and scoreboard

package iecc_tb_pkg;

  import iecc_model::*;

  // How a read is checked
  typedef enum logic [1:0] {
    EXPECT_MEMORY,
    EXPECT_GIVEN,
    EXPECT_CAPTURE
  } expect_kind_t;

  typedef struct packed {
    line_t line;
    logic config_packet;
    expect_kind_t kind;
    read_outcome_t given;
  } read_command_t;

  typedef struct packed {
    line_t line;
    logic config_packet;
    data_line_t data;
    logic [7:0] mask;
    logic capture;
    logic status_given;
    logic [1:0] status;
  } write_command_t;

  typedef struct packed {
    read_command_t command;
    logic [7:0] id;
    int unsigned accept_cycle;
    logic rejected;
  } read_expect_t;

  typedef struct packed {
    write_command_t command;
    logic [7:0] id;
    int unsigned serial;
    logic rejected;
  } write_expect_t;

  // One accepted write of a data line
  typedef struct packed {
    int unsigned serial;
    int unsigned first_cycle;
    data_line_t data;
    logic [7:0] mask;
    logic failed;
    logic hash;
  } write_record_t;

  typedef struct packed {
    logic [1:0] channel;
    local_t local_line;
    data_line_t flip;
    logic [3:0] beat_error;
    int unsigned count;
  } controller_injection_t;

  // Bench time and run control
  int unsigned cycle = 0;
  int unsigned error_count = 0;
  int unsigned error_limit = 5;
  string first_error = "";
  bit verbose = 1'b0;
  bit trace = 1'b0;

  // Map as software has set it
  logic map_hash = HASH_ENABLE_RESET;
  local_t map_check_base = CHECK_BASE_RESET;
  line_t map_prot_base = PROT_BASE_RESET;
  line_t map_prot_limit = PROT_LIMIT_RESET;

  // Traffic waiting to be driven on each channel
  read_command_t read_pending [4][$];
  write_command_t write_pending [4][$];

  // Commands that a NoC driver presents but the block has not yet accepted
  bit read_presented [4] = '{0, 0, 0, 0};
  bit write_presented [4] = '{0, 0, 0, 0};

  // Accepted requests waiting for their answers
  read_expect_t read_outstanding [4][$];
  write_expect_t write_outstanding [4][$];

  // Answers kept for the test sequence
  logic [63:0] capture_value [$];
  logic [1:0] capture_status [$];
  logic [1:0] capture_ack [$];

  // Writes of every data line, in acceptance order
  write_record_t history [line_t][$];
  bit unreliable [line_t];
  bit audit_exempt [line_t];
  int unsigned last_flush_cycle = 0;
  int unsigned write_serial = 0;

  // DRAM contents, by {channel, local line}
  logic [511:0] dram [logic [29:0]];
  bit filled [logic [29:0]];
  controller_injection_t injections [$];

  // NoC behaviour
  int unsigned read_gap_percent = 0;
  int unsigned write_gap_percent = 0;
  int unsigned response_ready_percent = 100;
  int unsigned response_ready_limit [4] = '{100, 100, 100, 100};
  int unsigned ack_ready_percent = 100;

  // Controller behaviour
  int unsigned controller_latency [4] = '{40, 40, 40, 40};
  bit controller_read_hold [4] = '{0, 0, 0, 0};
  bit controller_write_hold [4] = '{0, 0, 0, 0};
  int unsigned controller_read_ready_percent = 100;
  int unsigned controller_write_ready_percent = 100;

  // Write beats that a controller still takes before it holds wr_ready low, or -1 for no limit
  int controller_write_budget [4] = '{-1, -1, -1, -1};

  // Beats taken of the write line open at each controller
  int unsigned controller_open_beats [4] = '{0, 0, 0, 0};

  // Data lines written at the controllers, and clean write acknowledgements of each line
  int unsigned data_line_commits [line_t];
  int unsigned data_line_acks [line_t];
  bit ack_commit_check = 1'b0;

  // Counters and time stamps
  int unsigned response_beats [4] = '{0, 0, 0, 0};
  int unsigned write_beats [4] = '{0, 0, 0, 0};
  int unsigned reads_accepted [4] = '{0, 0, 0, 0};
  int unsigned writes_accepted [4] = '{0, 0, 0, 0};
  int unsigned reads_answered [4] = '{0, 0, 0, 0};
  int unsigned writes_answered [4] = '{0, 0, 0, 0};
  int unsigned noc_read_accepted_at [4] = '{0, 0, 0, 0};
  int unsigned controller_read_accepted_at [4] = '{0, 0, 0, 0};
  int unsigned controller_data_reads [4] = '{0, 0, 0, 0};
  int unsigned controller_fill_reads [4] = '{0, 0, 0, 0};
  int unsigned controller_data_writes [4] = '{0, 0, 0, 0};
  int unsigned controller_check_writes [4] = '{0, 0, 0, 0};
  int unsigned controller_check_beats [4] = '{0, 0, 0, 0};
  int unsigned fill_data_done_at [4] = '{0, 0, 0, 0};
  int unsigned data_write_started_at [4] = '{0, 0, 0, 0};
  int unsigned last_progress = 0;
  int unsigned last_controller_activity = 0;

  // Ordering cases that the traffic reached
  int unsigned same_cycle_pairs = 0;
  int unsigned reads_behind_writes = 0;
  int unsigned writes_behind_reads = 0;
  int unsigned accepted_behind_config = 0;
  int unsigned accepted_behind_rejected = 0;
  int unsigned outstanding_at_config_write = 0;
  int unsigned read_accept_cycle [line_t];

  // Random numbers of the run's own, so that a seed repeats exactly
  int unsigned random_state = 32'h1ECC_2024;

  // Checking and bookkeeping, kept out of line because the simulator would otherwise copy them into every caller
  class scoreboard;

    static function automatic void seed_random(input int unsigned seed);
      random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
      if (random_state == 0) begin
        random_state = 1;
      end
    endfunction

    static function automatic int unsigned random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    static function automatic int unsigned random_below(input int unsigned limit);
      return (limit == 0) ? 0 : random_word() % limit;
    endfunction

    static function automatic bit random_percent(input int unsigned percent);
      return random_below(100) < percent;
    endfunction

    static function automatic data_line_t random_line();
      data_line_t data;
      for (int part = 0; part < 16; part++) begin
        data[32*part +: 32] = random_word();
      end
      return data;
    endfunction

    // Report a failure, and end the run at the limit
    static function automatic void fail(input string message);
      error_count++;
      $display("ERROR cycle %0d: %s", cycle, message);
      if (error_count == 1) begin
        first_error = message;
      end
      if (error_count == error_limit) begin
        $display("BENCH FAIL %s", first_error);
        $finish;
      end
    endfunction

    // DRAM access
    static function automatic logic [29:0] dram_key(input logic [1:0] channel, input local_t local_line);
      return {channel, local_line};
    endfunction

    static function automatic logic [511:0] dram_read(input logic [1:0] channel, input local_t local_line);
      logic [29:0] key;
      key = dram_key(channel, local_line);
      if (dram.exists(key)) begin
        return dram[key];
      end
      return default_memory(channel, local_line, map_hash, map_check_base);
    endfunction

    static function automatic void dram_write(input logic [1:0] channel, input local_t local_line,
                                       input logic [511:0] data, input logic [7:0] mask);
      logic [29:0] key;
      key = dram_key(channel, local_line);
      dram[key] = merge_line(dram_read(channel, local_line), data, mask);
    endfunction

    // Data line as it lies in DRAM where a map placed it
    // A location never written holds the line's own default, whatever map is in force now.
    static function automatic data_line_t stored_line(input line_t line, input logic hash_enable);
      logic [29:0] key;
      key = dram_key(channel_of(line, hash_enable), local_of(line));
      if (dram.exists(key)) begin
        return dram[key];
      end
      return default_line(line);
    endfunction

    // Check line as it lies in DRAM at its home
    static function automatic check_line_t dram_check_line(input check_t check);
      return dram_read(home_of(check), home_local(check, map_check_base));
    endfunction

    // Corrupt stored check bytes in DRAM
    static function automatic void corrupt_check_byte(input line_t line, input int word, input logic [7:0] flip);
      check_t check;
      check_line_t bytes;
      int index;
      check = check_of(line);
      bytes = dram_check_line(check);
      index = check_byte_index(line, word);
      bytes[8*index +: 8] ^= flip;
      dram[dram_key(home_of(check), home_local(check, map_check_base))] = bytes;
    endfunction

    // Data that a read accepted in a given cycle must return: every write whose first beat came earlier
    static function automatic data_line_t line_value(input line_t line, input int unsigned accept_cycle);
      data_line_t value;
      write_record_t record;
      value = default_line(line);
      if (!history.exists(line)) begin
        return value;
      end
      for (int index = 0; index < history[line].size(); index++) begin
        record = history[line][index];
        if (record.first_cycle >= accept_cycle) begin
          break;
        end
        if (!record.failed) begin
          value = merge_line(value, record.data, record.mask);
        end
      end
      return value;
    endfunction

    // Final contents of a line once every write has landed
    static function automatic data_line_t final_value(input line_t line);
      return line_value(line, 32'hFFFF_FFFF);
    endfunction

    // Requests accepted and not yet answered, on every channel
    static function automatic int unsigned outstanding_count();
      int unsigned count;
      count = 0;
      for (int channel = 0; channel < 4; channel++) begin
        count += read_outstanding[channel].size() + write_outstanding[channel].size();
      end
      return count;
    endfunction

    // Count the ordering cases that a newly accepted request meets on its channel
    static function automatic void note_order(input int channel, input line_t line, input bit is_write);
      bit behind_config;
      bit behind_rejected;
      bit behind_other;
      behind_config = 1'b0;
      behind_rejected = 1'b0;
      behind_other = 1'b0;
      foreach (read_outstanding[channel][index]) begin
        if (read_outstanding[channel][index].rejected) begin
          behind_rejected = 1'b1;
        end else if (read_outstanding[channel][index].command.config_packet) begin
          behind_config = 1'b1;
        end else if (is_write && read_outstanding[channel][index].command.line == line) begin
          behind_other = 1'b1;
        end
      end
      foreach (write_outstanding[channel][index]) begin
        if (write_outstanding[channel][index].rejected) begin
          behind_rejected = 1'b1;
        end else if (!is_write && !write_outstanding[channel][index].command.config_packet &&
                     write_outstanding[channel][index].command.line == line) begin
          behind_other = 1'b1;
        end
      end
      accepted_behind_config += behind_config;
      accepted_behind_rejected += behind_rejected;
      if (is_write) begin
        writes_behind_reads += behind_other;
        if (read_accept_cycle.exists(line) && read_accept_cycle[line] == cycle) begin
          same_cycle_pairs++;
        end
      end else begin
        reads_behind_writes += behind_other;
        if (history.exists(line) && history[line].size() != 0 &&
            history[line][history[line].size()-1].first_cycle == cycle) begin
          same_cycle_pairs++;
        end
        read_accept_cycle[line] = cycle;
      end
    endfunction

    // Read accepted by the block
    static function automatic void read_accepted(input int channel, input read_command_t command, input logic [7:0] id);
      read_expect_t expectation;
      expectation.command = command;
      expectation.id = id;
      expectation.accept_cycle = cycle;
      expectation.rejected = rejected(command.line, command.config_packet, 2'(channel), map_hash,
                                      map_prot_base, map_prot_limit);
      if (!expectation.rejected && !command.config_packet && unreliable.exists(command.line)) begin
        fail($sformatf("bench reads line %h, whose check bytes a reset discarded", command.line));
      end
      if (!expectation.rejected && !command.config_packet) begin
        note_order(channel, command.line, 1'b0);
      end
      read_outstanding[channel].push_back(expectation);
      reads_accepted[channel]++;
      noc_read_accepted_at[channel] = cycle;
      last_progress = cycle;
    endfunction

    // Write accepted by the block, on its first beat
    static function automatic void write_accepted(input int channel, input write_command_t command,
                                                  input logic [7:0] id);
      write_expect_t expectation;
      write_record_t record;
      expectation.command = command;
      expectation.id = id;
      expectation.serial = write_serial;
      expectation.rejected = rejected(command.line, command.config_packet, 2'(channel), map_hash,
                                      map_prot_base, map_prot_limit);
      write_serial++;
      if (command.config_packet && !expectation.rejected) begin
        outstanding_at_config_write = outstanding_count();
      end
      if (!expectation.rejected && !command.config_packet) begin
        note_order(channel, command.line, 1'b1);
        record.serial = expectation.serial;
        record.first_cycle = cycle;
        record.data = command.data;
        record.mask = command.mask;
        record.failed = command.status_given && command.status == STATUS_ERROR;
        record.hash = map_hash;
        history[command.line].push_back(record);

        // Rewrite every word to make a line that a reset left stale reliable again
        if (command.mask == 8'hFF && unreliable.exists(command.line)) begin
          unreliable.delete(command.line);
        end
      end
      write_outstanding[channel].push_back(expectation);
      writes_accepted[channel]++;
      last_progress = cycle;
    endfunction

    // Words that differ, for messages
    static function automatic string describe_difference(input data_line_t seen, input data_line_t expected,
                                                  input logic [7:0] defined);
      for (int word = 0; word < 8; word++) begin
        if (defined[word] && seen[64*word +: 64] != expected[64*word +: 64]) begin
          return $sformatf("word %0d is %h, expected %h", word, seen[64*word +: 64], expected[64*word +: 64]);
        end
      end
      return "no word differs";
    endfunction

    // Compare the data and statuses of a read with an outcome
    static function automatic bit outcome_matches(input data_line_t data, input logic [7:0] beat_status,
                                                  input read_outcome_t outcome, output string reason);
      for (int beat = 0; beat < 4; beat++) begin
        if (beat_status[2*beat +: 2] != outcome.status) begin
          reason = $sformatf("beat %0d status %0d, expected %0d", beat, beat_status[2*beat +: 2], outcome.status);
          return 1'b0;
        end
      end
      for (int word = 0; word < 8; word++) begin
        if (outcome.word_defined[word] && data[64*word +: 64] != outcome.data[64*word +: 64]) begin
          reason = describe_difference(data, outcome.data, outcome.word_defined);
          return 1'b0;
        end
      end
      reason = "";
      return 1'b1;
    endfunction

    // Read data returned, all four beats
    static function automatic void read_answered(input int channel, input logic [7:0] id, input data_line_t data,
                                          input logic [7:0] beat_status);
      read_expect_t expectation;
      read_outcome_t outcome;
      string reason;
      string kind_name;
      last_progress = cycle;
      reads_answered[channel]++;
      if (read_outstanding[channel].size() == 0) begin
        fail($sformatf("channel %0d returns read data (id %h) that nobody asked for", channel, id));
        return;
      end
      expectation = read_outstanding[channel].pop_front();
      if (id != expectation.id) begin
        fail($sformatf("channel %0d returns id %h, expected %h (read order)", channel, id, expectation.id));
        return;
      end

      // Configuration reads that the test sequence waits for
      if (expectation.command.config_packet && !expectation.rejected &&
          expectation.command.kind == EXPECT_CAPTURE) begin
        capture_value.push_back(data[63:0]);
        capture_status.push_back(beat_status[1:0]);
        if (beat_status != {4{beat_status[1:0]}}) begin
          fail($sformatf("configuration read of register %h gives different statuses on its beats",
                         register_of(expectation.command.line)));
        end else if (data[511:64] != '0) begin
          fail($sformatf("configuration read of register %h returns data beyond its first word",
                         register_of(expectation.command.line)));
        end
        return;
      end

      // Rejected requests, expectations given by the test, or the writes before the read
      if (expectation.rejected) begin
        outcome = rejected_outcome();
      end else if (expectation.command.kind == EXPECT_GIVEN) begin
        outcome = expectation.command.given;
      end else begin
        outcome = clean_outcome(line_value(expectation.command.line, expectation.accept_cycle));
      end
      if (!outcome_matches(data, beat_status, outcome, reason)) begin
        kind_name = "";
        if (expectation.rejected) begin
          kind_name = "rejected ";
        end
        if (expectation.command.config_packet) begin
          kind_name = {kind_name, "configuration "};
        end
        fail($sformatf("channel %0d %sread of line %h (id %h, accepted at %0d): %s", channel, kind_name,
                       expectation.command.line, id,
                       expectation.accept_cycle, reason));
      end
    endfunction

    // Write acknowledged
    static function automatic void write_answered(input int channel, input logic [7:0] id, input logic [1:0] status);
      write_expect_t expectation;
      logic [1:0] expected_status;
      line_t line;
      last_progress = cycle;
      writes_answered[channel]++;
      if (write_outstanding[channel].size() == 0) begin
        fail($sformatf("channel %0d acknowledges a write (id %h) that nobody sent", channel, id));
        return;
      end
      expectation = write_outstanding[channel].pop_front();
      if (id != expectation.id) begin
        fail($sformatf("channel %0d acknowledges id %h, expected %h (write order)", channel, id, expectation.id));
        return;
      end
      if (expectation.command.capture && !expectation.rejected) begin
        capture_ack.push_back(status);
        return;
      end
      expected_status = STATUS_CLEAN;
      if (expectation.rejected) begin
        expected_status = STATUS_ERROR;
      end else if (expectation.command.status_given) begin
        expected_status = expectation.command.status;
      end
      if (status != expected_status) begin
        fail($sformatf("channel %0d write of line %h (id %h): status %0d, expected %0d", channel,
                       expectation.command.line, id, status, expected_status));
      end

      // Check that a clean write has reached its controller with all four beats
      line = expectation.command.line;
      if (ack_commit_check && status == STATUS_CLEAN && !expectation.rejected &&
          !expectation.command.config_packet) begin
        data_line_acks[line]++;
        if (!data_line_commits.exists(line) || data_line_acks[line] > data_line_commits[line]) begin
          fail($sformatf("channel %0d acknowledges the write of line %h (id %h) before mc%0d_wr has taken %s",
                         channel, line, id, channel, "its fourth beat"));
        end
      end

      // Mark a dropped write so that later reads leave it out
      if (status == STATUS_ERROR && history.exists(line)) begin
        for (int index = 0; index < history[line].size(); index++) begin
          if (history[line][index].serial == expectation.serial) begin
            history[line][index].failed = 1'b1;
          end
        end
      end
    endfunction

    // Requests still in flight on any channel
    static function automatic int unsigned busy_count();
      int unsigned count;
      count = 0;
      for (int channel = 0; channel < 4; channel++) begin
        count += read_pending[channel].size() + write_pending[channel].size();
        count += read_presented[channel] + write_presented[channel];
        count += read_outstanding[channel].size() + write_outstanding[channel].size();
      end
      return count;
    endfunction

    // Forget everything in flight, as a reset of the NoC does
    static function automatic void discard_in_flight();
      for (int channel = 0; channel < 4; channel++) begin
        read_pending[channel].delete();
        write_pending[channel].delete();
        read_presented[channel] = 1'b0;
        write_presented[channel] = 1'b0;
        read_outstanding[channel].delete();
        write_outstanding[channel].delete();
      end
      capture_value.delete();
      capture_status.delete();
      capture_ack.delete();
    endfunction

    // Mark lines written since the last flush unreliable, because a reset loses their check bytes
    static function automatic void forget_unflushed();
      foreach (history[line]) begin
        for (int index = 0; index < history[line].size(); index++) begin
          if (history[line][index].first_cycle >= last_flush_cycle) begin
            unreliable[line] = 1'b1;
          end
        end
      end
    endfunction

    // Compare DRAM with the expected contents of every written line and its check line
    static function automatic int unsigned audit_memory();
      bit checks [check_t];
      data_line_t expected;
      data_line_t stored;
      check_line_t bytes;
      line_t member;
      logic hash_used;
      int unsigned differences;
      differences = 0;
      foreach (history[line]) begin
        if (unreliable.exists(line) || audit_exempt.exists(line) || history[line].size() == 0) begin
          continue;
        end
        expected = final_value(line);
        hash_used = history[line][history[line].size()-1].hash;
        stored = stored_line(line, hash_used);
        if (stored != expected) begin
          differences++;
          if (differences <= 4) begin
            $display("ERROR audit: data line %h in DRAM differs: %s", line,
                     describe_difference(stored, expected, 8'hFF));
          end
        end
        checks[check_of(line)] = 1'b1;
      end
      foreach (checks[check]) begin
        bytes = dram_check_line(check);
        for (int half = 0; half < 2; half++) begin
          for (int position = 0; position < 4; position++) begin
            member = line_of_half(check, 1'(half), 2'(position));
            if (unreliable.exists(member) || audit_exempt.exists(member)) begin
              continue;
            end
            expected = final_value(member);
            if (bytes[256*half + 64*position +: 64] != encode_line(expected)) begin
              differences++;
              if (differences <= 4) begin
                $display("ERROR audit: check bytes of line %h at its home are %h, expected %h", member,
                         bytes[256*half + 64*position +: 64], encode_line(expected));
              end
            end
          end
        end
      end
      return differences;
    endfunction

  endclass

endpackage
