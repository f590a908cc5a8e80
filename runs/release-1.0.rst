Release 1.0
===========

Release 1.0 of the check directory is revision c2ce364: the layouts of
routing run R10 (record of the fifth routing), which are those of routing
run R9 with the clock ECO on the routed top.

``make release`` ran once in a clean clone of that revision, with an empty
build folder of its own and the locked limits beside the clone, so each
level's lock check compared them. It is ``make signoff`` with the release
bars: synthesis and the flow of every level to GDS, the partitions' views,
``signoff run signoff/NAME.toml --release`` of both partitions side by side
at 6 jobs each, then of the top at 8 jobs, then the project's own checks;
after that ``make handoff`` and ``make handoff-read`` on the same build.
With ``--release`` the command judges the release bars, with nothing open,
and compares the main figures with the committed ``runs/signoff.csv``
without rewriting it. The run started at 06:06:48 and ended at 07:14:12
(67 minutes): the flow of every level took 3 minutes, the slice's
sign-off 13 and the check cache's 21 side by side, the top's 40, and the
own checks, the hand-off and its read-back 3 together. A CI trial of revision
55fef69, which adds documents only, ran beside the top's sign-off.

The layouts are those built in the working checkout: every level's DEF
compared equal, and so did the flat port budget table.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Level
     - Verdict
     - Main figures
   * - Slice
     - SIGNOFF PASS, release
     - setup +19.0 ps, hold +17.8 ps; static drop 0.453% on VDD and
       0.429% on VSS against 0.75%; 29.9 mW; cell area 8,998 um2 on a die
       of 12,556 um2; no DRC violation; mutants 27 of 30 and 18 of 20;
       line and branch coverage 99.3% and 98.3%
   * - Check cache
     - SIGNOFF PASS, release
     - setup +34.3 ps, hold +10.6 ps; static drop 0.545% on VDD and
       0.511% on VSS against 0.75%; 134.8 mW; cell area 12,264 um2; no DRC
       violation; mutants 26 of 30 and 19 of 20; line and branch coverage
       99.6% and 99.4%
   * - Top
     - SIGNOFF PASS, release
     - setup +21.0 ps (``noc1_wr_data[106]`` into slice 1), hold +17.0 ps;
       static drop 0.828% on VDD and 1.395% on VSS against 2.25%, at the
       check cache's instance; 262.9 mW for the block on the workload; the
       top's own cell area 6,419 um2; no DRC violation; mutants 27 of 30
       and 14 of 20; line and branch coverage 99.4% and 98.7%; goals 8 of
       8 (die 115,709 um2, aspect 1.502, hit latency 10 cycles, resident
       rates 0.995 and 1.000, cold rates 0.858 and 0.873); levels read both
       partitions' PASS

Excerpts of the three runs:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS iecc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS iecc_check_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

    setup/func/SS 0.021002 ns (at least 0), noc1_wr_data[106] to u_slice1/noc_wr_data[106]
    drop/VSS pass 1.395 % (at most 2.25), 9.76 mV at u_check_cache (218.4, 225.963)
    deck pass ran 258 rules
    iecc_slice pass build/signoff/iecc_slice/report.json says PASS
    iecc_check_cache pass build/signoff/iecc_check_cache/report.json says PASS
    setup_slack_ns pass 0.021002, recorded as 0.021002 (within 0.02)
    cell_area_um2 pass 6419.1, recorded as 6415.1 (within 128)

Not applicable at every level, as the command gives: antenna (the kit has
no antenna rules), frozen (the configuration freezes nothing), rebuilt (no
committed view is listed) and faults (no project fault is listed). The
partitions have no levels or goals of their own.

Record of main figures
----------------------

The record check passed at every level against the committed
``runs/signoff.csv``: every figure of the partitions equals its row, and
the top's within the allowed 2%. The top's setup slack row had been
renewed from the same layout by ``signoff run --only timing --record`` in
the working checkout (revision c2ce364); its cell area reads 6,419.1 um2
against the recorded 6,415.1 of R9 and its wire length 810,283 um against
810,191, since the timing ECO of R10 added repeaters. Run C1 (section
make signoff from a clean checkout) renewed those rows.

Own checks
----------

