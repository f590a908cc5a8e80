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
resets, and in the review run after both of its resets.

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

Not checked
-----------

Synthesis, equivalence, gate-level simulation and the layouts were not run
on the change. The partitions keep the layouts of release 1.0, and the
top's change is made on the routed top as a metal-only ECO, which this
record does not cover.
