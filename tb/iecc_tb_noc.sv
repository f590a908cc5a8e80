// NoC side of one channel

module iecc_tb_noc
  import iecc_model::*;
  import iecc_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [35:6]  rd_addr,
  output logic [7:0]   rd_id,
  output logic         rd_config,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [35:6]  wr_addr,
  output logic [7:0]   wr_id,
  output logic         wr_config,
  output logic [127:0] wr_data,
  output logic [1:0]   wr_mask,
  output logic         wr_last,

  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [7:0]   rsp_id,
  input  logic [127:0] rsp_data,
  input  logic [1:0]   rsp_status,
  input  logic         rsp_last,

  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [7:0]   ack_id,
  input  logic [1:0]   ack_status
);

  read_command_t read_current;
  write_command_t write_current;
  logic [7:0] read_id_next;
  logic [7:0] write_id_next;
  int write_beat;
  int response_beat;
  data_line_t response_data;
  logic [7:0] response_status;
  logic [7:0] response_id;
  logic held_rsp_valid;
  logic [7:0] held_rsp_id;
  logic [127:0] held_rsp_data;
  logic held_ack_valid;
  logic [7:0] held_ack_id;
  logic [1:0] held_ack_status;

  // Drive read commands
  always @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_addr <= '0;
      rd_id <= '0;
      rd_config <= 1'b0;
      read_id_next = 8'h00;
      read_presented[CHANNEL] = 1'b0;
    end else begin
      if (rd_valid && rd_ready) begin
        if (trace) begin
          $display("[%0d] noc%0d read line %h id %h config %0d", cycle, CHANNEL, rd_addr, rd_id, rd_config);
        end
        scoreboard::read_accepted(CHANNEL, read_current, rd_id);
        rd_valid <= 1'b0;
        read_presented[CHANNEL] = 1'b0;
      end
      if ((!rd_valid || rd_ready) && read_pending[CHANNEL].size() != 0 &&
          !scoreboard::random_percent(read_gap_percent)) begin
        read_current = read_pending[CHANNEL].pop_front();
        read_presented[CHANNEL] = 1'b1;
        rd_valid <= 1'b1;
        rd_addr <= read_current.line;
        rd_id <= read_id_next;
        rd_config <= read_current.config_packet;
        read_id_next = read_id_next + 8'd1;
      end
    end
  end

  // Drive write lines, four beats with the command on every beat
  always @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_addr <= '0;
      wr_id <= '0;
      wr_config <= 1'b0;
      wr_data <= '0;
      wr_mask <= '0;
      wr_last <= 1'b0;
      write_beat = -1;
      write_id_next = 8'h00;
      write_presented[CHANNEL] = 1'b0;
    end else begin
      if (wr_valid && wr_ready) begin
        if (trace) begin
          $display("[%0d] noc%0d write beat %0d line %h id %h config %0d mask %b", cycle, CHANNEL, write_beat,
                   wr_addr, wr_id, wr_config, wr_mask);
        end
        write_beats[CHANNEL]++;
        if (write_beat == 0) begin
          scoreboard::write_accepted(CHANNEL, write_current, wr_id);
        end
        if (write_beat == 3) begin
          write_presented[CHANNEL] = 1'b0;
          write_beat = -1;
          write_id_next = write_id_next + 8'd1;
        end else begin
          write_beat++;
        end
        wr_valid <= 1'b0;
      end
      if ((!wr_valid || wr_ready) && !scoreboard::random_percent(write_gap_percent)) begin
        if (write_beat < 0 && write_pending[CHANNEL].size() != 0) begin
          write_current = write_pending[CHANNEL].pop_front();
          write_presented[CHANNEL] = 1'b1;
          write_beat = 0;
        end
        if (write_beat >= 0) begin
          wr_valid <= 1'b1;
          wr_addr <= write_current.line;
          wr_id <= write_id_next;
          wr_config <= write_current.config_packet;
          wr_data <= write_current.data[128*write_beat +: 128];
          wr_mask <= write_current.mask[2*write_beat +: 2];
          wr_last <= write_beat == 3;
        end
      end
    end
  end

  // Collect read data
  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_ready <= 1'b0;
      response_beat = 0;
      held_rsp_valid = 1'b0;
    end else begin
      if (held_rsp_valid && (!rsp_valid || rsp_id != held_rsp_id || rsp_data != held_rsp_data)) begin
        scoreboard::fail($sformatf("noc%0d_rsp changes before it is accepted", CHANNEL));
      end
      held_rsp_valid = rsp_valid && !rsp_ready;
      held_rsp_id = rsp_id;
      held_rsp_data = rsp_data;
      if (rsp_valid && rsp_ready) begin
        response_beats[CHANNEL]++;
        if (response_beat == 0) begin
          response_id = rsp_id;
        end else if (rsp_id != response_id) begin
          scoreboard::fail($sformatf("noc%0d_rsp_id changes within a line", CHANNEL));
        end
        response_data[128*response_beat +: 128] = rsp_data;
        response_status[2*response_beat +: 2] = rsp_status;
        if (rsp_last != (response_beat == 3)) begin
          scoreboard::fail($sformatf("noc%0d_rsp_last on beat %0d", CHANNEL, response_beat));
        end
        if (response_beat == 3) begin
          scoreboard::read_answered(CHANNEL, response_id, response_data, response_status);
          response_beat = 0;
        end else begin
          response_beat++;
        end
      end
      rsp_ready <= scoreboard::random_percent((response_ready_limit[CHANNEL] < response_ready_percent) ?
                                              response_ready_limit[CHANNEL] : response_ready_percent);
    end
  end

  // Collect write acknowledgements
  always @(posedge clk) begin
    if (!rst_n) begin
      ack_ready <= 1'b0;
      held_ack_valid = 1'b0;
    end else begin
      if (held_ack_valid && (!ack_valid || ack_id != held_ack_id || ack_status != held_ack_status)) begin
        scoreboard::fail($sformatf("noc%0d_ack changes before it is accepted", CHANNEL));
      end
      held_ack_valid = ack_valid && !ack_ready;
      held_ack_id = ack_id;
      held_ack_status = ack_status;
      if (ack_valid && ack_ready) begin
        if (trace) begin
          $display("[%0d] noc%0d ack id %h status %0d", cycle, CHANNEL, ack_id, ack_status);
        end
        scoreboard::write_answered(CHANNEL, ack_id, ack_status);
      end
      ack_ready <= scoreboard::random_percent(ack_ready_percent);
    end
  end

endmodule
