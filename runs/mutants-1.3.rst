Mutants of release 1.3
======================

The repairs of release 1.3 change the lock table, the controller arbiter,
the home agent, the write path, the intake and the cache prefetch, and the
testbench gained five cases in the runs of their subjects. On the RTL and
bench of release 1.3, ``signoff run ... --only mutants`` in the working
clone of run C6 (three jobs for each level) passed the bars at every
level:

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
     - 9, 22 (all), 92, 109 (control)
   * - Check cache
     - 29 of 30
     - 19 of 20
     - 18 (all), 93 (control)
   * - Top
     - 28 of 30
     - 18 of 20
     - 25, 26 (all), 93, 108 (control)

The check cache set mutant 10 aside and the top mutant 23, by the check's
own rule (an SRAM's idle pins, order of words or scan mode), as at release
1.2. The release run of release 1.3 (run C7) drew the same mutants and
gave the same figures (record of release 1.3).

The survivors as the check printed them:

.. code-block:: text

   note: survivor 9 (all): rtl/slice/iecc_line_buffers.sv:270: bit 0 of 'state[b]' stuck at 0 in 'state[b] == BUFFER_FETCHING', in the logic of u_line_buffers.g_buffer[0].fill_here (Yosys's $eq, pin A, bit 0 of 2)
   note: survivor 22 (all): rtl/slice/iecc_write_path.sv:134: u_write_path.ack_tail[1] stuck at 0 in 'ack_tail - ack_head', in the logic of u_write_path.ack_full (Yosys's $sub, pin A, bit 1 of 5)
   note: survivor 92 (control): rtl/slice/iecc_read_path.sv:114: u_intake.read_ready stuck at 1 in 'read_valid && read_ready', in the logic of u_read_path.read_take
   note: survivor 109 (control): rtl/slice/iecc_write_path.sv:605: u_write_path.start_gather stuck at 1 in 'start_gather && slot_free == 2'(s)', in the logic of u_write_path.g_slot_key[1].u_key_gate.enable

   note: survivor 18 (all): rtl/cache/iecc_bank.sv:945: u_bank0.home_start_answer stuck at 0 in '!home_start_answer', in the logic of u_bank0.fill_request_pending
   note: survivor 93 (control): rtl/cache/iecc_lock_table.sv:416: u_bank0.u_output.u_queue.rst_n inverted as the condition of 'event_history <= 3'd0;', in the logic of u_bank1.u_lock_table.event_history

   note: survivor 25 (all): rtl/cache/iecc_check_cache.sv:158: 'flush_req && (flush_reported || (&bank_flush_complete))' inverted in 'if (!rst_n) begin', in the logic of u_check_cache.flush_reported
   note: survivor 26 (all): rtl/top/iecc_xbar_direction.sv:90: '&source_idle' stuck at 1, in the logic of u_xbar.u_upward.idle
   note: survivor 93 (control): rtl/cache/iecc_lock_table.sv:430: 'grant && (candidate_kind == KIND_REQUEST)' stuck at 1 in 'grant && (candidate_kind == KIND_REQUEST) && (first_free == 3'(e))', in the logic of u_check_cache.u_bank0.u_lock_table.g_entry[1].load_access
   note: survivor 108 (control): rtl/slice/iecc_write_path.sv:621: the value after 'if (!rst_n) begin' inverted, in the logic of u_slice2.u_write_path.config_pending

Survivors kept
--------------

Every survivor but one makes the same change as a survivor of release
1.2, at the line or number where the changes of release 1.3 moved it
(slice 8 is now 9 and 23 is now 22, the top's 107 is now 108). Their
reasons stand in the records of the mutants of the earlier releases, read
from the logic and not proved.

The new survivor is slice mutant 109, in logic that release 1.3 did not
change. It enables the clock of update slot 1's key register whenever slot
1 is the first free slot, not only when a gather starts in it. The search
for the first free slot names slot 1 only while that slot is not busy, and
a slot's key is read only for the acknowledgement of a busy slot, which
loads it when its gather starts. The extra loads therefore write a key
that nothing reads, and cost only clock power, which no port shows. The
mutant of release 1.2 with that number, in the cache prefetch, is no
longer drawn, because the prefetch's code changed. The reason was read
from the logic and not proved.
