Inline-ECC check directory
==========================

The check directory sits between the SoC's NoC and its four LPDDR4
controllers and adds inline ECC to every access. Every 64-bit data word has
a (72,64) SEC-DED check byte, which is kept in DRAM itself in 64-byte check
lines. One check line covers eight data lines (512 bytes). Four identical
channel slices carry the traffic of channels 0 to 3, a check cache of four
banks holds recently used check lines, and a 4x4 crossbar joins the slices
to the banks. The block runs on one 1.0 GHz clock in ASAP7 and holds about
108,000 cells and 24 SRAM macros.

Every port, message and register is specified in the interface
description.

Levels
------

The block is built at two levels. Both partitions are hardened once, and
all four slice instances share one netlist, one abstract and one constraint
set. A slice therefore learns its channel number from the tie input
``slice_id[1:0]``, never from a parameter.

.. list-table::
   :header-rows: 1
   :widths: 22 22 34 22

   * - Level
     - Module
     - Instances
     - Estimated cells
   * - Top
     - ``iecc_top``
     - one
     - 11,000 of its own
   * - Slice partition
     - ``iecc_slice``
     - ``u_slice0`` to ``u_slice3``, west to east
     - 19,000 each
   * - Check-cache partition
     - ``iecc_check_cache``
     - ``u_check_cache``
     - 21,000

The top contains the crossbar, the configuration unit, the reset
synchronizer and its distribution, and a buffer at every port.

Address map and check lines
---------------------------

Requests carry a 36-bit byte address ``A`` and move whole 64-byte lines of
four 128-bit beats. Data interleaves across the channels every 256 bytes.
The channel of a line is ``A[9:8]``, XORed with a two-bit fold of
``A[35:10]`` when the map's hash is enabled, and its address within the
channel is ``{A[35:10], A[7:0]}``.

The check line that covers a data line is ``C = A[35:9]``. Its 512 bytes are
two 256-byte granules, which lie on two channels. Each of the two slices
owns one half of the check line (32 bytes, the check bytes of its own four
data lines) and never reads or writes the other half. A check line lives in
its home channel ``C[1:0]`` XOR a fold of ``C[26:2]``, at the map's check
base plus ``C[26:2]`` lines. The exact functions and the byte layout are in
the interface description, section Address map.

A sequential stream moves one check line's worth of check bytes (four
128-bit rows) through the check cache for every 512 bytes of data. It does
so as two half-line accesses, one from each slice that owns a half. This is
how the requirement of one check-cache access per 512 bytes is read.

Units
-----

Each slice contains these units, in data-flow order.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Request intake
     - Registers NoC reads and writes, maps the address, rejects requests
       that belong to another channel or lie outside the protected region,
       and passes configuration packets on channel 0 to the configuration
       unit.
   * - Write path
     - Stores the four beats in the write buffer, encodes eight check bytes
       a line, gathers the check bytes of one granule into a half-line
       update, and sends the data to the controller only after the bank has
       acknowledged the update. The write acknowledgement follows the
       bank's, so a failed update is reported on its own write.
   * - Write buffer
     - 16 lines in two 64x64 two-port SRAMs side by side (128 bits a beat),
       with a 16-entry address table for read-after-write detection.
   * - Check-line buffers
     - ``LINE_BUFFERS`` half-line buffers (2 planned, 1 to 3 accepted): the
       current half-line and the prefetched next one of this channel. A hit
       in the prefetched buffer promotes it and starts the next prefetch.
   * - Cache prefetch
     - Sends a fill-only touch ``PREFETCH_DISTANCE`` granules (6) ahead of a
       sequential read or write stream, so that the line-buffer prefetch
       finds the check line resident even on a cold stream.
   * - Read path
     - Issues data reads to the controller in acceptance order, each only
       once its eight check bytes have been copied into its entry of the
       16-entry read tracker, and corrects the returning words from that
       entry.
   * - Home agent
     - Serves fills and writebacks of check lines whose home is this
       channel, from its own queue.
   * - Controller arbiter
     - Shares the controller ports between the slice's own traffic and the
       home agent.

