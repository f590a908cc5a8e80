Third whole sign-off of every level
===================================

``make signoff`` ran end to end in a clean clone of revision 9a63e32, with an
empty build folder of its own: synthesis and the flow of every level to GDS
(routing run R9, the same layouts in their DEFs as those built in the
working checkout), the partitions' views, the whole sign-off of both
partitions side by side at 6 jobs each, then the top's at 8 jobs, then the
project's own checks. The locked limits stood beside the clone, so each
level's lock check compared them. A CI trial of the same revision ran
beside the first half hour of it.

Slice
-----

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 484 s
    PASS  ir           2 of 2 items passed, 1528 s
    PASS  drc          3 of 3 items passed, 1378 s
    PASS  mutants      2 of 2 items passed, 1592 s
    SIGNOFF PASS iecc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +19.0 ps (``noc_ack_ready`` into the write path's acknowledgement
head), hold +17.8 ps, static drop 0.453% on VDD and 0.429% on VSS against
0.75%, 29.9 mW, cell area 8,998 um2 on a die of 12,556 um2, no DRC
violation, mutants 27 of 30 and 18 of 20 of the control mutants, line and
branch coverage 99.3% and 98.3%. The run took 27 minutes.

Check cache
-----------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1270 s
    PASS  ir           2 of 2 items passed, 1368 s
    PASS  drc          3 of 3 items passed, 1725 s
    PASS  mutants      2 of 2 items passed, 1905 s
    SIGNOFF PASS iecc_check_cache: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +34.3 ps, hold +10.6 ps (from +4.4 ps in the second whole sign-off,
with the timing ECO), static drop 0.545% on VDD and 0.511% on VSS against
0.75%, 134.8 mW, cell area 12,264 um2, no DRC violation, mutants 26 of 30
and 19 of 20, line and branch coverage 99.6% and 99.4%. The run took
40 minutes.

Top
---

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 286 s
    PASS  ir           2 of 2 items passed, 696 s
    PASS  mutants      2 of 2 items passed, 1946 s
    PASS  drc          3 of 3 items passed, 3268 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS iecc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +6.0 ps (NoC inputs into slice 1), hold +17.0 ps, static drop 0.828%
on VDD and 1.395% on VSS against 2.25% (at the check cache's instance),
262.9 mW for the block on the workload, the top's own cell area 6,415 um2,
no DRC violation, mutants 27 of 30 and 14 of 20, line and branch coverage
99.4% and 98.7%. The goals read a die of 115,709 um2 (at most 116,000) and
an aspect of 1.502 (1.45 to 1.55), and the bench's hit latency of 10
cycles. The levels check read both partitions' PASS. DRC took 54 minutes
of the 80 that the run took.

Own checks
----------

::

    ir_split: iecc_top and iecc_check_cache VSS: 1.395% + 0.511% = 1.906% against 3%
    targets-check: passed
    flat: PASS flat_timing
    flat: FAIL insertion 595.3 ps at u_slice3/u_mc_arbiter.wr_head[129]$_DFFE_PP_/CLK is over 595 ps
    flat: FAIL skew 130.6 ps between u_slice3/u_mc_arbiter.wr_head[129]$_DFFE_PP_/CLK and u_check_cache/u_bank2.entry_answer_tag[47]$_DFFE_PP_/CLK is over 100 ps
    open_item: OPEN flat_clock: insertion 595.3 ps (limit 595) at u_slice3 ...
    reset_x: 49 passed, 0 failed
    scan_shift: 14 passed, 0 failed
    scan_shift: 20 passed, 0 failed
    scan_shift: 82 passed, 0 failed
    signoff: every level and every own check passed

The target checks passed: starting utilization 64.5% in the slices and
52.1% in the check cache, channels of 4.248 to 4.392 um, no SLVT cell,
and the drop summed per rail at most 1.906% against 3%. Flat timing (run
F6) passed with +0.7 ps of setup and +10.9 ps of hold. The flat clock
failed and stands open in the pending list, so the make target ended
with success while the block is not signed off in full. The reset check
and the scan shift of all 82 chains passed. The whole ``make signoff``
took 1 hour 45 minutes.

Hand-off from the same clone
----------------------------

``make handoff handoff-read`` then ran in the clone: 38 files with their
manifest (commit 9a63e32, marked ``-dirty`` because the sign-off's
``--record`` had rewritten ``runs/signoff.csv``), and 16 read-back reports
without a failure. Its flat read-back counted the port delays from a
slice register, because the hand-off writes slices 1 to 3 as modules of
their own, and read hold +2.3 ps. Flat timing now finds those modules by
their prefix (revision 95d8984), and the read-back in the working
checkout then gave F6's figures.

Not run
-------

No ``--release`` run was made.
