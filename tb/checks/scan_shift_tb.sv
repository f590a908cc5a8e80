// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int REPORTS_PER_CHAIN = 4;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_design.svh"

  bit pattern [CHAINS][CYCLES];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int early [CHAINS];
  int compared;

  always #(PERIOD_NS / 2) clk = ~clk;

  // Draw every chain's pattern
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = 1'($urandom);
      end
    end
  end

  // Shift every chain at once, with scan_en held high from power-up
  initial begin
    int failed;
    compared = 0;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    $display("scan_shift: shifting %0d chains for %0d cycles", CHAINS, CYCLES);
    for (int edge_number = 0; edge_number < CYCLES; edge_number++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        check(chain, edge_number);
        if (edge_number + 1 < CYCLES) begin
          scan_in[chain] = pattern[chain][edge_number + 1];
        end
      end
      if (edge_number % 200 == 199) begin
        $display("scan_shift: %0d cycles shifted", edge_number + 1);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] || unknowns[chain] || early[chain]) begin
        failed++;
        $display("scan_shift: chain %0d FAIL: %0d mismatches, %0d unknown, %0d known before its length",
                 chain, mismatches[chain], unknowns[chain], early[chain]);
      end
    end
    $display("scan_shift: %0d bits compared", compared);
    $display("scan_shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed) begin
      $error("scan_shift: %0d of %0d chains failed", failed, CHAINS);
    end
    $finish;
  end

  // Compare the output after an edge with the input LENGTH edges earlier. Flip-flops start
  // unknown, so an output that is known before LENGTH edges shows a chain that is too short.
  task automatic check(int chain, int edge_number);
    int source;
    logic expected;
    logic seen;
    source = edge_number - LENGTH[chain] + 1;
    seen = scan_out[chain];
    if (source < 0) begin
      if (!$isunknown(seen)) begin
        early[chain]++;
        if (early[chain] <= REPORTS_PER_CHAIN) begin
          $display("scan_shift: chain %0d is known (%b) after %0d edges, before its length %0d",
                   chain, seen, edge_number + 1, LENGTH[chain]);
        end
      end
      return;
    end
    expected = pattern[chain][source] ^ INVERTED[chain];
    compared++;
    if ($isunknown(seen)) begin
      unknowns[chain]++;
      if (unknowns[chain] <= REPORTS_PER_CHAIN) begin
        $display("scan_shift: chain %0d is %b after %0d edges, %b expected",
                 chain, seen, edge_number + 1, expected);
      end
    end else if (seen !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= REPORTS_PER_CHAIN) begin
        $display("scan_shift: chain %0d is %b after %0d edges, %b expected",
                 chain, seen, edge_number + 1, expected);
      end
    end
  endtask

endmodule
