Cold-stream throughput
======================

The first bench run of the whole block gave cold streams of 0.213 beats a
cycle for reads and 0.382 for writes, against a bound of 0.80, with every
data word and check byte correct. With the check cache empty instead of
full of dirty lines they still reached only 0.30 and 0.51, so the cache
prefetch was not hiding the miss time.

Cause
-----

Counting stalls per bank and per slice over 600-cycle windows showed four
causes. Touches held their request slots through the whole fill (75 to 90
cycles), so a slice lacked the two credits of a bank in 131 of 600 read
cycles and 562 of 600 write cycles, and 8 to 9 touches a slice were
dropped at the full touch queue. Reads that missed held their slots until
install and replay. One home credit a bank delayed the fill request after
a miss by 37 cycles on average (110 at most). Touches never took a bank's
last credit, so a cold write stream that started on misses never sent one.

Fix
---

A touch or read that misses frees its slot at the tag compare, and the
lock entry keeps what the read's answer needs. Each bank holds two home
credits a slice, and the home agent sends fill data and writeback
acknowledgements ahead of writebacks. The cache prefetch touches every
granule from two to six ahead, and a touch may take a bank's last credit.
The design review's rules (two-free-entry grant, parking, way reservation,
locked victims, writeback before fill) are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cold read, beats a cycle
     - 0.213
     - 0.882
   * - cold write, beats a cycle
     - 0.382
     - 0.873
   * - resident read and write
     - 1.000 and 1.000
     - 0.995 and 1.000
   * - check-cache cells (first synthesis after the change)
     - 52,656
     - 55,611

The second home credit added about 3,900 cells to each slice (2,048 row
bits). One home credit kept cold reads near 0.70 even with the other
changes. A random run with map writes then failed once; the trace showed
the bench expecting data for a line whose channel location the hash
change had given to another line, and the bench was corrected.
