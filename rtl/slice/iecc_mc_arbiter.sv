// Controller port arbiter

module iecc_mc_arbiter (
  input  logic         clk,
  input  logic         rst_n,

  // Read commands
  input  logic         own_rd_valid,
  output logic         own_rd_ready,
  input  logic [33:6]  own_rd_addr,
  input  logic [5:0]   own_rd_id,
  input  logic         home_rd_valid,
  output logic         home_rd_ready,
  input  logic [33:6]  home_rd_addr,
  input  logic [5:0]   home_rd_id,
  output logic         mc_rd_valid,
  input  logic         mc_rd_ready,
  output logic [33:6]  mc_rd_addr,
  output logic [5:0]   mc_rd_id,

  // Writes
  input  logic         own_wr_valid,
  output logic         own_wr_ready,
  input  logic [33:6]  own_wr_addr,
  input  logic [127:0] own_wr_data,
  input  logic [1:0]   own_wr_mask,
  input  logic         own_wr_last,
  input  logic         home_wr_valid,
  output logic         home_wr_ready,
  input  logic [33:6]  home_wr_addr,
  input  logic [127:0] home_wr_data,
  input  logic [1:0]   home_wr_mask,
  input  logic         home_wr_last,
  output logic         mc_wr_valid,
  input  logic         mc_wr_ready,
  output logic [33:6]  mc_wr_addr,
  output logic [127:0] mc_wr_data,
  output logic [1:0]   mc_wr_mask,
  output logic         mc_wr_last,
  output logic         own_wr_sent,
  output logic         home_wr_sent,

  // Read data
  input  logic         mc_rsp_valid,
  output logic         mc_rsp_ready,
  input  logic [5:0]   mc_rsp_id,
  input  logic [127:0] mc_rsp_data,
  input  logic         mc_rsp_error,
  input  logic         mc_rsp_last,
  output logic         own_rsp_valid,
  input  logic         own_rsp_ready,
  output logic [5:0]   own_rsp_id,
  output logic [127:0] own_rsp_data,
  output logic         own_rsp_error,
  output logic         own_rsp_last,
  output logic         home_rsp_valid,
  input  logic         home_rsp_ready,
  output logic [5:0]   home_rsp_id,
  output logic [127:0] home_rsp_data,
  output logic         home_rsp_error,
  output logic         home_rsp_last,

  output logic         idle
);

  localparam int RD_BITS = 28 + 6;
  localparam int WR_BITS = 28 + 128 + 2 + 1;
  localparam int RSP_BITS = 6 + 128 + 1 + 1;

  // Every channel is a head register and a skid register. The head drives the
  // port, and the skid absorbs the beat that arrives in the cycle the port stalls.
  logic                rd_head_valid;
  logic                rd_skid_valid;
  logic                rd_room;
  logic [RD_BITS-1:0]  rd_head;
  logic [RD_BITS-1:0]  rd_skid;
  logic [RD_BITS-1:0]  rd_input;
  logic                rd_push;
  logic                rd_pop;
  logic                rd_own_eligible;
  logic                rd_home_eligible;
  logic                rd_grant_home;
  logic                rd_prefer_home;

  logic                wr_head_valid;
  logic                wr_skid_valid;
  logic                wr_room;
  logic [WR_BITS-1:0]  wr_head;
  logic [WR_BITS-1:0]  wr_skid;
  logic [WR_BITS-1:0]  wr_input;
  logic                wr_push;
  logic                wr_pop;
  logic                wr_own_eligible;
  logic                wr_home_eligible;
  logic                wr_grant_home;
  logic                wr_prefer_home;
  logic                wr_locked;
  logic                wr_locked_home;
  logic                wr_head_home;
  logic                wr_skid_home;

  // Read data has a head and skid pair for each class, data reads (0) and fills (1)
  logic [1:0]          rsp_head_valid;
  logic [1:0]          rsp_skid_valid;
  logic [RSP_BITS-1:0] rsp_head [2];
  logic [RSP_BITS-1:0] rsp_skid [2];
  logic [RSP_BITS-1:0] rsp_input;
  logic [1:0]          rsp_push;
  logic [1:0]          rsp_pop;
  logic [1:0]          rsp_room;

  // Class of every read command on mc_rd whose data has not all arrived, oldest first
  localparam int CLASS_DEPTH = 32;
  localparam int CLASS_BITS = $clog2(CLASS_DEPTH);

  logic [CLASS_DEPTH-1:0] class_queue;
  logic [CLASS_BITS-1:0]  class_head;
  logic [CLASS_BITS-1:0]  class_tail;
  logic [CLASS_BITS-1:0]  class_second;
  logic                   class_pop;
  logic                   class_stay;
  logic                   class_advance;
  logic                   class_next;

  // A command never overtakes an older one to the same line on the other
  // channel: it is held off while that one still waits in this arbiter, so that
  // acceptance here fixes the order in which the controller sees them.
  function automatic logic pending_line(input logic [27:0] addr,
                                        input logic head_valid, input logic [27:0] head_addr,
                                        input logic skid_valid, input logic [27:0] skid_addr);
    return (head_valid && head_addr == addr) || (skid_valid && skid_addr == addr);
  endfunction

  // Choose a read command, round robin per command. The read and write paths
  // never offer one line on both channels at once. A read is also held while
  // the other unit offers a write of its line, which only an overlap of the
  // check region with protected data can cause, so that the write goes first.
  assign rd_own_eligible = own_rd_valid && !(home_wr_valid && home_wr_addr == own_rd_addr) &&
                           !pending_line(own_rd_addr, wr_head_valid, wr_head[WR_BITS-1 -: 28],
                                         wr_skid_valid, wr_skid[WR_BITS-1 -: 28]);
  assign rd_home_eligible = home_rd_valid && !(own_wr_valid && own_wr_addr == home_rd_addr) &&
                            !pending_line(home_rd_addr, wr_head_valid, wr_head[WR_BITS-1 -: 28],
                                          wr_skid_valid, wr_skid[WR_BITS-1 -: 28]);
  assign rd_grant_home = rd_home_eligible && (rd_prefer_home || !rd_own_eligible);
  assign rd_push = rd_room && (rd_own_eligible || rd_home_eligible);
  assign own_rd_ready = rd_room && rd_own_eligible && !rd_grant_home;
  assign home_rd_ready = rd_room && rd_grant_home;
  assign rd_input = rd_grant_home ? {home_rd_addr, home_rd_id} : {own_rd_addr, own_rd_id};
  assign rd_pop = rd_head_valid && mc_rd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_prefer_home <= 1'b0;
    end else if (rd_push) begin
      rd_prefer_home <= !rd_grant_home;
    end
  end

  // Buffer read commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_head_valid <= 1'b0;
      rd_skid_valid <= 1'b0;
      rd_room <= 1'b0;
    end else begin
      if (rd_pop || !rd_head_valid) rd_head_valid <= rd_skid_valid || rd_push;
      if (rd_skid_valid) begin
        if (rd_pop) rd_skid_valid <= 1'b0;
        rd_room <= rd_pop;
      end else begin
        if (rd_push && rd_head_valid && !rd_pop) rd_skid_valid <= 1'b1;
        rd_room <= !(rd_push && rd_head_valid && !rd_pop);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_pop || !rd_head_valid) rd_head <= rd_skid_valid ? rd_skid : rd_input;
    if (!rd_skid_valid && rd_push) rd_skid <= rd_input;
  end

  assign mc_rd_valid = rd_head_valid;
  assign {mc_rd_addr, mc_rd_id} = rd_head;

  // Choose a write line, round robin per line
  assign wr_own_eligible = own_wr_valid && !(wr_locked && wr_locked_home) &&
                           !pending_line(own_wr_addr, rd_head_valid, rd_head[RD_BITS-1 -: 28],
                                         rd_skid_valid, rd_skid[RD_BITS-1 -: 28]);
  assign wr_home_eligible = home_wr_valid && !(wr_locked && !wr_locked_home) &&
                            !pending_line(home_wr_addr, rd_head_valid, rd_head[RD_BITS-1 -: 28],
                                          rd_skid_valid, rd_skid[RD_BITS-1 -: 28]);
  assign wr_grant_home = wr_home_eligible && (wr_prefer_home || !wr_own_eligible);
  assign wr_push = wr_room && (wr_own_eligible || wr_home_eligible);
  assign own_wr_ready = wr_room && wr_own_eligible && !wr_grant_home;
  assign home_wr_ready = wr_room && wr_grant_home;
  assign wr_input = wr_grant_home ? {home_wr_addr, home_wr_data, home_wr_mask, home_wr_last}
                                  : {own_wr_addr, own_wr_data, own_wr_mask, own_wr_last};
  assign wr_pop = wr_head_valid && mc_wr_ready;

  // Hold the grant until the last beat of the line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_prefer_home <= 1'b0;
      wr_locked <= 1'b0;
      wr_locked_home <= 1'b0;
    end else if (wr_push) begin
      wr_locked <= !wr_input[0];
      wr_locked_home <= wr_grant_home;
      if (wr_input[0]) wr_prefer_home <= !wr_grant_home;
    end
  end

  // Buffer write beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_head_valid <= 1'b0;
      wr_skid_valid <= 1'b0;
      wr_room <= 1'b0;
    end else begin
      if (wr_pop || !wr_head_valid) wr_head_valid <= wr_skid_valid || wr_push;
      if (wr_skid_valid) begin
        if (wr_pop) wr_skid_valid <= 1'b0;
        wr_room <= wr_pop;
      end else begin
        if (wr_push && wr_head_valid && !wr_pop) wr_skid_valid <= 1'b1;
        wr_room <= !(wr_push && wr_head_valid && !wr_pop);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_pop || !wr_head_valid) begin
      wr_head <= wr_skid_valid ? wr_skid : wr_input;
      wr_head_home <= wr_skid_valid ? wr_skid_home : wr_grant_home;
    end
    if (!wr_skid_valid && wr_push) begin
      wr_skid <= wr_input;
      wr_skid_home <= wr_grant_home;
    end
  end

  assign mc_wr_valid = wr_head_valid;
  assign {mc_wr_addr, mc_wr_data, mc_wr_mask, mc_wr_last} = wr_head;

  // Report a line once its last beat has left on mc_wr, a cycle later. Until
  // then a reset would lose it, so nothing may be acknowledged on it earlier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_wr_sent <= 1'b0;
      home_wr_sent <= 1'b0;
    end else begin
      own_wr_sent <= wr_pop && mc_wr_last && !wr_head_home;
      home_wr_sent <= wr_pop && mc_wr_last && wr_head_home;
    end
  end

  // Queue the class of every read command that the controller takes
  assign class_pop = mc_rsp_valid && mc_rsp_ready && mc_rsp_last;
  assign class_second = class_head + CLASS_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_head <= '0;
      class_tail <= '0;
    end else begin
      if (rd_pop) class_tail <= class_tail + CLASS_BITS'(1);
      if (class_pop) class_head <= class_second;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_pop) class_queue[class_tail] <= mc_rd_id[5];
  end

  // Class of the beat after this cycle. The controller returns beats in
  // command order, and a command taken in this cycle is read from the port.
  assign class_stay = class_head == class_tail ? mc_rd_id[5] : class_queue[class_head];
  assign class_advance = class_second == class_tail ? mc_rd_id[5] : class_queue[class_second];
  assign class_next = class_pop ? class_advance : class_stay;

  // Register read data by its class, so that a fill never waits behind data
  // that waits for the NoC, nor a data read behind a fill that waits for a
  // writeback row
  assign rsp_input = {mc_rsp_id, mc_rsp_data, mc_rsp_error, mc_rsp_last};
  assign rsp_pop[0] = rsp_head_valid[0] && own_rsp_ready;
  assign rsp_pop[1] = rsp_head_valid[1] && home_rsp_ready;

  for (genvar k = 0; k < 2; k++) begin : g_rsp
    assign rsp_push[k] = mc_rsp_valid && mc_rsp_ready && mc_rsp_id[5] == 1'(k);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_head_valid[k] <= 1'b0;
        rsp_skid_valid[k] <= 1'b0;
      end else begin
        if (rsp_pop[k] || !rsp_head_valid[k]) rsp_head_valid[k] <= rsp_skid_valid[k] || rsp_push[k];
        if (rsp_skid_valid[k]) begin
          if (rsp_pop[k]) rsp_skid_valid[k] <= 1'b0;
        end else begin
          if (rsp_push[k] && rsp_head_valid[k] && !rsp_pop[k]) rsp_skid_valid[k] <= 1'b1;
        end
      end
    end

    // Room for one more beat after this cycle
    assign rsp_room[k] = rsp_skid_valid[k] ? rsp_pop[k] : !(rsp_push[k] && rsp_head_valid[k] && !rsp_pop[k]);

    always_ff @(posedge clk) begin
      if (rsp_pop[k] || !rsp_head_valid[k]) rsp_head[k] <= rsp_skid_valid[k] ? rsp_skid[k] : rsp_input;
      if (!rsp_skid_valid[k] && rsp_push[k]) rsp_skid[k] <= rsp_input;
    end
  end

  // Take the next beat when its own class has room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_rsp_ready <= 1'b0;
    end else begin
      mc_rsp_ready <= class_next ? rsp_room[1] : rsp_room[0];
    end
  end

  assign own_rsp_valid = rsp_head_valid[0];
  assign home_rsp_valid = rsp_head_valid[1];
  assign {own_rsp_id, own_rsp_data, own_rsp_error, own_rsp_last} = rsp_head[0];
  assign {home_rsp_id, home_rsp_data, home_rsp_error, home_rsp_last} = rsp_head[1];

  assign idle = !rd_head_valid && !wr_head_valid && rsp_head_valid == 2'b00 && !wr_locked;

  // Check that one line is never offered on both channels in one cycle
  one_line_one_channel: assert property (@(posedge clk) disable iff (!rst_n)
    !(mc_rd_valid && mc_wr_valid && mc_rd_addr == mc_wr_addr));

  // Check that read data comes in command order and the class queue never fills
  data_in_command_order: assert property (@(posedge clk) disable iff (!rst_n)
    !mc_rsp_valid || (class_head != class_tail && mc_rsp_id[5] == class_queue[class_head]));
  class_queue_room: assert property (@(posedge clk) disable iff (!rst_n)
    !(rd_pop && class_tail + CLASS_BITS'(1) == class_head));

endmodule
