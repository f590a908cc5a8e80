// Read path

module iecc_read_path
  import iecc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Reads from the intake
  output logic [5:0]        read_room,
  input  logic              read_valid,
  output logic              read_ready,
  input  logic [1:0]        read_kind,
  input  logic [29:0]       read_line,
  input  logic [7:0]        read_id,

  // Lines held in the write buffer
  input  logic [15:0]       write_match,
  input  logic [3:0]        write_tail,
  input  logic [15:0]       write_release,

  // Reads not yet issued, for the write path
  output logic [15:0][29:0] tracker_line,
  output logic [15:0]       tracker_pending,
  output logic [3:0]        tracker_tail,
  output logic [15:0]       read_issue,

  // Check bytes from the check-line buffers
  output logic              lookup_valid,
  output logic [29:0]       lookup_line,
  input  logic              lookup_hit,
  input  logic [63:0]       lookup_bytes,
  input  logic              lookup_bad,

  // Controller reads
  output logic              own_rd_valid,
  input  logic              own_rd_ready,
  output logic [33:6]       own_rd_addr,
  output logic [5:0]        own_rd_id,

  // Controller read data
  input  logic              own_rsp_valid,
  output logic              own_rsp_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]        own_rsp_id,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0]      own_rsp_data,
  input  logic              own_rsp_error,
  input  logic              own_rsp_last,

  // Configuration read answer
  input  logic              config_read_valid,
  input  logic [63:0]       config_read_data,
  input  logic [1:0]        config_read_status,
  output logic              config_read_taken,

  // Read data to the NoC
  output logic              noc_rsp_valid,
  input  logic              noc_rsp_ready,
  output logic [7:0]        noc_rsp_id,
  output logic [127:0]      noc_rsp_data,
  output logic [1:0]        noc_rsp_status,
  output logic              noc_rsp_last,

  // Error event of a completed line
  output logic              event_valid,
  output logic [2:0]        event_type,
  output logic [29:0]       event_line,

  output logic              idle
);

  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam int BEAT_DEPTH = 8;

  // Tracker pointers: allocate, look up, issue, free
  logic [4:0]        tail;
  logic [4:0]        lookup_pointer;
  logic [4:0]        issue_pointer;
  logic [4:0]        head;
  logic [4:0]        tracker_count;
  logic              tracker_full;

  // Tracker entries
  logic [15:0][63:0] entry_check;
  logic [15:0]       entry_bad;
  logic [15:0]       wait_valid;
  logic [15:0][3:0]  wait_entry;

  // Order of responses, one entry per accepted read
  logic              order_push;
  logic              order_pop;
  logic [9:0]        order_head;
  logic [4:0]        order_count;
  logic [1:0]        order_kind;
  logic [7:0]        order_id;

  logic              read_take;
  logic              allocate;
  logic              line_push;
  logic              lookup_advance;
  logic [3:0]        lookup_entry;
  logic [3:0]        issue_entry;
  logic              issue_load;

  assign tracker_count = tail - head;
  assign tracker_full = tracker_count[4];
  assign tracker_tail = tail[3:0];

  // Accept a read, a normal one only with a tracker entry
  assign read_ready = order_count != 5'd16 && (read_kind != KIND_NORMAL || !tracker_full);
  assign read_take = read_valid && read_ready;
  assign allocate = read_take && read_kind == KIND_NORMAL;
  assign order_push = read_take;

  iecc_fifo #(.WIDTH(10), .POINTER_BITS(4)) u_order (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (order_push),
    .push_data({read_kind, read_id}),
    .pop      (order_pop),
    .head_data(order_head),
    .count    (order_count)
  );

  assign order_kind = order_head[9:8];
  assign order_id = order_head[7:0];

  // Find the youngest held write of the same line. Writes leave in order, so
  // the read may go once that one has left. The search runs in the cycle after
  // allocation, on the matches taken at allocation, and a write that left in
  // either cycle is caught by the registered release.
  logic        search_valid;
  logic [3:0]  search_entry;
  logic [15:0] search_match;
  logic [3:0]  search_tail;
  logic [15:0] release_last;
  logic [15:0] match_live;
  logic [15:0] match_rotated;
  logic        match_found;
  logic [3:0]  match_youngest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_valid <= 1'b0;
      release_last <= '0;
    end else begin
      search_valid <= allocate;
      release_last <= write_release;
    end
  end

  iecc_gated_register #(.WIDTH(24)) u_search (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (allocate),
    .data_in ({tail[3:0], write_match, write_tail}),
    .data_out({search_entry, search_match, search_tail})
  );

  assign match_live = search_match & ~release_last;
  assign match_rotated = 16'((32'(match_live) | (32'(match_live) << 16)) >> search_tail);

  always_comb begin
    match_found = 1'b0;
    match_youngest = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (match_rotated[i]) begin
        match_found = 1'b1;
        match_youngest = search_tail + 4'(i);
      end
    end
  end

  // Write the line on allocation and the check bytes on lookup
  for (genvar k = 0; k < 16; k++) begin : g_entry
    logic entry_allocate;
    logic entry_copy;

    assign entry_allocate = allocate && tail[3:0] == 4'(k);
    assign entry_copy = lookup_advance && lookup_entry == 4'(k);

    iecc_gated_register #(.WIDTH(30)) u_line (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (entry_allocate),
      .data_in (read_line),
      .data_out(tracker_line[k])
    );

    iecc_gated_register #(.WIDTH(65)) u_check (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (entry_copy),
      .data_in ({lookup_bad, lookup_bytes}),
      .data_out({entry_bad[k], entry_check[k]})
    );
  end

  // Issued means accepted by the arbiter, which then keeps later writes of the line behind it
  assign read_issue = (own_rd_valid && own_rd_ready) ? 16'(1) << own_rd_id[3:0] : 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracker_pending <= '0;
      wait_valid <= '0;
    end else begin
      for (int k = 0; k < 16; k++) begin
        if (allocate && tail[3:0] == 4'(k)) begin
          tracker_pending[k] <= 1'b1;
        end else if (read_issue[k]) begin
          tracker_pending[k] <= 1'b0;
        end
        if (search_valid && search_entry == 4'(k)) begin
          wait_valid[k] <= match_found;
        end else if (write_release[wait_entry[k]] || release_last[wait_entry[k]]) begin
          wait_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (search_valid && search_entry == 4'(k)) wait_entry[k] <= match_youngest;
    end
  end

  // Register the line of the oldest read without check bytes
  logic [4:0]  lookup_next;
  logic [4:0]  tail_next;
  logic        lookup_present;

  assign lookup_entry = lookup_pointer[3:0];
  assign lookup_valid = lookup_present && !wait_valid[lookup_entry] &&
                        !(search_valid && search_entry == lookup_entry);
  assign lookup_advance = lookup_valid && lookup_hit;
  assign lookup_next = lookup_pointer + 5'(lookup_advance);
  assign tail_next = tail + 5'(allocate);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_present <= 1'b0;
    end else begin
      lookup_present <= lookup_next != tail_next;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate && tail[3:0] == lookup_next[3:0]) lookup_line <= read_line;
    else lookup_line <= tracker_line[lookup_next[3:0]];
  end

  // Issue in order, only with the check bytes in the entry
  assign issue_entry = issue_pointer[3:0];
  assign issue_load = (!own_rd_valid || own_rd_ready) && issue_pointer != lookup_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_rd_valid <= 1'b0;
    end else if (issue_load) begin
      own_rd_valid <= 1'b1;
    end else if (own_rd_ready) begin
      own_rd_valid <= 1'b0;
    end
  end

  iecc_gated_register #(.WIDTH(34)) u_issue (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (issue_load),
    .data_in ({tracker_line[issue_entry][29:4], tracker_line[issue_entry][1:0], 2'b00, issue_entry}),
    .data_out({own_rd_addr, own_rd_id})
  );

  // Select the check bytes, then decode
  logic         capture;
  logic [1:0]   arrive_beat;
  logic         select_valid;
  logic [127:0] select_data;
  logic [15:0]  select_check;
  logic         select_error;
  logic         select_bad;
  logic         select_last;
  logic [3:0]   select_entry;
  logic         correct_valid;
  logic [127:0] correct_data;
  logic [1:0]   correct_status;
  logic         correct_last;
  logic [3:0]   correct_entry;
  logic [63:0]  word_low;
  logic [63:0]  word_high;
  logic [1:0]   status_low;
  logic [1:0]   status_high;
  logic [1:0]   beat_status;
  logic [1:0]   line_status;
  logic [1:0]   final_status;

  assign capture = own_rsp_valid && own_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_beat <= 2'd0;
      select_valid <= 1'b0;
      correct_valid <= 1'b0;
    end else begin
      if (capture) arrive_beat <= own_rsp_last ? 2'd0 : arrive_beat + 2'd1;
      select_valid <= capture;
      correct_valid <= select_valid;
    end
  end

  iecc_gated_register #(.WIDTH(151)) u_select (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (capture),
    .data_in ({own_rsp_data, entry_check[own_rsp_id[3:0]][16*arrive_beat +: 16], own_rsp_error,
               entry_bad[own_rsp_id[3:0]], own_rsp_last, own_rsp_id[3:0]}),
    .data_out({select_data, select_check, select_error, select_bad, select_last, select_entry})
  );

  iecc_secded_decode u_decode_low (
    .data     (select_data[63:0]),
    .check    (select_check[7:0]),
    .corrected(word_low),
    .status   (status_low)
  );

  iecc_secded_decode u_decode_high (
    .data     (select_data[127:64]),
    .check    (select_check[15:8]),
    .corrected(word_high),
    .status   (status_high)
  );

  // Rank the beat. A controller error outranks every decode result, and bytes
  // from a failed check line make the word uncorrectable and pass it unchanged.
  always_comb begin
    beat_status = status_low > status_high ? status_low : status_high;
    if (select_bad && beat_status < STATUS_UNCORRECTABLE) beat_status = STATUS_UNCORRECTABLE;
    if (select_error) beat_status = STATUS_ERROR;
  end

  iecc_gated_register #(.WIDTH(135)) u_correct (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (select_valid),
    .data_in ({select_bad ? select_data : {word_high, word_low}, beat_status, select_last, select_entry}),
    .data_out({correct_data, correct_status, correct_last, correct_entry})
  );

  // Collect whole lines, so that every beat carries the worst status of the line
  logic         beat_push;
  logic         beat_pop;
  logic [127:0] beat_head;
  logic [3:0]   beat_count;
  logic         line_pop;
  logic [1:0]   line_head;
  logic [1:0]   line_count;

  assign final_status = correct_status > line_status ? correct_status : line_status;
  assign beat_push = correct_valid;
  assign line_push = correct_valid && correct_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_status <= STATUS_CLEAN;
    end else if (correct_valid) begin
      line_status <= correct_last ? STATUS_CLEAN : final_status;
    end
  end

  iecc_fifo #(.WIDTH(128), .POINTER_BITS(3)) u_beats (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (beat_push),
    .push_data(correct_data),
    .pop      (beat_pop),
    .head_data(beat_head),
    .count    (beat_count)
  );

  iecc_fifo #(.WIDTH(2), .POINTER_BITS(1)) u_lines (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (line_push),
    .push_data(final_status),
    .pop      (line_pop),
    .head_data(line_head),
    .count    (line_count)
  );

  // Report the line and free its tracker entry
  logic [2:0] final_type;

  always_comb begin
    case (final_status)
      STATUS_CORRECTED: final_type = ERR_DATA_CORRECTED;
      STATUS_UNCORRECTABLE: final_type = ERR_DATA_UNCORRECTABLE;
      default: final_type = ERR_CONTROLLER;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= line_push && final_status != STATUS_CLEAN;
    end
  end

  iecc_gated_register #(.WIDTH(33)) u_event (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (line_push),
    .data_in ({final_type, tracker_line[correct_entry]}),
    .data_out({event_type, event_line})
  );

  // Reserve room for every beat in flight before accepting another. A beat
  // leaving in this cycle is counted a cycle late, to keep the NoC's ready off this path.
  logic [4:0] beats_held;

  assign beats_held = 5'(beat_count) + 5'(beat_push) + 5'(capture) + 5'(select_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_rsp_ready <= 1'b0;
    end else begin
      own_rsp_ready <= beats_held < 5'(BEAT_DEPTH);
    end
  end

  // Report the room after this cycle to the intake. Responses leaving in this
  // cycle are not counted, to keep the NoC's ready off this path.
  logic [4:0] tracker_count_next;
  logic [4:0] order_count_next;

  assign tracker_count_next = tracker_count + 5'(allocate) - 5'(line_push);
  assign order_count_next = order_count + 5'(order_push);
  assign read_room = 6'd16 - 6'(tracker_count_next > order_count_next ? tracker_count_next : order_count_next);

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 5'd0;
      lookup_pointer <= 5'd0;
      issue_pointer <= 5'd0;
      head <= 5'd0;
    end else begin
      tail <= tail_next;
      lookup_pointer <= lookup_next;
      if (issue_load) issue_pointer <= issue_pointer + 5'd1;
      if (line_push) head <= head + 5'd1;
    end
  end

  // Responses in acceptance order, straight from the NoC's ready
  logic         out_load;
  logic         out_ready;
  logic [1:0]   out_beat;
  logic [127:0] out_data;
  logic [1:0]   out_status;

  always_comb begin
    case (order_kind)
      KIND_NORMAL: out_ready = line_count != 2'd0;
      KIND_CONFIG: out_ready = config_read_valid;
      default: out_ready = 1'b1;
    endcase
  end

  always_comb begin
    case (order_kind)
      KIND_NORMAL: begin
        out_data = beat_head;
        out_status = line_head;
      end
      KIND_CONFIG: begin
        out_data = out_beat == 2'd0 ? {64'd0, config_read_data} : 128'd0;
        out_status = config_read_status;
      end
      default: begin
        out_data = 128'd0;
        out_status = STATUS_ERROR;
      end
    endcase
  end

  assign out_load = (!noc_rsp_valid || noc_rsp_ready) && order_count != 5'd0 && out_ready;
  assign beat_pop = out_load && order_kind == KIND_NORMAL;
  assign order_pop = out_load && out_beat == 2'd3;
  assign line_pop = order_pop && order_kind == KIND_NORMAL;
  assign config_read_taken = order_pop && order_kind == KIND_CONFIG;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_rsp_valid <= 1'b0;
      out_beat <= 2'd0;
    end else if (out_load) begin
      noc_rsp_valid <= 1'b1;
      out_beat <= out_beat + 2'd1;
    end else if (noc_rsp_ready) begin
      noc_rsp_valid <= 1'b0;
    end
  end

  iecc_gated_register #(.WIDTH(139)) u_response (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (out_load),
    .data_in ({order_id, out_data, out_status, out_beat == 2'd3}),
    .data_out({noc_rsp_id, noc_rsp_data, noc_rsp_status, noc_rsp_last})
  );

  // Nothing held between acceptance and the last beat on the NoC
  assign idle = order_count == 5'd0 && !noc_rsp_valid;

endmodule