Each check-cache bank contains a request queue, a data queue, an 8-entry
lock table, two 256x128 data ways, two 64x28 tag SRAMs, the tag SEC-DED
logic, the masked merge for updates, a one-bit LRU for each set, and the
fill and writeback sequencer. Banks are selected by ``C[1:0]``, sets by
``C[7:2]``, and the tag is ``C[26:8]``.

Operation
---------

Reads
~~~~~

Every accepted read takes a place in the response order, which holds 32
reads. A read that goes to the controller also takes the next of the 16
entries of the read tracker, while rejected reads and configuration reads
need none. The check bytes of a read come from a check-line buffer that
holds its half-line, or from a fetch of that half-line from the bank. They
are copied into the tracker entry, and the check-line buffer is free again
as soon as its last read has issued. Reads issue to the controller in the
order they were accepted.

The returning beats are corrected from the tracker entry, and the tracker
entry is free once the last beat is corrected. The slice collects a whole
corrected line (it holds two) before the first beat leaves, so that every
beat carries the status of the line. Read data leaves on the NoC in
acceptance order.

A read that matches a line in the write buffer waits, before it takes its
check bytes, until that line has gone to the controller. The update of that
line has then been merged into the check-line buffers, and the controller
arbiter never lets a read of a line pass a write beat of that line that
still waits in it.

Read data waits for nothing except ``noc_rsp_ready``. You must make sure
that the NoC accepts read data without waiting on this block's other
channels, because the freedom from deadlock rests on it (design review,
R4).

Writes
~~~~~~

A write's four beats go into the write buffer, and its eight check bytes are
encoded as the beats arrive. Complete writes are gathered, in buffer order,
into updates of one half-line each. A gather closes when the next write is
for another half-line, when it holds four lines, or when 8 cycles have
passed without a new write joining it. Up to four updates can await their
acknowledgements. The data goes to the controller in buffer order, each
line only after the bank has acknowledged its update, and the NoC
acknowledgement follows once the controller arbiter has taken the last
beat.

Every update that the slice sends is also merged, under its byte mask, into
every check-line buffer and every fetch in flight that holds the same
half-line. Tracker entries keep the bytes they copied.

A write never overtakes an older read of the same data line. Its update and
its data wait until every older read of that line has issued to the
controller, and such a write does not join a gather that already holds older
writes. Without this rule the older read would be corrected with the new
check bytes. A read accepted in the same cycle as the first beat of a write
counts as the older.

Check cache
~~~~~~~~~~~

Every access to a bank, hit or miss, holds a lock entry on its check line
until it completes, and a bank looks up and grants a lock in one cycle.
Requests to a locked line are parked in arrival order and do not block the
request queue. A request is granted only while two entries are free. The
second entry is released at the tag compare, unless the access misses on a
dirty victim, whose line it then holds until the writeback is acknowledged.
A later fill of that line therefore cannot overtake its writeback.

A miss reserves the set and way that its fill will overwrite and
invalidates the victim's tag at once. A reserved way is never hit and never
chosen as a victim, and a miss to a set whose two ways both await fills
waits. A way whose line holds a lock entry, or is being granted in the same
cycle, is never chosen as a victim either. An update reads, merges and
writes each 128-bit row of its half under the byte mask, because the data
ways have no write mask, and sets the dirty bit of that half. A writeback
writes only the dirty halves.

A fill that returns a controller error is retried once. If the retry fails
too, the line is not installed. Waiting reads then get status uncorrectable,
waiting updates get an error acknowledgement (the slice drops that write's
data, reports the error on its write acknowledgement and invalidates its
buffered copies of the half-line), and the event is logged.

Configuration
~~~~~~~~~~~~~

You configure the block with packets on channel 0: a NoC read or write with
``config`` set. The configuration unit holds the map registers, the error
counters and the last error record of every source, and executes map writes
and the flush command. A map write stops intake on all four slices, waits
until the whole block is idle, applies the value and restarts intake. You
must hold the NoC's own traffic while you change the hash, because the NoC
routes by the same map. A flush walks every set of every bank, ahead of
queued requests but behind replays and woken requests, and writes back
every dirty check line. Its acknowledgement is sent when the last one has
been written. A configuration write takes effect only after every older
write on channel 0 has gone to the controller.

