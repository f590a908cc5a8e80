Flat timing
===========

The check directory is signed off level by level. Each partition is timed
against its port budgets, and the top is timed with the partitions as
abstract views. Flat timing reads the routed netlists of the top, the slice
and the check cache together, with the extracted parasitics of every level,
and times the whole block against the top's constraints. It shows whether
the paths that cross a partition boundary close, and it measures the clock
at every flip-flop and SRAM of the hierarchy, which no single level sees.

Running it
----------

You run the checks from the project's root after the layout flow. Each
target depends on the final stamp of all three levels
(``build/LEVEL/stamps/gds``). A level that has no final stamp is built
first, and a level that has one is taken as it is, so a flat run never
rebuilds a layout.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - What it does
   * - ``make flat-timing``
     - Extracts each level at the slow and fast corners, times the flat
       design in four sessions (slow and fast corner, functional and
       shift mode), judges the reports and writes the port budget table
       to ``build/work_flat/reports/port_budgets.rst``
   * - ``make flat-table``
     - Runs ``flat-timing`` and copies the table into
       ``doc/flat_port_budgets.rst``
   * - ``make flat-minimums``
     - Derives the partitions' minimum port budgets from the fast-corner
       session in functional mode, as in section Minimum budgets, and
       writes them to ``constraints/port_minimums.tcl`` and to the
       partitions' sign-off configurations
   * - ``make flat-clock``
     - Measures the clock arrival at every flip-flop and SRAM clock pin
       at the slow corner and judges insertion and skew
   * - ``make flat-timing-fault``
     - Times the flat design with the parasitics of ``u_slice2`` left
       out (``tests/cases/flat_spef_missing.mk``) and passes only when the
       timing check fails on the missing parasitics
   * - ``make flat-clock-fault``
     - Judges the clock against an insertion limit of 100 ps
       (``tests/cases/flat_clock_tight.mk``) and passes only when the
       clock check fails on insertion

Give ``FLAT_RUN=NAME`` to name the run in the table. Extraction writes one
SPEF for each level and corner to ``build/work_flat/spef/``, and the
reports go to ``build/work_flat/reports/``. A whole run of
``flat-timing`` and ``flat-clock`` takes about two minutes at eight
threads, about 16 s and 1.8 GB for each flat session of 312,000 cells.

Method
------

Each session reads the libraries of its corner with the three SRAM views,
the three final netlists, and links ``iecc_top``. The top's parasitics are
read for the top, and a partition's parasitics are read once for each of
its instances under that instance's path, so the slice's file is read four
times. The top's constraints are then read in the session's mode with the
clock propagated. They derate every cell and net by 5% and the SRAMs by
10%, because the SRAMs have a typical view only. Every figure here is
therefore an estimate.

The top's port delays count from the mean clock arrival at the top's own
registers, as in the top's sign-off, where the partitions are hardened
blocks whose registers are no sinks of the tree. The port budgets of the
requirements are judged there, so the flat table must count them the same
way. Read flat, the constraints would take the mean over the registers of
both levels instead, which the partitions' earlier clock pins pull about
17 ps ahead, and every path from or to a top pin would gain or lose that
much against the sign-off. Each session therefore measures the arrival at
every register clocked in its mode, midway between early and late, and
sets every port delay again from the top's own register nearest the mean
of the top's registers. The report names that register and both means,
and the check fails on a report without them. On the layouts of run F5
the top's 5,337 registers averaged 488.2 ps at the slow corner and
316.3 ps at the fast corner, against 471.2 ps and 305.6 ps over all 77,046
registers clocked in functional mode. Counted that way, F5's inputs lost
about 18 ps of setup and missed by 1.1 ps on two NoC inputs of slice 1.

Setup is reported at the slow corner and hold at both corners. For every
partition instance and every port group of the port budget tables in the
specification, the session reports the worst setup and hold slack of the
paths through those pins. The partitions are also timed alone against
their own budgets at the slow corner, from the same parasitics, for the
comparison.

The timing check fails when any of these holds, unless ``flat_timing``
stands in ``signoff/pending`` with its reason:

- a report or one of its sections is missing,
- a driver with a load has no parasitics,
- an endpoint is unconstrained, or an input has no delay and no path
  exception times it,
- the worst setup or hold slack is negative.

In functional mode the top ties ``cfg_rsp_valid`` of slices 1 to 3 low,
because only channel 0 carries configuration. The clock gate of the
configuration answer register (``u_intake.u_answer``, 66 bits) in those
slices then never opens. Its registers, the scan hops behind them and six
top scan outputs (``scan_out[31]``, ``[32]``, ``[45]``, ``[46]``, ``[59]``,
``[60]``) see no clock or no data, 306 endpoints in all. They are reported
as static and do not fail the check, because nothing is launched or
captured there in this mode. Every one of them is timed in shift mode.

Drivers whose net has no load, such as the unused carry outputs of adder
cells, have no wire to extract. They are counted (570) and do not fail the
check.

Clock
~~~~~

The clock is measured at the slow corner with the top's derates, in shift
mode. Scan enable opens every clock gate there, so the registers of the
tied-off answer register are measured too. The tree and its delays are the
same in both modes: the arrivals at the 76,782 pins that are clocked in
both modes agree exactly.

Insertion is the late arrival at each pin. Skew follows section Clocking of
the specification: the latest late arrival less the earliest early
arrival, less the derate pessimism on the spine that every sink shares
(from ``clk`` to the last spine repeater). The limits are 595 ps of
insertion and 100 ps of skew. The pairs that set the skew often share more
of the tap tree than the spine, so the figure is slightly pessimistic.

Results of run F9
-----------------

Run F9 timed the routed layouts of release 1.2 (routing run R11), with the
SRAM clock gates, the minimum budgets below and the clock cells that the
script chose at the partition pins, with the trial settings of the runs
before it named in the record of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Session
     - Setup (ps)
     - Hold (ps)
     - Failing endpoints
   * - Slow, functional
     - +15.8
     - +35.1
     - 0
   * - Slow, shift
     - +380.0
     - +35.1
     - 0
   * - Fast, functional and shift
     - not timed
     - +12.3
     - 0

The worst setup path is a NoC input of slice 0, and the worst hold path
lies inside the check cache. The clock meets both limits: late arrivals
from 501.5 to 550.6 ps and 90.3 ps of skew with derates, after 25.3 ps of
pessimism on the shared spine.

Results of run F8
-----------------

