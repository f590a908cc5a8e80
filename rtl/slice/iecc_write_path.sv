// Write path

module iecc_write_path
  import iecc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Beats from the intake
  output logic [4:0]        write_room,
  input  logic              beat_valid,
  output logic              beat_ready,
  input  logic [1:0]        beat_kind,
  input  logic              beat_first,
  input  logic              beat_last,
  input  logic [1:0]        beat_index,
  input  logic [29:0]       beat_line,
  input  logic [7:0]        beat_id,
  input  logic [127:0]      beat_data,
  input  logic [1:0]        beat_mask,
  input  logic [15:0]       beat_check,

  // Configuration write order
  output logic              config_write_go,
  input  logic              config_write_done,
  input  logic [1:0]        config_write_status,

  // Reads not yet issued, for the write-after-read hold
  input  logic [15:0][29:0] tracker_line,
  input  logic [15:0]       tracker_pending,
  input  logic [3:0]        tracker_tail,
  input  logic [15:0]       read_issue,

  // Lines held, for the read-after-write wait
  input  logic [29:0]       compare_line,
  output logic [15:0]       compare_match,
  output logic [3:0]        write_tail,
  output logic [15:0]       write_release,

  // Half-line updates
  output logic              update_valid,
  input  logic              update_ready,
  output logic [159:0]      update_flit,
  output logic              merge_valid,
  output logic [27:0]       merge_key,
  output logic [31:0]       merge_mask,
  output logic [255:0]      merge_bytes,
  input  logic              ack_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]        ack_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]        ack_status,
  output logic              invalidate_valid,
  output logic [27:0]       invalidate_key,

  // Controller writes
  output logic              own_wr_valid,
  input  logic              own_wr_ready,
  output logic [33:6]       own_wr_addr,
  output logic [127:0]      own_wr_data,
  output logic [1:0]        own_wr_mask,
  output logic              own_wr_last,
  input  logic              own_wr_sent,

  // Write acknowledgements
  output logic              noc_ack_valid,
  input  logic              noc_ack_ready,
  output logic [7:0]        noc_ack_id,
  output logic [1:0]        noc_ack_status,

  output logic              idle
);

  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_REJECT = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam int UPDATE_SLOTS = 4;
  localparam int GATHER_WAIT = 8;

  // Buffer pointers: allocate, gather, send data, free
  logic [4:0]        tail;
  logic [4:0]        gather_pointer;
  logic [4:0]        data_pointer;
  logic [4:0]        head;
  logic [4:0]        buffer_count;
  logic              buffer_full;
  logic [3:0]        current_entry;

  // Entry state
  logic [15:0]       done;
  logic [15:0]       hold_valid;
  logic [15:0][3:0]  hold_entry;
  logic [15:0][1:0]  entry_slot;
  logic [15:0][3:0]  entry_ack;
  logic [15:0][29:0] entry_line;
  logic [15:0][7:0]  entry_mask;

  // Acknowledgement queue, in acceptance order
  logic [4:0]        ack_tail;
  logic [4:0]        ack_head;
  logic              ack_full;
  logic [15:0]       ack_ready_flags;
  logic              ack_load;

  logic              beat_take;
  logic              allocate;
  logic              store_beat;
  logic              complete;
  logic [3:0]        beat_entry;
  logic              ack_push;
  logic              head_free;

  // Controller data stage
  logic [3:0]        data_entry;
  logic [1:0]        data_slot;
  logic              data_ready;
  logic              data_drop;
  logic              data_stream;
  logic              data_finish;
  logic [1:0]        output_row;
  logic [127:0]      rf_data;
  logic [3:0]        output_entry;
  logic              output_pop;

  // Completed writes waiting for the gather
  logic              done_push;
  logic              done_pop;
  logic [105:0]      done_head;
  logic [2:0]        done_count;

  assign buffer_count = tail - head;
  assign buffer_full = buffer_count[4];
  assign ack_full = (ack_tail - ack_head) == 5'd16;
  assign write_tail = tail[3:0];

  // Accept beats. A first beat needs an entry and an acknowledgement place, a
  // last beat a place in the completed queue. The intake reserves all three
  // before it accepts a line, so these never stall in normal operation.
  always_comb begin
    beat_ready = 1'b1;
    if (beat_first && beat_kind == KIND_NORMAL && buffer_full) beat_ready = 1'b0;
    if (beat_first && ack_full) beat_ready = 1'b0;
    if (beat_last && beat_kind == KIND_NORMAL && done_count == 3'd4) beat_ready = 1'b0;
  end

  // Line between its first and last beat
  logic line_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_open <= 1'b0;
    end else if (allocate && !beat_last) begin
      line_open <= 1'b1;
    end else if (complete) begin
      line_open <= 1'b0;
    end
  end

  assign beat_take = beat_valid && beat_ready;
  assign allocate = beat_take && beat_first && beat_kind == KIND_NORMAL;
  assign store_beat = beat_take && beat_kind == KIND_NORMAL;
  assign complete = store_beat && beat_last;
  assign beat_entry = beat_first ? tail[3:0] : current_entry;
  assign ack_push = beat_take && beat_first;

  iecc_write_buffer u_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .allocate       (allocate),
    .allocate_entry (tail[3:0]),
    .allocate_line  (beat_line),
    .write          (store_beat),
    .write_entry    (beat_entry),
    .write_beat     (beat_index),
    .write_data     (beat_data),
    .write_mask     (beat_mask),
    .release_entries(write_release),
    .read           (data_stream),
    .read_entry     (data_entry),
    .read_beat      (output_row),
    .read_data      (rf_data),
    .compare_line   (compare_line),
    .compare_match  (compare_match),
    .entry_line     (entry_line),
    .entry_mask     (entry_mask)
  );

  // Collect the check bytes and masks of the line arriving
  logic [3:0][17:0] line_beats;
  logic [63:0]      line_check;
  logic [7:0]       line_mask;

  for (genvar b = 0; b < 4; b++) begin : g_beat
    iecc_gated_register #(.WIDTH(18)) u_beat (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (store_beat && beat_index == 2'(b)),
      .data_in ({beat_mask, beat_check}),
      .data_out(line_beats[b])
    );
  end

  // Words of beats never sent are not written
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (beat_index == 2'(b)) begin
        line_check[16*b +: 16] = beat_check;
        line_mask[2*b +: 2] = beat_mask;
      end else if (beat_index > 2'(b)) begin
        line_check[16*b +: 16] = line_beats[b][15:0];
        line_mask[2*b +: 2] = line_beats[b][17:16];
      end else begin
        line_check[16*b +: 16] = 16'd0;
        line_mask[2*b +: 2] = 2'b00;
      end
    end
  end

  assign done_push = complete;

  iecc_fifo #(.WIDTH(106), .POINTER_BITS(2)) u_done (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (done_push),
    .push_data({beat_entry, beat_line, line_mask, line_check}),
    .pop      (done_pop),
    .head_data(done_head),
    .count    (done_count)
  );

  // Hold a new write behind the youngest older read of its line that has not
  // issued. The compare runs one cycle after allocation, when the line has
  // become visible to new reads. A read allocated in that cycle sees the
  // write and is younger, and every earlier one is older. A read issuing in the
  // compare cycle still counts, and the registered issue releases the hold.
  logic        compare_pending;
  logic [3:0]  compare_entry;
  logic [29:0] compare_write_line;
  logic [15:0] read_match;
  logic [15:0] read_rotated;
  logic        read_found;
  logic [3:0]  read_youngest;

  logic [15:0] issue_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      issue_last <= '0;
    end else begin
      compare_pending <= allocate;
      issue_last <= read_issue;
    end
  end

  iecc_gated_register #(.WIDTH(34)) u_compare (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (allocate),
    .data_in ({tail[3:0], beat_line}),
    .data_out({compare_entry, compare_write_line})
  );

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      read_match[k] = tracker_pending[k] && tracker_line[k] == compare_write_line;
    end
  end

  assign read_rotated = 16'((32'(read_match) | (32'(read_match) << 16)) >> tracker_tail);

  always_comb begin
    read_found = 1'b0;
    read_youngest = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (read_rotated[i]) begin
        read_found = 1'b1;
        read_youngest = tracker_tail + 4'(i);
      end
    end
  end

  // Gather register
  logic         gather_valid;
  logic         gather_open;
  logic         gather_sending;
  logic [27:0]  gather_key;
  logic [255:0] gather_bytes;
  logic [31:0]  gather_mask;
  logic [2:0]   gather_count;
  logic [3:0]   gather_timer;
  logic [3:0]   gather_first;
  logic [1:0]   gather_slot;
  logic [1:0]   gather_flit;

  logic         candidate;
  logic [3:0]   candidate_entry;
  logic [29:0]  candidate_line;
  logic [7:0]   candidate_word_mask;
  logic [63:0]  candidate_check;
  logic [27:0]  candidate_key;
  logic         candidate_hazard;
  logic [255:0] candidate_bytes;
  logic [31:0]  candidate_mask;
  logic         join_gather;
  logic         start_gather;
  logic         close_gather;
  logic         gather_held;
  logic         update_take;
  logic         update_end;

  // Update slots, each waiting for its acknowledgement
  logic [UPDATE_SLOTS-1:0]       slot_busy;
  logic [UPDATE_SLOTS-1:0]       slot_acked;
  logic [UPDATE_SLOTS-1:0][1:0]  slot_status;
  logic [UPDATE_SLOTS-1:0][27:0] slot_key;
  logic [UPDATE_SLOTS-1:0][2:0]  slot_remaining;
  logic                          slot_found;
  logic [1:0]                    slot_free;

  always_comb begin
    slot_found = 1'b0;
    slot_free = 2'd0;
    for (int s = 0; s < UPDATE_SLOTS; s++) begin
      if (!slot_found && !slot_busy[s]) begin
        slot_found = 1'b1;
        slot_free = 2'(s);
      end
    end
  end

  // Next write to gather
  assign {candidate_entry, candidate_line, candidate_word_mask, candidate_check} = done_head;
  assign candidate = done_count != 3'd0 && !(compare_pending && compare_entry == candidate_entry);
  assign candidate_key = candidate_line[29:2];
  assign candidate_hazard = hold_valid[candidate_entry];

  // Place its check bytes in the half-line
  always_comb begin
    candidate_bytes = '0;
    candidate_mask = '0;
    for (int j = 0; j < 4; j++) begin
      if (candidate_line[1:0] == 2'(j)) begin
        candidate_bytes[64*j +: 64] = candidate_check;
        candidate_mask[8*j +: 8] = candidate_word_mask;
      end
    end
  end

  // A write that must wait for older reads never joins older writes
  assign join_gather = candidate && gather_valid && gather_open && candidate_key == gather_key &&
                       gather_count != 3'd4 && !candidate_hazard;
  assign start_gather = candidate && !gather_valid && slot_found;
  assign close_gather = gather_valid && gather_open &&
                        ((candidate && !join_gather) || gather_count == 3'd4 ||
                         gather_timer == 4'(GATHER_WAIT - 1));
  assign gather_held = hold_valid[gather_first];
  assign done_pop = join_gather || start_gather;

  assign update_valid = gather_valid && !gather_open && (gather_sending || !gather_held);
  assign update_take = update_valid && update_ready;
  assign update_end = update_take && gather_flit == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
      gather_open <= 1'b0;
      gather_sending <= 1'b0;
      gather_count <= 3'd0;
      gather_timer <= 4'd0;
      gather_flit <= 2'd0;
    end else begin
      if (start_gather) begin
        gather_valid <= 1'b1;
        gather_open <= 1'b1;
        gather_count <= 3'd1;
        gather_timer <= 4'd0;
        gather_flit <= 2'd0;
      end else if (join_gather) begin
        gather_count <= gather_count + 3'd1;
        gather_timer <= 4'd0;
      end else if (gather_open) begin
        gather_timer <= gather_timer + 4'd1;
      end
      if (close_gather && !join_gather) gather_open <= 1'b0;
      if (join_gather && gather_count == 3'd3) gather_open <= 1'b0;
      if (update_take) begin
        gather_sending <= !update_end;
        gather_flit <= gather_flit + 2'd1;
      end
      if (update_end) gather_valid <= 1'b0;
    end
  end

  // Gathered bytes, on a gated clock
  logic gather_clk;

  iecc_clock_gate u_gather_gate (
    .clk      (clk),
    .enable   (start_gather || join_gather),
    .scan_en  (scan_en),
    .gated_clk(gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    if (start_gather) begin
      gather_key <= candidate_key;
      gather_bytes <= candidate_bytes;
      gather_mask <= candidate_mask;
      gather_first <= candidate_entry;
      gather_slot <= slot_free;
    end else begin
      for (int k = 0; k < 32; k++) begin
        if (candidate_mask[k]) gather_bytes[8*k +: 8] <= candidate_bytes[8*k +: 8];
      end
      gather_mask <= gather_mask | candidate_mask;
    end
  end

  // Update flits: header, then rows 0 and 1 of the half
  always_comb begin
    update_flit = '0;
    update_flit[159:157] = OP_UPDATE;
    update_flit[156:155] = gather_key[2:1];
    update_flit[154] = gather_flit == 2'd2;
    update_flit[153:128] = {gather_key[0], gather_key[27:3]};
    case (gather_flit)
      2'd0: update_flit[127:0] = {88'd0, 6'd0, gather_slot, gather_mask};
      2'd1: update_flit[127:0] = gather_bytes[127:0];
      default: update_flit[127:0] = gather_bytes[255:128];
    endcase
  end

  // Merge into the check-line buffers as the header leaves
  assign merge_valid = update_take && gather_flit == 2'd0;
  assign merge_key = gather_key;
  assign merge_mask = gather_mask;
  assign merge_bytes = gather_bytes;

  // Invalidate the half-line of a failed update
  assign invalidate_valid = ack_valid && ack_status != STATUS_CLEAN;
  assign invalidate_key = slot_key[ack_tag[1:0]];

  // Data to the controller, in buffer order, after the acknowledgement. The
  // register file holds its read data, so it drives the arbiter directly. A
  // drop waits for the stage to empty, so that lines are released in order.
  assign data_entry = data_pointer[3:0];
  assign data_slot = entry_slot[data_entry];
  assign data_ready = data_pointer != gather_pointer && slot_acked[data_slot];
  assign data_drop = data_ready && slot_status[data_slot] != STATUS_CLEAN && !own_wr_valid;
  assign output_pop = own_wr_valid && own_wr_ready;
  assign data_stream = data_ready && slot_status[data_slot] == STATUS_CLEAN &&
                       (!own_wr_valid || own_wr_ready);
  assign data_finish = data_drop || (data_stream && output_row == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_row <= 2'd0;
      own_wr_valid <= 1'b0;
    end else begin
      if (data_stream) begin
        output_row <= output_row + 2'd1;
        own_wr_valid <= 1'b1;
      end else if (own_wr_ready) begin
        own_wr_valid <= 1'b0;
      end
    end
  end

  iecc_gated_register #(.WIDTH(35)) u_output (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (data_stream),
    .data_in ({data_entry, entry_line[data_entry][29:4], entry_line[data_entry][1:0],
               entry_mask[data_entry][2*output_row +: 2], output_row == 2'd3}),
    .data_out({output_entry, own_wr_addr, own_wr_mask, own_wr_last})
  );

  assign own_wr_data = rf_data;

  // Release a line once the arbiter holds its last beat, because the arbiter
  // keeps a later read of the same line behind it. A dropped line is released
  // after the failed acknowledgement has invalidated its half-line.
  logic exit_line;

  assign exit_line = output_pop && own_wr_last;

  // Acknowledge a line only once its last beat has left on mc_wr, because a
  // reset drops what the arbiter still holds. The arbiter holds at most one
  // line of this path, so one acknowledgement place is enough.
  logic       sending;
  logic [3:0] sending_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
    end else if (exit_line) begin
      sending <= 1'b1;
    end else if (own_wr_sent) begin
      sending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (exit_line) sending_ack <= entry_ack[output_entry];
  end

  // Check that a line leaves before the next one's last beat is taken
  one_line_sending: assert property (@(posedge clk) disable iff (!rst_n)
                                     !(exit_line && sending && !own_wr_sent));

  always_comb begin
    write_release = '0;
    if (data_drop) write_release[data_entry] = 1'b1;
    if (exit_line) write_release[output_entry] = 1'b1;
  end

  // Advance the pointers
  assign head_free = head != data_pointer && done[head[3:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 5'd0;
      gather_pointer <= 5'd0;
      data_pointer <= 5'd0;
      head <= 5'd0;
      current_entry <= 4'd0;
    end else begin
      if (allocate) begin
        tail <= tail + 5'd1;
        current_entry <= tail[3:0];
      end
      if (done_pop) gather_pointer <= gather_pointer + 5'd1;
      if (data_finish) data_pointer <= data_pointer + 5'd1;
      if (head_free) head <= head + 5'd1;
    end
  end

  // Entry flags and holds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
      hold_valid <= '0;
    end else begin
      for (int e = 0; e < 16; e++) begin
        if (allocate && tail[3:0] == 4'(e)) begin
          done[e] <= 1'b0;
          hold_valid[e] <= 1'b0;
        end else begin
          if (write_release[e]) done[e] <= 1'b1;
          if (compare_pending && compare_entry == 4'(e)) hold_valid[e] <= read_found;
          else if (read_issue[hold_entry[e]] || issue_last[hold_entry[e]]) hold_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (allocate && tail[3:0] == 4'(e)) entry_ack[e] <= ack_tail[3:0];
      if (compare_pending && compare_entry == 4'(e)) hold_entry[e] <= read_youngest;
      if (done_pop && candidate_entry == 4'(e)) entry_slot[e] <= start_gather ? slot_free : gather_slot;
    end
  end

  // Update slot bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_acked <= '0;
    end else begin
      for (int s = 0; s < UPDATE_SLOTS; s++) begin
        if (start_gather && slot_free == 2'(s)) begin
          slot_busy[s] <= 1'b1;
          slot_acked[s] <= 1'b0;
        end else begin
          if (data_finish && data_slot == 2'(s) && slot_remaining[s] == 3'd1) slot_busy[s] <= 1'b0;
          if (ack_valid && ack_tag[1:0] == 2'(s)) slot_acked[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < UPDATE_SLOTS; s++) begin
      if (start_gather && slot_free == 2'(s)) begin
        slot_remaining[s] <= 3'd1;
      end else begin
        if (join_gather && gather_slot == 2'(s)) slot_remaining[s] <= slot_remaining[s] + 3'd1;
        if (data_finish && data_slot == 2'(s)) slot_remaining[s] <= slot_remaining[s] - 3'd1;
      end
      if (ack_valid && ack_tag[1:0] == 2'(s)) slot_status[s] <= ack_status;
    end
  end

  // Load each slot's key on a gated clock
  for (genvar s = 0; s < UPDATE_SLOTS; s++) begin : g_slot_key
    logic key_clk;

    iecc_clock_gate u_key_gate (
      .clk      (clk),
      .enable   (start_gather && slot_free == 2'(s)),
      .scan_en  (scan_en),
      .gated_clk(key_clk)
    );

    always_ff @(posedge key_clk) begin
      slot_key[s] <= candidate_key;
    end
  end

  // Configuration write waits for every older write to leave the buffer
  logic       config_pending;
  logic [4:0] config_older;
  logic [3:0] config_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_pending <= 1'b0;
      config_older <= 5'd0;
    end else begin
      if (ack_push && beat_kind == KIND_CONFIG) begin
        config_pending <= 1'b1;
        config_older <= buffer_count - 5'(head_free);
      end else begin
        if (head_free && config_older != 5'd0) config_older <= config_older - 5'd1;
        if (config_write_done) config_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ack_push && beat_kind == KIND_CONFIG) config_ack <= ack_tail[3:0];
  end

  assign config_write_go = config_pending && config_older == 5'd0;

  // Reserve each write's acknowledgement place on its first beat
  logic [15:0][7:0] ack_id;
  logic [15:0][1:0] ack_result;

  for (genvar a = 0; a < 16; a++) begin : g_ack
    logic ack_here;
    logic drop_here;
    logic exit_here;
    logic config_here;

    assign ack_here = ack_push && ack_tail[3:0] == 4'(a);
    assign drop_here = data_drop && entry_ack[data_entry] == 4'(a);
    assign exit_here = own_wr_sent && sending_ack == 4'(a);
    assign config_here = config_write_done && config_pending && config_ack == 4'(a);

    iecc_gated_register #(.WIDTH(8)) u_id (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (ack_here),
      .data_in (beat_id),
      .data_out(ack_id[a])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ack_ready_flags[a] <= 1'b0;
      end else if (ack_here) begin
        ack_ready_flags[a] <= beat_kind == KIND_REJECT;
      end else if (drop_here || exit_here || config_here) begin
        ack_ready_flags[a] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (ack_here || drop_here) ack_result[a] <= STATUS_ERROR;
      else if (exit_here) ack_result[a] <= STATUS_CLEAN;
      else if (config_here) ack_result[a] <= config_write_status;
    end
  end

  assign ack_load = (!noc_ack_valid || noc_ack_ready) && ack_head != ack_tail &&
                    ack_ready_flags[ack_head[3:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_tail <= 5'd0;
      ack_head <= 5'd0;
      noc_ack_valid <= 1'b0;
    end else begin
      if (ack_push) ack_tail <= ack_tail + 5'd1;
      if (ack_load) begin
        ack_head <= ack_head + 5'd1;
        noc_ack_valid <= 1'b1;
      end else if (noc_ack_ready) begin
        noc_ack_valid <= 1'b0;
      end
    end
  end

  iecc_gated_register #(.WIDTH(10)) u_ack (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (ack_load),
    .data_in ({ack_id[ack_head[3:0]], ack_result[ack_head[3:0]]}),
    .data_out({noc_ack_id, noc_ack_status})
  );

  // Report the room after this cycle to the intake, as the least of entries,
  // acknowledgement places and completed-queue places, with the line arriving counted as queued
  logic [4:0] buffer_count_next;
  logic [4:0] ack_count_next;
  logic [4:0] done_used_next;
  logic [4:0] most_used;

  assign buffer_count_next = buffer_count + 5'(allocate) - 5'(head_free);
  assign ack_count_next = (ack_tail - ack_head) + 5'(ack_push);
  assign done_used_next = 5'(done_count) + 5'(done_push) - 5'(done_pop) + 5'd12 +
                          5'((allocate && !beat_last) || (line_open && !complete));
  assign most_used = buffer_count_next > ack_count_next ? buffer_count_next : ack_count_next;
  assign write_room = 5'd16 - (most_used > done_used_next ? most_used : done_used_next);

  // Nothing held toward the bank, the controller or the NoC. Acknowledgements
  // queued behind a configuration write wait for its answer and are left out.
  logic ack_waiting;

  assign ack_waiting = ack_head != ack_tail && !(config_pending && ack_head[3:0] == config_ack);
  assign idle = buffer_count == 5'd0 && !gather_valid && slot_busy == '0 && !own_wr_valid && !sending &&
                !ack_waiting && !noc_ack_valid;

endmodule
