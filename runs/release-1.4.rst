Release 1.4
===========

Release 1.4 mends one fault of release 1.3's RTL that was found with the
block driven at its ports: the error registers lost events. No memory data
was wrong. Nothing changes at the ports or in the registers, and every
level has a new layout within the outline and pins of release 1.2
(specification, section Change history). The testbench gained the case
``clear_order``, which fails on release 1.3's RTL and passes on release
1.4's, and the case ``wait_entry`` for a mutant that survived. The checks
under ``tb/checks``, the injection package, the reference model and the
macros' models are those of release 1.3.

The fault and its mend
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause
     - Mend
   * - A write of ERR_COUNT or ERR_LAST erased the events of channel-0
       requests accepted after it (slice)
     - The intake held an accepted configuration write
       (``config_write_busy``) until every older write of channel 0 had
       left the write buffer, and since release 1.3 a configuration read
       behind it. Normal and rejected reads, and the first beats of other
       write lines, entered their paths at once, and their events reached
       the configuration unit before the older write, whose clear then
       erased them
     - Every read and every first beat of a write line waits while an
       accepted configuration write has not been taken by the
       configuration unit (``config_write_waits``). The unit executes a
       taken write in the next cycle, and an event reaches it three
       cycles or more after its request enters its path, so the clear
       comes first

The requests are released as soon as the unit takes the write, before a
map write raises ``map_hold``, so requests accepted before the hold still
complete under the old map and the idle rules are unchanged: nothing is
held while the unit executes a write. A trial that held the requests only
until the write was passed on (the form the fault's report tried) differs
from the mend by one cycle, in which the unit always takes the write,
since it serves only channel 0 and raises ``cfg_req_ready`` in the cycle in
which it answers the packet before. Both forms therefore behave alike at
the ports; the mend holds to the take, which the timing argument above
needs.

The mend affects every configuration write, not only the writes that
clear error registers, because the acceptance order is the specification's
rule for every request. Its cost: while a configuration write waits for
older writes to leave the write buffer, channel 0 takes requests only until
its port queues are full (integration notes, section Changes in release
1.4).

Test of the fault
-----------------

The case ``clear_order`` joins the run ``+test=config,config_order`` of
every level, which becomes ``+test=config,config_order,clear_order``; the
bench keeps twelve runs. Each of its 18 rounds clears slice 0's count and
record, holds ``mc0_wr_ready`` low, has four full-mask writes of channel 0
accepted, then a write of 0 to ERR_COUNT[0] or ERR_LAST[0] (every mask bit
set), and 0 to 2 cycles later one request with an event: a read of another
channel's line (rejected), a write of another channel's line (rejected),
or a read of a protected line of channel 0 from a granule far from the
held writes, with one data bit flipped as the controller returns it
(corrected). The controller's writes are released once a read has been
answered, after at most 60 cycles (200 for the corrected read, whose fill
takes longer). ERR_LAST[0] must then hold the event's type and line, and
ERR_COUNT[0] exactly one event in the right half.

Before its final form, the corrected rounds took a line next to the held
writes and a fixed hold of 60 cycles, and they passed on release 1.3. With
the line moved to a far granule and the hold lasting until the read is
answered, they fail there too.

On release 1.3's RTL (revision 4557c37's RTL with this bench, trial T15):

* ``make bench-run BENCH_ARGS="+test=clear_order +seed=1 +keep_going"``
  failed all 18 rounds; the first error was ``error count 0 is
  0000000000000000 after an event of type 7`` in the first round.
* The sign-off's bench of the slice (``--only bench``, Verilator) failed
  the run ``test=config,config_order,clear_order`` with ``BENCH FAIL error
  count 0 is 0000000000000000 after an event of type 7``, and passed the
  other eleven runs.

On release 1.4's RTL all 18 rounds pass, and the bench passes at every
level. The case adds about 5,100 cycles to its run.

Weaknesses of the case, which stand:

* It covers slice 0's own events. A bank's events (TAG_CORRECTED and the
  other check-cache events), which a channel-0 request can also raise
  after a clear of that bank's registers, are covered by the same mend
  but by no round.
* It does not check that requests of channel 0 are held no longer than
  until the unit takes the write; the rates and the random runs with
  configuration traffic show only that nothing stalls.

Runs
----

