Integration of the check directory
==================================

The check directory ``iecc_top`` is one hard macro in ASAP7 that sits
between the SoC's NoC and its four LPDDR4 controllers. It runs on one
1.0 GHz clock, takes one reset, and holds four channel slices, a check
cache and the crossbar that joins them. You place it as a block with its
NoC ports on the north edge and its controller ports on the south edge, and
you time it by its Liberty models or flat with its netlists and
parasitics. What its ports carry is specified in the interface
description.

Release 1.1 differs from release 1.0 in two registers: ``MAP_CTRL``
resets to 1, with the channel hash on, and ``ID`` reads
``64'h0000_0001_1ECC_0002`` (section Changes in release 1.1). Its top is
release 1.0's layout with a metal-only ECO, and its partitions are release
1.0's.

Figures below name the run that made them. Release 1.0 is revision
c2ce364: routing run R10 lays out every level on the 3:2 outline (the
layouts of routing run R9, with the clock ECO on the routed top), flat run
F8 times its levels together, and ``make release`` from a clean clone of
that revision gave the whole sign-off of every level at the release bars
and the hand-off views. Figures marked R7 or R8 come from the earlier
outline. Take the outline and
every pin position from the pin map and the manifest of your hand-off
build, never from this document.

Hand-off views
--------------