Latency
-------

A check-cache hit without contention returns its first beat 9 cycles after
the slice launches the request and its second beat at 10, against the limit
of 12 cycles.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Cycle
     - Register
     - Level
   * - 0
     - Slice request register
     - slice
   * - 1
     - Crossbar source stage
     - top
   * - 2
     - Crossbar destination stage
     - top
   * - 3
     - Bank input register
     - check cache
   * - 4
     - Lock lookup and grant, tag read launched
     - check cache
   * - 5
     - Tag compare, data read of the hit way launched
     - check cache
   * - 6
     - Bank output register, first beat
     - check cache
   * - 7, 8
     - Crossbar source and destination stages
     - top
   * - 9
     - Slice response register, first beat
     - slice
   * - 10
     - Slice response register, second beat
     - slice

The tag compare uses the raw tag bits in parallel with the tag syndrome, and
a nonzero syndrome cancels the data read. The path from the tag SRAM to the
data way is then the SRAM's access (240 ps with the 10% derate on its
typical view), a 19-bit compare and the way select, about 0.6 ns at the slow
corner. The two spare cycles are kept for an extra crossbar stage in each
direction if the placed wires need it.

Queues and credits
------------------

Each slice moves one beat a cycle each way, which is one line every four
cycles on each of its read and write paths.

The read tracker must hold every read from acceptance until its last beat
has been corrected. With a controller read latency ``L`` and a line every
four cycles, it needs ``(L + 4) / 4`` entries. Its 16 entries cover a latency of up to 60
cycles. The testbench's controller model answers in 40 cycles, which needs
11 entries, and the other five cover the slice's own stages and a check-line
fetch of about 12 cycles.

A miss takes about 85 cycles from the request to the installed line, through
the home slice and its controller. A stream on one channel crosses a granule
(four lines) every 16 cycles, so the cache prefetch must lead by at least
85 / 16 = 5.3 granules. ``PREFETCH_DISTANCE`` is therefore 6, a lead of 96
cycles.

A cold stream cannot exceed about 0.89 beats a cycle, because the fills of
its check lines take one line of home-channel bandwidth for every eight data
lines (8 / 9 = 0.89).

The crossbar has two message classes in each direction, with separate
buffers and credits.

.. list-table::
   :header-rows: 1
   :widths: 20 14 22 44

   * - Direction
     - Class
     - Credits
     - Sizing
   * - Slice to bank
     - request
     - 2 messages a slice for each bank
     - A bank holds 4 x 2 = 8 request messages. A credit returns when the
       bank frees the message's slot, for a hit about 8 cycles after the
       message left the slice, so two credits carry two hits every 8 cycles
       to each bank. A slice that streams reads and
       writes at once sends about four messages (a read, an update and two
       touches) every 16 cycles, spread over the banks.
   * - Slice to bank
     - data
     - none
     - The bank reserves space for fill data before it requests a fill.
   * - Bank to slice
     - response
     - none
     - The slice reserves space before it sends a request.
   * - Bank to slice
     - home
     - 1 message a bank for each slice
     - The home agent holds one message for each bank, with a four-row
       buffer. A slot is freed, and its credit returned, once its fill data
       or WB_ACK has been sent. Fill data is therefore always accepted.

A bank's eight request slots take the messages of the four slices. The
bank chooses replays first, then requests woken by a released lock, then
the flush walk, then the queue in arrival order. Its output alternates
between the response and home classes and never interleaves two messages.

Fill data and acknowledgements never wait behind requests. Controller read
data is either a slice's own read, whose check bytes are already in the
tracker and which waits only for the NoC, or fill data, which the home agent
always accepts. Because reads issue in order, no read data can wait for a
check line that is behind it on the same controller port.

Floorplan
---------

