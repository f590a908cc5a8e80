// Check-cache bank

module iecc_bank
  import iecc_pkg::*;
  import iecc_cache_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   bank_id,

  input  logic         in_valid,
  input  logic         in_class,
  input  logic [159:0] in_flit,
  input  logic [3:0]   in_credit,

  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_class,
  output logic [159:0] out_flit,
  output logic [3:0]   out_credit,

  input  logic         flush_req,
  output logic         flush_complete,
  output logic         idle,

  output logic         err_valid,
  output logic [2:0]   err_type,
  output logic [26:0]  err_line
);

  // Home sender states
  localparam logic [1:0] HOME_IDLE = 2'd0;
  localparam logic [1:0] HOME_STREAM = 2'd1;

  // Flush states
  localparam logic [1:0] FLUSH_IDLE = 2'd0;
  localparam logic [1:0] FLUSH_WALK = 2'd1;
  localparam logic [1:0] FLUSH_DRAIN = 2'd2;
  localparam logic [1:0] FLUSH_DONE = 2'd3;

  // Input registers
  logic             input_valid;
  logic             input_class;
  flit_t            input_flit;
  logic [3:0]       credit_in;
  logic             input_clock;

  // Request intake
  logic             request_flit;
  logic             header_flit;
  logic             header_is_update;
  logic             update_active;
  logic [2:0]       update_slot;
  logic             update_second;
  logic             arrived_valid;
  logic [2:0]       new_slot;

  // Data intake
  logic             data_flit;
  logic [7:0]       input_match;
  logic [7:0]       fill_match;
  logic [7:0]       ack_match;
  logic [1:0]       input_fill_beat;
  logic             input_fill_found;
  logic [2:0]       input_fill_entry;
  logic             fill_first;
  logic             wb_ack_valid;
  logic [2:0]       wb_ack_entry;

  // Lock table
  logic             candidate_valid;
  logic [1:0]       candidate_kind;
  logic [2:0]       candidate_slot;
  logic [1:0]       candidate_op;
  logic             candidate_half;
  logic [24:0]      candidate_line;
  logic             candidate_resources_ok;
  logic             grant;
  logic [2:0]       grant_entry;
  logic             grant_spare_valid;
  logic [2:0]       grant_spare;
  logic             grant_failed;
  logic [1:0]       grant_tag_retry;
  logic [1:0]       grant_reserved;
  logic [1:0]       grant_locked;
  logic [7:0]       entry_valid;
  logic [7:0][1:0]  entry_kind;
  logic [7:0][24:0] entry_line;
  logic [7:0]       entry_await_fill;
  logic [7:0]       entry_way;
  logic [7:0]       entry_retried;
  logic [7:0]       entry_flush;
  logic [7:0]       entry_read;
  logic [7:0]       slot_busy;
  logic             drop;
  logic [2:0]       drop_slot;
  logic             resolve_valid;
  logic [2:0]       resolve_action;
  logic             resolve_victim_valid;
  logic [24:0]      resolve_victim_line;
  logic             resolve_way;
  logic             resolve_free_slot;

  // Lookup
  logic             tag_port_free;
  logic             set_conflict;
  logic             candidate_reads;
  logic             candidate_updates;
  logic             claims_ok;
  logic [2:0]       response_need;
  logic             responses_held;
  logic             claim_read;
  logic             claim_update;
  logic [4:1]       port_busy;
  logic             sequencer_wants;

  // Compare stage
  logic             c_valid;
  logic [1:0]       c_kind;
  logic [2:0]       c_slot;
  logic [1:0]       c_op;
  logic             c_half;
  logic [24:0]      c_line;
  logic [2:0]       c_entry;
  logic             c_spare_valid;
  logic [2:0]       c_spare;
  logic             c_failed;
  logic [1:0]       c_tag_retry;
  logic [1:0]       c_reserved;
  logic [1:0]       c_locked;
  logic             c_lru;
  logic             c_clock;
  logic [63:0]      lru;
  logic [1:0]       raw_valid;
  logic [1:0]       raw_dirty [2];
  logic [18:0]      raw_tag [2];
  logic [1:0]       raw_hit;
  logic [1:0]       tag_error;
  logic [1:0]       tag_correctable;
  logic [21:0]      tag_corrected [2];
  logic             c_read;
  logic             c_read_go;
  logic             p_lost_first;
  logic [1:0]       way_empty;
  logic [1:0]       way_eligible;
  logic [1:0]       way_dirty;
  logic             victim_found;
  logic             victim_way;
  logic             dirty_found;
  logic             dirty_way;

  // Resolve stage
  logic             p_valid;
  logic [1:0]       p_kind;
  logic [2:0]       p_slot;
  logic [1:0]       p_op;
  logic             p_half;
  logic [24:0]      p_line;
  logic [2:0]       p_entry;
  logic             p_spare_valid;
  logic [2:0]       p_spare;
  logic             p_failed;
  logic [1:0]       p_tag_retry;
  logic             p_hit_any;
  logic             p_hit_way;
  logic [1:0]       p_error;
  logic [1:0]       p_correctable;
  logic [21:0]      p_corrected [2];
  logic [21:0]      p_raw [2];
  logic             p_victim_found;
  logic             p_victim_way;
  logic             p_dirty_found;
  logic             p_dirty_any;
  logic             p_dirty_way;
  logic             p_clock;
  logic             p_probe;
  logic             p_request;
  logic             p_any_error;
  logic             p_answer_failed;
  logic             p_retry;
  logic             p_hit;
  logic             p_miss;
  logic [21:0]      victim_entry;
  logic             victim_dirty;
  logic             p_miss_go;
  logic             p_port_lost;
  logic             p_serve;
  logic             p_miss_wait;
  logic             p_restart;
  logic             p_probe_take;
  logic [20:0]      dirty_entry;
  logic [1:0]       p_tag_write;
  logic [21:0]      p_tag_data [2];
  logic             p_tag_write_any;
  logic             p_read_answer;
  logic             p_update_answer;

  // Second row stages
  logic             q_valid;
  logic             q_read;
  logic             q_failed;
  logic             q_way;
  logic [7:0]       q_addr;
  logic [2:0]       q_slot;
  logic [1:0]       q_slice;
  logic [7:0]       q_tag;
  logic             s_valid;
  logic             s_way;
  logic [7:0]       s_addr;
  logic [2:0]       s_slot;

  // Request store ports
  logic [1:0]       answer_slice;
  logic [7:0]       answer_tag;
  logic [1:0]       late_slice;
  logic [1:0]       drop_slice;
  logic [15:0]      update_mask;
  logic [127:0]     update_row;

  // Data ways
  logic [1:0]       way_enable;
  logic [1:0]       way_write;
  logic [7:0]       way_addr;
  logic [7:0]       way_addr_held;
  logic             way_addr_clk;
  logic             way_access;
  logic             merge_write;
  logic             merge_last;
  logic [127:0]     way_write_data;
  logic [127:0]     way_read_data [2];
  logic             read_way;
  logic [127:0]     read_data;

  // Tag ways
  logic [1:0]       tag_enable;
  logic [1:0]       tag_write;
  logic [5:0]       tag_addr;
  logic [5:0]       tag_addr_held;
  logic             tag_addr_clk;
  logic [27:0]      tag_write_data [2];
  logic [27:0]      tag_read_data [2];

  // Fill sequencer
  logic [132:0]     fill_head;
  logic [132:0]     fill_queue_head;
  logic [132:0]     fill_in;
  logic             fill_in_valid;
  logic             fill_bypass;
  logic             port_protected;
  logic             fill_empty;
  logic [1:0]       fill_beat;
  logic             fill_error;
  logic             fill_wants;
  logic             fill_go;
  logic             fill_last;
  logic             fill_bad;
  logic             fill_found;
  logic [2:0]       fill_target;
  logic             fill_fail;
  logic             fill_retry;
  logic             install_pending;
  logic             install_go;
  logic [2:0]       install_entry;
  logic             install_way;
  logic [5:0]       install_set;
  logic [18:0]      install_tag;
  logic [21:0]      install_data;

  // Home messages
  logic [7:0]       fill_request_pending;
  logic [7:0]       wb_pending;
  logic [7:0][1:0]  victim_dirty_halves;
  logic [7:0][2:0]  victim_partner;
  logic [7:0]       victim_has_partner;
  logic [1:0]       home_credit [4];
  logic [7:0]       wb_ready;
  logic [7:0]       fill_request_ready;
  logic             home_wants;
  logic [7:0][1:0]  entry_home;
  logic             home_choice_valid;
  logic             home_choice_wb;
  logic [2:0]       home_choice_entry;
  logic             home_start;
  logic             home_start_wb;
  logic [2:0]       home_start_entry;
  logic [1:0]       home_start_dest;
  logic [1:0]       home_state;
  logic [2:0]       stream_entry;
  logic [2:0]       stream_issue;
  logic             stream_capture;
  logic [1:0]       stream_capture_row;
  logic             stream_go;
  logic             stream_done;
  logic             stream_answer;
  logic [7:0]       answer_pending;
  logic [7:0]       entry_answer_failed;
  logic [7:0]       entry_answer_half;
  logic [7:0][1:0]  entry_answer_slice;
  logic [7:0][7:0]  entry_answer_tag;
  logic             home_choice_answer;
  logic             home_start_answer;
  logic             answer_done;

  // Output
  logic             enqueue;
  logic             enqueue_class;
  flit_t            enqueue_flit;
  logic             release_slot;
  logic             output_empty;
  logic [2:0]       output_space;
  logic [2:0]       output_take;
  logic [1:0]       response_pending;
  logic             response_valid;
  logic             response_cancel;
  logic [1:0]       response_cancel_count;

  // Credits, initialization, flush, errors
  logic [2:0]       credit_pending [4];
  logic             free_now;
  logic             init_active;
  logic [5:0]       init_count;
  logic [1:0]       flush_state;
  logic [5:0]       flush_set;
  logic             probe_want;
  logic             probe_in_flight;
  logic             flush_victims;
  logic             tag_event;
  logic [2:0]       tag_event_type;
  logic [26:0]      tag_event_line;
  logic             error_way;

  // Register the crossbar inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      credit_in <= 4'd0;
    end else begin
      input_valid <= in_valid;
      credit_in <= in_credit;
    end
  end

  iecc_clock_gate u_input_gate (
    .clk      (clk),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .gated_clk(input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_class <= in_class;
    input_flit <= in_flit;
  end

  // Split requests into header and payload flits
  assign request_flit = input_valid && (input_class == CLASS_REQUEST);
  assign header_flit = request_flit && !update_active;
  assign header_is_update = (input_flit.op == OP_UPDATE);
  assign arrived_valid = request_flit && update_active && input_flit.last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_active <= 1'b0;
      update_second <= 1'b0;
    end else if (header_flit && header_is_update) begin
      update_active <= 1'b1;
      update_second <= 1'b0;
      update_slot <= new_slot;
    end else if (request_flit && update_active) begin
      update_active <= !input_flit.last;
      update_second <= 1'b1;
    end
  end

  iecc_request_store u_store (
    .clk         (clk),
    .scan_en     (scan_en),
    .header_write(header_flit),
    .header_slot (new_slot),
    .header_slice(input_flit.port),
    .header_tag  (header_is_update ? input_flit.payload[39:32] : input_flit.payload[7:0]),
    .header_mask (input_flit.payload[31:0]),
    .row_write   (request_flit && update_active),
    .row_slot    (update_slot),
    .row_index   (update_second),
    .row_data    (input_flit.payload),
    .answer_slot (p_slot),
    .answer_slice(answer_slice),
    .answer_tag  (answer_tag),
    .late_slot   (s_slot),
    .late_slice  (late_slice),
    .drop_slot   (drop_slot),
    .drop_slice  (drop_slice),
    .update_slot (s_valid ? s_slot : p_slot),
    .update_index(s_valid),
    .update_mask (update_mask),
    .update_row  (update_row)
  );

  // Match fills and writeback acknowledgements to their entries as they arrive
  assign data_flit = input_valid && (input_class == CLASS_DATA);
  assign fill_first = data_flit && (input_flit.op == OP_FILL) && (input_fill_beat == 2'd0);

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      fill_match[e] = input_match[e] && (entry_kind[e] == ENTRY_ACCESS) && entry_await_fill[e];
      ack_match[e] = input_match[e] && (entry_kind[e] == ENTRY_VICTIM);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_fill_beat <= 2'd0;
    end else if (data_flit && (input_flit.op == OP_FILL)) begin
      input_fill_beat <= input_fill_beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_first) begin
      input_fill_found <= |fill_match;
      input_fill_entry <= lowest_index(fill_match);
    end
  end

  assign wb_ack_valid = data_flit && (input_flit.op == OP_WB_ACK) && |ack_match;
  assign wb_ack_entry = lowest_index(ack_match);

  // Look up and grant in the cycle of the bank input register
  assign tag_port_free = !init_active && !p_tag_write_any && !install_pending;
  assign set_conflict = (c_valid && (c_line[5:0] == candidate_line[5:0]))
                        || (p_valid && (p_line[5:0] == candidate_line[5:0]));
  assign candidate_reads = (candidate_kind != KIND_PROBE) && (candidate_op == OP_READ[1:0]);
  assign candidate_updates = (candidate_kind != KIND_PROBE) && (candidate_op == OP_UPDATE[1:0]);
  assign responses_held = home_wants || (home_state != HOME_IDLE);
  assign claims_ok = !(candidate_reads || candidate_updates)
                     || (!sequencer_wants && !responses_held && !port_busy[2] && !port_busy[3]
                         && (!candidate_updates || !port_busy[4]));
  assign response_need = candidate_reads ? 3'd2 : (candidate_updates ? 3'd1 : 3'd0);
  assign candidate_resources_ok = tag_port_free && !set_conflict && claims_ok && (output_space >= response_need);

  iecc_lock_table u_lock_table (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .new_valid             (header_flit),
    .new_complete          (header_flit && !header_is_update),
    .new_op                (input_flit.op[1:0]),
    .new_half              (input_flit.field[25]),
    .new_line              (input_flit.field[24:0]),
    .new_slot              (new_slot),
    .new_match             (input_match),
    .arrived_valid         (arrived_valid),
    .arrived_slot          (update_slot),
    .probe_want            (probe_want),
    .probe_set             (flush_set),
    .candidate_valid       (candidate_valid),
    .candidate_kind        (candidate_kind),
    .candidate_slot        (candidate_slot),
    .candidate_op          (candidate_op),
    .candidate_half        (candidate_half),
    .candidate_line        (candidate_line),
    .candidate_resources_ok(candidate_resources_ok),
    .grant                 (grant),
    .grant_entry           (grant_entry),
    .grant_spare_valid     (grant_spare_valid),
    .grant_spare           (grant_spare),
    .grant_failed          (grant_failed),
    .grant_tag_retry       (grant_tag_retry),
    .grant_reserved        (grant_reserved),
    .grant_locked          (grant_locked),
    .resolve_valid         (resolve_valid),
    .resolve_action        (resolve_action),
    .resolve_slot          (p_slot),
    .resolve_entry_valid   (p_kind != KIND_PROBE),
    .resolve_entry         (p_entry),
    .resolve_spare_valid   (p_spare_valid),
    .resolve_spare         (p_spare),
    .resolve_victim_valid  (resolve_victim_valid),
    .resolve_victim_flush  (p_kind == KIND_PROBE),
    .resolve_victim_line   (resolve_victim_line),
    .resolve_way           (resolve_way),
    .resolve_failed        (p_failed),
    .resolve_free_slot     (resolve_free_slot),
    .resolve_corrected     (p_error & p_correctable & ~p_tag_retry),
    .resolve_touch         (p_op == OP_TOUCH[1:0]),
    .resolve_read          (p_op == OP_READ[1:0]),
    .free_valid            (s_valid),
    .free_slot             (s_slot),
    .install_valid         (install_go),
    .install_entry         (install_entry),
    .fail_valid            (fill_fail),
    .fail_entry            (fill_target),
    .retry_valid           (fill_retry),
    .retry_entry           (fill_target),
    .wb_ack_valid          (wb_ack_valid),
    .wb_ack_entry          (wb_ack_entry),
    .answer_valid          (answer_done),
    .answer_entry          (stream_entry),
    .answer_failed         (entry_answer_failed[stream_entry]),
    .entry_valid           (entry_valid),
    .entry_kind            (entry_kind),
    .entry_line            (entry_line),
    .entry_await_fill      (entry_await_fill),
    .entry_way             (entry_way),
    .entry_retried         (entry_retried),
    .entry_flush           (entry_flush),
    .entry_read            (entry_read),
    .slot_busy             (slot_busy),
    .drop                  (drop),
    .drop_slot             (drop_slot)
  );

  // Claim the data-way slots of a granted read or update
  assign claim_read = grant && candidate_reads;
  assign claim_update = grant && candidate_updates;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_busy <= 4'd0;
    end else begin
      port_busy[1] <= port_busy[2] || claim_read || claim_update;
      port_busy[2] <= port_busy[3] || claim_read || claim_update;
      port_busy[3] <= port_busy[4] || claim_update;
      port_busy[4] <= claim_update;
    end
  end

  // Compare stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= grant;
    end
  end

  iecc_clock_gate u_compare_gate (
    .clk      (clk),
    .enable   (grant),
    .scan_en  (scan_en),
    .gated_clk(c_clock)
  );

  always_ff @(posedge c_clock) begin
    c_kind <= candidate_kind;
    c_slot <= candidate_slot;
    c_op <= candidate_op;
    c_half <= candidate_half;
    c_line <= candidate_line;
    c_entry <= grant_entry;
    c_spare_valid <= grant_spare_valid;
    c_spare <= grant_spare;
    c_failed <= grant_failed && (candidate_kind != KIND_PROBE);
    c_tag_retry <= (candidate_kind != KIND_PROBE) ? grant_tag_retry : 2'b00;
    c_reserved <= grant_reserved;
    c_locked <= grant_locked;
    c_lru <= lru[candidate_line[5:0]];
  end

  // Compare the raw tag bits while the code is checked beside them
  for (genvar k = 0; k < 2; k++) begin : g_compare
    assign raw_valid[k] = tag_read_data[k][21];
    assign raw_dirty[k] = tag_read_data[k][20:19];
    assign raw_tag[k] = tag_read_data[k][18:0];
    assign raw_hit[k] = raw_valid[k] && (raw_tag[k] == c_line[24:6]) && !c_reserved[k];

    iecc_tag_secded_decode u_decode (
      .code_word  (tag_read_data[k]),
      .data       (tag_corrected[k]),
      .error      (tag_error[k]),
      .correctable(tag_correctable[k])
    );
  end

  assign c_read = c_valid && (c_kind != KIND_PROBE) && !c_failed
                  && ((c_op == OP_READ[1:0]) || (c_op == OP_UPDATE[1:0]));
  assign c_read_go = c_read && !fill_go;

  // Choose a victim, an empty way first and then the LRU way, never a reserved or locked one
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      way_empty[k] = !c_reserved[k] && !c_locked[k] && !raw_valid[k];
      way_eligible[k] = !c_reserved[k] && !c_locked[k];
      way_dirty[k] = !c_reserved[k] && raw_valid[k] && (raw_dirty[k] != 2'b00);
    end

    victim_found = 1'b1;
    if (way_empty[0]) begin
      victim_way = 1'b0;
    end else if (way_empty[1]) begin
      victim_way = 1'b1;
    end else if (way_eligible[c_lru]) begin
      victim_way = c_lru;
    end else begin
      victim_way = !c_lru;
      victim_found = way_eligible[!c_lru];
    end

    dirty_found = (way_dirty[0] && way_eligible[0]) || (way_dirty[1] && way_eligible[1]);
    dirty_way = !(way_dirty[0] && way_eligible[0]);
  end

  // Resolve stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= c_valid;
    end
  end

  iecc_clock_gate u_resolve_gate (
    .clk      (clk),
    .enable   (c_valid),
    .scan_en  (scan_en),
    .gated_clk(p_clock)
  );

  always_ff @(posedge p_clock) begin
    p_kind <= c_kind;
    p_slot <= c_slot;
    p_op <= c_op;
    p_half <= c_half;
    p_line <= c_line;
    p_entry <= c_entry;
    p_spare_valid <= c_spare_valid;
    p_spare <= c_spare;
    p_failed <= c_failed;
    p_lost_first <= c_read && fill_go;
    p_tag_retry <= c_tag_retry;
    p_hit_any <= |raw_hit;
    p_hit_way <= !raw_hit[0];
    p_error <= tag_error & ~c_reserved;
    p_correctable <= tag_correctable;
    p_corrected[0] <= tag_corrected[0];
    p_corrected[1] <= tag_corrected[1];
    p_raw[0] <= tag_read_data[0][21:0];
    p_raw[1] <= tag_read_data[1][21:0];
    p_victim_found <= victim_found;
    p_victim_way <= victim_way;
    p_dirty_found <= dirty_found;
    p_dirty_any <= |way_dirty;
    p_dirty_way <= dirty_way;
  end

  // Classify the access
  assign p_probe = p_valid && (p_kind == KIND_PROBE);
  assign p_request = p_valid && (p_kind != KIND_PROBE);
  assign p_any_error = |p_error;
  assign p_answer_failed = p_request && p_failed;
  assign p_retry = p_valid && !p_answer_failed && p_any_error;
  assign p_hit = p_request && !p_failed && !p_any_error && p_hit_any;
  assign p_miss = p_request && !p_failed && !p_any_error && !p_hit_any;

  // A hit whose row access went to a fill replays, keeping its entries
  assign p_port_lost = p_hit && ((p_op == OP_READ[1:0]) || (p_op == OP_UPDATE[1:0])) && (p_lost_first || fill_go);
  assign p_serve = p_hit && !p_port_lost;

  assign victim_entry = p_raw[p_victim_way];
  assign victim_dirty = victim_entry[21] && (victim_entry[20:19] != 2'b00);
  assign p_miss_go = p_miss && p_victim_found && (!victim_dirty || p_spare_valid);
  assign p_miss_wait = p_miss && !p_victim_found;
  assign p_restart = p_miss && p_victim_found && victim_dirty && !p_spare_valid;
  assign p_probe_take = p_probe && !p_any_error && p_dirty_found;
  assign dirty_entry = p_raw[p_dirty_way][20:0];

  // Report the outcome to the lock table
  always_comb begin
    resolve_valid = p_valid;
    resolve_action = RESOLVE_COMPLETE;
    if (p_probe) begin
      resolve_action = RESOLVE_PROBE;
    end else if (p_retry) begin
      resolve_action = RESOLVE_RETRY;
    end else if (p_port_lost) begin
      resolve_action = RESOLVE_HOLD;
    end else if (p_miss_go) begin
      resolve_action = RESOLVE_MISS;
    end else if (p_miss_wait) begin
      resolve_action = RESOLVE_WAIT;
    end else if (p_restart) begin
      resolve_action = RESOLVE_RESTART;
    end
  end

  assign resolve_victim_valid = (p_miss_go && victim_dirty) || p_probe_take;
  assign resolve_victim_line = p_probe ? {dirty_entry[18:0], p_line[5:0]} : {victim_entry[18:0], p_line[5:0]};
  assign resolve_way = p_probe ? p_dirty_way : (p_hit ? p_hit_way : p_victim_way);
  assign resolve_free_slot = !(p_serve && (p_op == OP_UPDATE[1:0]));

  // Write back corrected, dirtied, invalidated or cleaned tag entries
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      p_tag_write[k] = 1'b0;
      p_tag_data[k] = 22'd0;
      if (p_retry) begin
        p_tag_write[k] = p_error[k];
        p_tag_data[k] = (p_correctable[k] && !p_tag_retry[k]) ? p_corrected[k] : 22'd0;
      end else if (p_serve && (p_op == OP_UPDATE[1:0]) && (p_hit_way == 1'(k))) begin
        p_tag_write[k] = !p_raw[k][19 + p_half];
        p_tag_data[k] = p_raw[k] | (22'd1 << (19 + p_half));
      end else if (p_miss_go && (p_victim_way == 1'(k))) begin
        p_tag_write[k] = 1'b1;
      end else if (p_probe_take && (p_dirty_way == 1'(k))) begin
        p_tag_write[k] = 1'b1;
        p_tag_data[k] = {1'b1, 2'b00, p_raw[k][18:0]};
      end
    end
  end

  assign p_tag_write_any = |p_tag_write;

  // Keep one LRU bit per set, on a clock gated by its updates. The gate opens in reset too,
  // because the clear is synchronous.
  logic lru_clock;

  iecc_clock_gate u_lru_gate (
    .clk      (clk),
    .enable   (!rst_n || p_serve || p_miss_go),
    .scan_en  (scan_en),
    .gated_clk(lru_clock)
  );

  always_ff @(posedge lru_clock) begin
    if (!rst_n) begin
      lru <= 64'd0;
    end else if (p_serve) begin
      lru[p_line[5:0]] <= !p_hit_way;
    end else if (p_miss_go) begin
      lru[p_line[5:0]] <= !p_victim_way;
    end
  end

  // Follow the second row of a read answer or of an update
  assign p_read_answer = (p_serve || p_answer_failed) && (p_op == OP_READ[1:0]);
  assign p_update_answer = (p_serve || p_answer_failed) && (p_op == OP_UPDATE[1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
      s_valid <= 1'b0;
    end else begin
      q_valid <= p_read_answer || (p_serve && (p_op == OP_UPDATE[1:0]));
      s_valid <= q_valid && !q_read;
    end
  end

  always_ff @(posedge clk) begin
    q_read <= (p_op == OP_READ[1:0]);
    q_failed <= p_answer_failed;
    q_way <= p_hit_way;
    q_addr <= {p_line[5:0], p_half, 1'b1};
    q_slot <= p_slot;
    q_slice <= answer_slice;
    q_tag <= answer_tag;
    s_way <= q_way;
    s_addr <= q_addr;
    s_slot <= q_slot;
  end

  // Drive the data ways. The last two row accesses of an update come first, then fill rows, which
  // take the port from a hit's first row access or resolve-stage access. Only the hit way's enable
  // waits for the tag compare, which keeps that path to the tag access, a compare and the way select.
  // Between writes the write data stay on the source of the last write, and the address changes
  // only on a cycle that can access a way, so that idle macros see few input edges.
  always_comb begin
    logic       other_enable;
    logic       other_way;
    logic [7:0] other_addr;

    other_enable = 1'b1;
    other_way = 1'b0;
    other_addr = 8'd0;
    way_write = 2'b00;
    merge_write = 1'b0;
    way_write_data = merge_last ? merge_row(read_data, update_row, update_mask) : fill_head[127:0];
    if (s_valid) begin
      other_way = s_way;
      other_addr = s_addr;
      way_write[s_way] = 1'b1;
      merge_write = 1'b1;
      way_write_data = merge_row(read_data, update_row, update_mask);
    end else if (q_valid && !q_read) begin
      other_way = q_way;
      other_addr = q_addr;
    end else if (fill_go) begin
      other_enable = fill_found;
      other_way = entry_way[fill_target];
      other_addr = {entry_line[fill_target][5:0], fill_beat};
      way_write[other_way] = fill_found;
      way_write_data = fill_head[127:0];
    end else if (p_serve && ((p_op == OP_READ[1:0]) || (p_op == OP_UPDATE[1:0]))) begin
      other_way = p_hit_way;
      other_addr = {p_line[5:0], p_half, (p_op == OP_READ[1:0])};
      way_write[p_hit_way] = (p_op == OP_UPDATE[1:0]);
      merge_write = (p_op == OP_UPDATE[1:0]);
      way_write_data = merge_row(read_data, update_row, update_mask);
    end else begin
      other_enable = stream_go;
      other_way = entry_way[stream_entry];
      other_addr = {entry_line[stream_entry][5:0],
                    stream_answer ? {entry_answer_half[stream_entry], stream_issue[0]} : stream_issue[1:0]};
    end

    way_enable[0] = (c_read_go && raw_hit[0]) || (other_enable && !other_way);
    way_enable[1] = (c_read_go && raw_hit[1]) || (other_enable && other_way);
    way_access = c_read_go || other_enable;
    if (!way_access) begin
      way_addr = way_addr_held;
    end else if (c_read_go) begin
      way_addr = {c_line[5:0], c_half, 1'b0};
    end else begin
      way_addr = other_addr;
    end
  end

  // Hold the last address sent to the ways
  iecc_clock_gate u_way_addr_gate (
    .clk      (clk),
    .enable   (way_access),
    .scan_en  (scan_en),
    .gated_clk(way_addr_clk)
  );

  always_ff @(posedge way_addr_clk) begin
    way_addr_held <= way_addr;
  end

  // Note whether the last write merged an update row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_last <= 1'b0;
    end else if (|way_write) begin
      merge_last <= merge_write;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_way
    iecc_ram_256x128 u_way (
      .clk       (clk),
      .scan_en   (scan_en),
      .enable    (way_enable[k]),
      .write     (way_write[k]),
      .addr      (way_addr),
      .write_data(way_write_data),
      .read_data (way_read_data[k])
    );
  end

  // Note which way's read data appears next cycle
  always_ff @(posedge clk) begin
    read_way <= !way_enable[0];
  end

  assign read_data = way_read_data[read_way];

  // Write fill flits straight into their way, or queue them behind an update's last row accesses
  assign fill_in_valid = data_flit && (input_flit.op == OP_FILL);
  assign fill_in = {input_flit.field[25],
                    fill_first ? |fill_match : input_fill_found,
                    fill_first ? lowest_index(fill_match) : input_fill_entry,
                    input_flit.payload};
  assign fill_head = fill_empty ? fill_in : fill_queue_head;
  assign fill_bypass = fill_empty && fill_go;

  iecc_bank_fifo #(
    .WIDTH       (133),
    .POINTER_BITS(1)
  ) u_fill_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (fill_in_valid && !fill_bypass),
    .push_data(fill_in),
    .pop      (fill_go && !fill_empty),
    .head_data(fill_queue_head),
    .empty    (fill_empty)
  );

  // Write fill rows in free slots, then install, retry or give up the line
  assign fill_found = fill_head[131];
  assign fill_target = fill_head[130:128];
  assign fill_last = (fill_beat == 2'd3);
  assign port_protected = s_valid || (q_valid && !q_read);
  assign fill_wants = (!fill_empty || fill_in_valid) && !(fill_last && install_pending);
  assign fill_go = fill_wants && !port_protected && !(fill_last && fill_bad && tag_event);
  assign fill_bad = fill_error || fill_head[132];
  assign fill_fail = fill_go && fill_last && fill_found && fill_bad && entry_retried[fill_target];
  assign fill_retry = fill_go && fill_last && fill_found && fill_bad && !entry_retried[fill_target];
  assign sequencer_wants = !fill_empty || data_flit || (home_state != HOME_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_beat <= 2'd0;
      fill_error <= 1'b0;
    end else if (fill_go) begin
      fill_beat <= fill_beat + 2'd1;
      fill_error <= !fill_last && fill_bad;
    end
  end

  // Hold the tag install until the tag port is free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_pending <= 1'b0;
    end else if (fill_go && fill_last && fill_found && !fill_bad) begin
      install_pending <= 1'b1;
    end else if (install_go) begin
      install_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_go && fill_last) begin
      install_entry <= fill_target;
    end
  end

  assign install_way = entry_way[install_entry];
  assign install_set = entry_line[install_entry][5:0];
  assign install_tag = entry_line[install_entry][24:6];

  assign install_go = install_pending && !init_active && !p_tag_write_any;
  assign install_data = {1'b1, 2'b00, install_tag};

  // Keep the writeback and fill-request work of each entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_request_pending <= 8'd0;
      wb_pending <= 8'd0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (p_miss_go && !victim_dirty && (p_entry == 3'(e))) begin
          fill_request_pending[e] <= 1'b1;
        end
        if (stream_done && !stream_answer && victim_has_partner[stream_entry]
            && (victim_partner[stream_entry] == 3'(e))) begin
          fill_request_pending[e] <= 1'b1;
        end
        if (fill_retry && (fill_target == 3'(e))) begin
          fill_request_pending[e] <= 1'b1;
        end
        if (home_start && !home_start_wb && !home_start_answer && (home_start_entry == 3'(e))) begin
          fill_request_pending[e] <= 1'b0;
        end
        if (resolve_victim_valid && (p_spare == 3'(e))) begin
          wb_pending[e] <= 1'b1;
        end
        if (home_start && home_start_wb && (home_start_entry == 3'(e))) begin
          wb_pending[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (resolve_victim_valid && (p_spare == 3'(e))) begin
        victim_dirty_halves[e] <= p_probe ? dirty_entry[20:19] : victim_entry[20:19];
        victim_partner[e] <= p_entry;
        victim_has_partner[e] <= !p_probe;
      end
    end
  end

  // Note each entry's home slice as the entry is made
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (resolve_victim_valid && (p_spare == 3'(e))) begin
        entry_home[e] <= home_of({resolve_victim_line, bank_id});
      end
      if (p_miss_go && (p_entry == 3'(e))) begin
        entry_home[e] <= home_of({p_line, bank_id});
      end
    end
  end

  // Keep what the answer of a read that missed needs, so that its request slot is free at once
  for (genvar e = 0; e < 8; e++) begin : g_answer
    logic answer_clock;

    iecc_clock_gate u_answer_gate (
      .clk      (clk),
      .enable   (p_miss_go && (p_op == OP_READ[1:0]) && (p_entry == 3'(e))),
      .scan_en  (scan_en),
      .gated_clk(answer_clock)
    );

    always_ff @(posedge answer_clock) begin
      entry_answer_half[e] <= p_half;
      entry_answer_slice[e] <= answer_slice;
      entry_answer_tag[e] <= answer_tag;
    end
  end

  // Answer such a read once its line is installed, or with status uncorrectable once its fill fails
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_pending <= 8'd0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (install_go && entry_read[install_entry] && (install_entry == 3'(e))) begin
          answer_pending[e] <= 1'b1;
        end
        if (fill_fail && entry_read[fill_target] && (fill_target == 3'(e))) begin
          answer_pending[e] <= 1'b1;
        end
        if (home_start && home_start_answer && (home_start_entry == 3'(e))) begin
          answer_pending[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (install_go && (install_entry == 3'(e))) begin
        entry_answer_failed[e] <= 1'b0;
      end
      if (fill_fail && (fill_target == 3'(e))) begin
        entry_answer_failed[e] <= 1'b1;
      end
    end
  end

  // Choose the next late answer or home message a cycle ahead. Answers go first, then writebacks, and
  // a home message only with a credit for its slice.
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      wb_ready[e] = wb_pending[e] && (home_credit[entry_home[e]] != 2'd0);
      fill_request_ready[e] = fill_request_pending[e] && (home_credit[entry_home[e]] != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      home_choice_valid <= 1'b0;
    end else begin
      home_choice_valid <= (home_state == HOME_IDLE) && !home_start
                           && (|answer_pending || |wb_ready || |fill_request_ready);
    end
  end

  always_ff @(posedge clk) begin
    home_choice_answer <= |answer_pending;
    home_choice_wb <= !(|answer_pending) && |wb_ready;
    home_choice_entry <= (|answer_pending) ? lowest_index(answer_pending)
                         : (|wb_ready) ? lowest_index(wb_ready) : lowest_index(fill_request_ready);
  end

  assign home_wants = home_choice_valid;
  assign home_start_answer = home_choice_answer;
  assign home_start_wb = home_choice_wb;
  assign home_start_entry = home_choice_entry;
  assign home_start_dest = entry_home[home_choice_entry];

  // Start a home message once no answer is on its way to the output queue
  assign home_start = home_wants && (home_state == HOME_IDLE) && (response_pending == 2'd0) && (output_space != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        home_credit[s] <= 2'd0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        home_credit[s] <= home_credit[s] + {1'b0, credit_in[s]}
                          - {1'b0, home_start && !home_start_answer && (home_start_dest == 2'(s))};
      end
    end
  end

  // Stream the four rows of a writeback, or the two rows of a late answer, straight from the data way
  assign stream_go = (home_state == HOME_STREAM) && !stream_issue[2] && !(stream_answer && stream_issue[1])
                     && !fill_wants && !port_busy[1] && (output_space != 3'd0);
  assign stream_done = stream_capture && (stream_capture_row == (stream_answer ? 2'd1 : 2'd3));
  assign answer_done = stream_done && stream_answer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      home_state <= HOME_IDLE;
      stream_capture <= 1'b0;
    end else begin
      stream_capture <= stream_go;
      if (home_start && (home_start_wb || home_start_answer)) begin
        home_state <= HOME_STREAM;
      end else if (stream_done) begin
        home_state <= HOME_IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (home_start) begin
      stream_entry <= home_start_entry;
      stream_answer <= home_start_answer;
      stream_issue <= 3'd0;
    end else if (stream_go) begin
      stream_issue <= stream_issue + 3'd1;
    end
    stream_capture_row <= stream_issue[1:0];
  end

  // Feed the output queue with answers, home message headers and writeback rows
  assign response_valid = (q_valid && q_read) || p_read_answer || p_update_answer;

  always_comb begin
    enqueue = 1'b1;
    enqueue_class = CLASS_RESPONSE;
    enqueue_flit.op = OP_READ_DATA;
    enqueue_flit.port = answer_slice;
    enqueue_flit.last = 1'b0;
    enqueue_flit.field = {16'd0, STATUS_CLEAN, answer_tag};
    enqueue_flit.payload = p_answer_failed ? 128'd0 : read_data;
    if (q_valid && q_read) begin
      enqueue_flit.port = q_slice;
      enqueue_flit.last = 1'b1;
      enqueue_flit.field = {16'd0, q_failed ? STATUS_UNCORRECTABLE : STATUS_CLEAN, q_tag};
      enqueue_flit.payload = q_failed ? 128'd0 : read_data;
    end else if (p_read_answer) begin
      enqueue_flit.field = {16'd0, p_answer_failed ? STATUS_UNCORRECTABLE : STATUS_CLEAN, answer_tag};
    end else if (p_update_answer) begin
      enqueue_flit.op = OP_UPDATE_ACK;
      enqueue_flit.last = 1'b1;
      enqueue_flit.field = {16'd0, p_answer_failed ? STATUS_ERROR : STATUS_CLEAN, answer_tag};
      enqueue_flit.payload = 128'd0;
    end else if (home_start && !home_start_answer) begin
      enqueue_class = CLASS_HOME;
      enqueue_flit.op = home_start_wb ? OP_WB_DATA : OP_FILL_REQ;
      enqueue_flit.port = home_start_dest;
      enqueue_flit.last = !home_start_wb;
      enqueue_flit.field = {1'b0, entry_line[home_start_entry]};
      enqueue_flit.payload = {126'd0, home_start_wb ? victim_dirty_halves[home_start_entry] : 2'b00};
    end else if (stream_capture && stream_answer) begin
      enqueue_flit.port = entry_answer_slice[stream_entry];
      enqueue_flit.last = stream_done;
      enqueue_flit.field = {16'd0, entry_answer_failed[stream_entry] ? STATUS_UNCORRECTABLE : STATUS_CLEAN,
                            entry_answer_tag[stream_entry]};
      enqueue_flit.payload = entry_answer_failed[stream_entry] ? 128'd0 : read_data;
    end else if (stream_capture) begin
      enqueue_class = CLASS_HOME;
      enqueue_flit.op = OP_WB_DATA;
      enqueue_flit.port = entry_home[stream_entry];
      enqueue_flit.last = stream_done;
      enqueue_flit.field = {1'b0, entry_line[stream_entry]};
      enqueue_flit.payload = read_data;
    end else begin
      enqueue = 1'b0;
    end
  end

  // Check that one source feeds the output queue at a time
  one_enqueue: assert property (@(posedge clk) disable iff (!rst_n)
                                !(response_valid && (home_start || stream_capture)) && !(home_start && stream_capture));

  // Count free output slots, taken by grants and streamed rows and returned by the output register
  assign response_cancel = p_request && !(p_serve || p_answer_failed);
  assign response_cancel_count = !response_cancel ? 2'd0
                                 : (p_op == OP_READ[1:0]) ? 2'd2
                                 : (p_op == OP_UPDATE[1:0]) ? 2'd1 : 2'd0;
  assign output_take = (grant ? response_need : 3'd0) + {2'd0, home_start && !home_start_answer}
                       + {2'd0, stream_go};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_space <= 3'd2;
      response_pending <= 2'd0;
    end else begin
      output_space <= output_space - output_take + {1'b0, response_cancel_count} + {2'd0, release_slot};
      response_pending <= response_pending + (grant ? response_need[1:0] : 2'd0) - response_cancel_count
                          - {1'b0, response_valid};
    end
  end

  iecc_bank_output u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enqueue      (enqueue),
    .enqueue_class(enqueue_class),
    .enqueue_flit (enqueue_flit),
    .release_slot (release_slot),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_class    (out_class),
    .out_flit     (out_flit),
    .empty        (output_empty)
  );

  // Return request credits as slots are freed, after the initial ones. A touch or a read frees its
  // slot once it misses, and a touch behind an access a cycle after it parks.
  assign free_now = resolve_valid && (p_kind != KIND_PROBE)
                    && (((resolve_action == RESOLVE_COMPLETE) && resolve_free_slot)
                        || ((resolve_action == RESOLVE_MISS) && (p_op != OP_UPDATE[1:0])));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        credit_pending[s] <= 3'd0;
      end
      out_credit <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        out_credit[s] <= (credit_pending[s] != 3'd0);
        if (init_active && (init_count == 6'd63)) begin
          credit_pending[s] <= REQ_CREDITS[2:0];
        end else begin
          credit_pending[s] <= credit_pending[s] - {2'd0, credit_pending[s] != 3'd0}
                               + {2'd0, free_now && (answer_slice == 2'(s))}
                               + {2'd0, s_valid && (late_slice == 2'(s))}
                               + {2'd0, drop && (drop_slice == 2'(s))};
        end
      end
    end
  end

  // Share the tag SRAMs among initialization, resolve writes, installs and lookups
  always_comb begin
    if (init_active) begin
      tag_enable = 2'b11;
      tag_write = 2'b11;
      tag_addr = init_count;
      tag_write_data[0] = 28'd0;
      tag_write_data[1] = 28'd0;
    end else if (p_tag_write_any) begin
      tag_enable = p_tag_write;
      tag_write = p_tag_write;
      tag_addr = p_line[5:0];
      tag_write_data[0] = tag_code_word(p_tag_data[0]);
      tag_write_data[1] = tag_code_word(p_tag_data[1]);
    end else if (install_pending) begin
      tag_enable = {install_way, !install_way};
      tag_write = {install_way, !install_way};
      tag_addr = install_set;
      tag_write_data[0] = tag_code_word(install_data);
      tag_write_data[1] = tag_code_word(install_data);
    end else begin
      tag_enable = {2{candidate_valid}};
      tag_write = 2'b00;
      tag_addr = candidate_valid ? candidate_line[5:0] : tag_addr_held;
      tag_write_data[0] = 28'd0;
      tag_write_data[1] = 28'd0;
    end
  end

  // Hold the last address sent to the tags
  iecc_clock_gate u_tag_addr_gate (
    .clk      (clk),
    .enable   (|tag_enable),
    .scan_en  (scan_en),
    .gated_clk(tag_addr_clk)
  );

  always_ff @(posedge tag_addr_clk) begin
    tag_addr_held <= tag_addr;
  end

  for (genvar k = 0; k < 2; k++) begin : g_tag
    iecc_ram_64x28 u_tag (
      .clk       (clk),
      .scan_en   (scan_en),
      .enable    (tag_enable[k]),
      .write     (tag_write[k]),
      .addr      (tag_addr),
      .write_data(tag_write_data[k]),
      .read_data (tag_read_data[k])
    );
  end

  // Clear every tag entry after reset, before the first credits. An all-zero word is an invalid
  // entry with a correct code.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_count <= 6'd0;
    end else if (init_active) begin
      init_count <= init_count + 6'd1;
      init_active <= (init_count != 6'd63);
    end
  end

  // Probe every set on a flush, write back each dirty line and wait for the acknowledgements
  assign probe_want = (flush_state == FLUSH_WALK) && !probe_in_flight;
  assign flush_victims = |(entry_valid & entry_flush);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      probe_in_flight <= 1'b0;
      flush_set <= 6'd0;
    end else begin
      if (grant && (candidate_kind == KIND_PROBE)) begin
        probe_in_flight <= 1'b1;
      end else if (p_probe) begin
        probe_in_flight <= 1'b0;
      end

      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_req && !init_active) begin
            flush_state <= FLUSH_WALK;
            flush_set <= 6'd0;
          end
        end
        FLUSH_WALK: begin
          if (p_probe && !p_any_error && !p_dirty_any) begin
            flush_set <= flush_set + 6'd1;
            if (flush_set == 6'd63) begin
              flush_state <= FLUSH_DRAIN;
            end
          end
        end
        FLUSH_DRAIN: begin
          if (!flush_victims) begin
            flush_state <= FLUSH_DONE;
          end
        end
        default: begin
          if (!flush_req) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  assign flush_complete = (flush_state == FLUSH_DONE);

  // Report one error event a cycle. A failing fill holds its last row for a cycle behind a tag event.
  // A corrected entry is logged with its own line. An uncorrectable tag cannot be trusted, so the
  // check line of the access that read the entry is logged instead.
  assign error_way = !p_error[0];
  assign tag_event = p_retry;
  assign tag_event_type = |(p_error & (~p_correctable | p_tag_retry)) ? ERR_TAG_FATAL : ERR_TAG_CORRECTED;
  assign tag_event_line = (tag_event_type == ERR_TAG_FATAL) ? {p_line, bank_id}
                                                             : {p_corrected[error_way][18:0], p_line[5:0], bank_id};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= tag_event || fill_fail;
    end
  end

  // Record the event on a gated clock
  logic err_clock;

  iecc_clock_gate u_err_gate (
    .clk      (clk),
    .enable   (tag_event || fill_fail),
    .scan_en  (scan_en),
    .gated_clk(err_clock)
  );

  always_ff @(posedge err_clock) begin
    if (tag_event) begin
      err_type <= tag_event_type;
      err_line <= tag_event_line;
    end else if (fill_fail) begin
      err_type <= ERR_FILL_FAILED;
      err_line <= {entry_line[fill_target], bank_id};
    end
  end

  // Report idle when nothing is held, queued or in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !in_valid && !input_valid && !(|slot_busy) && !(|entry_valid) && fill_empty
              && !c_valid && !p_valid && !q_valid && !s_valid && output_empty
              && (home_state == HOME_IDLE) && !(|fill_request_pending) && !(|wb_pending) && !(|answer_pending)
              && !install_pending
              && (credit_pending[0] == 3'd0) && (credit_pending[1] == 3'd0)
              && (credit_pending[2] == 3'd0) && (credit_pending[3] == 3'd0)
              && !init_active && (flush_state == FLUSH_IDLE)
              && (fill_beat == 2'd0) && (input_fill_beat == 2'd0);
    end
  end

endmodule
