// Tag SRAM error injection

package iecc_tb_inject_pkg;

  // Corrupt the next written word whose bits under match_mask equal match_value
  bit armed = 1'b0;
  logic [27:0] match_mask = '0;
  logic [27:0] match_value = '0;
  logic [27:0] flip = '0;

  // Count of words corrupted so far
  int unsigned applied = 0;

endpackage