``make handoff`` writes ``build/handoff/`` from the signed-off layouts.
It runs no stage of the flow whose content stamp is current, and rebuilds
only the stages whose inputs changed. ``MANIFEST.csv`` lists every file
with what it is, its level, corner and mode, its size and SHA-256, the
commit it was built from (marked ``-dirty`` when the checkout had local
changes) and the make target that wrote it. Every timing model is marked
there as an estimate, because the SRAMs have a typical timing view only.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Step it serves
   * - ``gds/iecc_top.gds``
     - Your GDS merge. The top with both partitions merged in; the SRAMs
       have no layout of their own (kit stand-ins)
   * - ``lef/iecc_top.lef``
     - Floorplan, placement and routing of the SoC. Signal pins, the M9
       supply pins, and obstructions on every layer from M1 to M9
   * - ``lib/iecc_top_slow.lib``, ``_fast``, ``_typical``
     - Timing of the SoC at the slow and fast corners, and power at the
       typical corner
   * - ``pins/iecc_top_pin_map.csv``, ``pins/iecc_top_pins.csv``
     - Pin assignment of the SoC: every bus in order along each edge, and
       every pin shape with its layer and centre
   * - ``sdc/iecc_top_func.sdc``, ``sdc/iecc_top_shift.sdc``
     - The block's own constraints by mode, with the port budgets resolved
       on this layout
   * - ``budgets/iecc_top_budgets.csv``
     - The port budgets that your side must meet, by bus and mode
   * - ``netlist/iecc_top_flat.v`` with ``spef/*_slow.spef`` and
       ``spef/*_fast.spef``
     - Flat timing of the SoC across the block. The top's SPEF is read on
       the top, the slice's on each of ``u_slice0`` to ``u_slice3`` and the
       check cache's on ``u_check_cache`` (``read_spef -path``)
   * - ``netlist/iecc_top.v``, ``iecc_slice.v``, ``iecc_check_cache.v``
     - LVS and equivalence of each level
   * - ``lef/``, ``lib/``, ``sdc/``, ``budgets/`` and ``pins/`` of
       ``iecc_slice`` and ``iecc_check_cache``
     - The partitions as the top uses them: abstracts, models, constraints
       whose port delays are the partitions' budgets, and pin files

The flat netlist keeps the partition instances as modules, one for each
slice instance, so that each level's parasitics are read onto its
instances as in flat timing. The four slices share one layout, so one
slice SPEF serves all four. The kit's extraction rules have one RC corner,
so the slow and fast SPEF carry the same parasitics. Each timing model is
written in a session of its own with one corner loaded, from the
functional constraints without input drivers, because a driver on the
clock port would count into every arc. The models are written at nominal
delay with the SRAMs' own 10% derate kept, and the block's SDC adds the
5% derates.

``make handoff-read`` reads every view back: each level from its netlist,
SPEF and SDC of both corners and modes, the flat netlist with all SPEFs in
the flat timing script, every abstract and model in a trial SoC top level,
and the GDS against the abstracts. Run records in ``runs/`` say what was
read in each hand-off.

Outline and pins
----------------

The block is a rectangle with its long edges north and south. In routing
run R9 it is 416.88 by 277.56 um (1.50:1, 115,709 um2), and its supply
pins are on M9 over the whole die. Signal pins are on M5, M6 and M7 at the
die edge, 0.4 um deep. The check cache stands at the east end of the north
band, and the region west of it holds only the power grid.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Region (run R9)
     - Lower left (um)
     - Size (um)
   * - South port strip
     - 0, 0
     - 416.88 by 3.24
   * - Slices 0 to 3
     - 1.08, 105.84, 210.60 and 315.36, all at 3.24
     - 100.44 by 125.01 each
   * - Top band
     - 0, 128.25
     - 416.88 by 52.11
   * - Check cache
     - 20.952, 180.36
     - 394.848 by 92.34
   * - North port strip
     - 0, 272.70
     - 416.88 by 4.86

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Pins, west to east or south to north
   * - North
     - The NoC ports of channel 0 to 3, each channel above its own slice,
       and the scan ports of the check cache's chains
   * - South
     - The controller ports of channels 0 to 3, each above its
       controller, and the scan ports of the slices' chains
   * - West
     - ``clk``, ``rst_n`` and ``scan_en`` at the southwest corner, and the
       scan ports of the top's chains 0 to 2 at the height of the top band
   * - East
     - The scan ports of the top's chains 3 to 5 at the height of the top
       band

``pins/iecc_top_pin_map.csv`` gives each bus with its edge, layers, pin
count and first and last position along the edge, and
``pins/iecc_top_pins.csv`` every pin shape. Place your NoC and controller
port logic against its channel's stretch of edge. In run R9 the
controller pins are 3.24 um from their slice, and the NoC pins 149.3 um,
because the NoC wires cross the north strip, the check cache and the band.

Clock
-----

The clock enters on ``clk`` at the southwest corner and runs along a
spine of repeaters to a tap in the middle of the block, and from there
through a balanced tree to every register and SRAM. The spare flip-flops
are left out, because their clock pins are tied. In routing run R10 each
slice's clock pin has a delay buffer after the tree (BUFx4, slice 3
BUFx4f), and the check cache's clock pin a BUFx4 put in by the ECO stage
on the routed top. Flat run F8 measured, at the slow corner with the 5%
late derate, the late arrival of the clock edge after the edge at ``clk``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sinks (run F8)
     - Earliest (ps)
     - Latest (ps)
     - Mean (ps)
   * - Every flip-flop and SRAM clock pin
     - 545.1
     - 586.1
     - 564.4
   * - The top's own registers, port registers included
     - 560.6
     - 585.8
     - 574.5
   * - Slices 0 to 3
     - 548.6
     - 586.1
     - 561.0 to 569.1
   * - Check cache
     - 545.1
     - 572.4
     - 557.4

The block meets the flat clock limits: in run F8 the skew with derates is
92.8 ps against the limit of 100 ps, and the latest insertion 586.1 ps
against 595 ps. Your controllers and NoC port registers share this clock,
so balance your tree to them at the mean of the top's own registers: clock
them about 575 ps (run F8, late arrival) after the edge at the block's
``clk`` pin, within the 100 ps skew budget across the hierarchy, and never
later than 595 ps. The skew budget is nearly used inside the block (7 ps
left in F8), so a register of yours clocked far from that mean adds to the
block's own spread. The port budgets below count from the mean clock
arrival at the top's own registers, which include every port register, so
a register of yours clocked at that mean sees exactly the budget.

Reset
-----

``rst_n`` is active low and asynchronous at the pin. The block
synchronizes its release to ``clk`` in a chain for each unit, and each
chain releases on the fourth or fifth rising edge after ``rst_n`` rises, so
units can leave reset one cycle apart. A ``ready`` output rises one cycle
after its own unit leaves reset at the earliest. Hold ``rst_n`` low for
at least 4 rising edges with the clock running, and 8 are recommended. The
wire from the pin to the synchronizers is bounded to 1,000 ps, and the pin
has no hold check, so you may drive it from any register or reset
controller.

The block comes out of reset with the map's reset values and the channel
hash on (``MAP_CTRL`` bit 0 resets to 1 from release 1.1), so your NoC must
send every request to its hashed channel from the first cycle. If you want
the hash off, write ``MAP_CTRL`` to 0 as a map write, with your NoC
traffic held, before you first use protected DRAM.

While the block is in reset, every ``valid`` and ``ready`` output is low,
so no port accepts a transfer. Transfers outstanding with the block are
dropped without a response. The NoC port logic and the controller port
logic on your side must therefore be reset together with the block, and
must discard every transfer outstanding with it before ``rst_n`` is
released, partial write lines and partial read-data lines included, so
that no controller returns data for a read issued before the reset.

The check cache holds check bytes that are not yet in DRAM. Before a
planned reset, hold the traffic and wait for the acknowledgement of every
write, then write the flush register, wait for its acknowledgement and
assert ``rst_n``. A write still unacknowledged when the flush register is
written is not covered. A reset without a flush loses the
check bytes written since the last flush: the data words written since
then carry new values with old check bytes, and reads of them return wrong
data or wrong status (about a quarter of such words come back with one bit
wrong and no uncorrectable status). After such a reset you must rewrite
protected memory before it is used, every word of a line with the mask all
ones. The specification, section Reset, gives the full behaviour, and
after any reset the banks initialize their tags for 64 cycles before
reads and writes that need the check cache are served.

Port budgets
------------

The block takes the port budgets below, counted from the mean clock
arrival at its port registers. An input delay is the time that your logic
takes from the clock edge to the block's pin, and an output delay the time
that your logic needs from the block's pin to its capturing edge, setup
included. Meet the maximum delays at the slow corner and the minimum of 0
at the fast corner. ``budgets/iecc_top_budgets.csv`` lists every bus of
both modes.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - Ports
     - Input delay, max / min (ps)
     - Output delay, max / min (ps)
     - Load (fF)
     - Notes
   * - ``noc*``, functional mode
     - 500 / 0
     - 500 / 0
     - 10
     - NoC, north edge
   * - ``mc*``, functional mode
     - 400 / 0
     - 400 / 0
     - 5
     - Controllers, south edge
   * - ``scan_in``, ``scan_out``, functional mode
     - 500 / 0
     - 500 / 0
     - 5
     -
   * - ``scan_en``, functional mode
     - 500 / 0
     -
     -
     - Held at 0
   * - Every port in scan shift
     - 5,000 / 0
     - 5,000 / 0
     - 10 (``noc*``), 5
     - ``scan_en`` held at 1, 100 MHz
   * - ``rst_n``
     - max delay 1,000 from the pin
     -
     -
     - No hold check

Every input is driven by a ``BUFx4_ASAP7_75t_R`` in the block's own
timing. In flat run F8, which counts the port paths from the top's own
registers, every path across the partitions closes, with setup +16.8 ps at
the slow corner (``noc2_rd_addr[18]`` into slice 2) and hold +10.9 ps at
the fast corner.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are 1.6 um
wide straps on M9, running north to south over the whole die, ``VSS`` and
``VDD`` alternating, 5.4 um apart for each net (runs R8 and R9). The
block's M8 straps run east to west under them at the same width and pitch,
and join M7 straps every 2.7 um, which feed the partitions' M6 pins.
Connect your grid to every M9 strap; the strap positions stand in the pin
map under ``across``. Keep your own M9 off the block's outline except where you
join its straps, because the abstract blocks every layer.

The block's static drop limit is 3% per rail, 2.25% for the top level and
0.75% for each partition, and sign-off measured it with every M9 strap at
the supply. In the release sign-off of routing run R10 the worst sum of the
levels' drops was 1.906% on ``VSS`` (1.395% in the top and 0.511% in the
check cache), and 1.373% on ``VDD``. Your grid may therefore drop 1.09%
(7.6 mV at 0.70 V) up to the block's straps while every cell in the block
stays within 3%. Sign-off's power analysis of R10 gave 262.9 mW for the
whole block on the bench's workload.

Scan
----

The block has 82 scan chains, each with its own ``scan_in`` and
``scan_out`` bit, and one ``scan_en``. Bits 5 to 0 are the top's own
chains, bits ``6+14s`` to ``19+14s`` the chains of slice ``s``, and bits
81 to 62 the check cache's. Every flip-flop is scanned except the 24 of the
reset synchronizers and the spare flip-flops, and the clock gates are
enabled by ``scan_en``. In runs R7 to R10 the longest chain held 950
flip-flops, and the scan shift simulation shifted every chain clean.
Shift with ``scan_en`` at 1 at 100 MHz on ``clk``, with the shift budgets
above. A chain may invert its
data, because the kit's scan flip-flop has only an inverted output: take
each chain's polarity from the netlist.

Known limits
------------

* The SRAMs have a typical timing view only. They carry a 10% derate both
  ways, and every timing figure and every timing model of the block is an
  estimate.
* The flat clock meets its limits with little to spare: 93.0 ps of skew
  against 100 ps at release 1.4 (release run C9), with insertion from
  506.3 to 554.0 ps against 595 ps.
  The check cache's clock pin and slice 3's carry delay cells that the top's
  ECO stage chose from flat arrivals; a later change to any clock tree
  needs them chosen again.
* The NoC inputs have the least setup margin: the top's sign-off of
  release 1.4 gives setup +19.0 ps (``noc3_rd_valid`` into slice 3) and
  hold +13.8 ps, and the flat timing of its release run C9 setup +9.0 ps
  and hold +11.5 ps. These inputs' wires cross the check
  cache, and their paths count from the top's own registers, which the
  tree clocks a little after the slices' registers. The BUFx4 on each
  slice's clock pin after the tree is there to give them time.
* The sign-off pending list holds one row of the project's own,
  ``cell_area_band``: the top's own cell area is 7.7% below release 1.1's
  at release 1.4, outside the 2% band that release 1.2's targets set,
  because the minimum port budgets derived from the top removed most of
  its hold buffers. No cell is added to reach the band.
* The slow and fast SPEF carry the same parasitics, since the kit has one
  RC corner.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Level
     - Result
     - Run and revision
   * - Slice
     - release sign-off PASS, setup +15.5 ps, hold +12.8 ps, drop 0.302%
     - release 1.4, release run C9, revision 76b8403
   * - Check cache
     - release sign-off PASS, setup +35.9 ps, hold +11.2 ps, drop 0.305%
     - release 1.4, release run C9, revision 76b8403
   * - Top
     - release sign-off PASS, setup +19.0 ps, hold +13.8 ps, drop 1.001%
       on ``VSS``, power 189.2 mW
     - release 1.4, release run C9, revision 76b8403
   * - Flat timing and clock
     - setup +9.0 ps, hold +11.5 ps, insertion 506.3 to 554.0 ps, skew
       93.0 ps
     - release 1.4, release run C9, revision 76b8403

These are the figures of ``make release`` from a clean clone of revision
76b8403 (record of release 1.4), which also built the hand-off views and
read them back. Release 1.0's were those of revision c2ce364 (record of
release 1.0).

ECOs
----

A change after tape-out is made as an ECO on the released top. The RTL,
the model, the bench and the documents at the head describe the latest
revision, and each ECO keeps its RTL change as a patch from the released
RTL to the head's, ``eco/NAME.patch``. The top's layout is built from the
head's RTL with those patches taken back out (``make release-rtl`` writes
that RTL to ``build/release/rtl``), so that ``make`` rebuilds the released
layout exactly. The partitions take no ECO and keep their released
layouts. An ECO named ``NAME`` has, besides its patch, a script
``flow/scripts/eco_NAME.tcl`` that changes the routed database, and the
registers it may change (``ECO_SCOPE_NAME`` in ``flow/eco.mk``). The
top's sign-off configuration carries the ``[frozen]`` table of the last
ECO.

Releases 1.2 to 1.4 are new layouts of every level, so ``TOP_ECOS`` is
empty and the top is built from the head's RTL as it stands. The files of release
1.1's ECO (``eco/hash_reset.patch``, ``flow/scripts/eco_hash_reset.tcl``
and its settings) stay as the pattern for the next one: name it in
``TOP_ECOS``, add its patch, script and scope, and give the top's sign-off
configuration a ``[frozen]`` table whose start is the released layout.
``make eco-trial`` shows the procedure on the current flow: it builds the
top with release 1.1's ECO taken back out and makes that ECO again, in a
build folder of its own (record of release 1.2, run E2 at revision
02c95e6: three spares of the lattice, 12 nets routed again, frozen,
equivalence and slack passed). It runs at that revision, outside the
build and CI, and it was not run on releases 1.3 and 1.4.

The top's final stage (``make gds-iecc_top``) finishes the released layout
and then makes the ECOs of ``TOP_ECOS`` on it in order. For each ECO it:

#. copies the layout so far to ``build/eco/NAME/start``, the start of the
   frozen check,
#. compares the next-state cone of every register in the ECO's scope in
   the start's netlist with the synthesis of the RTL after the ECO
   (``make eco-synth``, written to ``build/eco/NAME/synth``), on random
   samples, and lists the registers that differ with every form of one
   spare gate that gives their new input from nets of the start
   (``scripts/eco_cones.py``, written to ``build/eco/NAME/reports``),
#. runs the ECO's script in the router, which takes the nearest free spare
   of a fitting kind for each register, reconnects it, and routes only the
   nets whose pins changed,
#. finishes the database and its GDS in ``build/eco/NAME/final``, and
   copies them to ``build/iecc_top/final``.

``make eco`` then runs the top's whole sign-off. Its ``[frozen]`` table
holds the outline, the pins and their order, the placement of every cell
with the fill (base layers) and the clock tree to the start, and allows
new wiring only on the layers that it names. Equivalence compares the
layout with the ECO's synthesis netlist, and the RTL check compares it with
the RTL at the head.

Spare cells
~~~~~~~~~~~

Every level carries spare cells from routing run R9 on. They stand in
groups, each with one cell of every spare kind beside a tie-low cell,
spread on a grid over the level's free rows (specification, section Spare
cells). From release 1.2 a group stands in every cell of a lattice of
at most 20 by 20 um that holds rows, so that a register is never more than
about 20 um from a group: 34 groups in a slice, 90 in the check cache and
81 at the top, each of a NAND2, a NOR2, an inverter, a buffer, an AO21, an
OA21, an XOR2 and a scan flip-flop. Release 1.1's top had four groups of a
NAND2, a NOR2, an AO21 and a scan flip-flop, 40 to 73 um from the
registers that its ECO changed. The spares are named ``spare_*``, are placed after global
placement with their inputs tied and their outputs open, and keep their
places in the released layout. An AO21 serves as a two-input OR with its
first input on both A pins, or as an AND with B on its group's tie. A
change that needs more gates than one spare a register, or gates far from
the registers, is no metal-only change: it needs new cells placed in the
rows, and the frozen check then holds the rest.

Changes in release 1.1
----------------------

Release 1.1 changes what the block does out of reset, and nothing else at
its ports:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Seen by the SoC
     - Release 1.0
     - Release 1.1
   * - ``ID`` (index 0x00)
     - ``64'h0000_0001_1ECC_0001``
     - ``64'h0000_0001_1ECC_0002``
   * - ``MAP_CTRL`` bit 0 after reset
     - 0, channel hash off
     - 1, channel hash on
   * - Home channel of the first requests after reset
     - the address bits alone
     - hashed, as after a map write of ``MAP_CTRL`` = 1

Read ``ID`` to tell the releases apart. Software written for release 1.0
that wants the hash writes ``MAP_CTRL`` as before, and the write is
harmless. Software that relied on the hash being off must now write
``MAP_CTRL`` to 0, as a map write with your NoC traffic held, before it
first uses protected DRAM.

The outline, the pins and their order, the power pins, the placement and
the clock tree are those of release 1.0, and so are both partitions. The
hand-off of release 1.1 was compared with that of release 1.0 (run H3)
file by file, by SHA-256 in the manifests. These files changed, all of the
top level:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Change
   * - ``gds/iecc_top.gds``
     - The ECO's wires and vias on M1 to M5. M6 to M9 and the base layers
       are unchanged (frozen check of the top's sign-off)
   * - ``netlist/iecc_top.v``, ``netlist/iecc_top_flat.v``
     - Three spare gates connected, the pins of three cells moved to their
       outputs
   * - ``spef/iecc_top_slow.spef``, ``spef/iecc_top_fast.spef``
     - The nets routed again
   * - ``lib/iecc_top_slow.lib``, ``_fast``, ``_typical``
     - Table values differ by 0.01 ps at most, in rounding
   * - ``sdc/iecc_top_func.sdc``, ``sdc/iecc_top_shift.sdc``
     - The register named as the reference pin of the port delays, which
       is chosen again at the mean clock arrival of the new layout. The
       delays themselves are unchanged

The LEF, the pin files and the port budgets of every level are unchanged,
and so is every file of the two partitions. You can keep your floorplan
and your own timing budgets, and take the new GDS, netlists, SPEF and
models.

Changes in release 1.2
----------------------

Release 1.2 changes nothing that the SoC sees at the ports or in the
registers, and ``ID`` reads as in release 1.1. Its outline, pins, pin
layers and pin order are release 1.1's, checked against a listing made
from release 1.1's layout (``make targets-check``, check footprint). What
changes is the power and the drop:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, workload run, typical corner
     - Release 1.1 (run C2)
     - Release 1.2 (runs C4 and C5)
   * - Block power
     - 263.0 mW
     - 187.1 mW
   * - Check cache
     - 134.9 mW
     - 96.7 mW
   * - Each slice
     - 29.9 mW
     - 20.6 mW
   * - Static drop, top's own share, VDD and VSS
     - 0.828% and 1.395%
     - 0.594% and 1.001%
   * - Static drop on VDD, check cache and slice
     - 0.545% and 0.453%
     - 0.305% and 0.274%

The power figures charge each SRAM a fixed figure of the specification
(120 mW in all) whether or not it is accessed, and the SRAMs' own views
for the rest. Size your supply for the fixed figure, because a real
memory's power when disabled may differ.

Every level has a new layout, so every file of the hand-off changes: GDS,
LEF, Liberty views, netlists, SPEF and SDC of each level. The top's final
layout keeps release 1.1's outline and pins, which its LEF is written
from (footprint check of the release run). The timing views of the partitions
and the top carry new arcs, within the same port budgets, and the
partitions' constraints carry minimum delays derived from the top
(document Flat timing, section Minimum budgets). Take the whole hand-off
of release 1.2 together; do not mix its files with release 1.1's.

Changes in release 1.3
----------------------

Release 1.3 mends five faults of release 1.2 and changes nothing at the
ports or in the registers. Its outline, pins, pin layers and pin order are
release 1.1's, checked as for release 1.2. What your logic can see:

* A NoC write acknowledgement comes once the controller has accepted the
  line's fourth beat on ``mc<c>_wr``, a few cycles later than in release
  1.2 when your controller holds ``mc<c>_wr_ready`` low. The same holds
  for the end of a writeback, and so for the FLUSH acknowledgement. After
  the planned-reset procedure of section Reset, every write acknowledged
  before the flush register was written, and every check line that was
  dirty, is in DRAM.
* ``mc<c>_rsp_ready`` holds a fill beat back only in the cycle after a
  writeback row arrives at the home agent, and a data-read beat only while
  that channel's read data waits for ``noc<c>_rsp_ready``. A slow NoC on
  one channel no longer holds back other channels' check-line fills.
* A configuration read on channel 0 returns the value of every
  configuration write accepted before it.
* The check cache keeps a line that an access holds for a replay, and the
  cache prefetch sends a touch that the crossbar port held back, so
  check-line data is no longer lost and cold streams lose no touch.

Every level has a new layout, so every file of the hand-off changes. Take
the whole hand-off of release 1.3 together.

Changes in release 1.4
----------------------

Release 1.4 mends one fault of release 1.3 and changes nothing at the
ports or in the registers. Its outline, pins, pin layers and pin order are
release 1.1's, checked as for release 1.2. What your logic can see:

* A request of channel 0 accepted after a configuration write waits until
  the configuration unit has taken that write. A write that clears
  ERR_COUNT or ERR_LAST therefore keeps the events of every request
  accepted after it, which release 1.3 could erase when the write waited
  for older data writes.
* While a configuration write waits for older writes to leave the write
  buffer, for example behind a controller that holds
  ``mc0_wr_ready`` low, channel 0 accepts requests until its port queues
  are full and then holds ``noc0_rd_ready`` and ``noc0_wr_ready`` low;
  release 1.3 let reads and other writes go on. Write configuration
  registers when channel 0 is quiet if this matters to you.

Every level has a new layout, so every file of the hand-off changes. Take
the whole hand-off of release 1.4 together.
