Hash from reset
===============

Release 1.1 gives MAP_CTRL bit 0, the channel hash enable, a reset value
of 1 and changes the ID register to ``64'h0000_0001_1ECC_0002``
(specification, section Change history). The reference model and the
testbench were changed first and run on the RTL of release 1.0, where they
fail. The RTL change followed, in the configuration unit and the common
package only.

Testbench and model
-------------------

The model gives the new ID and a MAP_CTRL reset value of 1, and the
bench's copy of the map returns to the hash at every reset. Before
``rst_n`` rises at each reset, every run queues one read on every channel
of a line that lies on that channel only under the hash, so that the read
is presented in the first cycle after the reset ends. Each reset takes a
new granule whose fold is not 0. ID and MAP_CTRL are then read: in every
run after the power-on reset, in the reset run after each of its ten
resets, and in the review run after both of its resets. The workload run
is the exception, as section Mutants describes.

The runs that assumed the hash off from reset now write MAP_CTRL
themselves, so that they test what they tested before: the workload, cold
and errors runs at their start, the config run after its checks of the
reset values, the review run after its first access, and the random runs
of odd seeds. The random runs of even seeds keep the hash from reset in
place of their map write. The reset run follows the new value throughout.
It turns the hash off before its reset in traffic, so that the reset is
seen to restore it, and its held write buffer places the lines of slice 3
under the map in force. In the config run the rejected writes of MAP_CTRL
on channels 1 to 3 now carry the value opposite to the reset value, so
that a write that took effect would still show.

The first passing trial of the review run showed a fault of the bench's
DRAM audit. A location never written was compared with the default data
of the line that the current map places there, not of the line audited,
and two lines whose writes had been dropped differed once the last reset
had turned the hash back on. The audit now takes a line's own default for
a location never written.

On release 1.0
--------------

``make bench-iecc_top SIGNOFF_JOBS=4`` with the new bench and model on the
RTL of release 1.0 fails every run at the first read after the power-on
reset:

.. code-block:: text

   FAIL  bench        0 of 12 items passed, 60 s
           fail run/test=workload: BENCH FAIL channel 1 read of line 00030009 (id 00, accepted at 22): beat 0 status 3, expected 0
           fail run/test=reset: BENCH FAIL channel 1 read of line 00030009 (id 00, accepted at 22): beat 0 status 3, expected 0
   SIGNOFF FAIL iecc_top (not signed off): 2 passed; failed: bench, coverage

The config run's log (``+test=config``, repeated from its ``.cmd`` file):

.. code-block:: text

   [17] config: power-on reset: ID and MAP_CTRL at their reset values
   ERROR cycle 29: channel 1 read of line 00030009 (id 00, accepted at 22): beat 0 status 3, expected 0
   ERROR cycle 29: channel 2 read of line 00030006 (id 00, accepted at 22): beat 0 status 3, expected 0
   ERROR cycle 29: channel 3 read of line 00030003 (id 00, accepted at 22): beat 0 status 3, expected 0
   ERROR cycle 29: channel 0 read of line 0003000c (id 00, accepted at 22): beat 0 status 3, expected 0
   ERROR cycle 34: register 00 reads 000000011ecc0001 status 0, expected 000000011ecc0002
   BENCH FAIL channel 1 read of line 00030009 (id 00, accepted at 22): beat 0 status 3, expected 0

Every slice rejects its read with status ERROR, because without the hash
the line belongs to another channel. With ``+keep_going`` the config run
also gives the MAP_CTRL reads:

.. code-block:: text

   ERROR cycle 46: register 01 reads 0000000000000000 status 0, expected 0000000000000001

After the change
----------------

The RTL change is two lines: ``ID_VALUE`` in the common package and the
reset value of ``map_hash_enable`` in the configuration unit.
``make bench-LEVEL SIGNOFF_JOBS=4`` then passes lock, design, bench and
coverage at every level.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 RTL, new bench
     - Release 1.1 RTL
   * - Top bench items
     - 0 of 12 runs
     - 15 of 15
   * - Slice and check-cache bench items
     - not run
     - 15 of 15 each
   * - Resident read and write rate, hit round trip
     - run fails
     - 0.995, 1.000, 10 cycles
   * - Cold read and write rate
     - run fails
     - 0.878 and 0.860
   * - Line and branch coverage, top (%)
     - not judged
     - 99.44 and 98.68
   * - Line and branch coverage, slice and check cache (%)
     - not run
     - 99.28 and 98.28, 99.61 and 99.45
   * - Twelve runs of the top, wall time summed (s)
     - every run ends by 34 ns
     - 20.6

The resident figures are those of release 1.0. The cold read rate rose
from 0.858 and the cold write rate fell from 0.873. That run now starts
with the reads after reset and a map write, which moves its traffic by a
few cycles, and both stay above their bound of 0.80. The coverage of every
level is that of release 1.0.

Resets in a flush, timed at the ports
-------------------------------------