``make release`` ran first in a clean clone of revision 758e56a, the mend
with ``clear_order`` (run C8, 112 minutes, beside a CI trial and, at its
end, the start of run C9), and passed at every level at the release bars
with every own check and the hand-off read back. The check cache's RTL did
not change, and its layout and figures repeat release 1.3's exactly. The
slice's flow gave setup +1.9 ps before sign-off (release 1.3: +14.7), on
the ``noc_rsp_ready`` input to the response register's clock gate, a path
that the mend does not touch; the sign-off's setup slack is +15.5 ps. The
top's worst setup moved to ``noc3_rd_valid`` into slice 3 (+19.0 ps,
release 1.3: +30.5 ps), and flat setup to +9.0 ps (+19.6 ps).

The top's mutant check in C8 left mutant 99 alive (below), and the case
``wait_entry`` was added for it (revision 76b8403). ``make release`` in a
clean clone of 76b8403 (run C9, 106 minutes) built the same layouts again,
byte for byte in their DEF, since the RTL, constraints and flow had not
changed, and ran the whole sign-off with that bench. From its log:

.. code-block:: text

   SIGNOFF PASS iecc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS iecc_check_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  drc          3 of 3 items passed, 3570 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS iecc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat: setup worst 9.0 ps, 0 endpoints failing
   flat: hold worst 11.5 ps, 0 endpoints failing
   flat: insertion 506.3 to 554.0 ps (late), spread 47.7 ps
   flat: skew with derates 93.0 ps, after 25.5 ps of pessimism on the path to clock_spine_repeater_4/Y (206.9 ps)
   scan_chains: 82 chains hold all 78600 scan flip-flops, the longest 974
   signoff: every level and every own check passed
   handoff: read back 16 reports, 0 failures
   release: sign-off, hand-off and read-back passed

The hand-off manifest lists 38 files, each naming revision 76b8403.

C9's top mutant check left mutant 99 alive again, and the case was
strengthened (revision 3e83aab, below). That revision changes only the
testbench, so its layouts and hand-off are C9's. In a clean clone of
3e83aab with C9's build folders linked in, the sign-off's bench, coverage,
mutant and gate-level checks of every level ran again (run C10,
``--only bench,coverage,mutants,gatesim``): all four passed at every
level, gate-level simulation 24 of 24 runs at each, coverage as in C9, and
the top's mutant 99 caught by the run ``test=review,wait_entry``. Alone on
the machine, the top's bench took 35.2 s for its twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (run C7)
     - Release 1.4 (run C9)
   * - Slice setup and hold slack (ps)
     - +16.3 and +17.1
     - +15.5 and +12.8
   * - Check cache setup and hold slack (ps)
     - +35.9 and +11.2
     - +35.9 and +11.2
   * - Top setup and hold slack (ps)
     - +30.5 and +14.2
     - +19.0 and +13.8
   * - Flat setup and hold slack (ps)
     - +19.6 and +11.5
     - +9.0 and +11.5
   * - Flat clock insertion and skew (ps)
     - 502.9 to 554.5, 96.4
     - 506.3 to 554.0, 93.0
   * - Power: block, slice, check cache (mW)
     - 189.8, 21.2, 96.7
     - 189.2, 21.1, 96.7
   * - Cells after synthesis: slice, check cache, top's own
     - 38,146, 56,068, 14,919
     - 38,267, 56,068, 14,919
   * - Cell area without spares (um2), ``scripts/cell_area.py``
     - 9,144.9, 12,263.5, 5,871.5
     - 9,133.7, 12,263.5, 5,924.8
   * - Hold buffers, ``scripts/count_hold.py``
     - 13,257, 10,019, 4,162
     - 12,932, 10,019, 4,642
   * - Static drop on VDD: slice, check cache, top
     - 0.275%, 0.305%, 0.594%
     - 0.302%, 0.305%, 0.594%
   * - Longest scan chain
     - 974
     - 974
   * - Resident read and write rate
     - 0.995 and 0.997
     - 0.995 and 0.997
   * - Cold read and write rate
     - 0.887 and 0.880
     - 0.887 and 0.880
   * - Hit latency (cycles)
     - 10
     - 10
   * - Coverage, lines and branches: slice, check cache, top
     - 99.4/98.5, 99.6/98.9, 99.5/98.6
     - 99.4/98.5, 99.6/98.9, 99.5/98.6
   * - Mutants (all, control): slice, check cache, top
     - 28/18, 29/19, 28/18
     - 28/18, 29/19, 28/17; at 3e83aab (run C10) 28/18, 29/19, 28/18

