First routing of every level
============================

Run R1 took both partitions from synthesis through the clock tree,
routing and GDS, wrote their views from the routed layouts in one session
a corner, and built the top on those views with its clock spine, routing
to M7 and the GDS merged with the partitions'. Each partition took about
6 minutes from synthesis to views and the top about 12 minutes from
floorplan to GDS, at 8 threads.

Clock trees
-----------

The stock buffer choice gave 281 to 306 ps inside the slice, over its
250 ps budget. A tree of BUFx12f and BUFx16f in the low threshold gave
211 to 245 ps in the slice and 262 to 300 ps in the check cache (budget
330). SRAM clock pins hung straight on the nearest leaf made that leaf's
registers up to 80 ps late (347 ps at most in the check cache), so each
SRAM now has a buffer of its own beside the leaf driver. Hold repair at
both corners with a 10 ps margin then added about 5,000 buffers in the
slice and 9,800 in the check cache, mostly on scan hops and SRAM inputs.

The top's first tree balanced the band registers to derated view
latencies behind a slow spine: the band registers came out 662 ps late
against 296 ps at the slices' pins, and global route missed by 123.5 ps.
Views at nominal delay and a spine of five LVT BUFx24 repeaters (203 ps,
twice the width and spacing) brought the band registers to 459 to 477 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Router violations
     - Notes
   * - iecc_slice
     - +16.5 (flow)
     - +10.0
     - 0
     - whole sign-off on the layout of the RTL one revision older: slack,
       clocks (latency 210 ps, skew 22.8 ps), drc, lvs, routing,
       electrical, crossings and equiv passed
   * - iecc_check_cache
     - +25.7 (flow)
     - +10.5
     - 0
     - whole sign-off: IR drop 1.97% against 0.75%, with the grid fed over
       its 17 M6 pin shapes only
   * - iecc_top
     - -54.6 (flow), -31.7 (sign-off)
     - passed
     - 0
     - global route reached with -74 ps against a gate widened to -80 ps;
       the worst paths are partition outputs that drive 21 fF of top wire
       against the 5 fF of their budget

Not run in R1: flat timing across the levels, the flat clock report, and
a whole sign-off of the top. The misses stand in ``signoff/pending``.