The die is a rectangle of about 340 by 228 um with its long edges north and
south. From south to north it holds a port buffer strip, the four slices in
a row above their controller pins, the top band with the crossbar, the
configuration unit and the clock spine, the check cache with banks 0 to 3
from west to east, and a second port buffer strip under the NoC pins.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Region
     - Position
     - Size (um)
   * - South port buffer strip
     - along the south edge
     - 340 by 6
   * - Slices 0 to 3
     - south band, west to east, each above its controller pins
     - 84 by 72 each
   * - Top band
     - between slices and check cache
     - 340 by 52
   * - Check cache, banks 0 to 3
     - north band, west to east
     - 325 by 90
   * - North port buffer strip
     - along the north edge
     - 340 by 6

Plain channels between partitions are at most 12 um.

Top band height
~~~~~~~~~~~~~~~

The band's height is set by its east-west tracks. Its bisection carries all
eight 160-bit crossbar buses (1,280 wires) and about 150 other top nets,
1,430 in all. In top-level areas only M2, M4 and M6 run east to west. The
technology LEF gives M4 a pitch of 0.048 um and M6 a pitch of 0.064 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Value
     - Source
   * - M4 tracks
     - 20.83 per um
     - 1 / 0.048 um
   * - M6 tracks
     - 15.63 per um
     - 1 / 0.064 um
   * - M4 and M6 at 75% use
     - 27.34 per um
     - 0.75 x 36.46
   * - Wires across the bisection
     - 1,430
     - 8 x 160 + 150
   * - Band height
     - 52.3 um
     - 1,430 / 27.34

The band is 52 um high, which uses 75.4% of its M4 and M6 tracks. The
remaining quarter is left for power, the clock spine with its non-default
rule, and detours. M2 is left to the band's own cells and is not counted
on. A band of 40 um would give only 1,094 tracks.

Outline
~~~~~~~

The partitions' sizes follow from their cell areas and the starting
utilizations of 55% in the slices and 52% in the check cache. Utilization
here is the area of the standard cells and macros over the partition's core
area, so a partition's core area is its cell area plus its macro area,
divided by its utilization.

The slices stand in a row under the check cache, so the slice width is a
quarter of the die width and the slice height follows from its area. The
check cache's height is set by the data ways, which stand upright (84 um)
with a 3 um keep-out above and below, and its width follows from its area.
The planned sizes correspond to about 0.15 um2 a cell. They are corrected
with the cell areas of the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - Partition
     - Macro area (um2)
     - Cell area (um2)
     - Utilization
     - Core area (um2)
     - Size (um)
   * - Slice, planned
     - 468
     - 2,850
     - 55%
     - 6,033
     - 84 by 72
   * - Slice, first synthesis
     - 468
     - from the first synthesis
     - 55%
     - 
     - 
   * - Check cache, planned
     - 11,938
     - 3,150
     - 52%
     - 29,015
     - 325 by 90
   * - Check cache, first synthesis
     - 11,938
     - from the first synthesis
     - 52%
     - 
     - 

The macro areas are taken from the kit's LEFs.

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 35

   * - Macro
     - Size (um)
     - Count
     - Use
   * - ``fakeram_256x128``
     - 16.72 by 84
     - 2 a bank, 8 in all
     - data ways
   * - ``fakeram7_64x28``
     - 14.63 by 6
     - 2 a bank, 8 in all
     - tags
   * - ``fakeregfile_64x64``
     - 8.36 by 28
     - 2 a slice, 8 in all
     - write buffer

The die height is then 6 + 72 + 52 + 90 + 6 = 226 um, with 1 um at each
edge (228 um), and its width is 4 x 84 um with 2 um at each edge (340 um),
which gives the required aspect of about 3:2. The check cache is centered,
with 7.5 um to each side edge.

Macros and pins
~~~~~~~~~~~~~~~

Every macro has all its signal pins on one long edge (M4), with the clock
pin at one end of it. In each bank the two data ways stand at the bank's
west and east sides, with their pins facing the bank logic between them.
They are flipped so that their clock pins face south. The west way is
placed R180 and the east way MX. The tag SRAMs sit in the logic column
beside the data-way pins, and the write-buffer SRAMs sit on the south side
of each slice.

