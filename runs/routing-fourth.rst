Fourth routing: the 3:2 outline
===============================

Routing run R9 takes every level through the flow on the outline redrawn at
3:2 (specification, section Floorplan), with the two RTL changes after the
freeze (run record Write room), the spare cells of every level and a timing
ECO on the routed layout. Each level ran at 8 threads and took three to
five minutes from floorplan to GDS. Trial T4 and the intermediate R9 layouts
below were built in the working checkout; the figures of the final R9
layouts come from the whole sign-off (run record Third whole sign-off).

Layouts of R9
-------------

.. image:: ../doc/images/iecc_top.png
   :width: 600
   :alt: Top of R9: check cache at the east end of the north band, band, four slices

.. image:: ../doc/images/iecc_check_cache.png
   :width: 600
   :alt: Check cache of R9: four banks, each with its data ways at the sides and tags below

.. image:: ../doc/images/iecc_slice.png
   :width: 300
   :alt: Slice of R9: the write-buffer SRAMs back to back at the middle of the south edge

Congestion: the north strip (trial T4)
--------------------------------------

The first top on the new outline had port strips of 3.24 um at both edges,
as the review of the outline proposed (design review, O1). Global route
passed with a congestion total of 3, but the repair that follows it
inserted 20,662 buffers and resized 13,922 cells, and global route then
failed:

.. code-block:: text

   [INFO RSZ-0037] Found 2902 long wires.
   [INFO RSZ-0038] Inserted 20662 buffers in 18649 nets.
   [WARNING GRT-9012] 27% of the die asks for more than detailed routing can fill, up to 501% near (71.8, 271.3) um.
   [ERROR GRT-0232] Routing congestion too high.

A second global route that was allowed to go on read -264.3 ps of setup.
Its database showed the cause. The north strip held 2,751 cells, 344 um2
on 695 um2 of rows (49.5%), but unevenly: the 20 um under slice 0's first
NoC pins held 51.2 um2 on 32.4 um2 of rows, and the rows above slices 1
and 2 were about 90% full. Most of these cells are repeaters and slew
buffers that repair adds in front of the NoC wires across the check
cache, which can stand only in the strip or the band. The issue's
estimate counted the port buffers alone. In routing run R8 the same
strip, three times as tall, held 2,725 cells at 14% of its rows.

The north strip was made 4.86 um high (12 usable rows), and the slices
1.62 um lower, at the same die. Global route then ended with 12% of the
die over what detailed routing can fill, the worst at 157% near the
check cache's south edge, as in R8, and detailed routing closed with no
violation.

.. list-table::
   :header-rows: 1

   * - North strip
     - Usable rows
     - Global route after repair
     - Setup at global route
   * - 3.24 um (T4)
     - 6
     - 27% of the die over, up to 533%; stopped
     - -264.3 ps (run allowed to go on)
   * - 4.86 um (R9)
     - 12
     - 12% over, up to 157%; routed clean
     - -16.9 ps

Setup: NoC wires across the check cache (top)
---------------------------------------------

The first routed R9 top, with the partitions of the frozen RTL, read
-4.5 ps in the flow and +0.8 ps at sign-off (``--only slack,electrical``).
Its worst path was a NoC input of slice 1:

.. code-block:: text

   noc1_wr_data[107] (in)                      1.0155
   rebuffer2974/Y (BUFx2)                      1.0439
   load_slew36115/Y (BUFx3, 27.4 fF, 126 ps)   1.0934
   rebuffer13296/Y (BUFx2)                     1.1915
   input851/Y (BUFx3)                          1.2523
   slack (MET)                                 0.0008

The wire across the check cache is driven by a BUFx3 chosen before the
wires were routed, and it leaves 238 ps from the pin to the slice against
the 180 ps of the budget. A timing ECO now runs in the ECO stage on the
routed layout, where a level sets a margin: the router's repair of routed
timing sizes the drivers on extracted wires, routes and extracts again,
and keeps only the rounds that gain. On the same top it resized 17 cells
and took the flow from -4.4 to +25.4 ps, and sign-off from +0.8 to
+12.3 ps.

