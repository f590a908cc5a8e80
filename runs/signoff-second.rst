Second whole sign-off of every level
====================================

``make signoff`` ran end to end in a clean clone of revision 5ae905b, with
an empty build folder of its own: synthesis and the flow of every level to
GDS (routing run R7, the same layouts bit for bit in their DEFs as those
built in the working checkout), the partitions' views, the whole sign-off
of both partitions side by side at 6 jobs each, then the top's at 8 jobs,
then the project's own checks. The clone has no locked limits beside it,
so each level's lock check had nothing to compare and said so; the
working checkout's runs of that check pass.

Slice
-----

::

    PASS  electrical   13 of 13 items passed, 360 s
    PASS  slack        36 of 36 items passed, 363 s
    PASS  ir           2 of 2 items passed, 1444 s
    PASS  drc          3 of 3 items passed, 1406 s
    PASS  mutants      2 of 2 items passed, 1647 s
    SIGNOFF PASS iecc_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Setup +1.5 ps, hold +13.6 ps, static drop 0.453% on VDD against 0.75%,
29.6 mW, cell area 8,956 um2, no DRC violation, mutants 86.7% and 85% of
the control mutants. The ECO stage's buffer on ``mc_wr_ready`` closed the
one port that the first whole sign-off failed. The run took 27 minutes.

Check cache
-----------

::

    PASS  slack        36 of 36 items passed, 690 s
    PASS  ir           2 of 2 items passed, 1995 s
    PASS  drc          3 of 3 items passed, 2103 s
    PASS  mutants      2 of 2 items passed, 2317 s
    SIGNOFF PASS iecc_check_cache: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Setup +35.2 ps, hold +4.4 ps, static drop 0.545% on VDD and 0.511% on VSS
against 0.75% (0.822% in the first whole sign-off), 135.1 mW, cell area
12,012 um2, no DRC violation, mutants 86.7% and 95% of the control
mutants. The run took 43 minutes.

Top
---

::

    PASS  slack        42 of 42 items passed, 492 s
    PASS  ir           2 of 2 items passed, 1237 s
    PASS  mutants      2 of 2 items passed, 2247 s
    PASS  lvs          7 of 7 items passed, 2354 s
    PASS  drc          3 of 3 items passed, 4464 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS iecc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup +9.0 ps, hold +16.1 ps, static drop 1.144% on VDD and 1.055% on VSS
against 2.25% (8.66% and 8.20% in the first whole sign-off), with every
partition at its own run's power (262.0 mW in all), no DRC violation, the
four goals of the bench met, and both partitions' own runs PASS. The drop
analysis puts the worst node at the check cache's middle, (198.528,
237.687), where it takes that partition's 135.1 mW in. Mutants 90% and 70%
of the control mutants. The run took about 75 minutes at 8 jobs, most of
it in DRC.

The project's own checks
------------------------

::

    targets-check: passed
    ir_split: iecc_top and iecc_check_cache VDD: 1.144% + 0.545% = 1.689% against 3%
    flat: FAIL slow corner, func mode: setup slack -8.9 ps at scan_out[3], 1 endpoints failing
    open_item: FAIL flat_timing failed and is not listed in signoff/pending
    flat: PASS flat_clock
    reset_x: 49 passed, 0 failed
    scan_chains: 82 chains hold all 77196 scan flip-flops, the longest 950
    scan_shift: 82 passed, 0 failed
    signoff: failed, see the steps above

The utilization, channel, SLVT and IR-split checks passed, as did the flat
clock report (insertion 494.2 to 533.8 ps, skew with derates 87.1 ps), the
four-state reset check of every level and the scan shift of every chain.
Flat timing failed on one port path of the top's own, which the revision
that the clone held did not list; it is the flat run F4 described in the
flat timing document, and now stands in ``signoff/pending``. ``make
signoff`` therefore ended in failure, as it must with an unlisted miss.
The whole target took 2 hours 8 minutes.

The top again, on routing run R8
--------------------------------

The same clone was then brought to revision 6795226, which moves the top's
own scan ports to the band's height (routing run R8), and ``make
signoff-iecc_top`` and the project's own checks ran there. The stamps
rebuilt the top alone; the partitions' inputs were unchanged, so their
layouts and their whole sign-off runs above stand, and the top's levels
check read them.

::

    PASS  slack        42 of 42 items passed, 616 s
    PASS  ir           2 of 2 items passed, 1496 s
    PASS  mutants      2 of 2 items passed, 1907 s
    PASS  lvs          7 of 7 items passed, 2710 s
    PASS  drc          3 of 3 items passed, 4977 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS iecc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

    targets-check: passed
    flat: PASS flat_timing
    flat: PASS flat_clock
    reset_x: 49 passed, 0 failed
    scan_shift: 82 passed, 0 failed

Setup +4.7 ps, hold +15.1 ps (the worst setup path runs from
``noc2_wr_data[117]`` over the check cache to slice 2), static drop
1.144% on VDD and 1.055% on VSS, 261.8 mW, cell area 6,093 um2, no DRC
violation. Flat timing (as run F5) closes every path, and every own check
passes, so every step of ``make signoff`` has now passed on the layouts
of revision 6795226. The top's run took 87 minutes at 8 jobs, with a CI
trial beside it for half an hour.
