Surviving mutants of the top level
==================================

At release 1.0 (revision c2ce364) the top's mutant check caught 27 of 30
mutants drawn over all modules and 14 of 20 in control logic. The bars are
26 and 14, so the check passed, but nine mutants survived. This record
gives each survivor either the bench check that now catches it or the
reason why no short test at the ports can. The RTL and the draw are
unchanged, so the numbering of the mutants is the release's.

Before
------

``make mutants-iecc_top SIGNOFF_JOBS=4`` on the release's RTL and bench
(1068 s) reported these survivors, with the same numbers as the
notes of the CI run on this revision:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1068 s
     all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
     control 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)
     survivor 8 (all): rtl/slice/iecc_slice.sv:446: u_slice3.u_prefetch.write_seen stuck at 1
     survivor 25 (all): rtl/cache/iecc_check_cache.sv:158: 'flush_req && (flush_reported || (&bank_flush_complete))' inverted ...
     survivor 26 (all): rtl/top/iecc_xbar_direction.sv:90: '&source_idle' stuck at 1, in the logic of u_xbar.u_upward.idle
     survivor 93 (control): rtl/cache/iecc_lock_table.sv:430: 'grant && (candidate_kind == KIND_REQUEST)' stuck at 1 ... g_entry[1].load_access
     survivor 101 (control): rtl/slice/iecc_read_path.sv:219: u_slice2.u_read_path.wait_entry[58] stuck at 1 as the condition of 'release_last[wait_entry[k]]'
     survivor 103 (control): rtl/cache/iecc_bank.sv:1280: u_check_cache.u_bank0.fill_fail inverted as the condition of 'end else if (fill_fail) begin'
     survivor 104 (control): rtl/cache/iecc_lock_table.sv:248: '!(|queued_members)' stuck at 1, in the logic of u_check_cache.u_bank1.u_lock_table.candidate_new
     survivor 107 (control): rtl/slice/iecc_write_path.sv:581: the value after 'if (!rst_n) begin' inverted, in the logic of u_slice2.u_write_path.config_pending
     survivor 109 (control): rtl/slice/iecc_home_agent.sv:363: u_slice3.u_home_agent.row_arriving stuck at 1 ... g_slot[0].g_row[3].row_from_bank

Each mutant that a port can show was reproduced on a scratch copy of the
RTL, with the change applied to the one instance that the mutant names,
and the bench run that should catch it was run on that copy with and
without the change. The new checks were also run with the channel hash
enabled from the start, and they pass on the unchanged RTL and catch the
four scratch mutants there too.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 30 22 40

   * - Mutant
     - Change
     - Caught by
     - Check or reason
   * - 8
     - ``write_seen`` of slice 3's cache prefetch stuck at 1
     - ``+test=review``, rejected requests one granule past a stream on
       slice 3
     - No check line 2 to 7 granules past the stream may be filled after
       the rejected step
   * - 25
     - ``flush_reported`` of the check cache inverted
     - stays
     - Port-invisible, see below
   * - 26
     - idle of the upward source stages ignored
     - stays
     - Redundant with the slices' credits and the banks' own idle
   * - 93
     - entry 1 of bank 0's lock table loads its line in every cycle in
       which it is the first free entry
     - stays
     - Only a free entry's line register changes
   * - 101
     - tracker entry 14 of slice 2 also released by the write-buffer
       entry four above the one it waits on
     - ``+test=review``, read in tracker entry 14 behind the youngest line
       of a full write buffer
     - The read must return the data of the write that it waits on
   * - 103
     - bank 0 loads its logged line in every cycle without a fill
       failure, and holds it in the cycle of one
     - ``+test=errors``, tag event in bank 0 beside the last row of a fill
       that fails twice
     - Bank 0's last error record must carry the line of its own event
   * - 104
     - bank 1 looks up a new request while an older one is queued
     - ``+test=review``, update and a fetch of its half-line back to back
       at bank 1
     - The read of the written line must be clean, with its new check
       bytes
   * - 107
     - slice 2's configuration write pending from reset
     - stays
     - Changes ``idle`` of slice 2 for single cycles only
   * - 109
     - slot 0, row 3 of slice 3's home agent loaded in the gaps of a
       writeback
     - stays
     - The row is overwritten by the writeback's own row 3

New checks
----------

Mutant 8 feeds every cycle's write line to the prefetch, so a rejected
write one granule past an accepted one counts as a stream step. The review
run now sends a read and a write to slice 3, then a rejected read and a
rejected write, each to the next granule on another channel. The cache
prefetch touches granules only for accepted streams (specification,
section Units), so no check line from 2 to 7 granules ahead may reach a
controller as a fill. With the mutant, the five check lines ahead of the
write stream are filled.

Mutant 101 lets tracker entry 14 of slice 2 leave its wait when the write
four entries above the awaited one is released. That write is older only
when at least twelve writes lie ahead of the awaited one in the buffer.
The review run brings slice 2's next tracker entry to 14 with padding
reads (the entry is read from ``mc2_rd_id``), fills all 16 entries of the
write buffer behind a held ``mc2_wr``, and reads the youngest line. A
second pass shifts the buffer by four entries, so that one pass puts the
awaited entry at an index with bit 2 clear. With the mutant, the read
issues after the fourth write leaves and returns the old data with the new
check bytes (status UNCORRECTABLE).