Run F8 timed the routed layouts of routing run R10: those of routing run
R9 (the 3:2 outline, the two RTL changes after the freeze, the spare cells,
the timing ECO and a BUFx4 on each slice's clock pin), with the top's ECO
stage moving the check cache's clock pin later by a BUFx4 and slice 3's
earlier by resizing its buffer to BUFx4f, and its timing ECO aiming at
25 ps of setup (record of the fifth routing). The port paths count from the
top's own registers, whose 5,337 clock pins average 536.2 ps at the slow
corner and 349.4 ps at the fast corner, against 525.7 ps and 337.2 ps over
every register. Earlier runs F1 to F7 and the fixes between them are
recorded with the runs.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 18 24

   * - Corner and mode
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Failing endpoints
     - Static endpoints
   * - Slow, functional
     - +16.8
     - +38.0
     - 0
     - 288
   * - Slow, shift
     - +172.3
     - +38.0
     - 0
     - 0
   * - Fast, functional
     - not timed
     - +10.9
     - 0
     - 288
   * - Fast, shift
     - not timed
     - +10.9
     - 0
     - 0

The worst setup path runs from ``noc2_rd_addr[18]`` into slice 2's read
queue: a NoC input whose wire crosses the check cache, counted from the
top's registers, with four hold buffers (150 ps) behind the slice's pin.
The worst hold path lies inside the check cache, on a scan input of bank
2's lock table. Every crossing between the levels closes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Clock figure
     - ps
     - Where
   * - Insertion, latest (late arrival)
     - 586.1
     - slice 0, ``u_mc_arbiter``
   * - Insertion, earliest (late arrival)
     - 545.1
     - check cache
   * - Earliest early arrival
     - 468.2
     - check cache, bank 2
   * - Skew with derates
     - 92.8
     - limit 100

The clock meets both limits. The late arrivals by level are 560.6 to
585.8 ps at the top's registers, 545.1 to 572.4 ps in the check cache, and
548.6 to 586.1 ps over the four slices. Run F6 on routing run R9, before
the clock changes, had missed both: 595.3 ps of insertion at slice 3 and
130.6 ps of skew, with the check cache's registers at 512.5 to 539.8 ps.
Run F7, with the clock changes and the timing ECO still aiming at 15 ps,
met the clock (586.1 and 93.0 ps) and missed setup by 1.6 ps on the same
NoC input of slice 2.

Minimum budgets
---------------

The partitions' minimum port delays are derived from flat timing at the
fast corner in functional mode, and hold in scan shift too, because the
top's wires and clock to the pins are the same there (a check cache
repaired to the functional figures alone missed shift-mode hold by 4.8 ps
on 67 crossbar inputs). They come from the flat run of the previous
release and count from the mean clock arrival at the registers of the
partition instance (SRAMs and clock gates left out, as the
partition's own budgets take it). Each session writes, for every pin of
every partition instance, the earliest arrival and, on an output, the
latest hold requirement that the top's capturing registers and ports set
there. For a pin with mean clock arrival *M* of its instance, earliest
arrival *A* and latest hold requirement *R*, the figures are:

- input: *A* - *M*,
- output: *M* + 10 ps - *R*, where 10 ps is the hold uncertainty. The
  partition alone then needs exactly *R* at the pin, since its own check
  adds the uncertainty again.

The minimum budget of a constraint group is the least figure over its
pins and the instances of the partition, less a margin of 20 ps, rounded
down to a whole picosecond. A pin that no path reaches (a tied input, or
an output that the top leaves open) is skipped, and a group without any
path keeps 0. The maximum budgets, the top's own port constraints and
shift mode are not changed.

The margin covers two effects. The partition alone does not see the
derates on the top's clock path to its pin, about 230 ps at the fast
corner, so it counts its outputs about 11 ps later than flat timing does
(10.5 ps was seen on the configuration outputs with no margin). Hold
inside a block also reads 4 to 6 ps worse flat than alone. Both together
come to about 17 ps, which is rounded up to 20 ps. With that margin every
port group of release 1.1's partitions, timed alone at the fast corner
from the same parasitics, reads at least 9.5 ps less hold slack than flat.
At the slow corner every group's figure lies above the fast corner's less
the margin (the controller and scan inputs of the slice read 5 ps earlier
there, every other group later), so the fast corner sets the budgets.

A group's budget is set by its earliest pin. On the NoC inputs of the
slice that is ``noc_ack_ready`` of slice 0 (20.6 ps), while the request
fields arrive 24 to 46 ps after the mean. The controller inputs and the
scan inputs arrive about 2 ps before the mean, so their minimum budget is
below the earlier 0. Against these budgets release 1.1's slice misses
hold at the fast corner by up to 1.3 ps on its scan and controller inputs
(the sign-off's reports of its constraint check, run on that layout), so
its next layout must repair hold there. The check cache keeps +10.6 ps.
The figures of release 1.1 stand in the table below, beside the flat hold
slack of each group.

Port budgets against flat slack
-------------------------------

The table compares each partition port budget with the slack of the flat
design. The budget is the port delay of the partition's constraints. The
slack alone is the partition's worst setup slack on the group against that
budget, from its own routed layout. The flat setup slack is the worst over
the instances in functional mode at the slow corner, and the flat hold
slack the worst over both corners and both modes. A group with no flat path
(for example the configuration outputs of slices 1 to 3, which the top
leaves open) shows the worst instance that has one.

The minimum budget is the -min delay that the partition's constraints give
the group in both modes (section Minimum budgets). The table is
generated by ``scripts/flat_report.py`` from the reports of ``make
flat-timing`` and copied here by ``make flat-table``. Do not edit it by
hand. The table below is that of run F9, on the layouts of release 1.2.

.. include:: flat_port_budgets.rst