::

    ir_split: iecc_top and iecc_check_cache VSS: 1.395% + 0.511% = 1.906% against 3%
    targets-check: passed
    flat: slow corner, func mode: setup +16.8 ps, hold +38.0 ps, 0 unconstrained endpoints, 288 static in this mode
    flat: fast corner, func mode: setup not timed, hold +10.9 ps, 0 unconstrained endpoints, 288 static in this mode
    flat: PASS flat_timing
    flat: insertion 545.1 to 586.1 ps (late), spread 41.0 ps
    flat: skew with derates 92.8 ps, after 25.1 ps of pessimism on the path to clock_spine_repeater_4/Y (203.3 ps)
    flat: PASS flat_clock
    reset_x: 49 passed, 0 failed            (top; slice 21 and check cache 17 passed too)
    scan_shift: 82 passed, 0 failed          (top's netlist; slice 14 and check cache 20 chains too)
    signoff: every level and every own check passed

The targets check covers utilization, channels, the SLVT share and the
split of the static drop. The pending list was empty.

Hand-off
--------

In hand-off run H2, ``make handoff`` wrote 38 files and ``MANIFEST.csv``, every one built from
revision c2ce364 with no local change (the manifest carries no
``-dirty``): the merged GDS of the top, a LEF abstract and slow, fast and
typical Liberty models of each level (the nine models marked as estimates,
because the SRAMs have a typical timing view only), the four final
netlists and the flat netlist, slow and fast SPEF of each level, the SDC of
both modes of each level, the port budgets of each level and the pin maps.
``make handoff-read`` read back 16 reports with no failure:

::

    handoff: iecc_top_slow_func: PASS iecc_top slow func: 52741 cells linked, setup 35.3 ps, hold 54.9 ps
    handoff: iecc_top_fast_func: PASS iecc_top fast func: 52741 cells linked, setup 215.1 ps, hold 17.7 ps
    flat: slow corner, func mode: setup +16.8 ps, hold +38.0 ps, 0 unconstrained endpoints, 288 static in this mode
    flat: PASS handoff_flat
    handoff: trial_slow: PASS trial top: 161 ports linked to the slow model, 2969 endpoints timed, setup 257.0 ps and hold 155.4 ps against ports at the clock edge
    handoff: gds: PASS iecc_top is the only top cell
    handoff: read back 16 reports, 0 failures

The read-back times each level's netlist with its SPEF and SDC, the flat
netlist with every SPEF (equal to flat run F8), each corner's Liberty model
and abstract in a trial top that instantiates the block, and the GDS
against the abstracts. It does not place the abstract in a trial floorplan
or route to it, and it reads no model into a tool other than the router's
timing.

make signoff from a clean checkout
----------------------------------

In run C1, ``make signoff`` with its default ``--record``, then ``make
handoff`` and ``make handoff-read``, ran once more in a fresh clone of
revision c2ce364 with an empty build folder, on a machine whose cache
folders held no earlier build, so that every result was made again from
committed files: synthesis and the flow of every level, the partitions'
views, the whole sign-off of every level, the own checks, the hand-off
views (run H3) and their read-back. It started at 13:14:24 and ended at
14:46:41 (92 minutes): the flow of every level 5 minutes, the slice's
sign-off 17 and the check cache's 32 side by side, the top's 50 (a CI
trial of revision ed195e6 ran beside it), the own checks 4, and the
hand-off with its read-back 2.

* The slice and the check cache gave SIGNOFF PASS with 27 checks passed,
  the top SIGNOFF PASS with 29 (levels read both partitions' PASS, goals 8
  of 8, DRC clean at every level). With ``--record`` the record check has
  nothing to compare and is not applicable.
* Every figure equals the release run's: setup and hold +19.0 and +17.8 ps
  (slice), +34.3 and +10.6 ps (check cache), +21.0 and +17.0 ps (top); the
  drops 0.453/0.429%, 0.545/0.511% and 0.828/1.395%; the flow's top slack
  after the timing ECO +37.55 and +17.71 ps, as in R10. The layouts rebuilt
  from an empty folder therefore give the release's figures.
* The own checks passed as in the release run: IR split 1.906% on VSS,
  targets, flat timing (+16.8 ps setup, +10.9 ps hold), flat clock (545.1
  to 586.1 ps, skew 92.8 ps), reset
  (49, 21 and 17 cases) and scan shift (82, 14 and 20 chains), ending in
  ``signoff: every level and every own check passed``.
* ``--record`` rewrote three rows of the top in ``runs/signoff.csv``: cell
  area 6,415.11 to 6,419.09 um2, wire length 810,191 to 810,283 um and
  power 262.919 to 262.924 mW. The renewed file was committed after the
  release. Since the rewrite came before the hand-off, H3's manifest names
  the commit as c2ce364 ``-dirty``; it lists 38 files, as H2's did.
* ``make handoff-read`` read back 16 reports with no failure, with the
  figures given above for H2.

Excerpt of the run's log:

::

    SIGNOFF PASS iecc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS iecc_check_cache: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS iecc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    ir_split: iecc_top and iecc_check_cache VSS: 1.395% + 0.511% = 1.906% against 3%
    signoff: every level and every own check passed
    handoff: read back 16 reports, 0 failures

Against the README
------------------

Every figure of the README's table of targets that a release run measures
is the one given there: the README was brought to this run in the revision
after it. The figures that came from earlier runs and did not change (the
partitions' placement, the clock inside the partitions, the cell counts of
the first synthesis) name their runs there.

What failed or went unchecked
-----------------------------

* Nothing failed in the release run.
* ``make signoff`` with its default ``--record`` ran from a clean
  checkout with an empty build folder (section above) and passed; the
  manifest of that run's hand-off is marked ``-dirty`` because the record
  was rewritten first.
* The hand-off files of H2 and H3 were not compared byte for byte: H2's
  build was gone when H3 ran.
* Every timing figure rests on the SRAMs' typical-only timing and is an
  estimate.
* The flat clock meets its skew limit with 7.2 ps to spare (92.8 ps of
  100).
* Hold at the check cache's sign-off is +10.6 ps, and flat hold +10.9 ps,
  both inside the check cache.
