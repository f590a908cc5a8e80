Release 1.3
===========

Release 1.3 mends five faults of release 1.2's RTL that were found with
the block driven at its ports. Three of them lose data. Nothing changes at
the ports or in the registers, and every level has a new layout within the
outline and pins of release 1.2 (specification, section Change history).
The testbench's tests and agents gained one case for each fault, and each
case fails on release 1.2's RTL and passes on release 1.3's. The checks
under ``tb/checks``, the injection package, the reference model and the
macros' models are those of release 1.2.

The faults and their mends
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause
     - Mend
   * - A line held by an access awaiting a replay was taken as a victim,
       and an acknowledged update was lost (check cache)
     - The lock table formed ``grant_locked`` only from entries whose way
       was known. A miss and a flush victim set it, but an access that hit
       and was held for a replay (``RESOLVE_HOLD``) did not, so a miss of
       its set could evict its line, and the replay's fill could overtake
       the writeback
     - A held access records the way that it hit as known, so the way is
       locked against victim choice and the flush probe until the access
       completes. A replay that waits (``RESOLVE_WAIT``) clears the known
       way, so that an entry never locks a way that no longer holds its
       line
   * - Writes and writebacks acknowledged while their last beats still
       waited in the controller arbiter, lost in a planned reset (slice)
     - The write path acknowledged a write, and the home agent ended a
       writeback (WB_ACK, slot and home credit), when the controller
       arbiter took the last beat, but the arbiter held up to two beats in
       its head and skid registers until ``mc_wr_ready``
     - The arbiter reports each unit's line a cycle after its last beat
       has been accepted on ``mc_wr``. The write acknowledgement waits for
       that report, and the home agent has a slot state between the last
       beat taken and WB_ACK. The write buffer's entry is still freed when
       the arbiter takes the last beat, because the arbiter keeps a later
       read of the line behind it
   * - Fill data and data reads shared one response register pair at
       ``mc_rsp``, so each waited for the other's reason (slice)
     - A data beat at the head waited for the NoC, and the fill beats
       behind it with it; a fill beat waited for a writeback row, and the
       data beats behind it with it
     - A head and skid pair for each class, and ``mc_rsp_ready`` taken from
       the room of the next beat's class, which a queue of the classes of
       the commands accepted on ``mc_rd`` gives, because the controller
       returns beats in command order
   * - A configuration read overtook an older configuration write and
       returned the register's old value (slice)
     - The intake held a configuration read back only while the accepted
       write was being passed on, not while it waited for older data
       writes to leave the write buffer
     - A configuration read waits while any accepted configuration write
       is unanswered
   * - The cache prefetch dropped a touch that the crossbar port held back
       (slice)
     - A step restarted the pointer two granules ahead whenever the lead
       was down to two, which skipped a touch still pending
     - A step restarts the pointer only for a stream that was not tracked.
       While the pointer is ahead of the stream a step keeps it, and when
       the stream reaches the pointer's granule the pointer moves on by
       one, so only a granule that the stream has reached is skipped

Tests of the faults
-------------------

The sign-off's bench takes twelve runs at most, and release 1.2 used all
twelve, so the testbench now runs a comma-separated list of tests in one
run, each after the one before it has gone quiet. Each case joins the run
of its subject, and each also runs alone by its own name. The bench of the
sign-off was run on release 1.2's RTL (revision fc4f6b6) with the
testbench of release 1.3 (``--only bench``, Verilator): the five runs that
hold the cases failed and the seven others passed. The first error of each
failing run:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Case
     - Run
     - First error on release 1.2
   * - ``victim_lock``
     - ``+test=review`` (case S2)
     - victim lock round 29: 1 differences between DRAM and the written
       data after a flush
   * - ``flush_reset``
     - ``+test=reset,flush_reset``
     - round 0, writeback held at mc0_wr after 2 beats: FLUSH acknowledged
       while mc0_wr has taken 2 of the 4 beats of the writeback of check
       line 0300240
   * - ``rsp_classes``
     - ``+test=errors,rsp_classes``
     - mc0_rsp_ready is low for a fill beat (id 20) with no writeback in
       flight
   * - ``config_order``
     - ``+test=config,config_order``
     - read of register 01 right behind its write returns
       0000000000000000 status 0, expected 0000000000000001
   * - ``prefetch_touch``
     - ``+test=cold,prefetch_touch``
     - read stream on slice 0: granule 0000b004 was not touched ahead of
       the lookups