Setup: the slice's port buffer and intake
-----------------------------------------

With the write-room change, the slice read -23.2 ps after the ECO stage.
The port ECO had put a BUFx2 on ``noc_rsp_data[117]``, an output that
repair had left bare, and it drove the output's 25 fF alone (199 ps of
slew, 112.6 ps of delay). The timing ECO, now given to every level, sized
it, and left +0.7 ps on a path from ``noc_wr_valid`` through the count of
lines inside the intake, new in the write-room change, to
``u_intake.noc_wr_ready``. The second change after the freeze made both
compares of the room ahead of the valid, which now only selects one.
Global route then read +12.9 ps (from -7.7 ps) and the routed slice
+17.4 ps.

Hold: the check cache
---------------------

The check cache's hold slack at its last sign-off was +4.4 ps. With the
timing ECO aiming at 10 ps of hold, the routed check cache went from
+7.1 to +12.0 ps in the flow.

Clock: partitions balanced to the top
-------------------------------------

With the spare cells in, the top's own registers came out with a mean
latency of 518 ps, 33 ps later than in R8, and sign-off read -6.6 ps on
the NoC inputs of slice 1 while the slices' outputs kept +49 ps.
Flat timing of that layout showed the check cache's registers some 50 ps
ahead of every other level (late arrival 512 to 540 ps against 550 to
595 ps), and the flat clock failed:

.. code-block:: text

   flat: FAIL insertion 595.3 ps at u_slice3/u_mc_arbiter.wr_head[129]$_DFFE_PP_/CLK is over 595 ps
   flat: FAIL skew 130.6 ps between u_slice3/u_mc_arbiter.wr_head[129]$_DFFE_PP_/CLK and
         u_check_cache/u_bank2.entry_answer_tag[47]$_DFFE_PP_/CLK is over 100 ps

The tree builder balances the partitions' clock pins coarsely, and the
spread that the flat clock allows is small: with 5% derates on some 520 ps
of insertion, a register's late and early arrivals lie about 75 ps apart,
and only 25 ps of that is taken back on the shared spine, so every level's
registers must lie within about 50 ps of each other. The top's clock tree
step now puts a buffer on a partition's clock pin once the tree is built
(``PARTITION_CLOCK_DELAYS``). A BUFx4 there adds about 38 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Buffers on the clock pins
     - Global route setup (ps)
     - Routed, after the ECO (ps)
     - Sign-off setup / hold (ps)
     - Flat clock insertion / skew (ps)
   * - R9, first with spares
     - none
     - -63.3
     - -0.4
     - -6.6 / +14.4
     - not run
   * - R9
     - BUFx4 on each slice
     - -1.4
     - +20.7
     - +6.0 / +17.0
     - 595.3 / 130.6
   * - T5
     - BUFx4 on each slice, three on the check cache
     - -69.7
     - -35.8
     - not run
     - not run
   * - T6
     - BUFx4 on slices 0 to 2, BUFx12f on slice 3, BUFx4 on the check
       cache
     - -143.9 (stopped; a second run let through)
     - -87.4
     - not run
     - not run

Trials T5 and T6 aimed at bringing the check cache's registers into line,
but both broke the top's routed timing on the NoC inputs into the slices,
which the ECO could not mend (T6's worst net ran 193 ps through a wire of
43 fF). R9 keeps a buffer on each slice alone. Its flat clock misses the
insertion limit by 0.3 ps, at slice 3, and the skew limit by 30.6 ps,
between slice 3 and bank 2 of the check cache. The miss stands in the
pending list. A next attempt should balance the check cache inside the
tree builder's run (its clock pin's latency) rather than after it, and
judge the change at global route.