Mutant 104 lets a read or touch that arrives in the cycle after an
update's last flit go to the lookup before the update, which is queued but
not yet chosen. A slice's fetch that follows its own update of the same
half-line then reads the half without the update, and the slice does not
merge the update into that fetch, because it was sent later. The review
run writes a line of a bank 1 check line and reads another line of the
same half, sweeping the read's delay over 24 steps. Three steps send the
fetch right behind the update, and with the mutant the read of the written
line returns status UNCORRECTABLE.

Mutant 103 affects only the line of bank 0's error record. The bank logs a
fill failure with the line that it loaded in the cycle before. That is the
same line unless a tag event was logged in that cycle, so the mutant shows
only when a tag event comes one cycle before the last row of a fill that
fails twice, or in the cycle of that row, which then waits a cycle. Reads
and updates are not looked up while fill rows arrive, so the errors run
lets the flush probe of set 0 find a tag with one corrupted bit. It fails a
fill in bank 0 twice and starts the flush at 12 delays. Every step must
count one corrected and one other event for bank 0, and the last record
must carry the line of its own event. With the mutant, two steps log the
fill failure with the marked line's address:

.. code-block:: text

   ERROR cycle 12245: error record of bank 0 is c000000000502800 after a tag event and a failed fill, expected line 005128c0

The first version of this check compared the counts only. The scratch
copy for it changed the record's type as well as its line, which a count
does show. The mutant check then reported 103 as a survivor again, because
the mutant changes only the line. The check of the record's line was added
after that.

Survivors that stay
-------------------

Mutant 25 (``rtl/cache/iecc_check_cache.sv:158``) makes
``flush_reported`` high while ``flush_req`` is low, and low while a flush
completes. The first cycle of a flush cannot complete, because every bank
must first walk its 64 sets. At the end, ``flush_done`` stays high for
three cycles instead of one. The configuration unit samples it only in its
flush state, and it leaves that state on the first pulse. It drops
``flush_req`` in the same cycle, so the pulses stop two cycles later. The
unit needs four cycles to accept and decode the next packet before it can
enter the flush state again, and by then ``flush_done`` is low. No port
can show the difference.

Mutant 26 (``rtl/top/iecc_xbar_direction.sv:90``) leaves the upward source
stages out of the crossbar's idle. Idle is read only by the configuration
unit before it applies a map write. Every request in an upward source stage
holds one of its slice's request credits, so that slice is not idle until
the bank returns the credit. Every FILL or WB_ACK flit there is awaited by
a bank, which is not idle until it arrives. A home credit pulse changes no
state that a map write touches. The stage's idle is therefore covered by
the other idle signals in every cycle.

Mutant 93 (``rtl/cache/iecc_lock_table.sv:430``) loads entry 1's line and
owner in every cycle in which entry 1 is the first free entry, and not only
at a grant. Entry 1 is then invalid. Its line is read only through
``entry_valid``, or for an entry that holds an access or a victim, and a
victim's line is loaded when it becomes one. A spare's line is never used.
The registers of a valid entry 1 change only at a grant, as in the RTL.

Mutant 107 (``rtl/slice/iecc_write_path.sv:581``) sets slice 2's
``config_pending`` at reset. Slice 2 never takes a configuration write,
so the write is never sent or answered, and the flag only removes the
acknowledgement queue from ``idle`` when the queue's head equals the
unreset ``config_ack``. The queue alone keeps the slice busy for at most
one cycle. After that cycle the acknowledgement is loaded into
``noc2_ack_valid``, which keeps it busy. The configuration unit needs four
consecutive idle cycles, so a single idle cycle between busy ones changes
no map write.

Mutant 109 (``rtl/slice/iecc_home_agent.sv:363``) loads row 3 of slice 3's
slot 0 whenever ``receive_slot`` is 0 and ``receive_row`` is 3, including
cycles without a flit. ``receive_row`` is 3 only while a writeback to that
slot waits for its row 3, which overwrites the register when it arrives.
The row is not read before that, because the slot is still receiving.

These five reasons come from reading the RTL. None was simulated on a
scratch copy, and none was proved by a tool.

After
-----

``make mutants-iecc_top SIGNOFF_JOBS=4`` on revision 730b5c4 (830 s):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 830 s
     all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
     control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
     survivors 25, 26 (all), 93, 107, 109 (control)

In ``mutants/mutants.csv`` mutants 8, 101 and 104 are caught by
``test=review`` and mutant 103 by ``test=errors``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - 730b5c4
   * - Mutants caught, all modules (bar 26 of 30)
     - 27 of 30
     - 28 of 30
   * - Mutants caught, control logic (bar 14 of 20)
     - 14 of 20
     - 17 of 20
   * - Survivors
     - 8, 25, 26, 93, 101, 103, 104, 107, 109
     - 25, 26, 93, 107, 109
   * - Cycles of ``+test=errors``
     - 8,129
     - 17,562
   * - Cycles of ``+test=review``
     - 54,283
     - 59,392
   * - Twelve runs in sequence, one thread, during a mutant check (s)
     - 13.4
     - 14.9
   * - Twelve runs in the bench check, summed (s), top, slice, check cache
     - not measured
     - 17.6, 18.0, 21.5

``make bench-iecc_top``, ``make bench-iecc_slice`` and
``make bench-iecc_check_cache`` (``SIGNOFF_JOBS=4``) passed lock, design,
bench and coverage at every level on revision 730b5c4. The bench figures
are unchanged (resident 0.995 and 1.000 beats a cycle, cold 0.858 and
0.873, hit round trip 10 cycles). The bench check's own run times were
taken while a mutant check ran beside it, so they are high, and both
columns of the sequential figure were taken under the same load.
