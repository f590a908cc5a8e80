// Register load probe

module register_load_counter #(
  parameter string GROUP = "",
  parameter int GATES = 1
) (
  input logic             clk,
  input logic [GATES-1:0] enable
);

  longint unsigned cycles = 0;
  longint unsigned loads = 0;

  // Count each gate's enabled cycles at the rising edge
  always @(posedge clk) begin
    cycles++;
    for (int g = 0; g < GATES; g++) begin
      if (enable[g] === 1'b1) loads++;
    end
  end

  // Print the share over the whole run
  final begin
    $display("REGISTER_LOAD group=%s gates=%0d cycles=%0d loads=%0d share=%0.6f", GROUP, GATES, cycles, loads,
             cycles ? real'(loads) / (real'(cycles) * GATES) : 0.0);
  end

endmodule

`define SLICE iecc_tb.dut.u_slice0
`define BANK(number) iecc_tb.dut.u_check_cache.u_bank``number

// One counter for each register group that shares the enables
`define COUNT(name, group, gates, enables) \
  register_load_counter #(.GROUP(group), .GATES(gates)) name (.clk(iecc_tb.dut.clk), .enable(enables));

`define BANK_GROUPS(number) \
  logic [7:0] bank``number``_answer; \
  logic [7:0] bank``number``_victim; \
  logic [7:0] bank``number``_candidate; \
  assign bank``number``_answer = {8{`BANK(number).p_miss_go && (`BANK(number).p_op == iecc_pkg::OP_READ[1:0])}} & \
                               (8'd1 << `BANK(number).p_entry); \
  assign bank``number``_victim = {8{`BANK(number).resolve_victim_valid}} & (8'd1 << `BANK(number).p_spare); \
  assign bank``number``_candidate = `BANK(number).u_lock_table.candidate_select & \
                                  {8{`BANK(number).u_lock_table.candidate_kind == iecc_cache_pkg::KIND_REQUEST}}; \
  `COUNT(u_bank``number``_lru, `"u_bank``number.lru[]`", 1, \
         !`BANK(number).rst_n || `BANK(number).p_serve || `BANK(number).p_miss_go) \
  `COUNT(u_bank``number``_answer_tag, `"u_bank``number.entry_answer_tag[]`", 8, bank``number``_answer) \
  `COUNT(u_bank``number``_answer_slice, `"u_bank``number.entry_answer_slice[]`", 8, bank``number``_answer) \
  `COUNT(u_bank``number``_answer_half, `"u_bank``number.entry_answer_half[]`", 8, bank``number``_answer) \
  `COUNT(u_bank``number``_victim_partner, `"u_bank``number.victim_partner[]`", 8, bank``number``_victim) \
  `COUNT(u_bank``number``_victim_dirty, `"u_bank``number.victim_dirty_halves[]`", 8, bank``number``_victim) \
  `COUNT(u_bank``number``_err_line, `"u_bank``number.err_line[]`", 1, `BANK(number).tag_event || `BANK(number).fill_fail) \
  `COUNT(u_bank``number``_err_type, `"u_bank``number.err_type[]`", 1, `BANK(number).tag_event || `BANK(number).fill_fail) \
  `COUNT(u_bank``number``_older, `"u_bank``number.u_lock_table.g_slot_state[].g_used.older[]`", 1, \
         `BANK(number).u_lock_table.new_valid) \
  `COUNT(u_bank``number``_entry, `"u_bank``number.u_lock_table.g_slot_state[].g_used.entry[]`", 8, \
         bank``number``_candidate) \
  `COUNT(u_bank``number``_spare, `"u_bank``number.u_lock_table.g_slot_state[].g_used.spare[]`", 8, \
         bank``number``_candidate) \
  `COUNT(u_bank``number``_parked_on, `"u_bank``number.u_lock_table.g_slot_state[].g_used.parked_on[]`", 8, \
         bank``number``_candidate)

module register_load_probe;

  // Slice 0, the slice of the partition's own run
  logic [7:0]  slot_load;
  logic [3:0]  key_load;
  logic [15:0] wait_load;
  logic [15:0] hold_load;
  logic [15:0] ack_load;

  assign slot_load = {8{`SLICE.u_home_agent.header_fill || `SLICE.u_home_agent.header_writeback}} &
                     {`SLICE.u_home_agent.g_slot[7].header_here, `SLICE.u_home_agent.g_slot[6].header_here,
                      `SLICE.u_home_agent.g_slot[5].header_here, `SLICE.u_home_agent.g_slot[4].header_here,
                      `SLICE.u_home_agent.g_slot[3].header_here, `SLICE.u_home_agent.g_slot[2].header_here,
                      `SLICE.u_home_agent.g_slot[1].header_here, `SLICE.u_home_agent.g_slot[0].header_here};
  assign key_load = {4{`SLICE.u_write_path.start_gather}} & (4'd1 << `SLICE.u_write_path.slot_free);
  assign wait_load = {16{`SLICE.u_read_path.search_valid}} & (16'd1 << `SLICE.u_read_path.search_entry);
  assign hold_load = {16{`SLICE.u_write_path.compare_pending}} & (16'd1 << `SLICE.u_write_path.compare_entry);
  assign ack_load = {16{`SLICE.u_write_path.allocate}} & (16'd1 << `SLICE.u_write_path.tail[3:0]);

  `COUNT(u_slot_addr, "u_home_agent.slot_addr[][]", 8, slot_load)
  `COUNT(u_slot_line, "u_home_agent.slot_line[][]", 8, slot_load)
  `COUNT(u_slot_dirty, "u_home_agent.slot_dirty[][]", 8, slot_load)
  `COUNT(u_wr_skid, "u_mc_arbiter.wr_skid[]", 1, !`SLICE.u_mc_arbiter.wr_skid_valid && `SLICE.u_mc_arbiter.wr_push)
  `COUNT(u_wr_head, "u_mc_arbiter.wr_head[]", 1, `SLICE.u_mc_arbiter.wr_pop || !`SLICE.u_mc_arbiter.wr_head_valid)
  `COUNT(u_rsp_skid, "u_mc_arbiter.rsp_skid[]", 1,
         !`SLICE.u_mc_arbiter.rsp_skid_valid && `SLICE.u_mc_arbiter.rsp_push)
  `COUNT(u_rsp_head, "u_mc_arbiter.rsp_head[]", 1,
         `SLICE.u_mc_arbiter.rsp_pop || !`SLICE.u_mc_arbiter.rsp_head_valid)
  `COUNT(u_slot_key, "u_write_path.slot_key[]", 4, key_load)
  `COUNT(u_wait_entry, "u_read_path.wait_entry[]", 16, wait_load)
  `COUNT(u_hold_entry, "u_write_path.hold_entry[]", 16, hold_load)
  `COUNT(u_entry_ack, "u_write_path.entry_ack[]", 16, ack_load)

  // Check cache, every bank
  `BANK_GROUPS(0)
  `BANK_GROUPS(1)
  `BANK_GROUPS(2)
  `BANK_GROUPS(3)

endmodule
