// Bank lock table and request scheduler

module iecc_lock_table
  import iecc_cache_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Header of a new request in the input register
  input  logic             new_valid,
  input  logic             new_complete,
  input  logic [1:0]       new_op,
  input  logic             new_half,
  input  logic [24:0]      new_line,
  output logic [2:0]       new_slot,
  output logic [7:0]       new_match,

  // Last flit of an update
  input  logic             arrived_valid,
  input  logic [2:0]       arrived_slot,

  // Flush probe
  input  logic             probe_want,
  input  logic [5:0]       probe_set,

  // Lookup candidate
  output logic             candidate_valid,
  output logic [1:0]       candidate_kind,
  output logic [2:0]       candidate_slot,
  output logic [1:0]       candidate_op,
  output logic             candidate_half,
  output logic [24:0]      candidate_line,
  input  logic             candidate_resources_ok,

  // Grant
  output logic             grant,
  output logic [2:0]       grant_entry,
  output logic             grant_spare_valid,
  output logic [2:0]       grant_spare,
  output logic             grant_failed,
  output logic [1:0]       grant_tag_retry,
  output logic [1:0]       grant_reserved,
  output logic [1:0]       grant_locked,

  // Outcome of the resolve stage
  input  logic             resolve_valid,
  input  logic [2:0]       resolve_action,
  input  logic [2:0]       resolve_slot,
  input  logic             resolve_entry_valid,
  input  logic [2:0]       resolve_entry,
  input  logic             resolve_spare_valid,
  input  logic [2:0]       resolve_spare,
  input  logic             resolve_victim_valid,
  input  logic             resolve_victim_flush,
  input  logic [24:0]      resolve_victim_line,
  input  logic             resolve_way,
  input  logic             resolve_failed,
  input  logic             resolve_free_slot,
  input  logic [1:0]       resolve_corrected,
  input  logic             resolve_touch,
  input  logic             resolve_read,

  // Slot freed after the last row write of an update
  input  logic             free_valid,
  input  logic [2:0]       free_slot,

  // Fill and writeback events
  input  logic             install_valid,
  input  logic [2:0]       install_entry,
  input  logic             fail_valid,
  input  logic [2:0]       fail_entry,
  input  logic             retry_valid,
  input  logic [2:0]       retry_entry,
  input  logic             wb_ack_valid,
  input  logic [2:0]       wb_ack_entry,
  input  logic             answer_valid,
  input  logic [2:0]       answer_entry,
  input  logic             answer_failed,

  // Entry state
  output logic [7:0]       entry_valid,
  output logic [7:0][1:0]  entry_kind,
  output logic [7:0][24:0] entry_line,
  output logic [7:0]       entry_await_fill,
  output logic [7:0]       entry_way,
  output logic [7:0]       entry_retried,
  output logic [7:0]       entry_flush,
  output logic [7:0]       entry_read,
  output logic [7:0]       slot_busy,

  // Touch freed after parking behind an access
  output logic             drop,
  output logic [2:0]       drop_slot
);

  // Classes of the registered candidate
  localparam logic [1:0] CLASS_QUEUED = 2'd0;
  localparam logic [1:0] CLASS_READY = 2'd1;
  localparam logic [1:0] CLASS_REPLAY = 2'd2;
  localparam logic [1:0] CLASS_PROBE = 2'd3;

  // Slots in use
  localparam logic [7:0] REQUEST_MASK = 8'((1 << REQUEST_SLOTS) - 1);

  // Entries
  logic [7:0][2:0]  entry_owner;
  logic [7:0]       entry_way_known;
  logic [7:0]       entry_touch;
  logic             touch_release;
  logic [2:0]       touch_release_entry;
  logic             touch_release_failed;

  // Request slots
  logic [7:0][2:0]  slot_state;
  logic [7:0][24:0] slot_line;
  logic [7:0][1:0]  slot_op;
  logic [7:0]       slot_half;
  logic [7:0]       slot_failed;
  logic [7:0][1:0]  slot_tag_retry;
  logic [7:0][2:0]  slot_entry;
  logic [7:0]       slot_has_spare;
  logic [7:0][2:0]  slot_spare;
  logic [7:0][7:0]  slot_older;

  // Scheduler
  logic [7:0]       replay_members;
  logic [7:0]       ready_members;
  logic [7:0]       queued_members;
  logic [7:0]       free_slots;
  logic [7:0]       candidate_onehot;
  logic             candidate_new;
  logic             candidate_registered;
  logic             next_valid;
  logic [1:0]       next_class;
  logic [7:0]       next_onehot;
  logic             chosen_valid;
  logic [1:0]       chosen_class;
  logic [7:0]       chosen_onehot;
  logic [24:0]      chosen_line;
  logic             chosen_blocked;
  logic [7:0]       chosen_match;
  logic [7:0]       locked_members;
  logic             park;
  logic [2:0]       park_entry;
  logic [7:0]       access_members;
  logic             touch_behind_access;
  logic             drop_pending;
  logic [7:0]       free_entries;
  logic [2:0]       first_free;
  logic [2:0]       second_free;
  logic             two_free;
  logic [7:0]       released;
  logic [7:0]       released_failed;
  logic             any_event;
  logic [2:0]       event_history;
  logic [2:0]       parked_state;
  logic [7:0]       new_select;
  logic [7:0]       arrived_select;
  logic [7:0]       candidate_select;
  logic [7:0]       resolve_select;
  logic [7:0]       free_select;
  logic [7:0]       install_select;
  logic [7:0]       fail_select;
  logic [2:0]       granted_slot_state;

  // Classify slots
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      replay_members[i] = (slot_state[i] == SLOT_REPLAY);
      ready_members[i] = (slot_state[i] == SLOT_READY);
      queued_members[i] = (slot_state[i] == SLOT_QUEUED);
      free_slots[i] = (i < REQUEST_SLOTS) && (slot_state[i] == SLOT_FREE);
      slot_busy[i] = (slot_state[i] != SLOT_FREE);
    end
  end

  assign new_slot = lowest_index(free_slots);

  // Check that the credits bound the requests, and that a line holds at most one entry
  slot_available: assert property (@(posedge clk) disable iff (!rst_n) !(new_valid && (free_slots == 8'd0)));
  one_entry_per_line: assert property (@(posedge clk) disable iff (!rst_n)
                                       !(grant && (candidate_kind == KIND_REQUEST) && |locked_members));

  // Pick the next cycle's candidate in the order replays, woken requests, flush probe, queue head.
  // The choice is registered for timing, and this cycle's candidate is left out of it.
  always_comb begin
    logic [7:0] others;

    others = candidate_registered ? ~candidate_onehot : 8'hff;
    next_valid = 1'b1;
    next_class = CLASS_QUEUED;
    next_onehot = 8'd0;
    if (|(replay_members & others)) begin
      next_class = CLASS_REPLAY;
      next_onehot = oldest_of(replay_members & others, slot_older);
    end else if (|(ready_members & others)) begin
      next_class = CLASS_READY;
      next_onehot = oldest_of(ready_members & others, slot_older);
    end else if (probe_want && !(candidate_registered && (chosen_class == CLASS_PROBE))) begin
      next_class = CLASS_PROBE;
    end else if (|(queued_members & others)) begin
      next_onehot = oldest_of(queued_members & others, slot_older);
    end else begin
      next_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
    end else begin
      chosen_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    chosen_class <= next_class;
    chosen_onehot <= next_onehot;
    chosen_line <= 25'd0;
    for (int i = 0; i < 8; i++) begin
      if (next_onehot[i]) begin
        chosen_line <= slot_line[i];
      end
    end
  end

  // Use the registered choice unless an older request became eligible since. A new arrival goes
  // straight to the lookup only when nothing waits before it, which keeps arrival order per line.
  always_comb begin
    logic [7:0] older;

    older = 8'd0;
    for (int i = 0; i < 8; i++) begin
      if (chosen_onehot[i]) begin
        older = older | slot_older[i];
      end
    end
    case (chosen_class)
      CLASS_READY:  chosen_blocked = |(ready_members & older);
      CLASS_QUEUED: chosen_blocked = |ready_members || |(queued_members & older);
      CLASS_PROBE:  chosen_blocked = !probe_want;
      default:      chosen_blocked = 1'b0;
    endcase
  end

  assign candidate_registered = chosen_valid && !chosen_blocked;
  assign candidate_new = !candidate_registered && new_complete && !(|ready_members) && !(|queued_members)
                         && !(|replay_members);
  assign candidate_valid = candidate_registered || candidate_new;
  assign candidate_onehot = candidate_registered ? chosen_onehot : 8'd0;
  assign candidate_kind = !candidate_registered ? KIND_REQUEST
                          : (chosen_class == CLASS_REPLAY) ? KIND_REPLAY
                          : (chosen_class == CLASS_PROBE) ? KIND_PROBE : KIND_REQUEST;

  // Read the candidate's fields
  always_comb begin
    candidate_slot = onehot_index(candidate_onehot);
    candidate_op = 2'd0;
    candidate_half = 1'b0;
    candidate_line = chosen_line;
    grant_failed = 1'b0;
    grant_tag_retry = 2'b00;
    for (int i = 0; i < 8; i++) begin
      if (candidate_onehot[i]) begin
        candidate_op = candidate_op | slot_op[i];
        candidate_half = candidate_half | slot_half[i];
        grant_failed = grant_failed | slot_failed[i];
        grant_tag_retry = grant_tag_retry | slot_tag_retry[i];
      end
    end
    if (candidate_new) begin
      candidate_slot = new_slot;
      candidate_op = new_op;
      candidate_half = new_half;
      candidate_line = new_line;
    end
    if (candidate_kind == KIND_PROBE) begin
      candidate_line = {19'd0, probe_set};
    end
  end

  // Look both the registered choice and the new arrival up among the entries, and select late
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      chosen_match[e] = entry_valid[e] && (entry_line[e] == chosen_line);
      new_match[e] = entry_valid[e] && (entry_line[e] == new_line);
      locked_members[e] = (entry_kind[e] != ENTRY_SPARE) && (candidate_new ? new_match[e] : chosen_match[e]);
    end
  end

  assign park = candidate_valid && (candidate_kind == KIND_REQUEST) && |locked_members;
  assign park_entry = lowest_index(locked_members);

  // Free a touch that parked behind an access in the next cycle, because that access leaves the line
  // resident. A touch still parks behind a victim's writeback. The choice is registered to keep it off
  // the grant and the slot states.
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      access_members[e] = (entry_kind[e] == ENTRY_ACCESS) && (candidate_new ? new_match[e] : chosen_match[e]);
    end
  end

  assign touch_behind_access = park && (candidate_op == iecc_pkg::OP_TOUCH[1:0]) && |access_members;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_pending <= 1'b0;
    end else begin
      drop_pending <= touch_behind_access;
    end
  end

  always_ff @(posedge clk) begin
    drop_slot <= candidate_new ? new_slot : candidate_slot;
  end

  // A touch woken in the cycle it parked looks up again instead
  assign drop = drop_pending && (slot_state[drop_slot] == SLOT_PARKED);

  // Grant with two free entries, or to a replay that already holds its own
  assign free_entries = ~entry_valid;
  assign first_free = lowest_index(free_entries);
  assign second_free = lowest_index(free_entries & ~(8'd1 << first_free));
  assign two_free = |(free_entries & ~(8'd1 << first_free));

  always_comb begin
    grant = 1'b0;
    if (candidate_valid && candidate_resources_ok) begin
      case (candidate_kind)
        KIND_REPLAY: grant = 1'b1;
        KIND_PROBE:  grant = two_free;
        default:     grant = two_free && !park;
      endcase
    end
  end

  always_comb begin
    grant_entry = first_free;
    grant_spare_valid = 1'b1;
    grant_spare = second_free;
    if (candidate_kind == KIND_REPLAY) begin
      grant_entry = slot_entry[candidate_slot];
      grant_spare_valid = slot_has_spare[candidate_slot];
      grant_spare = slot_spare[candidate_slot];
    end else if (candidate_kind == KIND_PROBE) begin
      grant_spare = first_free;
    end
  end

  // Ways of the candidate's set that await fills, or hold a locked line
  always_comb begin
    grant_reserved = 2'b00;
    grant_locked = 2'b00;
    for (int e = 0; e < 8; e++) begin
      if (entry_valid[e] && (entry_line[e][5:0] == candidate_line[5:0])) begin
        if ((entry_kind[e] == ENTRY_ACCESS) && entry_await_fill[e]) begin
          grant_reserved[entry_way[e]] = 1'b1;
        end
        if (entry_way_known[e]) begin
          grant_locked[entry_way[e]] = 1'b1;
        end
      end
    end
  end

  // Release the entry of a touch that missed a cycle after its fill ends, off the paths of the fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch_release <= 1'b0;
    end else begin
      touch_release <= (install_valid && entry_touch[install_entry]) || (fail_valid && entry_touch[fail_entry]);
    end
  end

  always_ff @(posedge clk) begin
    touch_release_entry <= install_valid ? install_entry : fail_entry;
    touch_release_failed <= !install_valid;
  end

  // Wake every request parked on an entry released this cycle
  always_comb begin
    released = 8'd0;
    released_failed = 8'd0;
    if (resolve_valid && resolve_spare_valid && !resolve_victim_valid && (resolve_action != RESOLVE_WAIT)
        && (resolve_action != RESOLVE_HOLD)) begin
      released[resolve_spare] = 1'b1;
    end
    if (resolve_valid && resolve_entry_valid
        && ((resolve_action == RESOLVE_COMPLETE) || (resolve_action == RESOLVE_RETRY)
            || (resolve_action == RESOLVE_RESTART))) begin
      released[resolve_entry] = 1'b1;
      released_failed[resolve_entry] = resolve_failed;
    end
    if (wb_ack_valid) begin
      released[wb_ack_entry] = 1'b1;
    end
    if (touch_release) begin
      released[touch_release_entry] = 1'b1;
      released_failed[touch_release_entry] = touch_release_failed;
    end
    if (answer_valid) begin
      released[answer_entry] = 1'b1;
      released_failed[answer_entry] = answer_failed;
    end
  end

  // Note releases and installs, so that waiting requests look again
  assign any_event = |released || install_valid || fail_valid;

  // Check that only a read that missed is answered from its entry
  answer_from_read: assert property (@(posedge clk) disable iff (!rst_n) !answer_valid || entry_read[answer_entry]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_history <= 3'd0;
    end else begin
      event_history <= {event_history[1:0], any_event};
    end
  end

  // Load an entry's line and owner when it is granted or becomes a victim
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic        load_access;
    logic        load_victim;
    logic        line_clock;
    logic [24:0] line;
    logic [2:0]  owner;

    assign load_access = grant && (candidate_kind == KIND_REQUEST) && (first_free == 3'(e));
    assign load_victim = resolve_valid && resolve_spare_valid && resolve_victim_valid && (resolve_spare == 3'(e));

    iecc_clock_gate u_gate (
      .clk      (clk),
      .enable   (load_access || load_victim),
      .scan_en  (scan_en),
      .gated_clk(line_clock)
    );

    always_ff @(posedge line_clock) begin
      line <= load_access ? candidate_line : resolve_victim_line;
      owner <= candidate_slot;
    end

    assign entry_line[e] = line;
    assign entry_owner[e] = owner;
  end

  // Update the entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 8'd0;
    end else begin
      entry_valid <= entry_valid & ~released;

      if (grant && (candidate_kind == KIND_REQUEST)) begin
        entry_valid[first_free] <= 1'b1;
        entry_kind[first_free] <= ENTRY_ACCESS;
        entry_way_known[first_free] <= 1'b0;
        entry_await_fill[first_free] <= 1'b0;
        entry_retried[first_free] <= 1'b0;
        entry_flush[first_free] <= 1'b0;
        entry_touch[first_free] <= 1'b0;
        entry_read[first_free] <= 1'b0;
        entry_valid[second_free] <= 1'b1;
        entry_kind[second_free] <= ENTRY_SPARE;
        entry_way_known[second_free] <= 1'b0;
        entry_await_fill[second_free] <= 1'b0;
        entry_flush[second_free] <= 1'b0;
      end

      if (grant && (candidate_kind == KIND_PROBE)) begin
        entry_valid[first_free] <= 1'b1;
        entry_kind[first_free] <= ENTRY_SPARE;
        entry_way_known[first_free] <= 1'b0;
        entry_await_fill[first_free] <= 1'b0;
        entry_flush[first_free] <= 1'b0;
      end

      if (resolve_valid && resolve_spare_valid && resolve_victim_valid) begin
        entry_kind[resolve_spare] <= ENTRY_VICTIM;
        entry_flush[resolve_spare] <= resolve_victim_flush;
        entry_way_known[resolve_spare] <= resolve_victim_flush;
        entry_way[resolve_spare] <= resolve_way;
      end

      if (resolve_valid && resolve_entry_valid && (resolve_action == RESOLVE_MISS)) begin
        entry_await_fill[resolve_entry] <= 1'b1;
        entry_way_known[resolve_entry] <= 1'b1;
        entry_way[resolve_entry] <= resolve_way;
        entry_retried[resolve_entry] <= 1'b0;
        entry_touch[resolve_entry] <= resolve_touch;
        entry_read[resolve_entry] <= resolve_read;
      end

      // Keep the hit way of an access held for a replay out of victim choice until it completes
      if (resolve_valid && resolve_entry_valid && (resolve_action == RESOLVE_HOLD)) begin
        entry_way_known[resolve_entry] <= 1'b1;
        entry_way[resolve_entry] <= resolve_way;
      end

      // Drop the way of a replay that finds its line gone
      if (resolve_valid && resolve_entry_valid && (resolve_action == RESOLVE_WAIT)) begin
        entry_way_known[resolve_entry] <= 1'b0;
      end

      if (install_valid) begin
        entry_await_fill[install_entry] <= 1'b0;
      end

      if (fail_valid) begin
        entry_await_fill[fail_entry] <= 1'b0;
        entry_way_known[fail_entry] <= 1'b0;
      end

      if (retry_valid) begin
        entry_retried[retry_entry] <= 1'b1;
      end
    end
  end

  // Load a slot's request fields once, on arrival
  for (genvar i = 0; i < 8; i++) begin : g_slot
    if (i < REQUEST_SLOTS) begin : g_used
      logic        slot_clock;
      logic [24:0] line;
      logic [1:0]  op;
      logic        half;

      iecc_clock_gate u_gate (
        .clk      (clk),
        .enable   (new_valid && (new_slot == 3'(i))),
        .scan_en  (scan_en),
        .gated_clk(slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        line <= new_line;
        op <= new_op;
        half <= new_half;
      end

      assign slot_line[i] = line;
      assign slot_op[i] = op;
      assign slot_half[i] = half;
    end else begin : g_unused
      assign slot_line[i] = 25'd0;
      assign slot_op[i] = 2'd0;
      assign slot_half[i] = 1'b0;
    end
  end

  // A request that parks on an entry released in the same cycle wakes at once
  assign parked_state = released[park_entry] ? SLOT_READY : SLOT_PARKED;
  assign granted_slot_state = grant ? SLOT_ACTIVE : (park ? parked_state : SLOT_QUEUED);

  // Decode the slot that each event addresses
  always_comb begin
    new_select = new_valid ? (8'd1 << new_slot) : 8'd0;
    arrived_select = arrived_valid ? (8'd1 << arrived_slot) : 8'd0;
    candidate_select = 8'd0;
    if (candidate_valid && (candidate_kind != KIND_PROBE) && (grant || park)) begin
      candidate_select = candidate_new ? (8'd1 << new_slot) : candidate_onehot;
    end
    resolve_select = (resolve_valid && resolve_entry_valid) ? (8'd1 << resolve_slot) : 8'd0;
    free_select = free_valid ? (8'd1 << free_slot) : 8'd0;
    install_select = 8'd0;
    fail_select = 8'd0;
    if (install_valid && !entry_touch[install_entry] && !entry_read[install_entry]) begin
      install_select = 8'd1 << entry_owner[install_entry];
    end
    if (fail_valid && !entry_touch[fail_entry] && !entry_read[fail_entry]) begin
      fail_select = 8'd1 << entry_owner[fail_entry];
    end
  end

  // Reorder the slots only on an arrival
  logic older_clock;

  iecc_clock_gate u_older_gate (
    .clk      (clk),
    .enable   (new_valid),
    .scan_en  (scan_en),
    .gated_clk(older_clock)
  );

  // Update the request slots
  for (genvar i = 0; i < 8; i++) begin : g_slot_state
    if (i < REQUEST_SLOTS) begin : g_used
      logic [2:0] state;
      logic       failed;
      logic [1:0] tag_retry;
      logic [2:0] entry;
      logic       has_spare;
      logic [2:0] spare;
      logic [2:0] parked_on;
      logic [7:0] older;
      logic       request_load;
      logic       request_clock;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          state <= SLOT_FREE;
        end else begin
          if ((state == SLOT_PARKED) && released[parked_on]) begin
            state <= SLOT_READY;
          end
          if ((state == SLOT_WAIT) && any_event) begin
            state <= SLOT_REPLAY;
          end
          if (new_select[i]) begin
            state <= new_complete ? (candidate_new ? granted_slot_state : SLOT_QUEUED) : SLOT_ARRIVING;
          end
          if (arrived_select[i]) begin
            state <= SLOT_QUEUED;
          end
          if (candidate_select[i] && !candidate_new) begin
            state <= granted_slot_state;
          end
          if (resolve_select[i]) begin
            case (resolve_action)
              RESOLVE_COMPLETE: begin
                if (resolve_free_slot) begin
                  state <= SLOT_FREE;
                end
              end
              RESOLVE_WAIT: state <= (any_event || (|event_history)) ? SLOT_REPLAY : SLOT_WAIT;
              RESOLVE_RETRY, RESOLVE_RESTART: state <= SLOT_READY;
              RESOLVE_HOLD: state <= SLOT_REPLAY;
              RESOLVE_MISS: begin
                if (resolve_touch || resolve_read) begin
                  state <= SLOT_FREE;
                end
              end
              default: begin
              end
            endcase
          end
          if (free_select[i]) begin
            state <= SLOT_FREE;
          end
          if (install_select[i] || fail_select[i]) begin
            state <= SLOT_REPLAY;
          end
          if (drop && (drop_slot == 3'(i))) begin
            state <= SLOT_FREE;
          end
        end
      end

      always_ff @(posedge clk) begin
        if ((state == SLOT_PARKED) && released[parked_on]) begin
          failed <= failed | released_failed[parked_on];
        end
        if (fail_select[i]) begin
          failed <= 1'b1;
        end
        if (new_select[i]) begin
          failed <= 1'b0;
          tag_retry <= 2'b00;
        end
        if (candidate_select[i] && grant) begin
          tag_retry <= 2'b00;
        end
        if (resolve_select[i] && (resolve_action == RESOLVE_RETRY)) begin
          tag_retry <= resolve_corrected;
        end
        if (request_load) begin
          has_spare <= 1'b1;
        end
        if (resolve_select[i] && (resolve_action == RESOLVE_MISS)) begin
          has_spare <= 1'b0;
        end
      end

      // Take the entries of a request on a gated clock
      assign request_load = candidate_select[i] && (candidate_kind == KIND_REQUEST);

      iecc_clock_gate u_request_gate (
        .clk      (clk),
        .enable   (request_load),
        .scan_en  (scan_en),
        .gated_clk(request_clock)
      );

      always_ff @(posedge request_clock) begin
        entry <= first_free;
        spare <= second_free;
        parked_on <= park_entry;
      end

      always_ff @(posedge older_clock) begin
        older[new_slot] <= 1'b0;
        if (new_select[i]) begin
          older <= slot_busy;
        end
      end

      assign slot_state[i] = state;
      assign slot_failed[i] = failed;
      assign slot_tag_retry[i] = tag_retry;
      assign slot_entry[i] = entry;
      assign slot_has_spare[i] = has_spare;
      assign slot_spare[i] = spare;
      assign slot_older[i] = older & REQUEST_MASK;
    end else begin : g_unused
      assign slot_state[i] = SLOT_FREE;
      assign slot_failed[i] = 1'b0;
      assign slot_tag_retry[i] = 2'b00;
      assign slot_entry[i] = 3'd0;
      assign slot_has_spare[i] = 1'b0;
      assign slot_spare[i] = 3'd0;
      assign slot_older[i] = 8'd0;
    end
  end

endmodule