Each NoC bus runs north to south on M7 over the check cache, straight above
its own slice. One channel's NoC ports take 366 wires, 28% of the 1,312 M7
tracks above an 84 um slice. The slices' NoC, crossbar and configuration
pins are on their north edges and their controller pins on their south
edges. About 1,000 pins share a slice's north edge, which has 1,750 M5
tracks. Each bank's crossbar pins are on the check cache's south edge below
the bank.

Clocking
--------

The clock enters at the southwest corner, beside the DDR PLL. One unbranched
spine with a non-default rule runs from the entry to a tap in the middle of
the top band. It rises on M7 along the west edge to the band (about 105 um)
and runs east along the band on M6 (about 170 um). A balanced tree in the
band feeds one clock pin on each partition and the band's own registers. Each slice's
clock pin is at the middle of its north edge. The check cache's pin is in
the middle of bank 1's logic column, so that it does not fall between two
macros.

The target at the slow corner is about 500 ps of insertion to every
flip-flop and SRAM clock pin, against the limit of 595 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Sinks
     - Spine, shared (ps)
     - Top tree after the tap (ps)
     - Inside the partition (ps)
     - Insertion (ps)
   * - Slices
     - 150
     - 100
     - at most 250, clock gates included
     - 500
   * - Check cache
     - 150
     - 20
     - at most 330
     - 500
   * - Top band registers
     - 150
     - 350
     - none
     - 500

A slice's tree to about 150 clock gates takes two buffer levels and the gate
itself, about 230 ps. The check cache's own spine from bank 1 to banks 0 and
3 adds about 75 ps. These set the split between the top and the partitions.

Skew is counted with the 5% early and late derate on the unshared part of
the two clock paths. Only the spine is shared by all sinks, so the unshared
part is at most 350 ps on each side.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Term
     - ps
   * - Nominal spread of the tree
     - at most 60
   * - Late derate on the launch path, 5% of 350
     - 17.5
   * - Early derate on the capture path, 5% of 350
     - 17.5
   * - Skew with OCV
     - 95, against the limit of 100
   * - Insertion with the late derate, 1.05 x 500
     - 525, against the limit of 595

The nominal spread of 60 ps is therefore a firm target for the tree. Hold on
paths between partitions falls to the top, which repairs it in the band and
the channels.

Port budgets
------------

Port delays count from the mean clock arrival at the port registers, as the
sign-off convention states, so insertion delay is not charged to the
budgets. A path across a partition boundary has 970 ps (the period less the
30 ps setup uncertainty). The partition keeps what its input or output delay
leaves of that.

The wire shares come from the floorplan, at about 0.5 ps a micrometre for a
repeated M6 or M7 wire at the slow corner, and 30 ps for a port buffer. A
flip-flop's clock-to-output is about 65 ps and its setup about 28 ps there.
The NoC pins are about 150 um from a slice's north edge (strip, check cache
and band), and the controller pins about 7 um from its south edge. The
crossbar stages sit in the band beside the partition that they serve.

.. list-table:: Slice ports
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Port group
     - Top budget (ps)
     - Wire (ps)
     - Slice delay (ps)
     - Left inside (ps)
   * - ``noc_rd_*``, ``noc_wr_*`` inputs, ``noc_rsp_ready``, ``noc_ack_ready``
     - 500
     - 110
     - input 610
     - 360
   * - ``noc_rd_ready``, ``noc_wr_ready``, ``noc_rsp_*``, ``noc_ack_*`` outputs
     - 500
     - 110
     - output 610
     - 360
   * - ``mc_rd_ready``, ``mc_wr_ready``, ``mc_rsp_*`` inputs
     - 400
     - 40
     - input 440
     - 530
   * - ``mc_rd_*``, ``mc_wr_*`` outputs, ``mc_rsp_ready``
     - 400
     - 40
     - output 440
     - 530
   * - ``xbar_in_*``, ``xbar_in_credit``, ``xbar_out_ready``
     - 390
     - 10
     - input 400
     - 570
   * - ``xbar_out_*`` outputs, ``xbar_out_credit``
     - 390
     - 10
     - output 400
     - 570
   * - ``cfg_req_ready``, ``cfg_rsp_*``, ``map_*``
     - 320
     - 80
     - input 400
     - 570
   * - ``cfg_req_*`` outputs, ``idle``, ``err_*``
     - 320
     - 80
     - output 400
     - 570
   * - ``rst_n``
     - 180
     - 20
     - input 200
     - 770
   * - ``scan_en``, ``scan_in``, ``scan_out`` in functional mode
     - 500
     - 150
     - 650
     - 320

