// Check-line home agent

module iecc_home_agent
  import iecc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   slice_id,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [27:0]  map_check_base,

  // Home-class flits from the banks
  input  logic         home_valid,
  input  logic [159:0] home_flit,
  output logic [3:0]   home_credit,

  // Data-class flits to the banks
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [159:0] fill_flit,

  // Controller read commands
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [33:6]  rd_addr,
  output logic [5:0]   rd_id,

  // Controller writes
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [33:6]  wr_addr,
  output logic [127:0] wr_data,
  output logic [1:0]   wr_mask,
  output logic         wr_last,
  input  logic         wr_sent,

  // Controller read data
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [5:0]   rsp_id,
  input  logic [127:0] rsp_data,
  input  logic         rsp_error,
  input  logic         rsp_last,

  output logic         idle
);

  // One message slot for every credit a bank holds, slot k * BANKS + bank
  localparam int SLOTS = BANKS * HOME_CREDITS;
  localparam int SLOT_BITS = $clog2(SLOTS);

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_READ,
    SLOT_WAIT,
    SLOT_FILL,
    SLOT_RECEIVE,
    SLOT_WRITE,
    SLOT_SENDING,
    SLOT_ACK
  } slot_state_t;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_WRITE,
    ENGINE_SEND
  } engine_state_t;

  slot_state_t          slot_state [SLOTS];
  logic [24:0]          slot_line [SLOTS];
  logic [27:0]          slot_addr [SLOTS];
  logic [1:0]           slot_dirty [SLOTS];
  logic [3:0]           slot_error [SLOTS];
  logic [127:0]         slot_row [SLOTS][4];

  flit_t                arriving;
  logic                 running;
  logic [1:0]           initial_count;

  logic                 header;
  logic                 header_fill;
  logic                 header_writeback;
  logic [27:0]          header_addr;
  logic                 header_found;
  logic [SLOT_BITS-1:0] header_slot;
  logic                 receive_active;
  logic [SLOT_BITS-1:0] receive_slot;
  logic [1:0]           receive_row;
  logic                 receive_end;

  logic [1:0]           response_beat;
  logic [SLOT_BITS-1:0] response_slot;
  logic                 response_take;
  logic                 row_arriving;
  logic [127:0]         row_data;

  logic                 read_active;
  logic [SLOT_BITS-1:0] read_slot;
  logic [27:0]          read_addr;
  logic [SLOT_BITS-1:0] read_pointer;
  logic                 read_found;
  logic [SLOTS-1:0]     read_members;
  logic [SLOT_BITS-1:0] read_pick;

  engine_state_t        engine_state;
  logic                 engine_ack;
  logic [SLOT_BITS-1:0] engine_slot;
  logic [1:0]           engine_beat;
  logic [SLOT_BITS-1:0] engine_pointer;
  logic                 send_found;
  logic [SLOTS-1:0]     send_members;
  logic [SLOTS-1:0]     ack_members;
  logic [SLOTS-1:0]     write_members;
  logic [SLOTS-1:0]     sending_members;
  logic [SLOT_BITS-1:0] send_pick;
  logic                 send_pick_ack;
  logic                 write_found;
  logic [SLOT_BITS-1:0] write_pick;
  logic                 write_done;
  logic [SLOT_BITS-1:0] sending_slot;
  logic                 send_done;
  logic [127:0]         engine_row;

  // Lowest member at or after the pointer, else the lowest member
  function automatic logic [SLOT_BITS-1:0] round_robin(input logic [SLOTS-1:0] members,
                                                      input logic [SLOT_BITS-1:0] pointer);
    logic [SLOTS-1:0] later;
    logic [SLOTS-1:0] choice;
    logic [SLOT_BITS-1:0] result;
    for (int i = 0; i < SLOTS; i++) begin
      later[i] = members[i] && (SLOT_BITS'(i) >= pointer);
    end
    choice = (|later) ? later : members;
    result = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (choice[i]) result = SLOT_BITS'(i);
    end
    return result;
  endfunction

  assign arriving = flit_t'(home_flit);

  // Decode arriving headers and give each the first free slot of its bank
  assign header = home_valid && !receive_active;
  assign header_fill = header && arriving.op == OP_FILL_REQ;
  assign header_writeback = header && arriving.op == OP_WB_DATA;
  assign header_addr = map_check_base + {3'b000, arriving.field[24:0]};
  assign receive_end = home_valid && receive_active && (receive_row == 2'd3 || arriving.last);

  always_comb begin
    header_found = 1'b0;
    header_slot = SLOT_BITS'(arriving.port);
    for (int k = 0; k < HOME_CREDITS; k++) begin
      if (!header_found && slot_state[k * BANKS + int'(arriving.port)] == SLOT_FREE) begin
        header_found = 1'b1;
        header_slot = SLOT_BITS'(k * BANKS + int'(arriving.port));
      end
    end
  end

  // Check that the banks keep within their credits
  header_has_slot: assert property (@(posedge clk) disable iff (!rst_n)
                                    !(header_fill || header_writeback) || header_found);

  // Accept read data once out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // The rows share one write port, so fill data waits in a cycle that brings a
  // writeback row. The wait is bounded by the home credits.
  assign row_arriving = home_valid && receive_active;
  assign rsp_ready = running && !row_arriving;
  assign row_data = row_arriving ? arriving.payload : rsp_data;

  assign response_slot = rsp_id[SLOT_BITS-1:0];
  assign response_take = rsp_valid && rsp_ready && (rsp_id >> SLOT_BITS) == (6'd32 >> SLOT_BITS) &&
                         slot_state[response_slot] == SLOT_WAIT;

  // Count writeback rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_active <= 1'b0;
      receive_slot <= '0;
      receive_row <= 2'd0;
    end else if (header_writeback) begin
      receive_active <= 1'b1;
      receive_slot <= header_slot;
      receive_row <= 2'd0;
    end else if (home_valid && receive_active) begin
      receive_row <= receive_row + 2'd1;
      if (receive_end) receive_active <= 1'b0;
    end
  end

  // Count fill data beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_beat <= 2'd0;
    end else if (response_take) begin
      response_beat <= rsp_last ? 2'd0 : response_beat + 2'd1;
    end
  end

  // Pick the next fill to read, round robin
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      read_members[s] = slot_state[s] == SLOT_READ;
    end
  end

  assign read_found = |read_members;
  assign read_pick = round_robin(read_members, read_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_slot <= '0;
      read_pointer <= '0;
    end else if (read_active) begin
      if (rd_ready) read_active <= 1'b0;
    end else if (read_found) begin
      read_active <= 1'b1;
      read_slot <= read_pick;
      read_pointer <= SLOT_BITS'(read_pick + SLOT_BITS'(1));
    end
  end

  always_ff @(posedge clk) begin
    if (!read_active) read_addr <= slot_addr[read_pick];
  end

  assign rd_valid = read_active;
  assign rd_addr = read_addr;
  assign rd_id = 6'(32 + int'(read_slot));

  // Pick the next line to stream, fill data and acknowledgements ahead of writebacks. One engine
  // serves both, so that the rows need one read port.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      send_members[s] = slot_state[s] == SLOT_FILL || slot_state[s] == SLOT_ACK;
      ack_members[s] = slot_state[s] == SLOT_ACK;
      write_members[s] = slot_state[s] == SLOT_WRITE;
      sending_members[s] = slot_state[s] == SLOT_SENDING;
    end
  end

  assign send_found = |send_members;
  assign send_pick = round_robin(send_members, engine_pointer);
  assign send_pick_ack = ack_members[send_pick];
  assign write_found = |write_members;
  assign write_pick = round_robin(write_members, engine_pointer);

  // Stream one line at a time to the controller or the bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      engine_ack <= 1'b0;
      engine_slot <= '0;
      engine_beat <= 2'd0;
      engine_pointer <= '0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (send_found || write_found) begin
            engine_state <= send_found ? ENGINE_SEND : ENGINE_WRITE;
            engine_ack <= send_pick_ack;
            engine_slot <= send_found ? send_pick : write_pick;
            engine_beat <= 2'd0;
            engine_pointer <= SLOT_BITS'((send_found ? send_pick : write_pick) + SLOT_BITS'(1));
          end
        end
        ENGINE_WRITE: begin
          if (wr_ready) begin
            engine_beat <= engine_beat + 2'd1;
            if (engine_beat == 2'd3) engine_state <= ENGINE_IDLE;
          end
        end
        default: begin
          if (fill_ready) begin
            engine_beat <= engine_beat + 2'd1;
            if (engine_ack || engine_beat == 2'd3) engine_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  assign write_done = engine_state == ENGINE_WRITE && wr_ready && engine_beat == 2'd3;

  // A writeback is acknowledged only once its last beat has left on mc_wr,
  // because the arbiter's registers lose it in a reset. The arbiter holds at
  // most one line of this agent, so one slot number is enough.
  always_ff @(posedge clk) begin
    if (write_done) sending_slot <= engine_slot;
  end

  // Check that a writeback leaves before the next one's last beat is taken
  one_writeback_sending: assert property (@(posedge clk) disable iff (!rst_n)
                                          !(write_done && |sending_members && !wr_sent));
  assign send_done = engine_state == ENGINE_SEND && fill_ready && (engine_ack || engine_beat == 2'd3);
  assign engine_row = slot_row[engine_slot][engine_beat];

  // Writeback beats, a masked word still sent
  assign wr_valid = engine_state == ENGINE_WRITE;
  assign wr_addr = slot_addr[engine_slot];
  assign wr_data = engine_row;
  assign wr_mask = slot_dirty[engine_slot][engine_beat[1]] ? 2'b11 : 2'b00;
  assign wr_last = engine_beat == 2'd3;

  // Fill data and writeback acknowledgements
  always_comb begin
    fill_flit = '0;
    fill_flit[159:157] = engine_ack ? OP_WB_ACK : OP_FILL;
    fill_flit[156:155] = 2'(engine_slot);
    fill_flit[154] = engine_ack || engine_beat == 2'd3;
    fill_flit[152:128] = slot_line[engine_slot];
    if (!engine_ack) begin
      fill_flit[153] = slot_error[engine_slot][engine_beat];
      fill_flit[127:0] = engine_row;
    end
  end

  assign fill_valid = engine_state == ENGINE_SEND;

  // Slot states and headers
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic header_here;
    logic header_load;

    assign header_here = header_found && header_slot == SLOT_BITS'(s);
    assign header_load = (header_fill || header_writeback) && header_here;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_state[s] <= SLOT_FREE;
      end else if (header_fill && header_here) begin
        slot_state[s] <= SLOT_READ;
      end else if (header_writeback && header_here) begin
        slot_state[s] <= SLOT_RECEIVE;
      end else if (receive_end && receive_slot == SLOT_BITS'(s)) begin
        slot_state[s] <= SLOT_WRITE;
      end else if (read_active && rd_ready && read_slot == SLOT_BITS'(s)) begin
        slot_state[s] <= SLOT_WAIT;
      end else if (response_take && rsp_last && response_slot == SLOT_BITS'(s)) begin
        slot_state[s] <= SLOT_FILL;
      end else if (write_done && engine_slot == SLOT_BITS'(s)) begin
        slot_state[s] <= SLOT_SENDING;
      end else if (wr_sent && sending_slot == SLOT_BITS'(s) && slot_state[s] == SLOT_SENDING) begin
        slot_state[s] <= SLOT_ACK;
      end else if (send_done && engine_slot == SLOT_BITS'(s)) begin
        slot_state[s] <= SLOT_FREE;
      end
    end

    // Load the header fields on a gated clock. A register module keeps the slot arrays plain
    // registers, where a gated write into them would read as a memory.
    iecc_gated_register #(.WIDTH(55)) u_header (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (header_load),
      .data_in ({arriving.field[24:0], header_addr, arriving.payload[1:0]}),
      .data_out({slot_line[s], slot_addr[s], slot_dirty[s]})
    );

    always_ff @(posedge clk) begin
      if (response_take && response_slot == SLOT_BITS'(s)) begin
        slot_error[s][response_beat] <= rsp_error;
      end
    end

    // Load each row from the crossbar or the controller
    for (genvar k = 0; k < 4; k++) begin : g_row
      logic         row_from_bank;
      logic         row_from_controller;
      logic         row_clk;
      logic [127:0] row_register;

      assign row_from_bank = row_arriving && receive_slot == SLOT_BITS'(s) && receive_row == 2'(k);
      assign row_from_controller = response_take && response_slot == SLOT_BITS'(s) && response_beat == 2'(k);

      iecc_clock_gate u_row_gate (
        .clk      (clk),
        .enable   (row_from_bank || row_from_controller),
        .scan_en  (scan_en),
        .gated_clk(row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_register <= row_data;
      end

      assign slot_row[s][k] = row_register;
    end
  end

  // Send the first credits to every bank, one a cycle, then one per freed slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initial_count <= 2'd0;
      home_credit <= 4'b0000;
    end else begin
      if (initial_count != 2'(HOME_CREDITS)) initial_count <= initial_count + 2'd1;
      home_credit <= {4{initial_count != 2'(HOME_CREDITS)}} | ({3'b000, send_done} << 2'(engine_slot));
    end
  end

  // Report idle
  always_comb begin
    idle = initial_count == 2'(HOME_CREDITS) && home_credit == 4'b0000 && !receive_active && !read_active &&
           engine_state == ENGINE_IDLE;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_state[s] != SLOT_FREE) idle = 1'b0;
    end
  end

endmodule
