First hand-off build
====================

Run H1 built the hand-off views with ``make handoff`` on the signed-off
layouts (partitions of routing run R7, top of routing run R8) and read
every view back with ``make handoff-read``. The build folder was seeded
with hard links to the levels of the release build of revision 6795226.
A dry pass of the stamps, with the stage commands left out, found all 26
stages of the three levels current, so no stage of the flow ran. Only the
top's views were new. Nothing was written into a seeded file: every
hand-off file is written beside its target and renamed over it, and no
file of the release build changed during the run.

The manifest of the last build names revision bdbb4b3. Its 38 files:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Folder
     - Files
   * - ``gds``
     - ``iecc_top.gds``, equal to the signed-off GDS of run R8 (SHA-256)
   * - ``lef``
     - ``iecc_top.lef``, ``iecc_slice.lef``, ``iecc_check_cache.lef``
   * - ``lib``
     - slow, fast and typical of each level, nine in all, every one marked
       as an estimate
   * - ``netlist``
     - ``iecc_top.v``, ``iecc_slice.v``, ``iecc_check_cache.v``,
       ``iecc_top_flat.v``
   * - ``spef``
     - slow and fast of each level, six in all
   * - ``sdc``
     - ``func`` and ``shift`` of each level, six in all
   * - ``pins``
     - ``LEVEL_pins.csv`` and ``LEVEL_pin_map.csv`` of each level
   * - ``budgets``
     - ``LEVEL_budgets.csv`` of each level

Run times at 4 threads: the top's three views 36 s, the six extractions
44 s (their budgets and the top's slow SPEF equal those of flat run F5
byte for byte), the flat netlist 7 s, constraints, pins and tables of every
level 27 s, and the read-back 1 minute 24 s with the build. A build with
everything current takes 10 s.

Read back
---------

Every level was timed from its hand-off netlist, SPEF and SDC at both
corners in both modes, the top with the partitions' hand-off models of
the same corner. Each read linked every cell, found no unconstrained
endpoint and gave these worst slacks in functional mode (ps):

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Level
     - Setup, slow
     - Hold, fast
     - Whole sign-off (R7, R8)
   * - Slice
     - +1.1
     - +14.0
     - setup +1.5, hold +13.6
   * - Check cache
     - +20.4
     - +2.7
     - setup +35.2, hold +4.4
   * - Top, partitions as models
     - +17.0
     - +15.9
     - setup +4.7, hold +15.1

The figures come from the project's own extraction and the router's
timer, not sign-off's, so they differ from sign-off by a few picoseconds
and by 15 ps for the check cache's setup. The flat netlist, read with the
six SPEFs by the flat timing script, gave exactly the figures of flat run
F5: setup +16.8 ps (functional) and +360.6 ps (shift) at the slow corner,
hold +6.4 ps and +5.1 ps at the fast corner, no unconstrained endpoint and
no unannotated driver with a load.

A trial SoC top level in OpenROAD read the kit's LEFs and Liberty, every
hand-off LEF and each corner's three models alone. For every level the
abstract's 2,971, 1,334 and 1,502 signal pins equal the model's, and both
supply pins stand on M9 at the top and on M6 in the partitions. A wrapper
linked every port of ``iecc_top`` to the model, and 2,969 endpoints were
timed at each corner. KLayout read the GDS: ``iecc_top`` is its only top
cell, each level's drawn extent equals its abstract's outline, and the
slice is placed four times and the check cache once.

Not read back: the pin files, pin maps and budget tables, which are
written from the SDC and the database by the table script and read by no
tool; the typical models other than in the trial top level; and the GDS
by DRC or LVS, since it is the signed-off file itself.

Failure on the way
------------------

The first flat netlist was written from a database linked with the kit's
LEFs, which flattened the partitions. Its read-back failed, because
``read_spef -path u_slice0`` found no such instance and the top's SPEF
named partition pins that no longer existed::

    [ERROR STA-0276] read_spef -path: no instance u_slice0.

The flat netlist is now written as flat timing links the block, with the
partition instances kept as modules, and its read-back gave the figures
above.

ECO targets
-----------

The ECO targets were tried with a script that loads the start database
and writes it back unchanged, on the slice (``ECO=trial``, no patch, the
script in the build folder). ``eco-start``, ``eco-run`` and ``eco-gds``
took 36 s, and the ECO's final DEF equals the released one. ``eco-source``
exported the checkout, and ``eco-synth`` gave a netlist equal to the
released synthesis netlist. No ECO configuration exists, so
``eco-signoff`` was not run.