.. list-table:: Check-cache ports
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Port group
     - Top budget (ps)
     - Wire (ps)
     - Cache delay (ps)
     - Left inside (ps)
   * - ``bank*_in_*``, ``bank*_in_credit``, ``bank*_out_ready``
     - 390
     - 10
     - input 400
     - 570
   * - ``bank*_out_*`` outputs, ``bank*_out_credit``
     - 390
     - 10
     - output 400
     - 570
   * - ``flush_req``
     - 320
     - 80
     - input 400
     - 570
   * - ``flush_done``, ``idle``, ``err_*``
     - 320
     - 80
     - output 400
     - 570
   * - ``rst_n``
     - 180
     - 20
     - input 200
     - 770
   * - ``scan_en``, ``scan_in``, ``scan_out`` in functional mode
     - 500
     - 150
     - 650
     - 320

The top's own ports take the budgets of the requirements: 500 ps in and out
on the NoC ports and 400 ps on the controller ports. In scan shift every
port has half the 10 ns period outside (5,000 ps), at every level. Minimum
delays are 0 at the partitions, and hold between partitions is repaired in
the top.

The NoC and controller groups are the only ones whose top budget is fixed
by the requirements. For the others the top needs about 100 ps (its
register and the wire), and the rest is left as margin on its side for
detours and hold buffers in the band. Every slice port is registered at the
boundary, so 360 ps inside is enough. The reset gets 770 ps inside for its
buffer tree to every flip-flop. ``scan_en`` in functional mode is the
tightest group, because its tree reaches every flip-flop and clock gate
within 320 ps.

The crossbar's longest path lies inside the top, from slice 0's source
stage to bank 3's destination stage: about 300 um (150 ps), the 4:1
arbiter and the register, well within the cycle.

Power
-----

Partitions route M1 to M6 and build their grids on M1 to M6, with pins on
their M6 straps. The top routes signals up to M7 and carries power on M8 and
M9, joined to the partitions through M7.

The static IR drop of 3% per rail is shared between the levels, because
their drops add. The top takes 2.25%, since its M8 and M9 grid carries the
current of the whole block from the die edge, and each partition takes
0.75% for its own dense grid.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Share of the supply
     - At 0.70 V
   * - Top
     - 2.25%
     - 15.8 mV
   * - Each partition
     - 0.75%
     - 5.3 mV
   * - Sum seen by a cell
     - 3.00%
     - 21.0 mV

The macros are taken at 8 mW for each 256x128, 5 mW for each 64x64 and 2 mW
for each 64x28: 80 mW in the check cache, 10 mW in each slice, 120 mW in
all.

Test
----

Every flip-flop is scanned, and clock gates (``ICGx1`` or larger, with the
test enable on ``scan_en``) sit behind a wrapper. Chains hold at most about
1,000 flip-flops. Each partition has eight chains and the top has four of
its own, and the top connects the partitions' chains to its own scan ports,
44 in each direction. The scan-shift mode runs at 100 MHz with ``scan_en``
held at 1.

Reset
-----

The block has one reset, ``rst_n``, active low. At the pin it is
asynchronous. The top synchronizes it once (asserted at once, released on
the second clock edge) and passes it through two register stages to each
partition and to its own logic, so that every unit enters and leaves reset
on the same edge. Inside the partitions the reset is synchronous, because
ASAP7 has no scan flip-flop with an asynchronous reset. You must hold
``rst_n`` low for at least 8 cycles with the clock running.

