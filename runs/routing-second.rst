Second routing of every level
=============================

Runs R2 to R6 took every level to GDS again after routing run R1, each
time from the stage that a fix changed, and flat runs F1 and F2 timed the
whole block across both levels. Each partition took about 8 minutes from
synthesis to views and the top about 10 from floorplan to GDS, at 8
threads.

Top outputs and the partition grids (R2)
----------------------------------------

R1 had missed the top's setup by 31.7 ps at sign-off on partition outputs
that drove 21 fF of top wire against the 5 fF of their budget, and the
check cache had dropped 1.97% on VDD against its 0.75% share. R2 gave the
NoC outputs of a slice a 25 fF load and the outputs to the configuration
unit 15 fF, so that each partition sizes its own drivers, and halved the
pitch of the partitions' M5 straps to 2.7 um.

The top then routed at -2.0 ps in the flow. Its sign-off timing read
setup -10.1 ps on ``noc2_ack_ready`` into slice 2: the input reached the
slice 150 ps after the top's pin, over the check cache, where the top can
place no repeater, against the 130 ps of wire and spread in the budget.
The check cache's whole sign-off passed every check but ir (1.07% on VDD,
1.04% on VSS, worst at the tag SRAMs).

Flat timing (F1)
----------------

F1 timed the R2 layouts flat, with one parasitics file for each slice
instance. It closed every crossing but three endpoints: setup -5.3 ps on
``noc1_ack_ready`` into slice 1, and hold -1.4 ps on ``scan_in[8]`` into
slice 0. The clock reached every flip-flop and SRAM between 473.6 and
538.5 ps, inside 595 ps, but the skew with derates was 110.0 ps against
100 ps. The late end was the write-buffer SRAMs, whose clock pins came
40 ps after the slice's mean.

NoC inputs, SRAM clocks and top margins (R3, F2)
------------------------------------------------

R3 gave the slice's NoC inputs 150 ps of wire (input delay 680 ps), fed
the write-buffer SRAMs' clock from one level above their nearest leaf,
and kept 20 ps of hold and 10 ps of setup in the top's repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - R2, F1
     - R3, F2
   * - Slice clock tree, slow corner (ps)
     - 198.1 to 258.4
     - 214.8 to 234.2
   * - Flat insertion (ps)
     - 473.6 to 538.5
     - 495.6 to 541.7
   * - Flat skew with derates (ps)
     - 110.0
     - 87.2
   * - Top sign-off setup and hold (ps)
     - -10.1 and +8.9
     - +31.6 and +16.3
   * - Flat setup, slow corner (ps)
     - -5.3
     - -13.2
   * - Flat hold, fast corner (ps)
     - -1.4
     - -2.1

The flat clock now passed. Flat setup missed at ``noc2_rsp_data[36]``:
the top's repeaters took 220 ps from slice 2's output pin to the top's
pin, so the NoC outputs need the same 150 ps of wire as the inputs. Flat
hold missed by 2.1 ps on scan hops inside slice 3, 12 ps under the flow's
own figure at global route.

Partition grids and the configuration unit (R4, R5)
---------------------------------------------------

R4 gave the NoC outputs a delay of 680 ps, kept 20 ps of hold in the
slice's repair, and added M5 straps at 1.08 um over every partition SRAM.
The slice's ir check then passed. The top's global route stopped at
-95.5 ps, from slice 3's ``err_valid`` through the configuration unit's
record logic, whose cells the placer had spread over x = 37 to 198 um
(24 repeaters on the path), and at -54.5 ps on the wire from ``rst_n`` to
the farthest reset synchronizer (578 ps against a bound of 500).

R5 kept the configuration unit in a region 100 um wide in the middle of
the band. The placer then kept every other cell out of that
region and pushed crossbar cells into the south strip, and global route
ended with 88,196 overflowing gcell edges. The region was taken out.

Registered error events (R6, F3)
--------------------------------

R6 registers the error events and ``flush_done`` where they enter the
configuration unit, and bounds the reset wire, whose synchronizers take any
arrival, to one period. The top's global route reached +11.7 ps of setup
and +19.8 ps of hold, and the routed top +21.0 ps in the flow. Flat run F3
on the R4 partitions and the R6 top closed every crossing (setup +0.5 ps,
hold +4.6 ps at the fast corner) and met the flat clock limits (483.1 to
521.0 ps of insertion, 78.9 ps of skew with derates).

Top grid trial (T1)
-------------------

The whole sign-off of the R6 top read a static drop of 8.66% on VDD and
8.20% on VSS against the top's 2.25%, at the check cache's instance. The
analysis takes the check cache's whole 134.8 mW in at one node near its
middle, and the largest currents (20.7 mA) ran on the M8 straps into the
one M7 strap that passes there. Trial T1 rebuilt the top from its
floorplan in a copy of the checkout, with the M7, M8 and M9 straps 5.4 um
apart instead of 10.8, 21.6 and 21.6 um, on the same partition views and
with the same check-cache power, at 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - T1
   * - Static drop, VDD
     - 8.66%
     - 3.11%
   * - Static drop, VSS
     - 8.20%
     - 3.93%
   * - Routed setup slack, flow (ps)
     - +21.0
     - +23.1

T1 still misses the top's share. It was not taken into the committed
flow, because the whole sign-off of R6 was then under way; a denser grid
over the partitions, and a check whether the analysis should take a
hardened block's power in at one node, come next.
