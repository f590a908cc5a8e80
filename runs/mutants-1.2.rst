Mutants of release 1.2
======================

The RTL of release 1.2 adds a clock gate to every SRAM wrapper, holds the
SRAMs' addresses between accesses and gates seven wide register groups
from their load enables. The line numbers of the files it touches moved,
so the mutant draw of each level lands on other sites than at release 1.1,
and the bench is the locked one of release 1.1. On the RTL of release 1.2
(branch of the power revision, before the merge into main),
``make mutants-iecc_slice``, ``make mutants-iecc_check_cache`` and ``make
mutants-iecc_top``, each with ``SIGNOFF_JOBS=3``, passed their bars:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors
   * - Slice
     - 28 of 30
     - 18 of 20
     - 8, 23 (all), 92, 109 (control)
   * - Check cache
     - 29 of 30
     - 19 of 20
     - 18 (all), 93 (control)
   * - Top
     - 27 of 30
     - 17 of 20
     - 23, 25, 26 (all), 93, 107, 109 (control)

The release run of release 1.2 (run C5) drew the same mutants in each
level's sign-off. Slice and check cache gave the figures above. At the top
the check set mutant 23 aside by its own rule (it changes only the order
of an SRAM's words) and drew another in its place, which was caught: 28
of 30 and 17 of 20, with survivors 25, 26, 93, 107 and 109. At the check
cache it set mutant 10 aside by the same rule (a clock gate's scan enable
stuck at 0, which matters in scan mode only), and found control mutant
109 equivalent to the design.

The survivors as the check printed them:

.. code-block:: text

   note: survivor 8 (all): rtl/slice/iecc_line_buffers.sv:270: bit 0 of 'state[b]' stuck at 0 in 'state[b] == BUFFER_FETCHING', in the logic of u_line_buffers.g_buffer[0].fill_here
   note: survivor 23 (all): rtl/slice/iecc_write_path.sv:133: u_write_path.ack_tail[1] stuck at 0 in 'ack_tail - ack_head', in the logic of u_write_path.ack_full
   note: survivor 92 (control): rtl/slice/iecc_read_path.sv:114: u_intake.read_ready stuck at 1 in 'read_valid && read_ready', in the logic of u_read_path.read_take
   note: survivor 109 (control): rtl/slice/iecc_prefetch.sv:110: '!read_restart' stuck at 1 in 'load && read_pending && !read_restart', in the logic of u_prefetch.take_read

   note: survivor 18 (all): rtl/cache/iecc_bank.sv:945: u_bank0.home_start_answer stuck at 0 in '!home_start_answer', in the logic of u_bank0.fill_request_pending
   note: survivor 93 (control): rtl/cache/iecc_lock_table.sv:416: u_bank0.u_output.u_queue.rst_n inverted as the condition of 'event_history <= 3'd0;', in the logic of u_bank1.u_lock_table.event_history

   note: survivor 23 (all): rtl/lib/iecc_ram_64x28.sv:23: u_check_cache.u_bank2.g_tag[0].u_tag.addr[4] inverted at pin addr_in of u_check_cache.u_bank2.g_tag[1].u_tag.u_macro
   note: survivor 25 (all): rtl/cache/iecc_check_cache.sv:158: 'flush_req && (flush_reported || (&bank_flush_complete))' inverted in 'if (!rst_n) begin', in the logic of u_check_cache.flush_reported
   note: survivor 26 (all): rtl/top/iecc_xbar_direction.sv:90: '&source_idle' stuck at 1, in the logic of u_xbar.u_upward.idle
   note: survivor 93 (control): rtl/cache/iecc_lock_table.sv:430: 'grant && (candidate_kind == KIND_REQUEST)' stuck at 1 in 'grant && (candidate_kind == KIND_REQUEST) && (first_free == 3'(e))', in the logic of u_check_cache.u_bank0.u_lock_table.g_entry[1].load_access
   note: survivor 107 (control): rtl/slice/iecc_write_path.sv:596: the value after 'if (!rst_n) begin' inverted, in the logic of u_slice2.u_write_path.config_pending
   note: survivor 109 (control): rtl/slice/iecc_home_agent.sv:372: u_slice3.u_home_agent.row_arriving stuck at 1 in 'row_arriving && receive_slot == SLOT_BITS'(s)', in the logic of u_slice3.u_home_agent.g_slot[0].g_row[3].row_from_bank

Survivors kept
--------------

Every survivor but one is a mutant that survived at release 1.1 with the
same change, at the line where the changes of release 1.2 moved it. Their
reasons stand in the records of the mutants after release 1.0 (slice 8,
23, 92 and 109; check cache 17, now 18, and 93; top 25, 26, 93, 107 and
109). Each was read from the logic and none was proved.

The new survivor of the run on the branch is top mutant 23, in logic that release 1.2 did not
change: the address pin of a tag SRAM, at the line of the wrapper that
now connects it. It inverts bit 4 of the address of one tag SRAM of bank 2
at that SRAM's own pin. Every read and every write of that SRAM, the
initialization after reset included, then uses the same permuted row, so
the SRAM holds each tag in another row and returns it to the same
address. No port of the block can tell the two apart, and no test can
catch it. The reason was read from the logic and not proved, because the
prover cannot model the design's SRAMs (the check's own note). In the
release run the check itself set it aside for that reason.

None of the new logic of release 1.2 (the SRAM clock gates, the address
holds and the gated register groups) holds a survivor.
