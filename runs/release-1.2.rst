Release 1.2
===========

Release 1.2 is the block's first power revision. It changes nothing at
the ports or in the registers, keeps the top's outline and pins, and gives
every level a new layout (specification, section Change history). The
power of release 1.1 was split by level and group first (record Power of
release 1.1), the plan was reviewed before the RTL changed (design review,
rows G1 to G6), and the bench, its model and the macros' models are the
locked ones of release 1.1.

The changes
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Change
     - Reason
     - Group it recovers, and what it gained (run C5 against C2)
   * - A clock gate in every SRAM wrapper, on the SRAM's enable (register
       files: one on each port's clock)
     - The SRAM views charge their clock pin on every edge, and the SRAMs
       are enabled on 9 to 23% of the workload run's cycles
     - SRAM clock pins: 69.6 mW of release 1.1 could be recovered at the
       duties of the workload run. Gained 69.6 mW: the clock pins take
       2.4 mW in each slice (10.8) and 6.7 mW in the check cache (43.0)
   * - The addresses of the data ways, tags and register files held in
       registers between accesses
     - The job; the write data are not held, because a register per bit
       would cost about 200 flip-flops a bank for at most 0.6 mW (G6)
     - SRAM input nets, which the sign-off's analysis charges only as net
       switching (0.4 mW at most). Gained nothing that the analysis shows:
       the check cache's logic rose by 0.17 mW with the holds' multiplexers
   * - Seven wide register groups gated from their existing load enables
       (the home agent's slot lines and keys in each slice; the answer
       fields, LRU bits, lock-table order and entries and error records
       in each bank)
     - Ungated registers with load shares of 0 to 11% (script
       ``scripts/ungated_registers.py`` and ``make register-load``)
     - Register clock pins and their tree: about 5.5 mW estimated.
       Registers and clock buffers fell by 6.0 mW in the block, and the
       share of registers behind a gate rose to 86.1% and 91.0%
   * - The tree step holds back each SRAM gate's clock pin, feeds the gate
       from the tree by the SRAM pin's arrival, and drives the SRAM pin
       from a buffer beside it
     - An ``ICGx1`` into the SRAM's 25 fF took 170 ps (G1), and the stock
       step would have taken the pins off their gates (G3)
     - none; it keeps the clock within its limits
   * - The partitions' minimum port delays derived from flat timing of
       release 1.1 at the fast corner, less 20 ps, in both modes
     - Every minimum was 0 (document Flat timing, section Minimum budgets)
     - hold buffers behind input ports. The top lost 6,238 of its 9,186
       and the check cache 1,780 of its 11,284; the slice's stayed at
       12,736, mostly on scan inputs; 0.5 mW in all
   * - The clock cells at the partition pins chosen by script in every
       build of the top
     - The cells of release 1.1 were named by hand (G4)
     - none; it keeps the flat clock within its limits. Flat clock 501.5
       to 550.6 ps, skew 90.3 ps
   * - Spare groups on a lattice of at most 20 by 20 um, eight kinds each
     - The ECO of release 1.1 reached gates 40 to 73 um away
     - none; 34, 90 and 81 groups at slice, check cache and top, the
       nearest group at most 18.8, 19.0 and 19.5 um from any register
       (``scripts/spare_reach.py`` on the final layouts of run C5)

Trials before the layouts of the release
----------------------------------------

The partitions took each change through the flow in four to six minutes,
and the top in about eight, so each fix below was judged on a routed
layout and the flat clock and flat timing of all levels. These trials ran
in a working copy with the settings named, and none of their layouts is
kept.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Trial
     - What was seen
     - What changed
   * - T8
     - An ``ICGx1`` into each SRAM's clock pin: 170 ps and a 400 ps
       transition at the slow corner, the check cache's SRAM pins at up to
       459 ps against a budget of 330 ps
     - The gate moves to the feed beside the leaf driver and a clock
       buffer beside the SRAM pin drives the pin: the check cache's
       insertion came back to 330.5 ps
   * - T9
     - Gates fed one level above their leaf by a fixed count: flat clock
       595.3 ps at bank 0's tag SRAM, 106.4 ps of skew, both over
     - Each gate climbs the tree by the SRAM pin's timed arrival
   * - T10
     - A gate that climbed two levels put its SRAM at 440.1 ps (early),
       the earliest sink, and 118.2 ps of skew
     - A gate climbs only where the next level lands nearer the aim
   * - T11
     - Clock balance aimed at four fifths of each pin's room: the tree
       step predicted 101.8 ps of skew and stopped the build
     - Aim at three fifths; flat clock 97.3 ps, flat timing +17.2 ps
       setup and +36.4 ps hold with the earlier constraints
   * - T12
     - With the minimum budgets, the check cache's shift-mode hold missed
       by 4.8 ps on 67 crossbar inputs (sign-off, slack), since the flow
       repairs to the functional minimums; the check cache's routed SRAM
       pins came out about 25 ps earlier against its registers than the
       tree step's estimate; at three fifths a faster top tree left the
       NoC inputs at -16.9 ps in flat timing
     - Minimums in shift mode too; the check cache's SRAM gates aim 25 ps
       after the registers' mean; all pins aim at nine tenths (at nine
       tenths for the slices alone and three fifths for the check cache
       the tree step predicted 103.4 ps of skew)
   * - T13
     - At nine tenths a NoC output of slice 0 missed by 9.2 ps on the
       routed top, since the slices' later clock leaves that path less
       room; at three fifths flat timing had missed by 16.9 ps on a NoC
       input
     - All pins aim at three quarters of their room, which splits the
       NoC inputs and outputs between the two misses (flat run F9:
       setup +15.8 ps, hold +12.3 ps; skew 90.3 ps)

