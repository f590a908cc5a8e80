Fifth routing: the flat clock as an ECO
=======================================

Routing run R10 closes the flat clock, the one target that routing run R9
left open (run record Fourth routing, section Flat clock). It changes the
top alone, and only in its ECO stage: placement, the clock tree, global
and detailed routing of the top are those of R9, and the partitions'
layouts came out identical to R9's (their DEF files compared equal). Trial
T7 and R10 were built in the working checkout at 8 threads, a few minutes
a run; flat runs F7 and F8 judged them. The whole sign-off of R10's
layouts is the release run (run record Release 1.0).

Cause
-----

In flat run F6 on R9 the late clock arrival at the slow corner was:

.. list-table::
   :header-rows: 1

   * - Level
     - F6, R9 (ps)
     - F8, R10 (ps)
   * - top's own registers
     - 561.4 to 586.1
     - 560.6 to 585.8
   * - u_check_cache
     - 512.5 to 539.8
     - 545.1 to 572.4
   * - u_slice0
     - 556.6 to 586.0
     - 556.7 to 586.1
   * - u_slice1
     - 548.5 to 577.9
     - 548.6 to 578.0
   * - u_slice2
     - 555.5 to 584.9
     - 554.9 to 584.3
   * - u_slice3
     - 565.9 to 595.3
     - 553.6 to 583.0
   * - insertion, limit 595
     - 595.3 (slice 3), missed
     - 586.1 (slice 0)
   * - skew with derates, limit 100
     - 130.6, missed
     - 92.8

The top's tree drives the check cache's clock pin from a leaf buffer right
after the spine (233 ps at the pin), because the check cache's own tree is
the longest of the levels (its timing view gives 285 to 296 ps from pin to
register at the slow corner, against 211 to 215 ps for a slice); the tree
builder overshot that difference by about 45 ps. The top's tree reached
slice 3's delay buffer about 4 ps later than slice 0's and 12 ps later
than slice 1's, and that buffer drove a longer wire (slew 43 ps at the pin
against 37).

The skew counts the late arrival at one register against the early
arrival at another, less the 25 ps of pessimism on the shared spine. At
one register those two lie about 48 ps apart, so the late arrivals of all
levels must lie within about 52 ps of each other.

Trials T5 and T6 had put the delay on the check cache's pin in the clock
tree step, and the top's repair, global and detailed routing that follow
came out different enough to break the NoC inputs into the slices. The
paths between the check cache and the rest kept 128 ps of setup and 92 ps
of hold in F6, so the delay itself costs nothing there.

Change
------

The ECO stage of a level now takes clock changes on the routed database
(``ECO_CLOCK_DELAYS`` and ``ECO_CLOCK_SIZES`` in the level's settings),
made with every placed cell held, only the new and resized cells
legalized, and only their nets routed again:

* a BUFx4 on the check cache's clock pin. The legalizer put it 5.5 um from
  the pin, the nearest free site; detailed routing closed with no
  violation;
* slice 3's delay buffer, put in by the clock tree step, resized from BUFx4
  to BUFx4f. A trial timing of candidate cells on F6's wires (slow corner)
  gave slice 3's latest register 595.3 ps with BUFx4, 587.9 with BUFx5,
  585.7 with BUFx4f, 584.0 with BUFx8 and 573.8 with BUFx12f; BUFx4f takes
  slice 3 to the middle of the other slices.

The timing ECO runs after these changes, on the extracted wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Timing ECO setup aim (ps)
     - Routed before the timing ECO, setup / hold (ps)
     - After the timing ECO, flow (ps)
     - Top's sign-off timing, setup / hold (ps)
     - Flat setup / hold (ps)
     - Flat clock
   * - R9
     - 15
     - not recorded
     - +20.7 / +17.7
     - +6.0 / +17.0
     - +0.7 / +10.9 (F6)
     - 595.3 / 130.6, missed
   * - T7
     - 15
     - -30.1 / +17.7
     - +16.0 / +17.7
     - +7.0 / +17.0
     - -1.6 / +10.9 (F7)
     - 586.1 / 93.0
   * - R10
     - 25
     - -30.1 / +17.7
     - +37.5 / +17.7
     - +21.0 / +17.0
     - +16.8 / +10.9 (F8)
     - 586.1 / 92.8

The routed top missed setup by 30.1 ps once the clocks had moved, at the
slow corner of the flow's own timing, before the timing ECO. In T7 the ECO
reached its aim of 15 ps, sign-off read 9 ps less and flat timing another
8.6 ps less, on ``noc2_rd_addr[18]`` into the read queue of slice 2: flat
timing derates the slice's input path (150 ps of hold buffers behind the
pin) and its clock, where the slice's timing view holds nominal delays.
R10 aims the ECO at 25 ps; its two rounds reached 37.5 ps, and sign-off and
flat timing gained 14 and 18 ps over T7.

Figures of the top's sign-off timing come from ``signoff run
signoff/iecc_top.toml --only timing`` on the layout of R10 in the working
checkout, the figures of the flat runs from ``make flat-timing`` and
``make flat-clock`` there. ``runs/signoff.csv`` holds the top's setup slack
of that run (``--only timing --record``).

What it leaves
--------------

* The skew is 92.8 ps against 100, with the late arrivals spread over
  41 ps; the margin is 7 ps.
* The clock changes are fixed cells named in the top's settings, chosen
  from F6's arrivals. A change to the top's tree or to a partition's clock
  tree needs them chosen again from a new flat clock report.
* The check cache's delay buffer stands 5.5 um from its pin.
