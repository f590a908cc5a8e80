// Memory controller model of one channel

module iecc_tb_controller
  import iecc_model::*;
  import iecc_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [33:6]  rd_addr,
  input  logic [5:0]   rd_id,

  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [33:6]  wr_addr,
  input  logic [127:0] wr_data,
  input  logic [1:0]   wr_mask,
  input  logic         wr_last,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [5:0]   rsp_id,
  output logic [127:0] rsp_data,
  output logic         rsp_error,
  output logic         rsp_last
);

  typedef struct packed {
    int unsigned due_cycle;
    logic [5:0] id;
    logic [511:0] data;
    logic [3:0] beat_error;
  } pending_read_t;

  localparam int QUEUE_LIMIT = 64;

  pending_read_t queue [$];
  pending_read_t entry;
  controller_injection_t injection;
  int response_beat;
  int write_beat;
  logic [33:6] write_address;
  logic [511:0] write_data;
  logic [7:0] write_mask;
  logic held_rd_valid;
  logic [33:6] held_rd_addr;
  logic [5:0] held_rd_id;
  logic held_wr_valid;
  logic [33:6] held_wr_addr;
  logic [127:0] held_wr_data;
  line_t written_line;

  // Apply injected errors to a read as the controller accepts it
  function automatic pending_read_t take_read(input local_t local_line, input logic [5:0] id);
    pending_read_t read;
    read.due_cycle = cycle + controller_latency[CHANNEL];
    read.id = id;
    read.data = scoreboard::dram_read(2'(CHANNEL), local_line);
    read.beat_error = 4'b0000;
    for (int index = 0; index < injections.size(); index++) begin
      injection = injections[index];
      if (injection.channel == 2'(CHANNEL) && injection.local_line == local_line && injection.count != 0) begin
        read.data ^= injection.flip;
        read.beat_error |= injection.beat_error;
        injections[index].count = injection.count - 1;
      end
    end
    return read;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      rd_ready <= 1'b0;
      wr_ready <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_id <= '0;
      rsp_data <= '0;
      rsp_error <= 1'b0;
      rsp_last <= 1'b0;
      queue.delete();
      response_beat = 0;
      write_beat = 0;
      controller_open_beats[CHANNEL] = 0;
      held_rd_valid = 1'b0;
      held_wr_valid = 1'b0;
    end else begin
      // Check that requests hold until accepted
      if (held_rd_valid && (!rd_valid || rd_addr != held_rd_addr || rd_id != held_rd_id)) begin
        scoreboard::fail($sformatf("mc%0d_rd changes before it is accepted", CHANNEL));
      end
      if (held_wr_valid && (!wr_valid || wr_addr != held_wr_addr || wr_data != held_wr_data)) begin
        scoreboard::fail($sformatf("mc%0d_wr changes before it is accepted", CHANNEL));
      end
      held_rd_valid = rd_valid && !rd_ready;
      held_rd_addr = rd_addr;
      held_rd_id = rd_id;
      held_wr_valid = wr_valid && !wr_ready;
      held_wr_addr = wr_addr;
      held_wr_data = wr_data;

      // Note any transfer, so that a test can wait for the block to go quiet
      if ((wr_valid && wr_ready) || (rd_valid && rd_ready) || (rsp_valid && rsp_ready)) begin
        last_controller_activity = cycle;
      end

      // Take write beats, and commit the line on its last beat
      if (wr_valid && wr_ready) begin
        if (write_beat == 0) begin
          write_address = wr_addr;
          if (!in_check_region(wr_addr, map_check_base)) begin
            data_write_started_at[CHANNEL] = cycle;
          end
        end else if (wr_addr != write_address) begin
          scoreboard::fail($sformatf("mc%0d_wr_addr changes within a line", CHANNEL));
        end
        if (in_check_region(wr_addr, map_check_base)) begin
          controller_check_beats[CHANNEL]++;
        end
        write_data[128*write_beat +: 128] = wr_data;
        write_mask[2*write_beat +: 2] = wr_mask;
        if (wr_last != (write_beat == 3)) begin
          scoreboard::fail($sformatf("mc%0d_wr_last on beat %0d", CHANNEL, write_beat));
        end
        if (write_beat == 3) begin
          if (in_check_region(write_address, map_check_base)) begin
            controller_check_writes[CHANNEL]++;
          end else begin
            controller_data_writes[CHANNEL]++;
            written_line = line_of_local(2'(CHANNEL), write_address, map_hash);
            if (!history.exists(written_line) && write_mask != 8'h00) begin
              scoreboard::fail($sformatf("mc%0d writes data line %h, which no accepted write holds", CHANNEL,
                                         written_line));
            end
          end
          scoreboard::dram_write(2'(CHANNEL), write_address, write_data, write_mask);
          if (!in_check_region(write_address, map_check_base)) begin
            data_line_commits[written_line]++;
          end
          write_beat = 0;
        end else begin
          write_beat++;
        end
        controller_open_beats[CHANNEL] = write_beat;
        if (controller_write_budget[CHANNEL] > 0) begin
          controller_write_budget[CHANNEL]--;
        end
      end

      // Take read commands, with the data as it stands now
      if (rd_valid && rd_ready) begin
        if (rd_id[5]) begin
          controller_fill_reads[CHANNEL]++;
          filled[scoreboard::dram_key(2'(CHANNEL), rd_addr)] = 1'b1;
          if (!in_check_region(rd_addr, map_check_base)) begin
            scoreboard::fail($sformatf("mc%0d fill read of %h lies outside the check region", CHANNEL, rd_addr));
          end
        end else begin
          controller_data_reads[CHANNEL]++;
          controller_read_accepted_at[CHANNEL] = cycle;
          if (in_check_region(rd_addr, map_check_base)) begin
            scoreboard::fail($sformatf("mc%0d data read of %h lies in the check region", CHANNEL, rd_addr));
          end
        end
        queue.push_back(take_read(rd_addr, rd_id));
      end

      // Return read data in order, four contiguous beats
      if (rsp_valid && rsp_ready) begin
        if (response_beat == 3) begin
          if (rsp_id[5]) begin
            fill_data_done_at[CHANNEL] = cycle;
          end
          void'(queue.pop_front());
          response_beat = 0;
        end else begin
          response_beat++;
        end
      end
      rsp_valid <= 1'b0;
      if (queue.size() != 0) begin
        entry = queue[0];
        if (response_beat != 0 || cycle + 1 >= entry.due_cycle) begin
          rsp_valid <= 1'b1;
          rsp_id <= entry.id;
          rsp_data <= entry.data[128*response_beat +: 128];
          rsp_error <= entry.beat_error[response_beat];
          rsp_last <= response_beat == 3;
        end
      end

      rd_ready <= !controller_read_hold[CHANNEL] && queue.size() < QUEUE_LIMIT &&
                  scoreboard::random_percent(controller_read_ready_percent);
      wr_ready <= !controller_write_hold[CHANNEL] && controller_write_budget[CHANNEL] != 0 &&
                  scoreboard::random_percent(controller_write_ready_percent);
    end
  end

endmodule