What each case does:

* ``victim_lock`` makes a check line dirty and least recently used in a
  set of bank 1, holds its home controller's writes behind another line's
  writeback, times an update of the line against another fill's rows so
  that it is held for a replay, and times a read of a third line of the
  set against that update. It sweeps seven update delays and nine read
  delays (63 rounds), and flushes and compares DRAM after each round.
* ``flush_reset`` holds a writeback, and then a data write, at its
  controller after one, two and three of its beats on every channel,
  follows the planned-reset procedure, resets, and reads back. It also
  fails a write acknowledgement that comes before the controller has
  accepted the line's fourth beat, and a FLUSH answer while the
  writeback is incomplete.
* ``rsp_classes`` checks at ``mc<h>_rsp`` that a presented fill beat
  waits only while writeback rows arrive, and at most 32 cycles, and that
  a data beat waits only after the NoC has held read data back. It reads
  with a slow ``noc<h>_rsp_ready`` and no dirty line, and streams reads
  beside writebacks, on every home channel.
* ``config_order`` writes every writable register while data writes wait
  in channel 0's write buffer, and reads it back one to three cycles
  after the write is accepted.
* ``prefetch_touch`` holds back the first touch of a read stream, a write
  stream and both at once on every slice, by taking the slice's bank
  credits with updates that wait at a held home, and checks that the
  check lines of every granule from three to nine ahead are filled.

Weaknesses of these cases, which stand:

* ``victim_lock`` reached the race in 6 of its 63 rounds on release 1.2.
  If the slice's update path moves by more than about three cycles
  against the fill path, the sweep can miss the race and pass, and
  nothing at the ports shows that the race was reached.
* ``prefetch_touch`` sees the check-line fills at the controller ports,
  since the bench does not reach inside the block. It cannot check the
  touches' order, and on write streams the fourth granule is filled by
  the stream's own writes. It does not check that a touch was held back.
* In ``config_order`` the rounds of CHECK_BASE (written with its current
  value) and FLUSH (which reads 0 either way) cannot show the fault.
* ``rsp_classes`` checks the rule that a fill waits only for writeback
  rows exactly only where no row arrives; beside writebacks it checks
  the bound of 32 cycles. The allowance of 8 cycles after the NoC held
  read data back is the testbench's own.
* The check that a write is acknowledged only after its fourth beat runs
  only in ``flush_reset``, since in other tests the map can move.

The mend of the prefetch differs from keeping the pointer only while the
pending touch is at least one granule ahead: that still restarted at a
lead of one and skipped a granule, which was seen during the dirty-fill
phase of ``+test=cold``.

Runs
----

The slice and the check cache took the repairs through the flow in about
four and eight minutes, and the top in about eight, in a working clone
(run C6). The lock-table repair cost the check cache 17.5 ps of setup
slack in the flow (trial T14: +19.8 ps against +37.3 ps for release 1.2's
RTL on the same flow), on a path from an entry's line compare to a slot
state, which still meets. The slice's synthesis grew by 1,594 cells, with
the second register pair at ``mc_rsp`` and its class queue among them
(about 330 flip-flops).

