// Request intake

module iecc_intake
  import iecc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   slice_id,

  // NoC reads
  input  logic         noc_rd_valid,
  output logic         noc_rd_ready,
  input  logic [35:6]  noc_rd_addr,
  input  logic [7:0]   noc_rd_id,
  input  logic         noc_rd_config,

  // NoC writes
  input  logic         noc_wr_valid,
  output logic         noc_wr_ready,
  input  logic [35:6]  noc_wr_addr,
  input  logic [7:0]   noc_wr_id,
  input  logic         noc_wr_config,
  input  logic [127:0] noc_wr_data,
  input  logic [1:0]   noc_wr_mask,
  input  logic         noc_wr_last,

  // Map registers
  input  logic         map_hash_enable,
  input  logic [29:0]  map_prot_base,
  input  logic [29:0]  map_prot_limit,
  input  logic         map_hold,

  // Room left in the read and write paths
  input  logic [5:0]   read_room,
  input  logic [4:0]   write_room,

  // Reads to the read path
  output logic         read_valid,
  input  logic         read_ready,
  output logic [1:0]   read_kind,
  output logic [29:0]  read_line,
  output logic [7:0]   read_id,

  // Write beats to the write path
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [1:0]   beat_kind,
  output logic         beat_first,
  output logic         beat_last,
  output logic [1:0]   beat_index,
  output logic [29:0]  beat_line,
  output logic [7:0]   beat_id,
  output logic [127:0] beat_data,
  output logic [1:0]   beat_mask,
  output logic [15:0]  beat_check,

  // Configuration write order
  input  logic         config_write_go,
  output logic         config_write_done,
  output logic [1:0]   config_write_status,

  // Configuration read answer
  output logic         config_read_valid,
  output logic [63:0]  config_read_data,
  output logic [1:0]   config_read_status,
  input  logic         config_read_taken,

  // Configuration unit
  output logic         cfg_req_valid,
  input  logic         cfg_req_ready,
  output logic         cfg_req_write,
  output logic [7:0]   cfg_req_index,
  output logic [63:0]  cfg_req_data,
  input  logic         cfg_rsp_valid,
  input  logic [63:0]  cfg_rsp_data,
  input  logic [1:0]   cfg_rsp_status,

  // Error events
  input  logic         line_event_valid,
  input  logic [2:0]   line_event_type,
  input  logic [29:0]  line_event_line,
  output logic         err_valid,
  output logic [2:0]   err_type,
  output logic [35:6]  err_addr,

  output logic         idle
);

  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_REJECT = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  // Classify a request under the current map
  function automatic logic [1:0] kind_of(input logic [29:0] line, input logic config_packet,
                                         input logic [1:0] channel, input logic hash_enable,
                                         input logic [29:0] base, input logic [29:0] limit);
    logic [1:0] kind;
    if (config_packet) kind = channel == 2'd0 ? KIND_CONFIG : KIND_REJECT;
    else if (channel_of(line, hash_enable) != channel) kind = KIND_REJECT;
    else if (line < base || line >= limit) kind = KIND_REJECT;
    else kind = KIND_NORMAL;
    return kind;
  endfunction

  // Acceptance order across the two ports. Every request carries the count of
  // requests of the other port that it must not overtake, and waits after its
  // queue until they have entered their paths. A read accepted in the same
  // cycle as the first beat of a write is the older.
  logic       read_push;
  logic       write_push;
  logic       port_in_line;
  logic       write_line_push;
  logic       read_take;
  logic       write_line_take;
  logic [2:0] reads_accepted;
  logic [2:0] reads_taken;
  logic [2:0] lines_accepted;
  logic [2:0] lines_taken;

  assign read_push = noc_rd_valid && noc_rd_ready;
  assign write_push = noc_wr_valid && noc_wr_ready;
  assign write_line_push = write_push && !port_in_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_accepted <= 3'd0;
      reads_taken <= 3'd0;
      lines_accepted <= 3'd0;
      lines_taken <= 3'd0;
    end else begin
      reads_accepted <= reads_accepted + 3'(read_push);
      reads_taken <= reads_taken + 3'(read_take);
      lines_accepted <= lines_accepted + 3'(write_line_push);
      lines_taken <= lines_taken + 3'(write_line_take);
    end
  end

  // Hold the map used for classification while a request accepted under the
  // previous map is still unclassified, and accept nothing until it is current.
  // Requests queued behind a configuration packet that waits for a map write
  // are classified only after that write, under the map they were accepted with.
  logic        class_load;
  logic        class_differs;
  logic        class_hash;
  logic [29:0] class_base;
  logic [29:0] class_limit;
  logic        class_stale;

  iecc_gated_register #(.WIDTH(61)) u_class_map (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (class_load),
    .data_in ({map_hash_enable, map_prot_base, map_prot_limit}),
    .data_out({class_hash, class_base, class_limit})
  );

  assign class_differs = {class_hash, class_base, class_limit} != {map_hash_enable, map_prot_base, map_prot_limit};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_stale <= 1'b0;
    end else begin
      class_stale <= class_differs && !class_load;
    end
  end

  // Read port queue
  logic        read_pop;
  logic [41:0] read_head;
  logic [1:0]  read_count;

  iecc_fifo #(.WIDTH(42), .POINTER_BITS(1)) u_read_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (read_push),
    .push_data({lines_accepted, noc_rd_config, noc_rd_id, noc_rd_addr}),
    .pop      (read_pop),
    .head_data(read_head),
    .count    (read_count)
  );

  // Mapped read register
  logic       map_valid;
  logic       map_valid_next;
  logic [2:0] read_mark;
  logic       read_in_order;
  logic       read_event_free;
  logic       config_read_go;
  logic       config_write_waits;

  assign read_take = read_valid && read_ready;
  assign read_pop = read_count != 2'd0 && (!map_valid || read_take);
  assign map_valid_next = read_pop || (map_valid && !read_take);

  // Accept a read only with room behind it for every read already inside, so
  // that a normal read never waits for room after acceptance. Both outcomes of
  // the port's own handshake are prepared ahead of it.
  logic [1:0] read_count_kept;
  logic       read_ready_if_push;
  logic       read_ready_if_idle;

  assign read_count_kept = read_count - 2'(read_pop);
  assign read_ready_if_push = read_count_kept != 2'd1 &&
                              read_room > 6'(read_count_kept) + 6'(map_valid_next) + 6'd1;
  assign read_ready_if_idle = read_count_kept != 2'd2 &&
                              read_room > 6'(read_count_kept) + 6'(map_valid_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_rd_ready <= 1'b0;
    end else begin
      noc_rd_ready <= !map_hold && !class_stale && (read_push ? read_ready_if_push : read_ready_if_idle);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
    end else if (read_pop) begin
      map_valid <= 1'b1;
    end else if (read_take) begin
      map_valid <= 1'b0;
    end
  end

  iecc_gated_register #(.WIDTH(43)) u_map (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (read_pop),
    .data_in ({read_head[41:39], kind_of(read_head[29:0], read_head[38], slice_id, class_hash, class_base,
                                         class_limit), read_head[29:0], read_head[37:30]}),
    .data_out({read_mark, read_kind, read_line, read_id})
  );

  // Wait for every older write line to enter the write path. The flag is
  // registered to keep the compare off the path to the port's ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_in_order <= 1'b0;
    end else begin
      read_in_order <= (read_pop ? read_head[41:39] : read_mark) == lines_taken + 3'(write_line_take);
    end
  end

  always_comb begin
    case (read_kind)
      KIND_NORMAL: read_valid = map_valid && read_in_order && !config_write_waits;
      KIND_REJECT: read_valid = map_valid && read_in_order && read_event_free && !config_write_waits;
      default: read_valid = map_valid && read_in_order && config_read_go;
    endcase
  end

  // Write port queue, each beat marked with the reads accepted up to its cycle
  logic         write_pop;
  logic [172:0] write_head;
  logic [1:0]   write_count;
  logic [2:0]   write_mark;
  logic         port_in_line_next;

  assign write_mark = read_push ? reads_accepted + 3'd1 : reads_accepted;

  iecc_fifo #(.WIDTH(173), .POINTER_BITS(1)) u_write_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (write_push),
    .push_data({write_mark, noc_wr_last, noc_wr_mask, noc_wr_data, noc_wr_config, noc_wr_id, noc_wr_addr}),
    .pop      (write_pop),
    .head_data(write_head),
    .count    (write_count)
  );

  // The map hold stops new lines only, so that a line already begun can
  // finish. A new line also needs room for every line accepted here that the
  // write path has not yet taken. A line that it has taken is already counted
  // in its room, and counting it again here would leave one buffer entry unused.
  // Both compares are made ahead of the port's valid, which then only selects
  // one, because the count through the port's handshake missed the clock.
  logic [1:0] write_count_kept;
  logic [2:0] lines_inside_held;
  logic [2:0] lines_inside_pushed;
  logic       room_held;
  logic       room_pushed;
  logic       write_line_allowed;

  assign write_count_kept = write_count - 2'(write_pop);
  assign port_in_line_next = write_push ? !noc_wr_last : port_in_line;
  assign lines_inside_held = lines_accepted - lines_taken - 3'(write_line_take);
  assign lines_inside_pushed = lines_inside_held + 3'd1;
  assign room_held = write_room > 5'(lines_inside_held);
  assign room_pushed = write_room > 5'(lines_inside_pushed);
  assign write_line_allowed = !map_hold && !class_stale && (write_line_push ? room_pushed : room_held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_wr_ready <= 1'b0;
      port_in_line <= 1'b0;
    end else begin
      if (write_push) begin
        noc_wr_ready <= write_count_kept != 2'd1 && (!noc_wr_last || write_line_allowed);
      end else begin
        noc_wr_ready <= write_count_kept != 2'd2 && (port_in_line || write_line_allowed);
      end
      port_in_line <= port_in_line_next;
    end
  end

  // Map the first beat and encode every beat
  logic [2:0]   head_mark;
  logic         head_last;
  logic [1:0]   head_mask;
  logic [127:0] head_data;
  logic         head_config;
  logic [7:0]   head_id;
  logic [29:0]  head_line;
  logic [1:0]   line_beat;
  logic         head_first;
  logic [1:0]   head_kind;
  logic [1:0]   line_kind;
  logic [29:0]  line_address;
  logic [7:0]   line_id;
  logic         head_drop;
  logic         stage_valid;
  logic [2:0]   beat_mark;
  logic         beat_take;
  logic         stage_free;
  logic         write_event_free;
  logic         config_write_busy;

  assign {head_mark, head_last, head_mask, head_data, head_config, head_id, head_line} = write_head;
  assign head_first = line_beat == 2'd0;
  assign head_kind = head_first ? kind_of(head_line, head_config, slice_id, class_hash, class_base, class_limit)
                                : line_kind;

  // Only the first beat of a rejected or configuration write goes on
  assign head_drop = !head_first && line_kind != KIND_NORMAL;
  assign stage_free = !stage_valid || beat_take;
  assign write_pop = write_count != 2'd0 && (head_drop || stage_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_beat <= 2'd0;
    end else if (write_pop) begin
      line_beat <= head_last ? 2'd0 : line_beat + 2'd1;
    end
  end

  iecc_gated_register #(.WIDTH(40)) u_line (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (write_pop && head_first),
    .data_in ({head_kind, head_line, head_id}),
    .data_out({line_kind, line_address, line_id})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (write_pop && !head_drop) begin
      stage_valid <= 1'b1;
    end else if (beat_take) begin
      stage_valid <= 1'b0;
    end
  end

  iecc_gated_register #(.WIDTH(193)) u_stage (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (write_pop && !head_drop),
    .data_in ({head_mark, head_kind, head_first, head_last, line_beat, head_first ? head_line : line_address,
               head_first ? head_id : line_id, head_data, head_mask,
               secded64_encode(head_data[127:64]), secded64_encode(head_data[63:0])}),
    .data_out({beat_mark, beat_kind, beat_first, beat_last, beat_index, beat_line, beat_id, beat_data,
               beat_mask, beat_check})
  );

  // A first beat waits for every older read to enter the read path, or to enter it in this cycle
  logic [2:0] reads_ahead;
  logic       beat_in_order;

  assign reads_ahead = beat_mark - reads_taken;
  assign beat_in_order = !beat_first || reads_ahead == 3'd0 || (reads_ahead == 3'd1 && read_take);

  // A second configuration write waits until the first has been answered, and any other new line until the
  // configuration unit has taken the first
  always_comb begin
    beat_valid = stage_valid && beat_in_order;
    if (beat_first && beat_kind == KIND_REJECT && !write_event_free) beat_valid = 1'b0;
    if (beat_first && beat_kind == KIND_CONFIG && config_write_busy) beat_valid = 1'b0;
    if (beat_first && config_write_waits) beat_valid = 1'b0;
  end

  assign beat_take = beat_valid && beat_ready;
  assign write_line_take = beat_take && beat_first;

  // Configuration requests, one outstanding at a time
  typedef enum logic [1:0] {
    CONFIG_FREE,
    CONFIG_REQUEST,
    CONFIG_ANSWER
  } config_state_t;

  config_state_t config_state;
  logic          config_for_write;
  logic          config_write_enable;
  logic [7:0]    config_write_index;
  logic [63:0]   config_write_value;
  logic          config_write_send;
  logic          config_write_skip;
  logic          config_read_reserved;
  logic          config_read_send;
  logic          config_answer;

  assign config_write_send = config_write_busy && config_write_go && config_write_enable &&
                             config_state == CONFIG_FREE && !config_for_write;
  assign config_write_skip = config_write_busy && config_write_go && !config_write_enable &&
                             !config_for_write;

  // A configuration read also waits for a write that still waits for older data writes to leave the write
  // buffer, because it would otherwise reach the configuration unit first and return the old value.
  assign config_read_go = config_state == CONFIG_FREE && !config_read_reserved && !config_write_busy;
  assign config_read_send = read_take && read_kind == KIND_CONFIG;

  // Every later request of channel 0 waits until the configuration unit has taken an accepted configuration
  // write, which it executes in the next cycle. Their error events, three cycles or more after they enter
  // their paths, then reach the unit after a write that clears the error registers, and requests accepted
  // before a map write's hold still complete under the old map.
  assign config_write_waits = config_write_busy && !(config_for_write && config_state == CONFIG_ANSWER);
  assign config_answer = config_state == CONFIG_ANSWER && cfg_rsp_valid;

  // Hold the configuration write until every older write has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_write_busy <= 1'b0;
      config_for_write <= 1'b0;
    end else begin
      if (beat_take && beat_first && beat_kind == KIND_CONFIG) config_write_busy <= 1'b1;
      if (config_write_send) config_for_write <= 1'b1;
      if (config_write_done) begin
        config_write_busy <= 1'b0;
        config_for_write <= 1'b0;
      end
    end
  end

  iecc_gated_register #(.WIDTH(73)) u_config_write (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (beat_take && beat_first && beat_kind == KIND_CONFIG),
    .data_in ({beat_mask[0], beat_line[7:0], beat_data[63:0]}),
    .data_out({config_write_enable, config_write_index, config_write_value})
  );

  // A write whose first word is masked has no effect and is acknowledged at once
  assign config_write_done = config_write_skip || (config_answer && config_for_write);
  assign config_write_status = config_write_skip ? STATUS_CLEAN : cfg_rsp_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_state <= CONFIG_FREE;
      cfg_req_valid <= 1'b0;
    end else begin
      case (config_state)
        CONFIG_FREE: begin
          if (config_write_send || config_read_send) begin
            config_state <= CONFIG_REQUEST;
            cfg_req_valid <= 1'b1;
          end
        end
        CONFIG_REQUEST: begin
          if (cfg_req_ready) begin
            config_state <= CONFIG_ANSWER;
            cfg_req_valid <= 1'b0;
          end
        end
        default: begin
          if (cfg_rsp_valid) config_state <= CONFIG_FREE;
        end
      endcase
    end
  end

  iecc_gated_register #(.WIDTH(73)) u_request (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (config_write_send || config_read_send),
    .data_in (config_write_send ? {1'b1, config_write_index, config_write_value}
                                : {1'b0, read_line[7:0], 64'd0}),
    .data_out({cfg_req_write, cfg_req_index, cfg_req_data})
  );

  // Keep a read answer until its response has gone out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_read_reserved <= 1'b0;
      config_read_valid <= 1'b0;
    end else begin
      if (config_read_send) config_read_reserved <= 1'b1;
      if (config_answer && !config_for_write) config_read_valid <= 1'b1;
      if (config_read_taken) begin
        config_read_reserved <= 1'b0;
        config_read_valid <= 1'b0;
      end
    end
  end

  iecc_gated_register #(.WIDTH(66)) u_answer (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (config_answer && !config_for_write),
    .data_in ({cfg_rsp_data, cfg_rsp_status}),
    .data_out({config_read_data, config_read_status})
  );

  // Rejections wait for a free event register
  logic        read_event_pending;
  logic        write_event_pending;
  logic [29:0] read_event_line;
  logic [29:0] write_event_line;

  assign read_event_free = !read_event_pending;
  assign write_event_free = !write_event_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_event_pending <= 1'b0;
      write_event_pending <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      err_valid <= line_event_valid || read_event_pending || write_event_pending;
      if (read_take && read_kind == KIND_REJECT) begin
        read_event_pending <= 1'b1;
      end else if (!line_event_valid) begin
        read_event_pending <= 1'b0;
      end
      if (beat_take && beat_first && beat_kind == KIND_REJECT) begin
        write_event_pending <= 1'b1;
      end else if (!line_event_valid && !read_event_pending) begin
        write_event_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_take && read_kind == KIND_REJECT) read_event_line <= read_line;
    if (beat_take && beat_first && beat_kind == KIND_REJECT) write_event_line <= beat_line;
  end

  // One event a cycle, line results first
  always_ff @(posedge clk) begin
    if (line_event_valid) begin
      err_type <= line_event_type;
      err_addr <= line_event_line;
    end else if (read_event_pending) begin
      err_type <= ERR_REJECTED;
      err_addr <= read_event_line;
    end else if (write_event_pending) begin
      err_type <= ERR_REJECTED;
      err_addr <= write_event_line;
    end
  end

  // Leave out the requests that wait for a configuration write in progress,
  // directly or behind it, because they cannot move until it is answered.
  // The oldest request of the other port is among them when it waits for the
  // configuration packet, and every request behind it then waits as well.
  logic       read_config_held;
  logic       write_config_held;
  logic [2:0] read_oldest_mark;
  logic       write_oldest_first;
  logic [2:0] write_oldest_mark;
  logic       read_excluded;
  logic       write_excluded;
  logic       read_busy;
  logic       write_busy;

  assign read_config_held = map_valid && read_kind == KIND_CONFIG && config_for_write;
  assign write_config_held = stage_valid && beat_first && beat_kind == KIND_CONFIG && config_write_busy;

  assign read_oldest_mark = map_valid ? read_mark : read_head[41:39];
  assign write_oldest_first = stage_valid ? beat_first : head_first;
  assign write_oldest_mark = stage_valid ? beat_mark : head_mark;

  assign read_excluded = read_config_held ||
                         (write_config_held && read_oldest_mark != lines_taken);
  assign write_excluded = write_config_held ||
                          (read_config_held && (stage_valid || write_count != 2'd0) && write_oldest_first &&
                           write_oldest_mark != reads_taken);

  assign read_busy = (read_count != 2'd0 || map_valid) && !read_excluded;
  assign write_busy = (write_count != 2'd0 || stage_valid || line_beat != 2'd0 || port_in_line) &&
                      !write_excluded;
  assign idle = !read_busy && !write_busy && !read_event_pending && !write_event_pending;

  // Take a new map once nothing accepted before it waits unclassified, and during reset
  assign class_load = read_count == 2'd0 && write_count == 2'd0 && (class_differs || !rst_n);

endmodule
