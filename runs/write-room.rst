Write room
==========

With ``mc<c>_wr_ready`` held low, a slice stopped taking writes at 15
lines, one short of its 16-entry write buffer. The review run printed the
count but did not check it, so slice mutant 2 of the mutant check (bit 0
of ``buffer_count`` stuck at 1 in the room that the write path reports)
survived: it moves the stop from 15 lines to 14, and no run failed.

Failing case
------------

The review run now writes 16 lines to distinct addresses of slice 0 with
``mc0_wr_ready`` held, once four lines to a half-line and once three to a
half-line, so that the last four lines wait in the completed-write queue
and that queue is full together with the write buffer. The reset run does
the same on slice 3 from the first cycle after a reset. Every case expects
all 16 lines to be accepted, a seventeenth line to wait, no acknowledgement
while the port is held, and after the release one acknowledgement for each
write and every line read back as written.

On the frozen RTL (revision 55785e9) with the new bench, ``signoff run
signoff/iecc_slice.toml -j 4 --only design,bench`` fails both runs:

.. code-block:: text

   FAIL  bench        13 of 15 items passed, 61 s
           fail run/test=reset: BENCH FAIL held write buffer after a reset: 15 writes accepted while mc3_wr is held, the write buffer holds 16
           fail run/test=review: BENCH FAIL held write buffer: 15 writes accepted while mc0_wr is held, the write buffer holds 16

The review run's log:

.. code-block:: text

   [15297] review: 15 writes accepted while mc0_wr is held
   [15986] review: held write buffer: 15 of 16 writes accepted while mc0_wr is held
   ERROR cycle 15986: held write buffer: 15 writes accepted while mc0_wr is held, the write buffer holds 16
   [16802] review: held write buffer, completed writes queued: 15 of 16 writes accepted while mc0_wr is held
   ERROR cycle 16802: held write buffer, completed writes queued: 15 writes accepted while mc0_wr is held, the write buffer holds 16

Cause
-----

The write path reports the room after each cycle as the least of its free
buffer entries, free acknowledgement places and free places of the
completed-write queue. A line whose first beat it has taken is counted in
all three, in the completed-write queue as soon as it opens. The intake
accepted a new line only with a room of two, keeping one for a line that
might still be inside it. In the held cases that line had always entered
the write path by then, so it was counted twice. A trace of the room in a
scratch copy of the RTL showed it at 1 once the fifteenth line was taken:
from the buffer and acknowledgement terms with four lines to a half-line,
and from the completed-write term as well with three, where two lines
waited there for an update slot and a third was open.

Fix
---

The intake counts the lines that it has accepted and the write path has
not yet taken, the difference of the two line counters that already keep
the order between its ports, and accepts a new line while the room exceeds
that count. The write path's room and its guards on ``beat_ready`` (a full
buffer, acknowledgement queue or completed-write queue) are unchanged, so
neither queue can overflow, and the seventeenth line is seen to wait while
both are full. The change is revision 2a5b86b. The specification's
sections Queues and credits and RTL freeze give the rule and the change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (frozen RTL)
     - After (2a5b86b)
   * - Lines taken behind a held port, four to a half-line (slice 0)
     - 15
     - 16
   * - Lines taken, three to a half-line, completed-write queue full
     - 15
     - 16
   * - Lines taken from the first cycle after a reset (slice 3)
     - 15
     - 16
   * - Bench items of the slice
     - 13 of 15
     - 15 of 15
   * - Slice line and branch coverage (%)
     - 98.96 and 97.77
     - 99.28 and 98.28
   * - Top line and branch coverage (%)
     - 99.28 and 98.39
     - 99.44 and 98.68
   * - Slice mutants caught, all modules and control logic
     - 26 of 30 and 17 of 20
     - 27 of 30 and 18 of 20
   * - Top mutants caught, all modules and control logic
     - 27 of 30 and 14 of 20
     - 26 of 30 and 14 of 20
   * - Cold read and write rate (beats a cycle)
     - 0.882 and 0.873
     - 0.858 and 0.873
   * - Resident read and write rate, hit round trip
     - 0.995, 1.000, 10 cycles
     - 0.995, 1.000, 10 cycles

Before the fix, the lines taken, the bench items and the rates come from
the failing run above, and coverage and mutants from the CI run of
revision 1a9a492, which has the frozen RTL and the older bench. The figures
after come from ``signoff
run`` at 4 jobs on revision 2a5b86b, with ``--only
lock,design,bench,coverage`` and with ``--only mutants`` at each level
(lock is not applicable in a checkout without the locked limits beside
it). Both levels pass their bench, coverage and mutant checks. The cold
read rate changed with the fix, which accepts some lines earlier than
before, and stays above its bound of 0.80. Its cause was not traced
further.

