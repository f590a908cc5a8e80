Third routing of every level
============================

Run R7 took every level to GDS again after the whole sign-off of R4 and
R6 (the record of the first whole sign-off), with two changes: an ECO
stage on the routed database, and denser supply grids at every level.
Each level ran at 8 threads, one after another; each took a few minutes
from floorplan to GDS.

ECO stage on the routed database
--------------------------------

The whole sign-off of the R4 slice failed one port: timing repair after
the floorplan stage had taken the input buffer off ``mc_wr_ready``, which
then met an AO32 and an OR2 gate directly. The new ``eco`` stage runs
between ``route`` and ``gds``. It reads the routed and filled database,
finds every data port that meets logic directly (an input with a load
that is not a buffer, or an output driven by one), puts a buffer beside
the port's pin, holds every other cell where it stands while the new
cell is legalized, routes the touched nets again from an incremental
global route, and fills the rows again. With nothing to mend it writes
the routed database unchanged.

On the R4 slice the stage found ``mc_wr_ready`` alone, moved the new
buffer by 1 um into a row, and the router closed the one net with no
violation left. In R7 it did the same on the slice, and found nothing to
mend on the check cache and the top.

Supply grid trial (T2)
----------------------

The whole sign-off of R6 read a static drop of 8.66% at the top, at the
check cache's instance: the analysis takes a hardened block's power in
along one line of nodes at its middle, across its M6 pins, so the top's
drop is set by the few M7 straps and M6 pins near that line. Trial T2
rebuilt only the supply grid of R6's routed top, in a scratch session of
the same solver that the sign-off runs, with the per-instance power and
layer resistances of the sign-off's R6 analysis and each slice at its own
whole run's 30.0 mW; a partition's denser pins were drawn into its
abstract for the trial. The first row repeats the sign-off's figure.

.. list-table::
   :header-rows: 1

   * - Top grid (M7; M8 and M9)
     - Partition M6 pin pairs
     - VDD
     - VSS
   * - 0.544 um every 10.8 um; every 21.6 um (R6)
     - every 5.4 um
     - 8.66%
     - not run
   * - 0.544 um every 5.4 um; every 5.4 um (T1)
     - every 5.4 um
     - 3.11%
     - not run
   * - 0.544 um every 2.7 um; every 5.4 um
     - every 5.4 um
     - 2.44%
     - not run
   * - 0.544 um every 2.7 um; every 5.4 um
     - every 5.4 um, twice as wide
     - 1.57%
     - 1.69%
   * - 0.544 um every 2.7 um; every 5.4 um
     - every 2.7 um
     - 1.34%
     - 1.24%
   * - 0.544 um every 5.4 um; every 5.4 um (T1)
     - every 2.7 um
     - 1.72%
     - 1.93%
   * - 0.288 um every 2.7 um; every 5.4 um
     - every 2.7 um
     - 1.14%
     - 1.05%

The last row went into the flow: the partitions lay their M6 pairs every
2.7 um, and the top its 0.288 um M7 straps every 2.7 um (26% of M7) and
its M8 and M9 straps every 5.4 um. The same scratch analysis on the
routed R7 top, with the same partition powers, read the same 1.14% and
1.05%. The sign-off's own analysis of the R7 top alone (``--only ir``)
had no partition run to take power from and counted the partitions at
0 W, so its 0.26% does not judge the grid; the whole sign-off does.

The top's figure follows the line of nodes that the analysis chooses.
A partition draws its current over its whole area through its own M5
and M6 grid, so the real drop at the top is lower than this figure; no
analysis of the project's own was made to show by how much.

A check of the flow's DRC deck on a flattened 25 um clip of the R7 top
over the check cache, where the new M7, M8 and M9 straps and their via
arrays cross the partition's pins, found no marker more than 1 um inside
the clip beyond the rules that stock blocks break too.

R7 figures
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at global route (ps)
     - Hold at global route (ps)
     - Routed setup, flow (ps)
     - Router violations
     - ECO
   * - iecc_slice
     - +4.2
     - +18.4
     - +0.6
     - 0
     - buffer on ``mc_wr_ready``
   * - iecc_check_cache
     - +12.9
     - +10.1
     - +20.4
     - 0
     - nothing to mend
   * - iecc_top
     - -48.8
     - +20.0
     - +2.8
     - 0
     - nothing to mend

The denser grids cost slack. The slice's routed setup in the flow fell
from +10.6 ps (R4) to +0.6 ps, with its M6 tracks fewer. At the top, 12%
of the die asked for more routing than detailed routing can fill at
global route, up to 148% near (135.7, 192.7) um, where the crossbar's
wires climb over the check cache's south edge on M7; the worst paths at
global route ran from the NoC ports of slices 2 and 3 over the check
cache (-48.8 ps), and the routed top reached +2.8 ps in the flow. Global
route ended with a few crowded gcell edges at every level (a congestion
total of 19, 13 and 7 in the router's final report for the slice, the
check cache and the top), which the detailed router cleared: it left no
violation at any level.

Setup margin trial at the top (T3)
----------------------------------

Flat run F4 on R7 read -8.9 ps at the top's own port ``scan_out[3]`` in
functional mode, and +2.6 and +6.6 ps at ``scan_out[5]`` and
``scan_out[4]``: the top's six chains end in the band, and their ports
stand at the southwest corner. Trial T3 rebuilt the top with 30 ps of
setup margin for its repair instead of 10, to make the flow work on those
paths. The extra buffers crowded the check cache's south edge further (13%
of the die over what detailed routing can fill at global route, up to 152%
near (330.6, 192.7) um), global route read -58.4 ps, and the routed top
fell to -30.7 ps in the flow. The margin was put back to 10 ps, and the
rebuilt top came out the same as R7, bit for bit in its DEF. Moving the
top's own chain ports next to the band, or ending each chain at the end of
its strip nearest its port, is left for a later run.

The top's own scan ports (R8)
-----------------------------

Run R8 rebuilt the top alone, with its own six chains' ports moved from
the southwest corner to the band's height: chains 0 to 2 on the west edge
and 3 to 5 on the east edge, about 161 to 170 um up; ``clk``, ``rst_n``
and ``scan_en`` kept their places. The stitcher gives the western strips
the western ports. Global route read -16.7 ps of setup (from -48.8) and
+19.8 ps of hold, with 15% of the die over what detailed routing can fill,
up to 152% near (38.8, 192.7) um, and a congestion total of 14; the
detailed router left no violation, and the routed top reached +16.5 ps in
the flow (from +2.8). Flat run F5 on the R7 partitions and the R8 top
closed every path (document Flat timing, section Results of run F5).