The reset run resets the block six times in the middle of a flush. Those
resets were timed by cycle counts from the flush packet (60, 85 and 110
cycles, and 31, 55 and 31 cycles for the flushes whose writebacks meet at
slice 1), which had been chosen from traces inside the design. They are
now timed by what the controller ports show. The bench counts the beats
of check-line writes (``mc<c>_wr`` beats whose address lies in the check
region) from the flush packet's first beat, and asserts reset at the
falling edge at which the count reaches its target. The plain passes count
every controller and reset after 76, 128 and 176 beats. The homed passes
count slice 1's controller and reset after 4, 18 and 4 beats, 27, 53 and
27 cycles into the flush. By the flit times that the record Write room
gives for bank 3's output queue (25 and 26, then 38, 42 and 43, then 68
cycles), the queue has then taken two, five and two flits, as with the
cycle counts. No new trace was taken inside the design. FLUSH
cannot be read as 1 from the configuration port during the flush, because
a read of it waits behind the flush's own packet, so the beats are the
only view of the flush at the ports.

The run fails with ``BENCH FAIL`` when a reset does not fall inside its
flush: when the flush has been answered before the target, when no write
beat was seen, or when the target is not reached within 2000 cycles. A
temporary change of the targets (0 beats for the first plain pass, 400 for
the second homed pass, whose flush writes 64 beats) made both guards fire:

.. code-block:: text

   ERROR cycle 3565: reset in a flush: no write-back of the flush was seen before its reset
   [3565] reset: asserting reset 0 cycles after the flush packet, 0 write beats into the flush
   ERROR cycle 9203: reset in a flush: the flush was answered after 64 write beats, before its reset
   [9203] reset: asserting reset 285 cycles after the flush packet, 64 write beats into the flush
   BENCH FAIL reset in a flush: no write-back of the flush was seen before its reset

The change was not kept. With the targets above the run prints:

.. code-block:: text

   [3623] reset: asserting reset 58 cycles after the flush packet, 76 write beats into the flush
   [5226] reset: asserting reset 211 cycles after the flush packet, 128 write beats into the flush
   [6732] reset: asserting reset 107 cycles after the flush packet, 176 write beats into the flush
   [7972] reset: asserting reset 27 cycles after the flush packet, 4 write beats into the flush
   [9029] reset: asserting reset 53 cycles after the flush packet, 18 write beats into the flush
   [10060] reset: asserting reset 27 cycles after the flush packet, 4 write beats into the flush

A scratch copy of the RTL in which the write pointer of bank 3's output
queue keeps its value through a reset (the lost reset of top mutant 17 of
release 1.0) was run with the new timing. With assertions on it stops at
the home agent's assertion ``header_has_slot`` of slice 1 after the third
homed reset, and with assertions off, as the mutant check builds it, it
fails with ``BENCH FAIL watchdog: 1 requests in flight and no answer for
4000 cycles``, as it did with the cycle counts. The reset run takes 11,761
cycles, against 11,644 with the cycle counts.

Mutants
-------

``make mutants-iecc_top SIGNOFF_JOBS=4`` with the bench of the two
commits above caught 26 of 30 mutants of all modules and 14 of 20 of the
control logic, one fewer than release 1.0. The new survivor was mutant 6:

.. code-block:: text

   note: survivor 6 (all): rtl/cache/iecc_lock_table.sv:288: 'entry_kind[e] != ENTRY_SPARE' stuck at 0, in the logic of u_check_cache.u_bank1.u_lock_table.locked_members

A run against the mutated source of the mutant check showed that the
workload run catches it (``write_beats_per_cycle is 0.900, below its bound
0.95``) when it starts without the four reads and the register reads after
its power-on reset, and misses it with them, because they move its streams
off the race at bank 1's lock table. The workload run therefore starts as
in release 1.0 apart from its map write, and every other run keeps the
reads in the first cycle and the register reads. With that change the
mutant check gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Reads after reset in every run
     - Workload run as in release 1.0
   * - Top mutants caught, all modules and control logic
     - 27 of 30 and 14 of 20
     - 26 of 30 and 14 of 20
     - 27 of 30 and 14 of 20
   * - Survivors, all modules
     - 8, 25, 26
     - 6, 8, 25, 26
     - 8, 25, 26
   * - Survivors, control logic
     - 93, 101, 103, 104, 107, 109
     - the same
     - the same

Mutant 17 is caught by the reset run in both runs of the check. No drawn
mutant lies on a changed line, and the survivors have the numbers that the
record Write room lists for the bench of release 1.0. With the final bench, lock, design, bench and coverage pass at every
level, and the twelve runs took 16.4 s (top), 17.1 s (slice) and 19.3 s
(check cache) summed, with coverage as in release 1.0. The mutant checks
of the slice and the check cache were not run.

Not checked
-----------

Synthesis, equivalence, gate-level simulation and the layouts were not run
on the change. The partitions keep the layouts of release 1.0, and the
top's change is made on the routed top as a metal-only ECO, which this
record does not cover.
