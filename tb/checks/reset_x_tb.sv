// Reset testbench for unknown control outputs

`timescale 1ns/1ps

module reset_x_tb;

  import iecc_pkg::*;

  localparam real PERIOD_NS = 1.0;

  // Phases, with reset held for the shortest time that the specification allows
  localparam int POWER_UP_CYCLES = 3;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 200;
  localparam int ACCESS_CYCLES = 400;
  localparam int CONTROLLER_LATENCY = 10;
  localparam int REPORTS = 10;

  logic clk = 1'b0;
  logic rst_n;

  `include "reset_x_design.svh"

  bit checking;
  int cycle;
  int unknown_cycles [string];
  int first_unknown [string];
  int invalid_unknown_cycles [string];
  int reports;
  int reads_returned;
  int writes_acknowledged;

  always #(PERIOD_NS / 2) clk = ~clk;

  function automatic void unknown(string name);
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name] = cycle;
    end
    unknown_cycles[name]++;
    if (reports < REPORTS) begin
      reports++;
      $display("reset_x: %s is unknown %0d cycles after reset", name, cycle);
    end
  endfunction

  function automatic void unknown_while_invalid(string name);
    if (!invalid_unknown_cycles.exists(name)) begin
      invalid_unknown_cycles[name] = 0;
    end
    invalid_unknown_cycles[name]++;
  endfunction

  // Check the control outputs once a cycle, before the inputs move
  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      check_controls();
    end
  end

  // Count the access's responses
  always @(negedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (noc_rsp_valid[c] === 1'b1 && noc_rsp_ready[c] === 1'b1 && noc_rsp_last[c] === 1'b1) begin
        reads_returned++;
      end
      if (noc_ack_valid[c] === 1'b1 && noc_ack_ready[c] === 1'b1) begin
        writes_acknowledged++;
      end
    end
  end

  // Line address of the first line on channel c under the reset map
  function automatic logic [29:0] line_on(int c);
    return {26'd0, 2'(c), 2'd0};
  endfunction

  // Write one line in four beats
  task automatic write_line(int c);
    for (int beat = 0; beat < 4; beat++) begin
      noc_wr_valid[c] = 1'b1;
      noc_wr_addr[c] = line_on(c);
      noc_wr_id[c] = 8'(c);
      noc_wr_config[c] = 1'b0;
      noc_wr_data[c] = {64'(beat * 2 + 1), 64'(beat * 2)};
      noc_wr_mask[c] = 2'b11;
      noc_wr_last[c] = beat == 3;
      do @(negedge clk); while (noc_wr_ready[c] !== 1'b1);
      @(posedge clk);
      #0.1;
    end
    noc_wr_valid[c] = 1'b0;
    noc_wr_addr[c] = 'x;
    noc_wr_id[c] = 'x;
    noc_wr_config[c] = 'x;
    noc_wr_data[c] = 'x;
    noc_wr_mask[c] = 'x;
    noc_wr_last[c] = 'x;
  endtask

  // Read it back
  task automatic read_line(int c);
    noc_rd_valid[c] = 1'b1;
    noc_rd_addr[c] = line_on(c);
    noc_rd_id[c] = 8'(16 + c);
    noc_rd_config[c] = 1'b0;
    do @(negedge clk); while (noc_rd_ready[c] !== 1'b1);
    @(posedge clk);
    #0.1;
    noc_rd_valid[c] = 1'b0;
    noc_rd_addr[c] = 'x;
    noc_rd_id[c] = 'x;
    noc_rd_config[c] = 'x;
  endtask

  // Controller of channel c: every read returns four beats of zeros, a clean check line included
  task automatic controller(int c);
    logic [5:0] pending [$];
    fork
      forever begin
        @(negedge clk);
        if (mc_rd_valid[c] === 1'b1 && mc_rd_ready[c] === 1'b1) begin
          pending.push_back(mc_rd_id[c]);
        end
      end
      forever begin
        @(posedge clk);
        #0.1;
        if (pending.size()) begin
          logic [5:0] id;
          id = pending.pop_front();
          repeat (CONTROLLER_LATENCY) @(posedge clk);
          #0.1;
          for (int beat = 0; beat < 4; beat++) begin
            mc_rsp_valid[c] = 1'b1;
            mc_rsp_id[c] = id;
            mc_rsp_data[c] = '0;
            mc_rsp_error[c] = 1'b0;
            mc_rsp_last[c] = beat == 3;
            do @(negedge clk); while (mc_rsp_ready[c] !== 1'b1);
            @(posedge clk);
            #0.1;
          end
          mc_rsp_valid[c] = 1'b0;
          mc_rsp_id[c] = 'x;
          mc_rsp_data[c] = 'x;
          mc_rsp_error[c] = 'x;
          mc_rsp_last[c] = 'x;
        end
      end
    join_none
  endtask

  initial begin
    int failed;

    // Power up with every input and register unknown. The design's assertions are held off
    // until rst_n is low, because their disable condition is itself unknown before then.
    $assertoff(0, dut);
    power_up_inputs();
    $display("reset_x: powered up with every input unknown");
    repeat (POWER_UP_CYCLES) @(negedge clk);

    // Hold reset for the shortest time allowed, with the inputs idle
    rst_n = 1'b0;
    idle_inputs();
    #0.1;
    $asserton(0, dut);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("reset_x: reset held for %0d rising edges and released", RESET_CYCLES);

    // Stay idle, then write and read one line on every channel
    repeat (IDLE_CYCLES) @(posedge clk);
    #0.1;
    $display("reset_x: %0d idle cycles checked", cycle);
    if (CHANNELS) begin
      for (int c = 0; c < CHANNELS; c++) begin
        controller(c);
      end
      for (int c = 0; c < CHANNELS; c++) begin
        fork
          automatic int channel = c;
          begin
            write_line(channel);
            read_line(channel);
          end
        join_none
      end
      repeat (ACCESS_CYCLES) @(posedge clk);
      $display("reset_x: after the access, %0d of %0d reads returned and %0d of %0d writes acknowledged",
               reads_returned, CHANNELS, writes_acknowledged, CHANNELS);
    end
    checking = 1'b0;

    // Report each output that was ever unknown
    foreach (invalid_unknown_cycles[name]) begin
      $display("reset_x: note %s unknown in %0d cycles while its valid was low", name, invalid_unknown_cycles[name]);
    end
    failed = 0;
    foreach (unknown_cycles[name]) begin
      failed++;
      $display("reset_x: FAIL %s unknown in %0d cycles, first %0d cycles after reset",
               name, unknown_cycles[name], first_unknown[name]);
    end
    $display("reset_x: %0d outputs checked in %0d cycles", CHECKED, cycle);
    $display("reset_x: %0d passed, %0d failed", CHECKED - failed, failed);
    if (failed) begin
      $error("reset_x: %0d control outputs were unknown after reset", failed);
    end
    $finish;
  end

endmodule