Power after the changes
-----------------------

The breakdown before the changes is the record Power of release 1.1; the
table below sets its groups beside those of release 1.2. This is the same
breakdown as for release 1.1, from
the sign-off folders of the release run (run C5) and ``make sram-access``
on the RTL of release 1.2. It was written by::

    python3 scripts/power_breakdown.py \
      --signoff SIGNOFF/iecc_slice SIGNOFF/iecc_check_cache SIGNOFF/iecc_top \
      --limits signoff/iecc_slice.limits.toml signoff/iecc_check_cache.limits.toml signoff/iecc_top.limits.toml \
      --netlists BUILD/iecc_slice/final/iecc_slice.v BUILD/iecc_check_cache/final/iecc_check_cache.v \
        BUILD/iecc_top/final/iecc_top.v \
      --probe build/simulation/sram_access/simulation.log --release 1.2 --out runs/power-1.2-tables.rst

(``make power-breakdown`` runs the same on the project's own build folder.)
Every level's groups add up to its sign-off figures, and the probed enable
share of every SRAM port equals the sign-off's duty. The probe now counts
on each wrapper's free clock, ahead of the SRAM's clock gate: counted on
the SRAM's own pin, as at release 1.1, it saw only the clocked cycles and
gave a share of 99.9% against a duty of 18.6%, which the script refused.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group, per instance (mW)
     - Release 1.1
     - Release 1.2
     - Change
   * - Slice: ``fakeregfile_64x64`` (2), clock pin
     - 10.760
     - 2.438
     - -8.322
   * - Slice: ``fakeregfile_64x64`` (2), other pins and outputs
     - 0.014
     - 0.013
     - -0.001
   * - Slice: ``fakeregfile_64x64`` (2), leakage
     - 0.258
     - 0.258
     - +0.000
   * - Slice: ``fakeregfile_64x64`` (2), figure added by the sign-off
     - 10.000
     - 10.000
     - +0.000
   * - Slice: clock buffers and inverters
     - 2.401
     - 1.995
     - -0.406
   * - Slice: clock gates
     - 0.087
     - 0.096
     - +0.009
   * - Slice: registers
     - 4.506
     - 3.885
     - -0.621
   * - Slice: combinational logic
     - 1.619
     - 1.615
     - -0.004
   * - Slice: hold buffers
     - 0.266
     - 0.287
     - +0.021
   * - Slice: level, as the sign-off gives it
     - 29.911
     - 20.588
     - -9.323
   * - Check cache: ``fakeram7_64x28`` (8), clock pin
     - 21.520
     - 4.231
     - -17.289
   * - Check cache: ``fakeram7_64x28`` (8), other pins and outputs
     - 0.037
     - 0.037
     - +0.000
   * - Check cache: ``fakeram7_64x28`` (8), leakage
     - 1.031
     - 1.031
     - +0.000
   * - Check cache: ``fakeram7_64x28`` (8), figure added by the sign-off
     - 16.000
     - 16.000
     - +0.000
   * - Check cache: ``fakeram_256x128`` (8), clock pin
     - 21.520
     - 2.508
     - -19.012
   * - Check cache: ``fakeram_256x128`` (8), other pins and outputs
     - 0.060
     - 0.060
     - +0.000
   * - Check cache: ``fakeram_256x128`` (8), leakage
     - 1.031
     - 1.031
     - +0.000
   * - Check cache: ``fakeram_256x128`` (8), figure added by the sign-off
     - 64.000
     - 64.000
     - +0.000
   * - Check cache: clock buffers and inverters
     - 2.749
     - 2.302
     - -0.447
   * - Check cache: clock gates
     - 0.096
     - 0.166
     - +0.070
   * - Check cache: registers
     - 4.753
     - 3.314
     - -1.439
   * - Check cache: combinational logic
     - 1.781
     - 1.950
     - +0.169
   * - Check cache: hold buffers
     - 0.272
     - 0.095
     - -0.177
   * - Check cache: level, as the sign-off gives it
     - 134.851
     - 96.725
     - -38.126
   * - Top: ``iecc_check_cache`` (1), from its own run
     - 134.851
     - 96.725
     - -38.126
   * - Top: ``iecc_slice`` (4), from its own run
     - 119.643
     - 82.354
     - -37.289
   * - Top: clock buffers and inverters
     - 1.444
     - 1.304
     - -0.140
   * - Top: clock gates
     - 0.025
     - 0.024
     - -0.001
   * - Top: registers
     - 1.644
     - 1.641
     - -0.003
   * - Top: combinational logic
     - 5.007
     - 5.043
     - +0.036
   * - Top: hold buffers
     - 0.412
     - 0.057
     - -0.355
   * - Top: level, as the sign-off gives it
     - 263.026
     - 187.149
     - -75.877

The block falls from 263.0 to 187.1 mW (-75.9 mW, -28.9%), below the
goal of 197 mW. The SRAM clock pins give 69.6 of it (slice 8.3 mW each,
check cache 36.3 mW), as the breakdown of release 1.1 estimated (69.6 mW):
each SRAM's clock pin now toggles only on the cycles of its access. The
registers give 0.62 mW in each slice and 1.44 mW in the check cache, and
the clock buffers and inverters 0.41 and 0.45 mW (the gated register
groups, whose branches now toggle only when they load). The hold buffers
give 0.36 mW at the top and 0.18 mW in the check cache; the clock gates
and the address holds add 0.07 mW and about 0.17 mW of logic in the check
cache. Registers and clock buffers together fall by 6.0 mW in the block
(1.03 mW in each slice, 1.89 in the check cache), against the plan's
estimate of about 5.5 mW for the gated groups; the clock buffers also feed
the SRAM gates that the tree step placed anew, so the two causes are not
told apart. The SRAMs' fixed figure of the
limits (120 mW in all) does not change, and now makes 64% of the block.

The lookups already read only the hit way after the tag compare (since
release 1.0; specification, section Pipeline), so there was nothing to
evaluate in a narrower read: the data ways' clock pins take 2.5 mW in all
at release 1.2. The last table of the generated tables ("Recoverable by the
changes") applies release 1.1's rule, the clock pin's power times the share
of cycles without an access, to clock pins that are already gated. Its
figures for release 1.2 recover nothing and are shown only because the
script writes the same tables for every release.

The share of registers behind a clock gate rose from 81.9% to 86.1% in
the slice and from 84.2% to 91.0% in the check cache; the top's stays at
89.2%. The data ways' addresses now change on 8.8 to 11.9% of the cycles
without an access of that way, against the share of release 1.1 in its
record: the two ways of a bank share one held address, so an access of
one way, or a lookup that misses it, moves the other's address pins
(specification, section SRAM clock gates). The tags' addresses change on
about 1% of the cycles without an access, for the same reason.

.. include:: power-1.2-tables.rst

Cells and hold buffers
----------------------

Cells of synthesis come from ``scripts/count_cells.py`` on the synthesis
netlists of release 1.1 (revision ff58705, synthesized again for this
record) and of the release run; cell areas from ``scripts/cell_area.py``
on the final layouts, spare cells apart; hold buffers from
``scripts/count_hold.py`` on the final netlists (release 1.1: routing run
R10; release 1.2: the release run).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure (release 1.1 / 1.2)
     - Slice
     - Check cache
     - Top's own
   * - Registers at synthesis
     - 13,297 / 13,309 (+12, address holds)
     - 18,695 / 18,755 (+60, address holds)
     - 5,337 / 5,337
   * - Clock gates at synthesis
     - 171 / 189 (+18)
     - 192 / 292 (+100)
     - 33 / 33
   * - Logic, buffers and inverters at synthesis
     - 23,594 / 23,052 (-542)
     - 36,706 / 36,596 (-110)
     - unchanged
   * - Hold buffers in the final netlist
     - 12,737 / 12,736 (-1)
     - 11,284 / 9,504 (-1,780)
     - 9,186 / 2,948 (-6,238)
   * - Cell area, spares apart (um2)
     - 8,992.7 / 8,901.2 (-1.0%)
     - 12,256.4 / 12,263.3 (+0.1%)
     - 6,416.4 / 5,804.4 (-9.5%)
   * - Spare cells at release 1.2, with their tie cells
     - 34 groups, 306 cells, 36.2 um2
     - 90 groups, 810 cells, 95.8 um2
     - 81 groups, 729 cells, 86.2 um2

The added clock gates are the SRAM gates (four in each slice's two
register files, 16 in the check cache), the gates of the address holds and
those of the seven gated register groups; the added registers are the
address holds (12 in each slice; 14 in each bank, 56 of the check cache's
60). The top's own area falls by
9.5%, outside the band of 2% around release 1.1, because the minimum port
budgets removed 6,238 of its hold buffers; no other cell of the top's
changed at synthesis. The slice's hold buffers are 87% on scan inputs,
inside the slice, which no port budget reaches; behind its input ports
there were 831 on register inputs and 534 elsewhere. The check cache
lost 1,780, on its crossbar inputs.

Sign-off
--------

The whole sign-off of the slice and the check cache ran level by level in
the working checkout with ``--record`` (run C4) and renewed their rows of
the record of main figures. The top's ran there too and renewed its row,
but the machine that held its build folder was shut down before its
reports were copied, so only its row of the record stands from that run.
The release run (below) judged every level again at the release bars, and
its record check compared every recorded figure of all three levels with
the committed rows and passed, so the figures of C4 and C5 agree.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Level
     - Verdict
     - Main figures, release 1.2 (release 1.1, run C2, in parentheses)
   * - Slice
     - SIGNOFF PASS
     - setup +17.8 ps (+19.0), hold +15.5 ps (+17.8); static drop 0.274%
       and 0.259% (0.453% and 0.429%); 20.6 mW (29.9); mutants 28 of 30
       and 18 of 20 (28 and 18); line and branch coverage 99.3% and 98.3%
       (same); cell area 8,937.4 um2 with spares (8,998.0); no DRC
       violation
   * - Check cache
     - SIGNOFF PASS
     - setup +46.5 ps (+34.3), hold +11.8 ps (+10.6); static drop 0.305%
       and 0.286% (0.545% and 0.511%); 96.7 mW (134.9); mutants 29 of 30
       and 19 of 20 (28 and 19); coverage 99.6% and 98.9% (99.6% and
       99.4%); cell area 12,359.1 um2 with spares (12,263.6); no DRC
       violation
   * - Top
     - SIGNOFF PASS
     - setup +28.9 ps (+21.0), at a NoC write input of slice 0; hold
       +17.6 ps (+17.0); static drop 0.594% and 1.001% (0.828% and
       1.395%); 187.1 mW (263.0), goal at most 197 mW met; mutants 28 of
       30 and 17 of 20 (28 and 17); coverage 99.4% and 98.5% (99.4% and
       98.7%); goals 9 of 9; cell area 5,890.6 um2 with spares (6,419.1);
       no DRC violation

The check cache's branch coverage fell by 0.5 points, to 361 of 365
branches; the sign-off's coverage report lists the four it missed, three
in the bank and one in the lock table.
The bench's figures are those of release 1.1 at every level: resident
read and write rates 0.995 and 1.000, cold rates 0.878 and 0.860, hit
latency 10 cycles.

The project's own checks on the same layouts, in the release run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result (release 1.1 in parentheses)
   * - Flat timing, both corners and modes
     - setup +15.8 ps (+16.6), at a NoC input of slice 0, hold +12.3 ps
       at the fast corner (+10.9), 0 unconstrained endpoints; equal to
       flat run F9
   * - Flat clock
     - insertion 501.5 to 550.6 ps (545.1 to 586.1), skew with derates
       90.3 ps (92.8), over 77,328 flip-flop and 32 SRAM clock pins
   * - Reset, four states
     - top 49, slice 21, check cache 17 outputs known after reset (same)
   * - Scan shift
     - all 82 chains, 14 and 20 at the partitions, longest 951 (same)
   * - Targets
     - utilization 64.0% and 52.5% (64.5% and 52.1%), channels 4.248 to
       4.392 um (same), SLVT 0% (same), drop split 1.287% summed
       (1.906%), footprint: outline, 2,973 pins with 3,125 shapes and
       their order equal to release 1.1's

The flat clock's insertion is 35 to 44 ps shorter than at release 1.1,
with the cells at the partition pins chosen by the clock balance script
and the SRAM gates placed by the tree step (specification, sections SRAM
clock gates and Clock balance at the partition pins). The causes were not
split further.

Release run
-----------

``make release`` ran once in a clean clone of revision fc4f6b6, with an
empty build folder of its own and the locked limits beside the clone (run
C5, 04:42 to 08:06, 204 minutes, with a CI trial of the same revision
beside the top's sign-off, whose DRC then took 108 minutes). It is ``make
signoff`` with ``--release``: synthesis and the flow of every level to
GDS, the whole sign-off of every level at the release bars against the
committed record, the project's own checks, then ``make handoff`` and its
read-back. The flow's own figures equal those of routing run R11 to the
rounding of its reports: placement +21.3, +53.8 and +53.4 ps, after the
timing ECO +13.1, +37.3 and +26.8 ps.

.. code-block:: text

   SIGNOFF PASS iecc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS iecc_check_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  drc          3 of 3 items passed, 6479 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS iecc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   targets-check: passed
   flat: PASS flat_timing
   flat: PASS flat_clock
   handoff: read back 16 reports, 0 failures
   release: sign-off, hand-off and read-back passed

The hand-off manifest lists 38 files, each built from commit fc4f6b6 with
no local change. The integration notes, section Changes in release 1.2,
say what the SoC sees differently.

The ECO procedure on release 1.2's top
--------------------------------------

Release 1.2 carries no ECO, so ``make eco-trial`` replays release 1.1's
(``hash_reset``) on the flow of release 1.2 (run E2): the top is built
from the head's RTL with that ECO's patch taken back out, the ECO is made
again on its routed layout, and the result is judged against the
synthesis of the head and held to its start by the frozen check
(``signoff/iecc_top_eco_trial.toml``). It ran in a clean clone with a
copy of the release run's build folder, so the partitions were not built
again: first as its two steps by hand on revision 92dde0a, then as ``make
eco-trial`` on revision 4560178, whose layout stages were then up to date
by their stamps and whose checks gave the same figures. The cone comparison found the same three registers
as at release 1.1, and the ECO's script took spares from the lattice:

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Register
     - Spare and form
     - Pin-to-pin distance (um)
     - Setup and hold, slow corner (ps)
   * - ``u_config.map_hash_enable``
     - ``spare_45_ao21x1``, OR2 into its D
     - 54.8
     - +383.5, +166.3
   * - ``u_config.cfg_rsp_data[0]``
     - ``spare_44_ao21x1``, AND2 into its D
     - 33.3
     - +352.7, +145.0
   * - ``u_config.cfg_rsp_data[1]``
     - ``spare_24_ao21x1``, AND2 into the AND5 ahead of its D
     - 44.7
     - +254.9, +178.8

The distances are summed from the spare's input and output pins to the
pins they join, where release 1.1's record gave the distance to each
cell; the nearest groups to the configuration unit's registers are within
20 um, and the script chose by slack and wire among the forms that the
cones allowed. At the fast corner the hold slack through the new gates
is +63.7 ps at least.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 84 s
   PASS  frozen       9 of 9 items passed, 148 s
   PASS  slack        42 of 42 items passed, 204 s
   figures: period_ns=1 setup_slack_ns=0.032617 hold_slack_ns=0.013427

The frozen check found 0 cells added, removed, resized or moved, 12 nets
routed again, and no change on M6 to M9, to the pins, the outline, the
base layers or the clock tree. The trial's top is not release 1.2's
layout, and the rest of its sign-off was not run.

What failed or went unchecked
-----------------------------

- The top's run C4 in the working checkout left only its row of the
  record; its reports were lost with the machine. The release run's
  record check stands for it.
- Trials T8 to T13 are listed above; none of their layouts is kept.
- The top's cell area is 9.5% below release 1.1's, outside the band of
  2% that the job sets, because the minimum budgets removed 6,238 hold
  buffers. No cell was added to reach the band. It stands as the
  project's row ``cell_area_band`` in the pending list, added with this
  record after the release run, whose sign-off does not read that key.
- The write data of the SRAMs are not held between accesses (design
  review, G6), and the two ways of a bank, like its two tags, share one
  held address. Neither costs power in the sign-off's analysis, which
  charges no energy to an SRAM's bus pins.
- Every power figure charges each SRAM the fixed figure of the limits
  whatever its activity, and the SRAMs have typical views only. A memory
  whose own power falls when it is disabled would recover less than the
  69.6 mW that these views give (specification, section Power).
- The reasons of the surviving mutants were read from the logic; none was
  proved (record Mutants of release 1.2).
- The hand-off files were not compared with release 1.1's; every level has
  a new layout, so each is taken to differ.