Slice mutant 2 is now caught, by the reset run, and slice mutant 99 (the
push enable of the completed-write queue's entries stuck at 1) is caught
as well. The slice's survivors are the same as before: 8, 22 and 28 of
all modules and 92 and 109 of the control logic. Mutants 22 and 92 sit in
guards behind the intake's own room checks (a full acknowledgement queue,
and the read path's ready).

At the top, mutant 17, which leaves the write pointer of bank 3's output
queue out of reset, was caught before by the reset run and survived the
fix. That queue takes a flit only when the crossbar holds the bank's output
register, and a trace of it in the reset run counted no flit before five
of its six resets and two in all. Two variants were tried in a scratch copy
of the bench against the mutant and caught nothing: six and then nine
resets in the middle of a flush at further offsets, and eight resets while
banks 2 and 3 wrote back dirty lines of every set to one home channel
(which also took the reset run from 1 s to 10 s). A later change of the
bench catches it, as the next section describes. The other survivors at
the top are the same as before.

Bank 3's output queue across a reset
------------------------------------

The mutant check gives mutant 17 as follows.

.. code-block:: text

   note: survivor 17 (all): rtl/cache/iecc_bank_fifo.sv:26: u_check_cache.u_bank0.u_output.u_queue.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_check_cache.u_bank3.u_output.u_queue.write_pointer

The write pointer keeps counting through a reset while the read pointer
and the count are cleared. The queue has two entries and a one-bit
pointer, so the pointers are out of step after a reset only when the queue
has taken an odd number of flits since the start, and this shows only when
the queue takes flits again after that reset. In the reset run the count
was even at every reset. Its flushes do not back up the queue, because the
four check lines that share ``C[26:2]`` have four different homes, so the
writebacks of one set leave the four banks toward four slices.

The reset run now has a case after its three resets in a flush. It writes
one line in each of sets 0 to 3 of every bank, to check lines that are all
homed on slice 1, and flushes. The four banks then write back to slice 1 at
once, and bank 3's queue takes seven flits in the flush, 25, 26, 38, 42,
43, 68 and 69 cycles after the flush packet is queued (trace in a scratch
copy of the RTL). Three passes reset the block 31, 55 and 31 cycles into
such a flush, when the queue has taken two, five and two flits. After each
reset the pass dirties new homed lines, flushes them and audits DRAM.
Between the first and second reset the queue takes twelve flits, and
between the second and third nine, so one of the three resets falls after
an odd count whatever came before, and the flush after it takes flits
through a queue that is out of step.

The bench was built against the mutated source of the mutant check with
mutant 17 selected. From the check's own start (every variable at 1) the
reset run fails in the flush of the third pass, which is never
acknowledged:

.. code-block:: text

   [8818] reset: flush of homed lines after a reset: DRAM matches every written line and its check bytes
   ERROR cycle 13321: watchdog: 1 requests in flight and no answer for 4000 cycles
   BENCH FAIL watchdog: 1 requests in flight and no answer for 4000 cycles

From six random starts it fails as well, in the third pass or earlier. In
a scratch copy of the RTL, the pointer was set out of step after one
chosen reset. After the reset of the third flush pass and after each of
the three new resets, the following flush hung in the same way.

``signoff run signoff/iecc_top.toml -j 6 --only mutants`` then reports
mutant 17 caught by ``test=reset``, with the same draw:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (2a5b86b)
     - After
   * - Top mutants caught, all modules and control logic
     - 26 of 30 and 14 of 20
     - 27 of 30 and 14 of 20
   * - Flits taken by bank 3's output queue in the reset run
     - 2
     - 32
   * - Reset run, cycles and wall time (s)
     - 8049 and 0.66
     - 10473 and 0.87
   * - Top line and branch coverage (%)
     - 99.44 and 98.68
     - 99.44 and 98.68
   * - Slice line and branch coverage (%)
     - 99.27 and 98.28
     - 99.27 and 98.28

The top's survivors are now 8, 25 and 26 of all modules and 93, 101, 103,
104, 107 and 109 of the control logic. With ``--only
lock,design,bench,coverage`` at 6 jobs the top, the slice and the check
cache pass their bench and coverage checks (lock is not applicable in a
checkout without the locked limits), and the lists of uncovered lines of
the top and the slice are the same as before. The twelve runs of the top
took 13.7 s together. The figures before come from the same commands on
the revision before this change. The mutant checks of the slice and the
check cache were not run again.

Not checked
-----------

Synthesis, the layouts, equivalence, gate-level simulation and timing were
not run on the change. The new compare lies on the path to the
``noc<c>_wr_ready`` register of each slice, and the slice's routed setup
slack at sign-off was +1.5 ps (routing run R7), so the slice must be
routed and signed off again before the change is taken as closed.
