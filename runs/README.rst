Runs
====

Every run that decided something is listed here, failed ones too. Slack is
at the slow corner in functional mode, with scan flip-flops, clock gates,
5% derates and the 30 ps setup uncertainty of the specification. Runs up
to placement use an ideal clock. A record of each run that changed the
design or the flow stands beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1
     - iecc_slice
     - placement
     - -244
     - -18.5
     - not judged
     - not run
     - not run
     - 7,614
     - First placement of every level
   * - P1
     - iecc_check_cache
     - placement
     - -68
     - -1.0
     - not judged
     - not run
     - not run
     - 23,890
     - First placement of every level
   * - P1
     - iecc_top
     - placement
     - -290
     - not recorded
     - not judged
     - not run
     - not run
     - not recorded
     - First placement of every level
   * - P2
     - iecc_slice
     - placement
     - +33.1
     - 0
     - -1.2
     - not run
     - not run
     - not recorded
     - First placement of every level
   * - P2
     - iecc_check_cache
     - placement
     - +49.9
     - 0
     - -1.3
     - not run
     - not run
     - not recorded
     - First placement of every level
   * - P2
     - iecc_top
     - placement
     - +54.6
     - 0
     - +11.4
     - not run
     - not run
     - not recorded
     - First placement of every level
   * - R1
     - iecc_slice
     - GDS, whole sign-off
     - +16.5 (flow), +28.8 (sign-off, older layout)
     - 0
     - +10.0 (flow), +7.1 (sign-off)
     - 0
     - 0
     - 9,061
     - First routing of every level
   * - R1
     - iecc_check_cache
     - GDS, whole sign-off
     - +25.7 (flow)
     - 0
     - +10.5 (flow)
     - 0
     - 0
     - 24,216
     - First routing of every level
   * - R1
     - iecc_top
     - GDS merged with the partitions
     - -54.6 (flow), -31.7 (sign-off)
     - -1.43 (flow)
     - passed (sign-off)
     - 1 track on 3 edges
     - 0
     - not recorded
     - First routing of every level
   * - R2
     - iecc_slice
     - GDS and views
     - +20.3 (flow)
     - 0
     - not judged
     - 0
     - 0
     - not recorded
     - Second routing of every level
   * - R2
     - iecc_check_cache
     - GDS, whole sign-off
     - +16.0 (flow), passed (sign-off)
     - 0
     - passed (sign-off)
     - 0
     - 0
     - 24,176
     - Second routing of every level
   * - R2
     - iecc_top
     - GDS merged with the partitions
     - -2.0 (flow), -10.1 (sign-off)
     - -0.002 (flow)
     - +8.9 (sign-off)
     - 0
     - 0
     - not recorded
     - Second routing of every level
   * - R3
     - iecc_slice
     - GDS and views
     - +25.9 (flow)
     - 0
     - not judged
     - 0
     - 0
     - not recorded
     - Second routing of every level
   * - R3
     - iecc_top
     - GDS merged with the partitions
     - +16.7 (flow), +31.6 (sign-off)
     - 0
     - +16.3 (sign-off)
     - 0
     - 0
     - not recorded
     - Second routing of every level
   * - R4
     - iecc_slice
     - GDS and views, ir check
     - +10.6 (flow)
     - 0
     - not judged
     - 0
     - 0
     - 9,348
     - Second routing of every level
   * - R4
     - iecc_check_cache
     - GDS and views
     - +23.1 (flow)
     - 0
     - not judged
     - 0
     - 0
     - 24,148
     - Second routing of every level
   * - R4
     - iecc_top
     - global route, stopped
     - -95.5 (flow)
     - -1.54 (flow)
     - +16.2 (flow)
     - not judged
     - not run
     - not recorded
     - Second routing of every level
   * - R5
     - iecc_top
     - global route, stopped
     - not judged
     - not judged
     - not judged
     - 88,196 gcell edges
     - not run
     - not recorded
     - Second routing of every level
   * - R6
     - iecc_top
     - GDS merged with the partitions
     - +21.0 (flow)
     - 0
     - +19.8 (flow, global route)
     - 0
     - 0
     - not recorded
     - Second routing of every level
   * - R4
     - iecc_slice
     - whole sign-off
     - +16.9 (sign-off)
     - 0
     - +12.7 (sign-off)
     - 0
     - 0
     - 8,825
     - Second routing of every level
   * - R4
     - iecc_check_cache
     - whole sign-off, OPEN
     - +35.6 (sign-off)
     - 0
     - +3.3 (sign-off)
     - 0
     - 0
     - 12,087
     - Second routing of every level
   * - R6
     - iecc_top
     - whole sign-off
     - +28.3 (sign-off)
     - 0
     - +14.8 (sign-off)
     - 0
     - 0
     - not recorded
     - Second routing of every level
   * - T1
     - iecc_top
     - GDS in a copy of the checkout, ir check
     - +23.1 (flow)
     - 0
     - not judged
     - 0
     - not run
     - not recorded
     - Second routing of every level
   * - R7
     - iecc_slice
     - GDS, with the ECO stage
     - +0.6 (flow)
     - 0
     - +18.4 (flow, global route)
     - 19 (congestion total, global route)
     - 0
     - not recorded
     - Third routing of every level
   * - R7
     - iecc_check_cache
     - GDS, with the ECO stage
     - +20.4 (flow)
     - 0
     - +10.1 (flow, global route)
     - 13 (congestion total, global route)
     - 0
     - not recorded
     - Third routing of every level
   * - R7
     - iecc_top
     - GDS merged with the partitions
     - +2.8 (flow)
     - 0
     - +20.0 (flow, global route)
     - 7 (congestion total, global route)
     - 0
     - not recorded
     - Third routing of every level
   * - T2
     - iecc_top
     - scratch drop analyses of the R6 and R7 layouts
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not recorded
     - Third routing of every level
   * - T3
     - iecc_top
     - GDS, 30 ps setup margin, not kept
     - -30.7 (flow)
     - not recorded
     - +18.7 (flow, global route)
     - not recorded
     - 0
     - not recorded
     - Third routing of every level
   * - R7
     - iecc_slice
     - whole sign-off, PASS
     - +1.5 (sign-off)
     - 0
     - +13.6 (sign-off)
     - 19 (congestion total, global route)
     - 0
     - 8,956
     - Second whole sign-off of every level
   * - R7
     - iecc_check_cache
     - whole sign-off, PASS
     - +35.2 (sign-off)
     - 0
     - +4.4 (sign-off)
     - 13 (congestion total, global route)
     - 0
     - 12,012
     - Second whole sign-off of every level
   * - R7
     - iecc_top
     - whole sign-off, PASS
     - +9.0 (sign-off)
     - 0
     - +16.1 (sign-off)
     - 7 (congestion total, global route)
     - 0
     - 6,338
     - Second whole sign-off of every level
   * - R8
     - iecc_top
     - GDS, own scan ports at the band
     - +16.5 (flow)
     - 0
     - +19.8 (flow, global route)
     - 14 (congestion total, global route)
     - 0
     - not recorded
     - Third routing of every level
   * - R8
     - iecc_top
     - whole sign-off, PASS
     - +4.7 (sign-off)
     - 0
     - +15.1 (sign-off)
     - 14 (congestion total, global route)
     - 0
     - 6,093
     - Second whole sign-off of every level
   * - T4
     - iecc_top
     - global route, stopped
     - -264.3 (flow, global route let through)
     - not judged
     - not judged
     - 27% of the die over what detailed routing can fill, up to 533%
     - not run
     - not recorded
     - Fourth routing: the 3:2 outline
   * - R9
     - iecc_slice
     - GDS and views, timing ECO
     - +16.1 (flow)
     - 0
     - +18.4 (flow)
     - 66 (congestion total, global route)
     - 0
     - 9,461
     - Fourth routing: the 3:2 outline
   * - R9
     - iecc_check_cache
     - GDS and views, timing ECO
     - +20.6 (flow)
     - 0
     - +10.9 (flow)
     - 12 (congestion total, global route)
     - 0
     - 24,176
     - Fourth routing: the 3:2 outline
   * - R9
     - iecc_top
     - GDS, slices' clock pins one buffer later, timing ECO
     - +20.7 (flow), +6.0 (sign-off slack)
     - 0
     - +17.7 (flow), +17.0 (sign-off slack)
     - 8 (congestion total, global route)
     - 0
     - not recorded
     - Fourth routing: the 3:2 outline
   * - R9
     - iecc_slice
     - whole sign-off, PASS
     - +19.0 (sign-off)
     - 0
     - +17.8 (sign-off)
     - 66 (congestion total, global route)
     - 0
     - 8,998
     - Third whole sign-off of every level
   * - R9
     - iecc_check_cache
     - whole sign-off, PASS
     - +34.3 (sign-off)
     - 0
     - +10.6 (sign-off)
     - 12 (congestion total, global route)
     - 0
     - 12,264
     - Third whole sign-off of every level
   * - R9
     - iecc_top
     - whole sign-off, PASS
     - +6.0 (sign-off)
     - 0
     - +17.0 (sign-off)
     - 8 (congestion total, global route)
     - 0
     - 6,415
     - Third whole sign-off of every level
   * - T5
     - iecc_top
     - GDS, check cache's clock pin three buffers later
     - -35.8 (flow, after the ECO)
     - -0.33 (flow)
     - +17.1 (flow)
     - not recorded
     - not recorded
     - not recorded
     - Fourth routing: the 3:2 outline
   * - T6
     - iecc_top
     - GDS, every partition's clock pin later
     - -87.4 (flow, after the ECO)
     - -1.11 (flow)
     - +11.8 (flow)
     - not recorded
     - not recorded
     - not recorded
     - Fourth routing: the 3:2 outline
   * - H1
     - every level
     - hand-off views, read back
     - +17.0 (top, read back), +16.8 (flat, read back)
     - 0
     - +5.1 (flat, read back)
     - not judged
     - not run
     - not recorded
     - First hand-off build
   * - T7
     - iecc_top
     - GDS, clock ECO on the routed top, timing ECO aiming at 15 ps
     - +7.0 (sign-off timing); -1.6 (flat F7)
     - 0 (sign-off timing)
     - +17.0 (sign-off timing)
     - 8 (congestion total, global route, as R9)
     - 0
     - not recorded
     - Fifth routing: the flat clock as an ECO
   * - R10
     - iecc_top
     - GDS, clock ECO on the routed top, timing ECO aiming at 25 ps
     - +37.5 (flow); +21.0 (sign-off timing); +16.8 (flat F8)
     - 0 (sign-off timing)
     - +17.7 (flow); +17.0 (sign-off timing)
     - 8 (congestion total, global route, as R9)
     - 0
     - 6,563 (flow, taps included)
     - Fifth routing: the flat clock as an ECO
   * - R10
     - iecc_slice
     - release sign-off, PASS (layout of R9)
     - +19.0 (sign-off)
     - 0
     - +17.8 (sign-off)
     - 66 (congestion total, global route)
     - 0
     - 8,998
     - Release 1.0
   * - R10
     - iecc_check_cache
     - release sign-off, PASS (layout of R9)
     - +34.3 (sign-off)
     - 0
     - +10.6 (sign-off)
     - 12 (congestion total, global route)
     - 0
     - 12,264
     - Release 1.0
   * - R10
     - iecc_top
     - release sign-off, PASS
     - +21.0 (sign-off)
     - 0
     - +17.0 (sign-off)
     - 8 (congestion total, global route)
     - 0
     - 6,419
     - Release 1.0
   * - H2
     - every level
     - hand-off views of release 1.0, read back
     - +35.3 (top, read back), +16.8 (flat, read back)
     - 0
     - +10.9 (flat, read back)
     - not judged
     - not run
     - not recorded
     - Release 1.0
   * - C1
     - every level
     - ``make signoff`` from an empty build folder in a clean clone of release 1.0, PASS at every level
     - +19.0 (slice), +34.3 (check cache), +21.0 (top), +16.8 (flat)
     - 0
     - +17.8 (slice), +10.6 (check cache), +17.0 (top), +10.9 (flat)
     - not judged
     - 0
     - 8,998, 12,264, 6,419
     - Release 1.0
   * - H3
     - every level
     - hand-off views of C1, read back
     - +35.3 (top, read back), +16.8 (flat, read back)
     - 0
     - +10.9 (flat, read back)
     - not judged
     - not run
     - not recorded
     - Release 1.0
   * - E1
     - iecc_top
     - metal-only ECO of release 1.1 on the top of R10: three spare gates, 12 nets routed again on M1 to M5; frozen, equivalence and slack PASS
     - +247.1 (worst through the new gates, ECO's own timing); +21.0 (sign-off)
     - 0
     - +109.0 (worst through the new gates, fast corner); +17.0 (sign-off)
     - not judged
     - 0
     - 6,419
     - Release 1.1
   * - C2
     - every level
     - ``make signoff`` on release 1.1 in the working checkout, PASS at every level, every own check passed
     - +19.0 (slice), +34.3 (check cache), +21.0 (top), +16.6 (flat)
     - 0
     - +17.8 (slice), +10.6 (check cache), +17.0 (top), +10.9 (flat)
     - not judged
     - 0
     - 8,998, 12,264, 6,419
     - Release 1.1
   * - C3
     - every level
     - ``make release`` from an empty build folder in a clean clone of release 1.1, PASS at every level at the release bars, every own check passed
     - +19.0 (slice), +34.3 (check cache), +21.0 (top), +16.6 (flat)
     - 0
     - +17.8 (slice), +10.6 (check cache), +17.0 (top), +10.9 (flat)
     - not judged
     - 0
     - 8,998, 12,264, 6,419
     - Release 1.1
   * - H4
     - every level
     - hand-off views of C3, read back: 38 files of commit ff58705, 16 reports with 0 failures
     - not recorded
     - 0
     - not recorded
     - not judged
     - not run
     - not recorded
     - Release 1.1
   * - T8
     - iecc_check_cache
     - clock tree with an ICGx1 into each SRAM clock pin
     - not recorded
     - not recorded
     - not recorded
     - not judged
     - not run
     - not recorded
     - Release 1.2 (trials)
   * - T9
     - every level
     - flat clock with the SRAM gates fed one level higher by a fixed count: 595.3 ps of insertion and 106.4 ps of skew, both over
     - not recorded
     - not recorded
     - not recorded
     - not judged
     - not run
     - not recorded
     - Release 1.2 (trials)
   * - T10
     - every level
     - flat clock with the gates climbing the tree by arrival, first rule: 118.2 ps of skew
     - not recorded
     - not recorded
     - not recorded
     - not judged
     - not run
     - not recorded
     - Release 1.2 (trials)
   * - T11
     - iecc_top
     - clock balance aimed at four fifths, stopped in the tree step (101.8 ps of skew predicted); at three fifths flat clock 97.3 ps of skew
     - +17.2 (flat, three fifths)
     - 0
     - +36.4 (flat, three fifths)
     - not judged
     - not run
     - not recorded
     - Release 1.2 (trials)
   * - T12
     - every level
     - minimum budgets in functional mode only, aims of three fifths and nine tenths
     - -16.9 (flat, three fifths); -9.2 (top flow, nine tenths)
     - not recorded
     - -4.8 (check cache sign-off, shift mode)
     - not judged
     - not run
     - not recorded
     - Release 1.2 (trials)
   * - T13
     - iecc_top
     - clock balance aimed at three quarters of each pin's room, between the two misses of T12
     - +26.7 (top flow after its ECO); +15.8 (flat F9)
     - 0
     - +12.3 (flat F9)
     - not judged
     - not run
     - not recorded
     - Release 1.2 (trials)
   * - R11
     - every level
     - GDS of release 1.2 in the working checkout, timing ECO
     - slice +13.1, check cache +37.2, top +26.7 (flow); +15.8 (flat F9)
     - 0
     - +12.3 (flat F9)
     - not judged
     - 0
     - 8,937, 12,359, 5,891 (sign-off)
     - Release 1.2
   * - E2
     - iecc_top
     - trial of the ECO procedure on release 1.2's flow (``make eco-trial``): release 1.1's ECO made again on a top built without it; three spare gates, 12 nets routed again on M1 to M5; frozen, equivalence and slack PASS
     - +254.9 (worst through the new gates, ECO's own timing); +32.6 (sign-off slack check)
     - 0
     - +63.7 (worst through the new gates, fast corner); +13.4 (sign-off slack check)
     - not judged
     - not run
     - not recorded
     - Release 1.2 (trial)
   * - C4
     - every level
     - whole sign-off of release 1.2 level by level in the working checkout with ``--record``; the top's reports and the own checks were lost with the machine, and only the top's row of the record stands
     - +17.8 (slice), +46.5 (check cache), +28.9 (top), +15.8 (flat)
     - 0
     - +15.5 (slice), +11.8 (check cache), +17.6 (top), +12.3 (flat)
     - not judged
     - 0
     - 8,937, 12,359, 5,891
     - Release 1.2
   * - C5
     - every level
     - ``make release`` from an empty build folder in a clean clone of release 1.2 (revision fc4f6b6), PASS at every level at the release bars, every own check passed
     - +17.8 (slice), +46.5 (check cache), +28.9 (top), +15.8 (flat)
     - 0
     - +15.5 (slice), +11.8 (check cache), +17.6 (top), +12.3 (flat)
     - not judged
     - 0
     - 8,937, 12,359, 5,891
     - Release 1.2
   * - H5
     - every level
     - hand-off views of C5, read back: 38 files of commit fc4f6b6, 16 reports with 0 failures
     - not recorded
     - 0
     - not recorded
     - not judged
     - not run
     - not recorded
     - Release 1.2
   * - T14
     - iecc_check_cache
     - flow of release 1.3's check cache beside release 1.2's on this machine: the held entry's way in the victim choice takes a lock-table line compare into a slot state (worst path)
     - +19.8 (release 1.3, flow after its ECO) against +37.3 (release 1.2, same flow)
     - 0
     - +11.5 against +12.3 (flow)
     - not judged
     - not run
     - not recorded
     - Release 1.3
   * - C6
     - every level
     - the flow of release 1.3 in a working clone, and the sign-off's checks with figures of record (bench, size, placement, routing, power, slack, exceptions, constrained, sdc) run with ``--record``; gatesim of both partitions; flat timing and flat clock
     - +16.3 (slice), +35.9 (check cache), +30.5 (top), +19.6 (flat)
     - 0
     - +17.1 (slice), +11.2 (check cache), +14.2 (top), +11.5 (flat)
     - not judged
     - not run
     - 9,181, 12,359, 5,958
     - Release 1.3
   * - C7
     - every level
     - ``make release`` from an empty build folder in a clean clone of release 1.3 (revision 05e08e1), PASS at every level at the release bars, every own check passed, 96 minutes
     - +16.3 (slice), +35.9 (check cache), +30.5 (top), +19.6 (flat)
     - 0
     - +17.1 (slice), +11.2 (check cache), +14.2 (top), +11.5 (flat)
     - not judged
     - 0
     - 9,181, 12,359, 5,958
     - Release 1.3
   * - H6
     - every level
     - hand-off views of C7, read back: 38 files of commit 05e08e1, 16 reports with 0 failures
     - not recorded
     - 0
     - not recorded
     - not judged
     - not run
     - not recorded
     - Release 1.3
   * - T15
     - every level
     - the sign-off's bench of the slice (``--only bench``) on release 1.3's RTL (revision 4557c37) with release 1.4's testbench: the run ``test=config,config_order,clear_order`` failed and the eleven others passed; ``+test=clear_order +keep_going`` failed all 18 rounds
     - not run
     - not run
     - not run
     - not judged
     - not run
     - not recorded
     - Release 1.4
   * - C8
     - every level
     - ``make release`` from an empty build folder in a clean clone of revision 758e56a (the repair of release 1.4 without the case ``wait_entry``), PASS at every level at the release bars, every own check passed, 112 minutes beside CI and C9's start; top mutant 99 survived
     - +15.5 (slice), +35.9 (check cache), +19.0 (top), +9.0 (flat)
     - 0
     - +12.8 (slice), +11.2 (check cache), +13.8 (top), +11.5 (flat)
     - not judged
     - 0
     - 9,170, 12,359, 6,011
     - Release 1.4
   * - C9
     - every level
     - ``make release`` from an empty build folder in a clean clone of release 1.4 (revision 76b8403), PASS at every level at the release bars, every own check passed, 106 minutes; layouts equal to C8's (DEF compared); top mutant 99 survived again
     - +15.5 (slice), +35.9 (check cache), +19.0 (top), +9.0 (flat)
     - 0
     - +12.8 (slice), +11.2 (check cache), +13.8 (top), +11.5 (flat)
     - not judged
     - 0
     - 9,170, 12,359, 6,011
     - Release 1.4
   * - H7
     - every level
     - hand-off views of C9, read back: 38 files of commit 76b8403, 16 reports with 0 failures
     - not recorded
     - 0
     - not recorded
     - not judged
     - not run
     - not recorded
     - Release 1.4
   * - C10
     - every level
     - the sign-off's bench, coverage, mutant and gate-level checks (``--only bench,coverage,mutants,gatesim``) at revision 3e83aab, which changes only the testbench, in a clean clone with C9's build folders: all passed; top mutants 28 of 30 and 18 of 20 with mutant 99 caught
     - not run
     - not run
     - not run
     - not judged
     - not run
     - not recorded
     - Release 1.4