The record of main figures moved by more than 2% (slice cells, area and
power, the bench's workload window), so run C6 renewed it with the
sign-off's ``--record`` on the checks that give those figures. A run with
``--only`` cannot give the top's power, which adds the partitions' power
from their whole runs (it read 8.4 mW, the top's own logic alone), so the
top's power row stayed release 1.2's 187.1 mW. The release run measured
189.8 mW, 1.4% above it, and the record check passed. Run C6 also ran the
gate-level simulation of both partitions (24 of 24 runs each), flat timing
and the flat clock, and the mutant check of every level, before the
release run.

``make release`` then ran in a clean clone of revision 05e08e1 with an
empty build folder (run C7, 96 minutes, hand-off included). From its log:

.. code-block:: text

   SIGNOFF PASS iecc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS iecc_check_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  drc          3 of 3 items passed, 3086 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS iecc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat: setup worst 19.6 ps, 0 endpoints failing
   flat: hold worst 11.5 ps, 0 endpoints failing
   flat: insertion 502.9 to 554.5 ps (late), spread 51.6 ps
   flat: skew with derates 96.4 ps, after 25.4 ps of pessimism on the path to clock_spine_repeater_4/Y (206.0 ps)
   scan_chains: 82 chains hold all 78600 scan flip-flops, the longest 974
   signoff: every level and every own check passed
   handoff: read back 16 reports, 0 failures
   release: sign-off, hand-off and read-back passed

The hand-off manifest lists 38 files, each naming revision 05e08e1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (run C5)
     - Release 1.3 (run C7)
   * - Slice setup and hold slack (ps)
     - +17.8 and +15.5
     - +16.3 and +17.1
   * - Check cache setup and hold slack (ps)
     - +46.5 and +11.8
     - +35.9 and +11.2
   * - Top setup and hold slack (ps)
     - +28.9 and +17.6
     - +30.5 and +14.2
   * - Flat setup and hold slack (ps)
     - +15.8 and +12.3
     - +19.6 and +11.5
   * - Flat clock insertion and skew (ps)
     - 501.5 to 550.6, 90.3
     - 502.9 to 554.5, 96.4
   * - Power: block, slice, check cache (mW)
     - 187.1, 20.6, 96.7
     - 189.8, 21.2, 96.7
   * - Cells after synthesis: slice, check cache, top's own
     - 36,552, 55,645, 14,919
     - 38,146, 56,068, 14,919
   * - Cell area without spares (um2), ``scripts/cell_area.py``
     - 8,901.2, 12,263.3, 5,804.4
     - 9,144.9, 12,263.5, 5,871.5
   * - Hold buffers, ``scripts/count_hold.py``
     - 12,736, 9,504, 2,948
     - 13,257, 10,019, 4,162
   * - Starting utilization: slice, check cache
     - 64.0%, 52.5%
     - 65.8%, 52.8%
   * - Static drop on VDD: slice, check cache, top
     - 0.274%, 0.305%, 0.594%
     - 0.275%, 0.305%, 0.594%
   * - Longest scan chain
     - 951
     - 974
   * - Resident read and write rate
     - 0.995 and 1.000
     - 0.995 and 0.997
   * - Cold read and write rate
     - 0.878 and 0.860
     - 0.887 and 0.880
   * - Hit latency (cycles)
     - 10
     - 10
   * - Workload window of the bench (ns)
     - 3,860 to 5,245
     - 3,762 to 5,150
   * - Coverage, lines and branches: slice, check cache, top
     - 99.3/98.3, 99.6/98.9, 99.4/98.5
     - 99.4/98.5, 99.6/98.9, 99.5/98.6
   * - Mutants (all, control): slice, check cache, top
     - 28/18, 29/19, 28/17
     - 28/18, 29/19, 28/18

The workload window moved with the prefetch repair: a run with the intake
repair alone left it at 3,860 ns. The flat clock's skew rose to 96.4 ps of its 100 ps limit.

Not run or not checked
----------------------

* The power breakdown by group (``make power-breakdown``) was not run on
  release 1.3, so the block's 2.7 mW rise is not split by group.
* The ECO procedure (``make eco-trial``) was not run on release 1.3; it
  ran at revision 02c95e6 on release 1.2's flow (run E2).
* The equivalence of the routed partitions with the RTL rests on the
  sign-off's equiv and rtl checks of the release run; the project's own
  equivalence rule ran only in CI, on the placed partitions.
* The protocol models (``make model``) were not run on release 1.3.
