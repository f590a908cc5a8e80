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

  // Controller read data
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [5:0]   rsp_id,
  input  logic [127:0] rsp_data,
  input  logic         rsp_error,
  input  logic         rsp_last,

  output logic         idle
);

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_READ,
    SLOT_WAIT,
    SLOT_FILL,
    SLOT_RECEIVE,
    SLOT_WRITE
  } slot_state_t;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_WRITE,
    ENGINE_ACK,
    ENGINE_FILL
  } engine_state_t;

  // One message slot for each bank, because a bank holds one credit
  slot_state_t        slot_state [BANKS];
  logic [24:0]        slot_line [BANKS];
  logic [27:0]        slot_addr [BANKS];
  logic [1:0]         slot_dirty [BANKS];
  logic [3:0]         slot_error [BANKS];
  logic [127:0]       slot_row [BANKS][4];

  flit_t              arriving;
  logic               running;
  logic               initial_sent;

  logic               receive_active;
  logic [1:0]         receive_slot;
  logic [1:0]         receive_row;
  logic               header_fill;
  logic               header_writeback;
  logic               receive_end;
  logic [27:0]        header_addr;

  logic [1:0]         response_beat;
  logic [1:0]         response_slot;
  logic               response_take;
  logic               row_arriving;
  logic [127:0]       row_data;

  logic               read_active;
  logic [1:0]         read_slot;
  logic [27:0]        read_addr;
  logic [1:0]         read_pointer;
  logic               read_found;
  logic [1:0]         read_pick;

  engine_state_t      engine_state;
  logic [1:0]         engine_slot;
  logic [1:0]         engine_beat;
  logic [1:0]         engine_pointer;
  logic               engine_found;
  logic [1:0]         engine_pick;
  logic               engine_done;

  assign arriving = flit_t'(home_flit);

  // Decode arriving headers
  assign header_fill = home_valid && !receive_active && arriving.op == OP_FILL_REQ;
  assign header_writeback = home_valid && !receive_active && arriving.op == OP_WB_DATA;
  assign header_addr = map_check_base + {3'b000, arriving.field[24:0]};
  assign receive_end = home_valid && receive_active && (receive_row == 2'd3 || arriving.last);

  // Accept read data once out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // The rows share one write port, so fill data waits in a cycle that brings a
  // writeback row. The wait is bounded by the four home credits.
  assign row_arriving = home_valid && receive_active;
  assign rsp_ready = running && !row_arriving;
  assign row_data = row_arriving ? arriving.payload : rsp_data;

  assign response_slot = rsp_id[1:0];
  assign response_take = rsp_valid && rsp_ready && rsp_id[5:2] == 4'b1000 &&
                         slot_state[response_slot] == SLOT_WAIT;

  // Count writeback rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_active <= 1'b0;
      receive_slot <= 2'd0;
      receive_row <= 2'd0;
    end else if (header_writeback) begin
      receive_active <= 1'b1;
      receive_slot <= arriving.port;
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
    read_found = 1'b0;
    read_pick = read_pointer;
    for (int i = 0; i < BANKS; i++) begin
      if (!read_found && slot_state[read_pointer + 2'(i)] == SLOT_READ) begin
        read_found = 1'b1;
        read_pick = read_pointer + 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_slot <= 2'd0;
      read_pointer <= 2'd0;
    end else if (read_active) begin
      if (rd_ready) read_active <= 1'b0;
    end else if (read_found) begin
      read_active <= 1'b1;
      read_slot <= read_pick;
      read_pointer <= read_pick + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!read_active) read_addr <= slot_addr[read_pick];
  end

  assign rd_valid = read_active;
  assign rd_addr = read_addr;
  assign rd_id = {1'b1, 3'b000, read_slot};

  // Pick the next line to send, round robin
  always_comb begin
    engine_found = 1'b0;
    engine_pick = engine_pointer;
    for (int i = 0; i < BANKS; i++) begin
      if (!engine_found && (slot_state[engine_pointer + 2'(i)] == SLOT_WRITE ||
                            slot_state[engine_pointer + 2'(i)] == SLOT_FILL)) begin
        engine_found = 1'b1;
        engine_pick = engine_pointer + 2'(i);
      end
    end
  end

  // Stream one line at a time to the controller or the bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      engine_slot <= 2'd0;
      engine_beat <= 2'd0;
      engine_pointer <= 2'd0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (engine_found) begin
            engine_slot <= engine_pick;
            engine_beat <= 2'd0;
            engine_pointer <= engine_pick + 2'd1;
            engine_state <= slot_state[engine_pick] == SLOT_WRITE ? ENGINE_WRITE : ENGINE_FILL;
          end
        end
        ENGINE_WRITE: begin
          if (wr_ready) begin
            engine_beat <= engine_beat + 2'd1;
            if (engine_beat == 2'd3) engine_state <= ENGINE_ACK;
          end
        end
        ENGINE_ACK: begin
          if (fill_ready) engine_state <= ENGINE_IDLE;
        end
        ENGINE_FILL: begin
          if (fill_ready) begin
            engine_beat <= engine_beat + 2'd1;
            if (engine_beat == 2'd3) engine_state <= ENGINE_IDLE;
          end
        end
        default: engine_state <= ENGINE_IDLE;
      endcase
    end
  end

  assign engine_done = (engine_state == ENGINE_ACK && fill_ready) ||
                       (engine_state == ENGINE_FILL && fill_ready && engine_beat == 2'd3);

  // Writeback beats, a masked word still sent
  assign wr_valid = engine_state == ENGINE_WRITE;
  assign wr_addr = slot_addr[engine_slot];
  assign wr_data = slot_row[engine_slot][engine_beat];
  assign wr_mask = slot_dirty[engine_slot][engine_beat[1]] ? 2'b11 : 2'b00;
  assign wr_last = engine_beat == 2'd3;

  // Fill data and writeback acknowledgements
  always_comb begin
    fill_flit = '0;
    fill_flit[159:157] = engine_state == ENGINE_ACK ? OP_WB_ACK : OP_FILL;
    fill_flit[156:155] = engine_slot;
    fill_flit[154] = engine_state == ENGINE_ACK || engine_beat == 2'd3;
    fill_flit[152:128] = slot_line[engine_slot];
    if (engine_state == ENGINE_FILL) begin
      fill_flit[153] = slot_error[engine_slot][engine_beat];
      fill_flit[127:0] = slot_row[engine_slot][engine_beat];
    end
  end

  assign fill_valid = engine_state == ENGINE_ACK || engine_state == ENGINE_FILL;

  // Slot states and headers
  for (genvar s = 0; s < BANKS; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_state[s] <= SLOT_FREE;
      end else if (header_fill && arriving.port == 2'(s)) begin
        slot_state[s] <= SLOT_READ;
      end else if (header_writeback && arriving.port == 2'(s)) begin
        slot_state[s] <= SLOT_RECEIVE;
      end else if (receive_end && receive_slot == 2'(s)) begin
        slot_state[s] <= SLOT_WRITE;
      end else if (read_active && rd_ready && read_slot == 2'(s)) begin
        slot_state[s] <= SLOT_WAIT;
      end else if (response_take && rsp_last && response_slot == 2'(s)) begin
        slot_state[s] <= SLOT_FILL;
      end else if (engine_done && engine_slot == 2'(s)) begin
        slot_state[s] <= SLOT_FREE;
      end
    end

    always_ff @(posedge clk) begin
      if ((header_fill || header_writeback) && arriving.port == 2'(s)) begin
        slot_line[s] <= arriving.field[24:0];
        slot_addr[s] <= header_addr;
        slot_dirty[s] <= arriving.payload[1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (response_take && response_slot == 2'(s)) begin
        slot_error[s][response_beat] <= rsp_error;
      end
    end

    // Load each row from the crossbar or the controller
    for (genvar k = 0; k < 4; k++) begin : g_row
      logic         row_from_bank;
      logic         row_from_controller;
      logic         row_clk;
      logic [127:0] row_register;

      assign row_from_bank = row_arriving && receive_slot == 2'(s) && receive_row == 2'(k);
      assign row_from_controller = response_take && response_slot == 2'(s) && response_beat == 2'(k);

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

  // Send the first credit to every bank, then one per freed slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initial_sent <= 1'b0;
      home_credit <= 4'b0000;
    end else begin
      initial_sent <= 1'b1;
      home_credit <= {4{!initial_sent}} | ({3'b000, engine_done} << engine_slot);
    end
  end

  // Report idle
  always_comb begin
    idle = initial_sent && home_credit == 4'b0000 && !receive_active && !read_active &&
           engine_state == ENGINE_IDLE;
    for (int s = 0; s < BANKS; s++) begin
      if (slot_state[s] != SLOT_FREE) idle = 1'b0;
    end
  end

endmodule