The figures of C9 equal those of C8. The bench's twelve runs took 35.6 to
40.7 s in C9's sign-off of the three levels, against the 40 s that the
sign-off asks for (a note, not a failure); the case ``clear_order`` adds
about 0.4 s and ``wait_entry`` about 0.4 s.

Mutants
-------

The slice's mutant check caught 28 of 30 and 18 of 20 in C8, C9 and C10,
as at release 1.3. Its survivors as the check printed them:

.. code-block:: text

   survivor 9 (all): rtl/slice/iecc_line_buffers.sv:270: bit 0 of 'state[b]' stuck at 0 in 'state[b] == BUFFER_FETCHING', in the logic of u_line_buffers.g_buffer[0].fill_here (Yosys's $eq, pin A, bit 0 of 2)
   survivor 22 (all): rtl/slice/iecc_write_path.sv:134: u_write_path.ack_tail[1] stuck at 0 in 'ack_tail - ack_head', in the logic of u_write_path.ack_full (Yosys's $sub, pin A, bit 1 of 5)
   survivor 92 (control): rtl/slice/iecc_intake.sv:430: 'config_state == CONFIG_ANSWER' stuck at 1, in the logic of u_intake.config_write_waits
   survivor 93 (control): rtl/slice/iecc_read_path.sv:114: u_intake.read_ready stuck at 1 in 'read_valid && read_ready', in the logic of u_read_path.read_take

Survivors 9, 22 and 93 make the same changes as release 1.3's survivors
9, 22 and 92 (record Mutants of release 1.3). Release 1.3's survivor 109
was not drawn this time. The new survivor 92 is in the mend: it releases
the held requests when the write is passed on instead of when the unit
takes it. As argued above, the unit takes every write in the cycle after
it is passed on, so nothing at the block's ports can tell the two apart;
this is reasoned from the logic of the intake and the configuration unit,
not proved. No test can catch it through the top, where the slice's bench
runs.

The check cache's survivors are release 1.3's, 18 and 93 (29 of 30, 19 of
20).

The top caught 28 of 30 and 17 of 20 in C8 and C9, with survivors 25, 26,
93 and 108 of release 1.3 and a new one:

.. code-block:: text

   survivor 99 (control): rtl/slice/iecc_read_path.sv:228: 'search_valid && search_entry == 4'(k)' inverted as the condition of 'if (search_valid && search_entry == 4'(k)) wait_entry[k] <= match_youngest;', in the logic of u_slice1.u_read_path.wait_entry

A read that waits for the youngest older write of its line keeps that
write's buffer entry in ``wait_entry``. With the mutation, a read's entry
takes the search result of a later read, so it leaves when another line's
write leaves. The first form of ``wait_entry`` (revision 76b8403: one round
a slice, the older read behind the write of line B, the younger behind
line A written three writes earlier) failed with the condition inverted
in every entry of every slice, but passed C9's mutant, which changes the
load of one entry only: reads issue in order, so only the older read can
leave early, and it never took that entry. The strengthened case runs 16
rounds with a third read in each, so the older read's entry moves by three
a round and takes all 16. It failed with a single changed entry (0, 5, 9
or 14, each tried by hand on a copy of the RTL) and caught mutant 99 in
run C10, where the top reached 28 of 30 and 18 of 20.

Not run or not checked
----------------------

* The power breakdown by group (``make power-breakdown``) was not run on
  release 1.4.
* The ECO procedure (``make eco-trial``) was not run on release 1.4; it
  ran at revision 02c95e6 on release 1.2's flow (run E2).
* The protocol models (``make model``) were not run on release 1.4; the
  mend changes no message of the models.
* A configuration read of ERR_LAST issued on channel 0 one cycle or less
  after a rejected request reads the register before that request's event
  reaches it (a probe run beside this release, not kept in the bench: six
  rounds, the event seen only with a gap of two cycles). The
  specification promises that requests enter their paths in order, not
  that a configuration read sees the events of older requests, so this is
  listed, not mended.
