First whole sign-off of every level
===================================

Each level was run through ``make signoff-LEVEL`` on the layouts of
routing runs R4 (partitions) and R6 (top), one after another except that
the slice's run overlapped the end of the top's. Each run reads the
pending list when it starts, and four rows were taken out while the runs
were under way, so some checks failed only on a row that no longer
applied. Passing checks are left out of the excerpts below; every other
check passed or had nothing to judge.

Slice
-----

::

    OPEN  structure    5 of 6 items passed, 48 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": xbar_in_flit[153] [open: xbar_in_flit[153] is never read by the sli
    FAIL  electrical   12 of 13 items passed, 1686 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: mc_wr_ready
    FAIL  rtl          7 of 8 items passed, 1738 s
            fail pending/*: nothing fails under the pending row iecc_slice:rtl: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row iecc_slice:record: remove the row
    SIGNOFF FAIL iecc_slice (not signed off): 24 passed; failed: rtl, electrical, record; open: structure; not applicable: frozen, antenna, rebuilt, levels, goals,

The rtl and record checks failed only on their stale rows. A recheck of
rtl and structure on the same layout, after ``xbar_in_flit[153]`` was
listed under ``[[allow]]`` with its reason, passed both. The slice's own
figures: setup +16.9 ps, hold +12.7 ps, static drop 0.56% on VDD, 30.0 mW,
no DRC violation. The port buffer of ``mc_wr_ready`` stays open.

Check cache
-----------

::

    OPEN  ir           1 of 2 items passed, 2449 s
            fail drop/VDD: 0.82243 % (at most 0.75), 5.76 mV at u_bank0.g_tag[1].u_tag.u_macro (88.767, 3.432) [open: 1.97% on VDD and 1.91% on VSS against 0.75%, w
    SIGNOFF OPEN iecc_check_cache (not signed off): 26 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The check cache is OPEN on its static drop alone: 0.822% on VDD against
its 0.75% share, down from 1.97% in R1 and 1.07% in R2. Setup +35.6 ps,
hold +3.3 ps, 134.8 mW, no DRC violation.

Top
---

::

    FAIL  slack        42 of 43 items passed, 657 s
            fail pending/*: nothing fails under the pending row iecc_top:slack: remove the row
    FAIL  ir           0 of 2 items passed, 1601 s
            fail drop/VDD: 8.6629 % (at most 2.25), 60.6 mV at u_check_cache (198.528, 236.337)
            fail drop/VSS: 8.1966 % (at most 2.25), 57.4 mV at u_check_cache (198.528, 235.953)
    FAIL  levels       0 of 2 items passed, 0 s
            fail iecc_slice: no run of its own has judged this GDS; see 'signoff help levels'
            fail iecc_check_cache: build/signoff/iecc_check_cache/report.json says FAIL, but changed since: rtl/top/iecc_config.sv
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row iecc_top:record: remove the row
    SIGNOFF FAIL iecc_top (not signed off): 26 passed; failed: ir, slack, levels, record; not applicable: frozen, antenna, rebuilt, faults

The slack and record checks failed only on their stale rows (setup
+28.3 ps, hold +14.8 ps). The levels check failed because the
partitions' own runs had not yet given PASS or OPEN. The static drop
misses by far: the analysis takes the check cache's whole power in at one
node near its middle (trial T1 in the record of the second routing). The
top's run took 2 hours 41 minutes at 4 jobs, most of it in DRC, which
found no violation.

The IR split check then added each partition's worst drop to the top's:
9.49% on VDD with the check cache and 9.22% with the slice, against 3%.
