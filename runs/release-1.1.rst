Release 1.1
===========

Release 1.1 changes two registers of the configuration unit and nothing
else (specification, section Change history). MAP_CTRL bit 0, the channel
hash enable, resets to 1, so the block leaves reset with the hashed home
channel, and ID reads ``64'h0000_0001_1ECC_0002``. The RTL change is the
two lines of ``eco/hash_reset.patch``. The partitions keep the layouts of
release 1.0, and the top takes the change as a metal-only ECO on its
routed database.

The bench came first: its checks of the two reset values and a read
presented in the first cycle after each reset, at the hashed home channel,
failed every run on the RTL of release 1.0 (record Hash from reset). Better
tests then answered the mutants that survived at release 1.0 (records
Mutants of the top for release 1.1 and Mutants of the partitions for
release 1.1).

Release 1.0 rebuilt
-------------------

The head's RTL is release 1.1's. ``make release-rtl`` copies it and takes
the patch back out, and the top's layout is synthesized from that copy.
In the working checkout, with the flow of revision 6ba88cc, every level
was rebuilt from synthesis, and these files compared equal, byte for byte,
with those of release 1.0 (the build of run C1 from a clean clone of
c2ce364):

- the top's synthesis netlist and its final DEF, the start of the ECO,
- each partition's final DEF, netlist and database, and its LEF and three
  timing views.

The slice's and check cache's synthesis runs on the head's package, whose
ID constant changed, since neither partition reads the ID. The GDS files
differ in their time stamps only; they were not compared otherwise.

The ECO
-------

``scripts/eco_cones.py`` compared the next-state function of each of the
1,265 registers of the configuration unit in the released netlist with the
synthesis of the patched RTL, on 32 batches of 4,096 random samples of
every register, port and partition output. Three registers differ, as the
RTL change says:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Register
     - Samples that differ
     - Change of its next state
   * - ``u_config.map_hash_enable``
     - about half
     - becomes 1 while the reset is asserted: the old D ORed with the
       synchronized reset (``u_reset.g_chain[5]``, active high)
   * - ``u_config.cfg_rsp_data[0]``
     - 0.02%
     - becomes 0 when a read of ID is answered
   * - ``u_config.cfg_rsp_data[1]``
     - 0.02%
     - becomes 1 when a read of ID is answered

The released netlist already holds the complement of "a read of ID is
answered" (net ``_10447_``, an OR4), and the answer enable of the response registers
(``_10235_``, the D of ``cfg_rsp_valid``). So each change is one spare gate
on nets that exist. The script listed every such form at the register's
D and at the inputs of the cells that feed only that register (6, 7 and
11 forms), and set aside one form for ``map_hash_enable`` whose reset net
is routed on M6.

The ECO's script (``flow/scripts/eco_hash_reset.tcl``) read the start's
extracted wires and judged each form with each free spare of its kind by
the setup slack of the nets it joins, less 3 ps for each micron of wire
it adds. The top has four spare groups (a NAND2, a NOR2, an AO21 and a
scan flip-flop each) along the band at y = 154 um, at x = 53, 156, 259 and
361 um. The configuration unit sits at x = 110 to 130 um, so groups 0 and
1 serve:

.. list-table::
   :header-rows: 1
   :widths: 20 32 48

   * - Spare
     - Function and pin it drives
     - Distance to the cells it joins (um, Manhattan, centre to centre)
   * - ``spare_1_nand2x1``
     - NAND2 of ``_10235_`` and ``_10447_`` into ``_19801_/A`` (an OR4
       of bit 0's cone, which took the complement of ``_10235_``)
     - driver of ``_10235_`` 51.9, driver of ``_10447_`` 49.0, ``_19801_``
       51.5
   * - ``spare_1_ao21x1``
     - AND2 of ``_10262_`` and ``_10447_`` (B on the group's tie) into
       ``_19859_/B``, the AND5 ahead of the inverter into bit 1's D
     - driver of ``_10262_`` 39.1, driver of ``_10447_`` 49.4, ``_19859_``
       46.1
   * - ``spare_0_ao21x1``
     - OR2 of ``_16631_`` (the old D, on A1 and A2) and ``net8517`` (a
       buffered copy of the synchronized reset) into the D of
       ``map_hash_enable``
     - driver of ``_16631_`` 73.1, the register 71.8, 227.7 in all

A first trial put a NAND2 at bit 1's D. It loaded the AND5 at the end of
the read multiplexer with about 45 um of wire, and the path through it
missed setup by 20.5 ps at the slow corner in the ECO's own timing. The
script then learnt to drive a cell input inside the cone and to weigh
slack, which moved bit 1's gate to an AND5 input with 250 ps of slack.

No cell was moved, resized, added or removed, and the fill stayed. The
spares' inputs came off their tie nets, and 11 nets were routed again on
M2 to M5 from new guides: ``_10219_``, ``_10235_``, ``_10262_``,
``_10447_``, ``_16631_``, ``net8517``, ``spare_0_low``, ``spare_1_low`` and
the three new nets ``eco_spare_*``. The detailed router also moved one jog
of a neighbour, ``net23193``, by 0.19 um on M3 and M4. Every path through
the new gates, on the extracted wires of the ECO (report
``5_4_eco_paths.rpt`` of the ECO's folder):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Through
     - Setup, slow (ps)
     - Hold, slow (ps)
     - Setup, fast (ps)
     - Hold, fast (ps)
   * - ``spare_1_nand2x1`` (bit 0)
     - +279.5
     - +322.0
     - +621.2
     - +155.5
   * - ``spare_1_ao21x1`` (bit 1)
     - +247.1
     - +261.5
     - +594.7
     - +109.0
   * - ``spare_0_ao21x1`` (hash enable)
     - +296.6
     - +272.4
     - +644.8
     - +131.7

The frozen check of the top's sign-off compares the layout with release
1.0's final DEF (``build/eco/hash_reset/start``). It holds the pins, their
order, the outline, the base layers (every cell and filler in its place)
and the clock tree, and the wires, vias and fill of M6 to M9:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 39 s
   PASS  frozen       9 of 9 items passed, 66 s
   PASS  slack        42 of 42 items passed, 97 s

.. list-table::
   :header-rows: 1

   * - cells_added
     - cells_removed
     - cells_resized
     - cells_moved
     - nets_rerouted
   * - 0
     - 0
     - 0
     - 0
     - 12

A trial that let the router use M6 and M7 passed timing too, but changed
the masks of M6 and M7. The next left a reset net that had been routed on
M6 with no M6 wire, which the frozen check caught (``layer/M6: 1 changes:
net29999 (VIA56 gone ...)``). Forms on nets routed above M5 are now set
aside before the choice.

Sign-off
--------

``make signoff`` with its default ``--record`` ran on revision 0c717d2 in
the working checkout (run C2, 20:02 to 21:43, 101 minutes, beside a CI
trial): the partitions' sign-offs side by side at 6 jobs each, then the
top's at 8, then the project's own checks. It renewed the record of main
figures (``runs/signoff.csv``): the bench's cold rates and workload window
at every level (the bench changed), the power of every level on the new
workload, the top's wire length (+447 um, the ECO's nets) and the top's
synthesis cells (14,919, now the synthesis of release 1.1's RTL). The
partitions' layouts, areas and slacks are release 1.0's.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Level
     - Verdict
     - Main figures, release 1.1 (release 1.0 in parentheses)
   * - Slice
     - SIGNOFF PASS
     - setup +19.0 ps, hold +17.8 ps (same); static drop 0.453% and 0.429%
       (same); 29.9 mW (29.9); mutants 28 of 30 and 18 of 20 (27 and 18);
       line and branch coverage 99.3% and 98.3% (same); no DRC violation
   * - Check cache
     - SIGNOFF PASS
     - setup +34.3 ps, hold +10.6 ps (same); static drop 0.545% and 0.511%
       (same); 134.9 mW (134.8); mutants 28 of 30 and 19 of 20 (26 and
       19); coverage 99.6% and 99.4% (same); no DRC violation
   * - Top
     - SIGNOFF PASS
     - setup +21.0 ps, hold +17.0 ps (same); static drop 0.828% and 1.395%
       (same); 263.0 mW (262.9); mutants 28 of 30 and 17 of 20 (27 and
       14); coverage 99.4% and 98.7% (same); frozen 9 of 9 with 0 cells
       added, removed, resized or moved and 12 nets routed again; goals 8
       of 8 (cold rates 0.878 and 0.860, against 0.858 and 0.873); no DRC
       violation

.. code-block:: text

   SIGNOFF PASS iecc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS iecc_check_cache: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS iecc_top: 30 passed; not applicable: antenna, rebuilt, faults, record

The project's own checks passed on the same layouts:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result (release 1.0 in parentheses)
   * - Flat timing, both corners and modes
     - setup +16.6 ps (+16.8), hold +10.9 ps at the fast corner (same), 0
       unconstrained endpoints
   * - Flat clock
     - insertion 545.1 to 586.1 ps, skew with derates 92.8 ps (same)
   * - Reset, four states
     - top 49, slice 21, check cache 17 outputs known after reset (same)
   * - Scan shift
     - all 82 chains, 14 and 20 at the partitions (same)
   * - Targets
     - utilization 64.5% and 52.1%, channels 4.248 to 4.392 um, SLVT 0%,
       drop split 1.906% summed (same)

Release run
-----------

``make release`` ran once in a clean clone of revision ff58705, with an
empty build folder of its own and the locked limits beside the clone (run
C3, 21:44 to 23:35, 111 minutes, with a CI trial of revision 3cf9c7c beside
the top's sign-off). It is ``make signoff`` with ``--release``: synthesis
and the flow of every level to GDS, release 1.0's top and the ECO, the
whole sign-off of every level at the release bars against the committed
record, the project's own checks, then ``make handoff`` and its read-back.
In that clone the ECO's start compared equal to release 1.0's final DEF,
both partitions' final DEFs and the top's synthesis netlist equal to
release 1.0's, and the top's final DEF equal to that of run C2.

.. code-block:: text

   SIGNOFF PASS iecc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS iecc_check_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  frozen       9 of 9 items passed, 148 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS iecc_top: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: every level and every own check passed
   handoff: read back 16 reports, 0 failures
   release: sign-off, hand-off and read-back passed

The record check passed at every level, so the main figures are those of run C2.
The hand-off manifest lists 38 files, each built from commit ff58705 with
no local change. The integration notes, section Changes in release 1.1,
list the hand-off files that differ from release 1.0's.

What failed or went unchecked
-----------------------------

- Two ECO trials were discarded before the one above: the NAND2 at bit
  1's D, which missed setup by 20.5 ps in the ECO's own timing, and a
  choice whose reset net lost its M6 wire, which the frozen check failed.
  An earlier trial that let the router use M6 and M7 met timing but
  changed those masks.
- The cone comparison is random simulation, not a proof; equivalence of
  the layout with the patched synthesis in sign-off is the proof.
- The ECO's slack estimate (3 ps for each micron of added wire) is coarse
  and pessimistic by 190 to 510 ps on these paths; the chosen forms were
  timed on extracted wires afterwards.
- The reasons of the mutants that stay are read from the logic; none was
  proved or simulated to the end.
- The frozen table names the layers held unchanged (M6 to M9). The layers
  that the ECO used, M1 to M5, stand in its reason.
- The partitions' GDS files differ from release 1.0's in their time
  stamps, and were not compared otherwise.