The block has one clock domain, so a reset always resets all of it. A reset
does the following:

* Every ready and valid output of the block goes low and stays low until the
  reset ends, so no port accepts a transfer while the logic behind it is in
  reset.
* Every queue, the write buffer, the read tracker, the check-line buffers,
  the lock tables and every credit counter are emptied. Reads and writes in
  flight are dropped without a response.
* The configuration registers return to their reset values and the error
  counters and records are cleared.
* The contents of the check cache are discarded. After the reset each bank
  writes every tag entry invalid, with a correct code, before it returns its
  first credits (64 cycles).

The port logic of the NoC and of the controllers outside this block must be
reset together with it. Before ``rst_n`` is released, that logic must
discard every transfer outstanding with this block, including partial write
lines and partial read-data lines, so that no controller returns data for a
read issued before the reset. A controller model with a long read latency
tests this rule.

Check bytes written since the last flush are lost in a reset, because they
lived only in the check cache. Data written since that flush, and the status
returned with it, are unreliable after the reset. Such a word carries a new
value with an old check byte. A word that changed in one bit is returned as
its old value with status corrected. For other changes the syndrome is
about uniformly spread, and 73 of its 256 values decode as clean or as a
single error. About 28% of such words are therefore returned without an
uncorrectable status, and in 64 of the 73 cases (25% of such words) one bit
of the returned word is wrong.

You must therefore complete a flush before a planned reset: hold the
traffic, write the flush register and wait for its acknowledgement. After
any other reset you must rewrite protected memory before it is used. Write
every word of a line (mask all ones), because a word that is not written
keeps its stale check byte.

Protocol models
---------------

The check-line protocol is model-checked with two Murphi models, which
``make model`` runs. The message model covers two slices, one bank with
three lock entries and one home channel, with each controller port as an
in-order queue, and treats a message that a state does not expect as an
error. The pipeline model covers one bank cycle by cycle with its lock
table, parking, way reservation and tag initialization. Both check
ownership of the half-lines, the check bytes that every read is corrected
with, order, and freedom from deadlock.

**Findings (to be filled from the models' results):** what the models
found, what their writer had to decide, what each leaves out and the test
that each counterexample became.

Sizing
------

Cells are counted at the first synthesis, and ``LINE_BUFFERS`` is then set
within 1 to 3 to bring a slice nearest 19,000 cells, provided that the
workload figures still hold. With one buffer there is no prefetched
buffer, and each new granule waits for its fetch. A check-line buffer holds 32 check bytes, its
half-line address and state (about 290 flip-flops), a 256-bit masked merge,
its share of the read select and two address compares, about 900 cells.
The read tracker, the cache prefetch and the split channels came in after
the first estimate, so the estimate is checked at that synthesis.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Estimate (cells)
     - First synthesis (cells)
   * - Slice, ``LINE_BUFFERS`` = 1
     - about 18,100
     - to be measured
   * - Slice, ``LINE_BUFFERS`` = 2
     - 19,000
     - to be measured
   * - Slice, ``LINE_BUFFERS`` = 3
     - about 19,900
     - to be measured
   * - Check cache
     - 21,000
     - to be measured
   * - Top, own logic
     - 11,000
     - to be measured
   * - Block, with four slices
     - 108,000
     - to be measured

Performance targets
-------------------

The workload run of the top-level testbench uses a controller model with a
read latency of 40 cycles. It prints four figures, each the smallest rate
over the four slices in its streaming window.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Figure
     - Traffic
     - Bound
   * - ``read_beats_per_cycle``, ``write_beats_per_cycle``
     - reads and writes at once on every slice, check lines resident
     - at least 0.95
   * - ``cold_read_beats_per_cycle``, ``cold_write_beats_per_cycle``
     - streams whose check lines are not resident, with the check cache
       full of dirty lines
     - at least 0.80
