Mutants of the partitions after release 1.0
===========================================

The mutant checks of the slice and the check cache run the top-level
testbench with the mutant drawn in the partition and the other units as
RTL. On revision 88c661a, which has the RTL and the bench of release 1.0,
``make mutants-iecc_slice SIGNOFF_JOBS=4`` and ``make
mutants-iecc_check_cache SIGNOFF_JOBS=4`` passed their bars with five
survivors each:

.. code-block:: text

   note: survivor 8 (all): rtl/slice/iecc_line_buffers.sv:270: bit 0 of 'state[b]' stuck at 0 in 'state[b] == BUFFER_FETCHING', in the logic of u_line_buffers.g_buffer[0].fill_here
   note: survivor 23 (all): rtl/slice/iecc_write_path.sv:133: u_write_path.ack_tail[1] stuck at 0 in 'ack_tail - ack_head', in the logic of u_write_path.ack_full
   note: survivor 29 (all): rtl/slice/iecc_intake.sv:537: 'beat_kind == KIND_REJECT' stuck at 1 in 'beat_take && beat_first && beat_kind == KIND_REJECT', in the logic of u_intake.write_event_line
   note: survivor 92 (control): rtl/slice/iecc_read_path.sv:114: u_intake.read_ready stuck at 1 in 'read_valid && read_ready', in the logic of u_read_path.read_take
   note: survivor 109 (control): rtl/slice/iecc_prefetch.sv:110: '!read_restart' stuck at 1 in 'load && read_pending && !read_restart', in the logic of u_prefetch.take_read

   note: survivor 17 (all): rtl/cache/iecc_bank.sv:893: u_bank0.home_start_answer stuck at 0 in '!home_start_answer', in the logic of u_bank0.fill_request_pending
   note: survivor 24 (all): rtl/cache/iecc_bank.sv:929: u_bank2.entry_answer_tag[26] stuck at 0 (Yosys's $dff, pin Q, bit 2 of 8)
   note: survivor 25 (all): rtl/cache/iecc_bank.sv:474: u_bank2.u_lock_table.resolve_victim_flush stuck at 1
   note: survivor 27 (all): rtl/cache/iecc_lock_table.sv:629: 'released[parked_on]' stuck at 0, in the logic of u_bank3.u_lock_table.g_slot_state[1].g_used.failed
   note: survivor 93 (control): rtl/cache/iecc_lock_table.sv:416: u_bank0.u_output.u_queue.rst_n inverted as the condition of 'event_history <= 3'd0;', in the logic of u_bank1.u_lock_table.event_history

This numbering is the revision's own. The record of the write room named
the slice's survivors 8, 22, 28, 92 and 109; slice mutants 22 and 28 of
that record are 23 and 29 here, with the same changes. The check cache
also set aside one mutant (9, a clock gate's scan enable) by rule.

New checks
----------

Three checks were added to the bench, in one block of tasks that the
configuration, errors and review runs call. Each was first run against
its mutant applied to a scratch copy of the RTL, and then against the
mutant check's own mutated netlist (``+signoff_mutant=N``), where each
fails and the unmutated netlist passes.

Rejected write behind a rejected read (slice mutant 29). A rejected
write's error record is loaded from its first beat, and the mutant loads
it from every first beat. The record is reported a cycle after the
rejection unless a read event goes first, so the mutant shows only when
the next line's first beat is taken in that cycle. The configuration run
now holds ``noc0_rsp_ready`` low behind two configuration reads, so that a
rejected read waits in its queue and a rejected write waits in the write
stage behind it, with a normal write queued next. When the port is
released the rejected read and write enter their paths in one cycle and
the normal write in the next. ERR_LAST of slice 0 must name the rejected
write's line. With the mutant it names the normal write's line:

.. code-block:: text

   ERROR cycle 1005: error record 0 is f000000000007401, expected valid, type 7, line 380000a0

Update parked on a failing fill (check-cache mutant 27). The
specification (section Check cache) gives a request that parks on a
line whose fill fails twice the same error. In the errors run an update
of one half of a check line in bank 3 misses with both fill attempts
failing and holds request slot 0, and an update of the other half parks
on the line in slot 1. Both must be acknowledged with ERROR. With the
mutant the parked update misses again after the failure, is filled and
merged, and is acknowledged clean:

.. code-block:: text

   ERROR cycle 4197: channel 3 write of line 0029005d (id 01): status 0, expected 3

Victim choice while a writeback waits (check-cache mutant 25). The
mutant marks the entry of every miss's dirty victim as a flush victim,
which locks its way for as long as the writeback is in flight. The
specification allows a victim to be refused only for a lock on its own
line. In the review run a set of bank 2 holds a dirty line and a clean
one. A miss evicts the dirty line, whose writeback is held at its home
controller, and installs a third line, and a hit on the clean line makes
the third line LRU. A further miss must then evict the third line. After
the writeback is released, a read of the clean line through the other
half's slice must not fill it, and a read of the third line must. With the
mutant the clean line is evicted instead:

.. code-block:: text

   ERROR cycle 6377: bank 2 evicted check line 003e1ca, the MRU way, while a writeback waited

The first version of this check read both lines at once and failed
without the mutant, because the miss of the third line evicts the clean
line, which is then LRU. The clean line is now read first.

Survivors kept
--------------

The other seven survivors change nothing that the ports can show, or
change it only in a way that the specification leaves open. Each reason
below was read from the RTL, and for 8, 17, 23, 24 and 92 a scratch copy
of the RTL with a print at the mutated condition ran all twelve runs
without reaching it once.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Mutant
     - Reason
   * - Slice 8
     - The mutant makes a VALID buffer 0 take read data tagged 0, which is
       seen only if the banks answer with tag 0 while buffer 0 is not
       fetching. The check-line buffers send the only reads to the banks,
       each tagged with its buffer, and a buffer stays FETCHING until its
       second row arrives, because neither victim choice takes a fetching
       buffer and a failed update only marks its fetch for discard. The
       crossbar port counts each bank's two rows, and the banks reset with
       the slices, so no answer reaches a buffer that is not fetching.
   * - Slice 23
     - With ``ack_tail[1]`` stuck at 0 the compare gives a full queue only
       when it is full and that bit is 0, so the mutant can only clear
       ``ack_full``. The intake accepts a line only while the write path's
       room, which counts the acknowledgement places, exceeds the lines
       that it holds, so a first beat never meets 16 queued
       acknowledgements and the guard is redundant.
   * - Slice 92
     - The intake accepts a read only with room in the read path for it
       and every read it holds, so the response order never holds 16 while
       a read waits at the read path, and the tracker, whose entries end
       before their order entries, is never full either. ``read_ready`` is
       therefore 1 whenever ``read_valid`` is, a redundant guard.
   * - Slice 109
     - The mutant sends one extra touch when a read stream steps while its
       touch pointer has just been restarted two granules ahead, for
       example reads of granules G and G + 1 in consecutive cycles. The
       touch is for G + 2, which was two granules ahead of the stream one
       cycle earlier, and which the RTL otherwise drops. The
       specification asks for touches of every granule from 2 to 6 ahead,
       in order and none dropped, so the extra touch is within its rule,
       and the line-buffer prefetch of G + 2 fills the same line unless a
       miss follows at once. A check that rejected it would hold the RTL
       to a drop that the specification does not state.
   * - Check cache 17
     - The mutant clears an entry's fill request when the entry's late
       answer starts. An answer starts only after the entry's line is
       installed or its fill has failed twice, and each of the three
       events that request a fill (a miss on a clean victim, the end of a
       victim's writeback, a retry) is followed by the request's own start
       before any fill data can return, so no request is pending then.
   * - Check cache 24
     - Bit 2 of the stored answer tag of read misses is stuck at 0. Through
       the top, the check-line buffers are the only senders of reads, and
       they tag each fetch with their index, 0 or 1 with ``LINE_BUFFERS``
       at 2, so that bit is always 0.
   * - Check cache 93
     - With the mutant a miss that resolves WAIT ignores the releases made
       between its grant and its resolve, and waits for the next event in
       the bank, which any later release or install gives. It hangs only
       if both ways of its set are freed by releases in the cycle of its
       grant and the one after, and nothing happens in the bank
       afterwards. A WB_ACK or FILL in the bank's input register, or an
       answer on its way out, stops the grant of a read or an update in
       that cycle, two WB_ACKs pass the single input link a cycle apart,
       and an access in the set's compare or resolve stage stops a grant
       to the set. What is left needs a touch released one cycle after
       its install, a flush victim's WB_ACK one cycle later and an update
       granted between them. Two variants in a scratch copy of the bench,
       which released two flush victims, or a flush victim and a held read
       miss, around a read or an update at swept offsets, never brought both
       releases between a waiting miss's grant and its resolve.

Results
-------

Both mutant checks were run again on the new bench (revision b9401c3),
with the same draw, and the bench, coverage and design checks of every
level with ``make bench-LEVEL SIGNOFF_JOBS=4``. Every level passes its
bench (15 of 15 items) and coverage, with the workload figures unchanged.
Slice mutant 29 is caught by the configuration run, and check-cache
mutants 25 and 27 by the review and errors runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (88c661a)
     - After (b9401c3)
   * - Slice mutants caught, all modules and control logic
     - 27 of 30 and 18 of 20
     - 28 of 30 and 18 of 20
   * - Check-cache mutants caught, all modules and control logic
     - 26 of 30 and 19 of 20
     - 28 of 30 and 19 of 20
   * - Cycles of the configuration, errors and review runs
     - 3,139, 8,129 and 54,283
     - 3,477, 8,734 and 55,445
   * - Twelve runs one after the other, simulator wall time (s)
     - 11.0 and 11.8
     - 10.6 and 12.0
   * - Line and branch coverage, slice (%)
     - 99.3 and 98.3
     - 99.28 and 98.28
   * - Line and branch coverage, check cache (%)
     - 99.6 and 99.4
     - 99.61 and 99.45
   * - Line and branch coverage, top (%)
     - 99.4 and 98.7
     - 99.44 and 98.68

Coverage before is that of the release sign-off (record of release 1.0),
which ran the same RTL and bench. The new checks add about 2,100 of the 193,000 cycles of the twelve runs.
The wall times were taken twice for each bench, alternately, on a machine
shared with other sign-off runs, and differ by less than their spread; all
twelve runs stay far below the limit of 40 seconds. The survivors that
remain are 8, 23, 92 and 109 of the slice and 17, 24 and 93 of the check
cache, for the reasons above.

The top's mutant check, which runs the same bench, was run again as well
(``make mutants-iecc_top SIGNOFF_JOBS=4``) and gives 27 of 30 and 14 of 20,
as at the release; its survivors are not taken up here. The new checks
were not simulated on the netlists, because gate simulation is not part of
these checks. The new tasks set MAP_CTRL to 0 where the halves of
a check line must stay on their own slices, and restore it afterwards, so
they do not depend on its reset value.
