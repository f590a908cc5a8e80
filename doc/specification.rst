Inline-ECC check directory
==========================

The check directory sits between the SoC's NoC and its four LPDDR4
controllers and adds inline ECC to every access. Every 64-bit data word has
a (72,64) SEC-DED check byte, which is kept in DRAM itself in 64-byte check
lines. One check line covers eight data lines (512 bytes). Four identical
channel slices carry the traffic of channels 0 to 3, a check cache of four
banks holds recently used check lines, and a 4x4 crossbar joins the slices
to the banks. The block runs on one 1.0 GHz clock in ASAP7 and holds 24
SRAM macros. Its cell counts are given in section Sizing.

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
synchronizers and a buffer at every port.

Address map and check lines
---------------------------

Requests carry a 36-bit byte address ``A`` and move whole 64-byte lines of
four 128-bit beats. Data interleaves across the channels every 256 bytes.
The channel of a line is ``A[9:8]``, XORed with a two-bit fold of
``A[35:10]`` when the map's hash is enabled, and its address within the
channel is ``{A[35:10], A[7:0]}``. The hash is enabled from reset.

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
     - ``LINE_BUFFERS`` half-line buffers (2, see section Sizing): the
       current half-line and the prefetched next one of this channel. A hit
       in the prefetched buffer promotes it and starts the next prefetch.
   * - Cache prefetch
     - Sends fill-only touches for every granule from 2 to
       ``PREFETCH_DISTANCE`` (6) granules ahead of a sequential read or
       write stream, in order and none dropped, so that the line-buffer
       prefetch finds the check line resident even on a cold stream. A
       touch that the crossbar port holds back goes out late, to a granule
       as little as one ahead, and only a granule that the stream has
       already reached is skipped. A jump in the stream stops the touches
       until its next step.
   * - Read path
     - Issues data reads to the controller in acceptance order, each only
       once its eight check bytes have been copied into its entry of the
       16-entry read tracker, and corrects the returning words from that
       entry.
   * - Home agent
     - Serves fills and writebacks of check lines whose home is this
       channel, from message slots of its own.
   * - Controller arbiter
     - Shares the controller ports between the slice's own traffic and the
       home agent, from registers on every controller port, with a register
       pair for each class of read data (data reads and fills).

Each check-cache bank contains a request queue, a data queue, an 8-entry
lock table, two 256x128 data ways, two 64x28 tag SRAMs, the tag SEC-DED
logic, the masked merge for updates, a one-bit LRU for each set, and the
fill and writeback sequencer. Banks are selected by ``C[1:0]``, sets by
``C[7:2]``, and the tag is ``C[26:8]``.

Operation
---------

Order of reads and writes
~~~~~~~~~~~~~~~~~~~~~~~~~

Reads and writes arrive on separate NoC ports, and each waits in its own
queue and register before it enters its path. A read enters the read path
when it takes its tracker entry, or, for a configuration or rejected read,
its place in the response order. A write enters the write path with its
first beat. Every request waits before it enters its path until every
request of the other port that was accepted before it has entered its own.
Each read and each write line carries a count of the other port's requests
accepted before it for this purpose. A read accepted in the same cycle as
the first beat of a write counts as the older. A write line that waits
behind an older read loses no cycle when that read enters its path in the
same cycle.

The order of acceptance is therefore kept even while a configuration read
waits for its answer or a rejected request waits for the error-event
register. Every request of channel 0 accepted after a configuration write
also waits until the configuration unit has taken that write, and the unit
executes it in the next cycle. A write that clears a source's error count
or record therefore comes before the error event of any request accepted
after it, since an event reaches the unit three cycles or more after its
request enters its path. Note that a configuration write that still waits
for older writes to leave the write buffer, and a configuration read that
waits for the answer to an earlier configuration packet, hold the reads
and writes of channel 0 that arrive after them, for example during a
flush.

Reads
~~~~~

Every accepted read takes a place in the response order, which holds 16
reads. A read that goes to the controller also takes the next of the 16
entries of the read tracker. Rejected reads and configuration reads take
no tracker entry.

Reads look up their check bytes one at a time, the oldest first. The
check bytes come from a check-line buffer that holds the read's half-line,
or from a fetch of that half-line from the bank, and are copied into the
tracker entry. No buffer is held for a younger read. The fetch for the
oldest read takes an empty buffer, or else a loaded one other than the
current buffer, or else the current one, and never a buffer with a fetch
in flight. A younger read whose half-line was replaced fetches it again
when its turn comes (section Protocol models, F1). Reads issue to the
controller in the order they were accepted.

The returning beats are corrected from the tracker entry, and the tracker
entry is free once the last beat is corrected. The slice collects a whole
corrected line (it holds two) before the first beat leaves, so that every
beat carries the status of the line, the worst of its eight words. A read
whose check line could not be filled gets status uncorrectable with the
data as read. Read data leaves on the NoC in acceptance order.

A read that matches a line in the write buffer waits, before it takes its
check bytes, until that line has gone to the controller. The update of that
line has then been merged into the check-line buffers.

Read data waits for nothing except ``noc_rsp_ready``. You must make sure
that the NoC accepts read data without waiting on this block's other
channels, because the freedom from deadlock rests on it (design review,
R4).

Writes
~~~~~~

A write's four beats go into the write buffer, and its eight check bytes are
encoded as the beats arrive. Complete writes are gathered, in buffer order,
into updates of one half-line each. A gather closes when the next write is
for another half-line, when it holds four lines, or 8 cycles after the last
write joined it. Up to four updates can await their acknowledgements. The
data goes to the controller in buffer order, each line only after the bank
has acknowledged its update. A write is released from the buffer once the
controller arbiter has taken its last beat, and its NoC acknowledgement is
sent once the controller has accepted that beat on ``mc<c>_wr``, because
the arbiter's registers lose it in a reset.

Every update that the slice sends is also merged, under its byte mask, into
every check-line buffer and every fetch in flight that holds the same
half-line. Tracker entries keep the bytes they copied.

A write never overtakes an older read of the same data line. Its update
waits until every older read of that line has taken its check bytes and been
passed to the controller arbiter, and its data until that read has issued on
``mc<c>_rd``. Such a write does not join a gather that already holds older
writes. Without this rule the older read would be corrected with the new
check bytes.

Home agent
~~~~~~~~~~

The home agent has ``HOME_CREDITS`` message slots for each bank, each with a
four-row buffer. It turns a fill request into a controller read and a
writeback into a controller write. It sends the writeback acknowledgement
once the controller has accepted the fourth beat of the line on
``mc_wr``. It frees the slot, returning its credit, once the last flit of
the fill data, or the writeback acknowledgement, has been passed to the
slice's crossbar output register, where it may still wait for
``xbar_out_ready``.

This departs from the architecture (Check directory architecture, section
Crossbar and message classes), in which the home agent always accepts fill
data. As built, the rows of all slots share one write port, so in the
cycle after one in which a writeback row arrives from the crossbar the
controller arbiter holds ``mc_rsp_ready`` low for a fill beat, and
controller fill data waits. The wait depends on nothing but the home
agent's own writeback rows, because fill data and data reads have
registers of their own in the controller arbiter. At most ``4 x HOME_CREDITS`` writebacks, four
rows each, can arrive before one of them frees its slot, so fill data waits
for at most 32 cycles with ``HOME_CREDITS`` = 2.

Check cache
~~~~~~~~~~~

Every access to a bank, hit or miss, holds a lock entry on its check line
until it completes, and a bank looks up and grants a lock in one cycle.
Requests to a locked line are parked in arrival order and do not block the
request queue. A request is granted only while two entries are free. The
second entry is released at the tag compare, unless the access misses on a
dirty victim, whose line it then holds until the writeback is acknowledged.
A later fill of that line therefore cannot overtake its writeback. An
access that hits while fill rows hold the data ways keeps its lock entry
and replays, and its line stays locked in the way that it hit until the
access completes, so that the replay hits.

A miss reserves the set and way that its fill will overwrite, and the
victim's tag is invalidated in the next cycle, the resolve stage. A reserved
way is never hit and never chosen as a victim, and a miss to a set whose
two ways both await fills waits. A victim is an empty way first, else the
LRU way, and never a way whose line holds a lock entry or is being granted
in the same cycle. An update reads, merges and writes each 128-bit row of
its half under the byte mask, because the data ways have no write mask, and
sets the dirty bit of that half. A writeback writes only the dirty halves.

Tag writes (the install of a fill, the dirty bit of an update and the
invalidation of a victim) take the single port of the tag SRAMs. In a cycle
with a tag write the lookup grants nothing, and a stalled compare does not
read the tags again, so that every compare sees every tag write made up to
the end of its own tag read (section Protocol models, F2).

A request slot is held only as long as the request needs it. A touch or
read that misses frees its slot at the tag compare, and its lock entry
keeps what the answer needs (half, slice and tag). The bank answers the
read from the data way once the fill is installed, or with status
uncorrectable when the fill fails twice, and answers go ahead of
writebacks. A touch completes without an answer one cycle after its line
is installed or its fill fails, and a touch that parks behind another
access to its line is freed one cycle later, since that access brings the
line in. Only an update keeps its slot, with its rows and mask, until it
has merged. A touch may take a bank's last request credit.

A fill that returns a controller error is retried once. If the retry fails
too, the line is not installed. Waiting reads then get status uncorrectable,
waiting updates get an error acknowledgement (the slice drops that write's
data, reports the error on its write acknowledgement and invalidates its
buffered copies of the half-line), and the event is logged. Requests that
park on the failed line while its waiters are answered get the same error.

Configuration
~~~~~~~~~~~~~

You configure the block with packets on channel 0: a NoC read or write with
``config`` set. The configuration unit holds the map registers, the error
counters and the last error record of every source, and executes map writes
and the flush command. The ID register and the reset values of the map are
those of the interface description, section Configuration. The block
leaves reset with the channel hash enabled, so the NoC must route every
request by the hashed channel from the first cycle after reset, and you
need no map write before you first use protected DRAM.

A map write stops intake on all four slices, waits until the whole block is
idle, applies the value and restarts intake. You must hold the NoC's own
traffic while you change the hash, because the NoC routes by the same map.
A flush walks every set of every bank, ahead of queued requests but behind
replays and woken requests, and writes back every dirty check line. The
order of configuration packets, the map-write sequence and its cycle counts
are given in the interface description, section Configuration.

Latency
-------

A check-cache hit without contention returns its first row 9 cycles after
the slice launches the request and its second row at 10, against the limit
of 12 cycles. The bank looks up and grants in the cycle of its input
register.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Cycle
     - Register or step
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
     - Bank input register, lock lookup and grant, tag read launched
     - check cache
   * - 4
     - Tag compare on the raw tag bits beside the tag SEC-DED check, first
       row of the hit way launched
     - check cache
   * - 5
     - Resolve (a nonzero syndrome cancels), first row queued for output,
       second row launched
     - check cache
   * - 6
     - Bank output register, first row
     - check cache
   * - 7, 8
     - Crossbar source and destination stages
     - top
   * - 9
     - Slice response register, first row
     - slice
   * - 10
     - Slice response register, second row
     - slice

The tag compare uses the raw tag bits in parallel with the tag syndrome, and
only the hit way's enable waits for it. The path from the tag SRAM to the
data way is then the SRAM's access (240 ps with the 10% derate on its
typical view), a 19-bit compare and the way select, about 0.6 ns at the slow
corner, an estimate because the SRAM has only a typical view. The two spare
cycles are kept for an extra crossbar stage in each direction if the placed
wires need it. The routed layouts have not needed it: in flat run F5 every
crossbar port of the slices and the check cache closes with at least
+53.3 ps of setup.

Slice stages
~~~~~~~~~~~~

A read whose check bytes are in a check-line buffer and a read that must
fetch them from the check cache share the slice's stages up to the lookup.
Cycle 0 is the cycle in which ``noc_rd`` accepts the read, and no other
traffic is assumed.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Line-buffer hit
     - Check-cache hit
   * - 0
     - Read accepted on ``noc_rd``
     - Read accepted on ``noc_rd``
   * - 1
     - Read queue, mapped read register loads
     - Read queue, mapped read register loads
   * - 2
     - Tracker entry allocated
     - Tracker entry allocated
   * - 3
     - Write-buffer search, lookup register loads
     - Write-buffer search, lookup register loads
   * - 4
     - Lookup hits, check bytes copied into the tracker entry
     - Lookup misses, READ loaded into the slice request register
   * - 5
     - Issue register loads
     - Slice request register (cycle 0 of the bank table)
   * - 6
     - Arbiter register loads
     - Crossbar and bank
   * - 7
     - ``mc_rd_valid``, accepted
     - Crossbar and bank
   * - 14
     - none
     - Slice response register, first row (cycle 9 of the bank table). The
       check bytes of lines 0 and 1 of the half are copied from it.
   * - 15
     - none
     - Second row. The check bytes of lines 2 and 3 are copied from it.
   * - 17, 18
     - none
     - ``mc_rd_valid``, accepted, for lines 0 and 1 and for lines 2 and 3

A check-cache hit therefore reaches the controller port 10 cycles (first
row) or 11 cycles (second row) after a line-buffer hit of the same read. Of
these, one cycle is the slice's own, from the lookup to the request
register, and the rest is the round trip of the bank table, 9 or 10
cycles. When the testbench derives the round trip from the two reads, it
must subtract that one cycle. The workload run of the testbench measures 7
cycles from ``noc0_rd`` to ``mc0_rd`` for a line-buffer hit and 17 and 18
for a check-cache hit, a round trip of 10 cycles against the limit of 12. A
miss goes one cycle later when a prefetch of the line buffers still waits
for the crossbar port, because that one is sent first.

Queues and credits
------------------

Each slice moves one beat a cycle each way, which is one line every four
cycles on each of its read and write paths.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Slice queue
     - Depth
     - Holds
   * - NoC read and write queues
     - 2 each
     - Requests between the port and their paths
   * - Read tracker
     - 16 reads
     - Check bytes of reads sent to the controller
   * - Response order
     - 16 reads
     - Every accepted read, in order
   * - Corrected lines
     - 2 lines (8 beats)
     - Read data waiting for the NoC
   * - Write buffer
     - 16 lines
     - Write data until the controller takes it
   * - Completed writes
     - 4 lines
     - Encoded check bytes of complete writes, waiting to join a gather
   * - Update slots
     - 4 updates
     - Updates awaiting their acknowledgement
   * - Write acknowledgements
     - 16
     - A place for every accepted write, in write order
   * - Touch queue
     - 2
     - Cache prefetch touches

A write line is accepted only while the write buffer, the acknowledgement
places and the completed-write queue each have a place for it and for
every line that the intake holds and the write path has not yet taken. No
beat then waits inside the slice once its line is accepted. While
``mc<c>_wr_ready`` is held low, a slice takes lines until its write buffer
holds 16, or until four lines, those still arriving included, wait in the
completed-write queue for an update slot. Lines that gather three or four
to a half-line fill all 16 entries, and the seventeenth line waits at
``noc<c>_wr_ready``.

The read tracker must hold every read from acceptance until its last beat
has been corrected. With a controller read latency ``L`` and a line every
four cycles, it needs ``(L + 4) / 4`` entries. Its 16 entries cover a
latency of up to 60 cycles. The testbench's controller model answers in 40
cycles, which needs 11 entries, and the other five cover the slice's own
stages and a check-line fetch of about 12 cycles.

A miss takes about 85 cycles from the request to the installed line, through
the home slice and its controller. A stream on one channel crosses a granule
(four lines) every 16 cycles, so the cache prefetch must lead by at least
85 / 16 = 5.3 granules. ``PREFETCH_DISTANCE`` is therefore 6, a lead of 96
cycles.

A cold stream cannot exceed about 0.89 beats a cycle, because the fills of
its check lines take one line of home-channel bandwidth for every eight data
lines (8 / 9 = 0.89).

The crossbar has two message classes in each direction, with separate
buffers and credits. The credit counts are the parameters ``REQ_CREDITS``
(2) and ``HOME_CREDITS`` (2) of the common package (``iecc_pkg``).

.. list-table::
   :header-rows: 1
   :widths: 20 14 22 44

   * - Direction
     - Class
     - Credits
     - Sizing
   * - Slice to bank
     - request
     - ``REQ_CREDITS`` messages a slice for each bank
     - A bank holds 4 x 2 = 8 request messages, each with room for two
       update rows. A credit returns when the bank frees the message's
       slot, for a hit about 8 cycles after the message left the slice, so
       two credits carry two hits every 8 cycles to each bank. A slice that
       streams reads and writes at once sends about four messages (a read,
       an update and two touches) every 16 cycles, spread over the banks.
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
     - ``HOME_CREDITS`` messages a bank for each slice
     - The home agent holds two messages for each bank, eight in all, each
       with a four-row buffer (section Home agent).

The bank chooses replays first, then requests woken by a released lock,
then the flush walk, then the queue in arrival order. Its output alternates
between the response and home classes and never interleaves two messages.

Fill data and acknowledgements never wait behind requests. Controller read
data is either a slice's own read, whose check bytes are already in the
tracker and which waits only for the NoC, or fill data, which the home agent
accepts within the bound given in section Home agent. Because reads issue
in order, no read data can wait for a check line that is behind it on the
same controller port.

Floorplan
---------

The die is 416.88 by 277.56 um (1.50:1, 115,709 um2), with its long edges
north and south. From south to north it holds a port buffer strip, the four
slices in a row above their controller pins (channels 0 to 3 from west to
east), the top band with the crossbar, the configuration unit and the clock
spine, the check cache with banks 0 to 3 from west to east at the east end
of the north band, and a second port buffer strip under the NoC pins.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Region
     - Position (lower left, um)
     - Size (um)
   * - South port buffer strip
     - along the south edge, at 0, 0
     - 416.88 by 3.24
   * - Slices 0 to 3
     - at 1.08, 105.84, 210.60 and 315.36, all at 3.24
     - 100.44 by 125.01 each
   * - Top band
     - at 0, 128.25
     - 416.88 by 52.11
   * - Check cache, banks 0 to 3
     - at 20.952, 180.36
     - 394.848 by 92.34
   * - Region west of the check cache
     - at 0, 180.36
     - 20.952 by 92.34
   * - North port buffer strip
     - at 0, 272.70
     - 416.88 by 4.86

The die height is 3.24 + 125.01 + 52.11 + 92.34 + 4.86 = 277.56 um, and its
width is four slices with 4.32 um between them and 1.08 um at each side,
416.88 um. The check cache's east edge lines up with slice 3's. Plain
channels between the slices are 4.32 um, within the 12 um limit. Macro
placement snaps each partition to the placement grid, so that in routing
run R9 slices 0 and 2 and the check cache stand up to 0.072 um east of the
positions above, and the channel check measures 4.248, 4.392 and 4.248 um.

The region west of the check cache has no rows and holds only the power
grid. The configuration unit stays in the middle of the band, because from
that region it would lie 350 to 420 um from slice 0 or 3, and NoC buffers
stay in the north strip, where each channel's buffers lie under its own
pins. The design review table lists the findings on this outline (O1 to
O4, and P1 and P2 from its second review) with the runs that test them.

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
   * - Band height needed
     - 52.3 um
     - 1,430 / 27.34
   * - Band height as placed
     - 52.11 um
     - 193 rows of 0.27 um

The band as placed uses 75.3% of its M4 and M6 tracks. The remaining quarter
is left for power, the clock spine with its non-default rule, and detours.
M2 is left to the band's own cells and is not counted on. The first global
route of the top with routed partition views overflowed by one or two
tracks on 833 edges of M2, M4 and M6, and the top's routing now keeps a
smaller share of every routing cell in reserve above M2. Every later
routing of the top that reached detailed routing (routing runs R2, R3 and
R6 to R8) ended without a violation. In run R8 global route left a
congestion total of 14, and its most crowded cells, up to 152%, lie at
the check cache's south edge (y = 192.7 um), where the crossbar's wires
climb over the partition on M7, not inside the band. Run R5, which held
the configuration unit in a region of the band, ended global route with
88,196 overflowing gcell edges, and the region was taken out. No run has
measured the use of the band's own tracks.

Outline
~~~~~~~

Utilization is the standard-cell area over the free core, the core (0.54 um
inside the outline) less the macros with their halos of 2 um at the sides
and 1 um above and below. The partitions were sized so that the free core
carries the synthesized cells, with their scan flip-flops, at starting
utilizations of at least 55% in the slices and 52% in the check cache. On a
routed partition the starting utilization is measured on its floorplan,
before buffers, the clock tree and repair are added and without taps. A
lower figure than these means a larger die. Spare cells are not counted.

The outline is derived from the heights that cannot move and from the die
area at RTL freeze (115,339 um2), with the aspect at 3:2 (locked limits
1.45 to 1.55, die area at most 116,000 um2).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Value (um)
     - Derivation
   * - Check cache height
     - 92.34
     - a data way (84 um) above its tag SRAM (6 um), 1.26 um apart, with the
       core margins
   * - Top band height
     - 52.11
     - the crossbar's bisection (section Top band height)
   * - South port strip height
     - 3.24
     - 12 rows, of which 6 are left once the 0.54 um core margin and the
       1 um row cut beside the partitions are taken off
   * - North port strip height
     - 4.86
     - 18 rows, 12 of them usable, for the NoC ports' buffers and their
       repeaters (routing record of the fourth routing, trial T4)
   * - Slice height
     - 125.01
     - 277.56 less the above, 463 rows
   * - Slice width
     - 100.44
     - (416.88 - 3 x 4.32 - 2 x 1.08) / 4
   * - Die
     - 416.88 by 277.56
     - width over height 1.502, area 115,709 um2

Each slice's 366 NoC pins span 48.6 um of its north edge. Their port
buffers alone (BUFx2, 0.27 um wide) need 99 um of row, about 34% of the
292 um that six rows under the pins give, but the repeaters that repair
adds to drive the wires across the check cache can stand only in the
strip or the band. With a north strip of 3.24 um they filled more than the
rows under slice 0's pins, and global route overflowed over 27% of the die
(trial T4). The north strip is therefore 4.86 um, with twice the rows, of
which the port buffers take about 17%. The south strip holds the
controller ports' buffers and the clock spine's row at 1.35 um.

The check cache is four banks of 97.632 um, 1.08 um apart. A bank is its two
data ways (16.72 um each), a 2 um channel beside each and a logic column of
60.19 um, whose 60.19 by 91.26 um carries the bank's cells at 52%. Its
outline is the one at freeze.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Partition
     - Core (um2)
     - Macros with halos (um2)
     - Free core (um2)
   * - Slice
     - 12,314
     - 742
     - 11,572
   * - Check cache
     - 35,935
     - 15,448
     - 20,488

At freeze the slice's cells took 63.8% of its free core of 11,721 um2, that
is 7,478 um2. On the 3:2 outline the same cells take 64.6% of 11,572 um2,
above the 55% start. The check cache keeps its 52.1%.

The macro sizes are taken from the kit's LEFs.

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

RTL freeze
~~~~~~~~~~

The RTL was frozen at revision 55785e9, on which the layouts of routing
runs R4 and R6 and flat run F3 were built, and every later run (routing
runs R7 and R8, flat runs F4 and F5) too. The outline at freeze, in the
table below, was redrawn at 3:2 within the same die area (section Outline).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Die width
     - 397.01 um, the check cache's 394.85 um with 1.08 um at each side
   * - Die height
     - 290.52 um, 6.48 + 133.11 + 52.11 + 92.34 + 6.48
   * - Die area
     - 115,339 um2 (0.115 mm2)
   * - Aspect
     - 1.37:1, long edges north and south

A later RTL change needs a reason from a report, a review or a failing
test, and its commit names that reason. One such change has been made, at
revision 2a5b86b. Its reason is a failing testbench case: with the
controller's write port held, a slice accepted 15 lines of writes, not the
16 of its write buffer (section Queues and credits). The intake kept one
line of room for a line that it might still hold, also when that line had
already entered the write path and was counted in the room that the write
path reports, completed-write queue included. The intake now keeps room
for exactly the lines that it holds (run record Write room). A second
change, at revision 7165aab, has a timing report as its reason: with the
first change, the count of lines inside the intake came after the NoC
write valid, and the slice's setup slack fell to +0.7 ps in the flow on
the path from ``noc_wr_valid`` to ``noc_wr_ready``. Both compares of the
room are now made ahead of the valid, which only selects one, with the same
logic. Both changes are in the slice's intake alone. Routing run R9 and the
later runs are built from them.

A third change, for release 1.1, has a failing testbench case as its
reason. The testbench reads ID and MAP_CTRL after every reset and sends a
read in the first cycle after every reset to a channel that only the hash
gives its line, and on the RTL of release 1.0 every run fails, because
that release leaves reset with the hash off and reads ID
``64'h0000_0001_1ECC_0001`` (run record Hash from reset). The change sets
the reset value of the hash enable to 1 in the configuration unit and the
ID value in the common package, and changes no partition (section Change
history).

Macros and pins
~~~~~~~~~~~~~~~

Every macro has all its signal pins on one long edge (M4), with the clock
pin at one end of it. In each bank the two data ways stand at the bank's
west and east sides, against the north edge, with their pins facing the
logic column between them. They are flipped so that their clock pins face
south. The west way is placed R180 and the east way MX. Each tag SRAM sits
below its data way, turned the same way, with its pins facing the same
column. The two write-buffer SRAMs of a slice stand back to back at the
middle of its south edge, with their pins facing west and east.

Each NoC bus runs north to south on M7 straight above its own slice. One
channel's NoC ports take 366 wires, about 23% of the 1,569 M7 tracks above
a 100.44 um slice, or 32% of those that the top's M7 straps leave. The
buses of slices 1 to 3 cross the check cache. The 142 wires of slice 0's
bus that lie west of x = 20.95 um cross the region west of it instead,
where no repeater can stand either, so their unrepeated span (92.34 um) is
no longer than over the check cache (94.5 um between the rows of the strip
and the band). The slices' NoC, crossbar and configuration pins are on
their north edges (971 pins against 2,092 M5 tracks) and their controller
and scan pins on their south edges. Each bank's crossbar pins are on the
check cache's south edge below the bank.
The top's clock, reset and scan enable pins stand at the southwest corner
on the west edge. The ports of the top's own six scan chains, which run in
the band, stand at the band's height, those of chains 0 to 2 on the west
edge and of 3 to 5 on the east edge (from routing run R8; at the corner,
flat run F4 missed by 8.9 ps at the end of a chain in the middle of the
band).

Spare cells
~~~~~~~~~~~

Every level carries spare cells for a later metal-only change. They stand
in groups, each a tie-low cell with one cell of every spare kind beside it.
A spare that takes over a register's input adds wire from the driver in the
register's cone to the group and from the group to the pin it drives, about
twice the register's distance to the group. The ECO's script counts 3 ps of
setup slack at the slow corner for every micron of such wire and keeps
100 ps (integration notes, section ECOs). The groups are therefore spread so
that every register has a group within 20 um, measured Manhattan from the
register's middle to the group's. A spare then adds at most about 40 um of
wire, or 120 ps, and a change through it fits any path with 220 ps of setup
slack. The ECO of release 1.1 had to reach gates 40 to 73 um away at the
top, which only the slack of the configuration registers allowed.

The groups are placed after global placement on a lattice of cells no
larger than ``SPARE_PITCH`` (20 by 20 um at every level) laid over the
rows. Every lattice cell that holds rows gets one group, on the row span
nearest the cell's middle, so no point of a cell lies more than 20 um from
its group. Where a span is shorter than a group, as in the 2.2 um rows of
the top's channels between slices, the group's cells continue on the lines
above. The top's port strips hold only port buffers and repeaters, so its
lattice covers the channels and the band alone (``SPARE_AREA``). The
settings state the number of groups that the lattice gives
(``SPARE_GROUPS``), and placement stops when the rows give another, so a
floorplan change cannot change the spares unseen.

Every level carries the same eight kinds, all regular-threshold cells. The
cone comparison of an ECO gives each change as one gate (a NAND2, NOR2,
AND2 or OR2, the last two on an AO21). The inverter, OA21 and buffer
complete a small gate, a select or a split net, ``XOR2x1`` serves a changed
compare, and ``SDFHx1`` is the design's own scan flip-flop for a new
register bit.

.. list-table::
   :header-rows: 1
   :widths: 16 26 10 12 12 24

   * - Level
     - Lattice, columns by stripes of um
     - Groups
     - Spare cells
     - Tie cells
     - Area with ties (um2), share of cell area
   * - Slice
     - 5 by 7 of 19.87 by 17.70
     - 34
     - 272
     - 34
     - 36.2, 0.40%
   * - Check cache
     - 18 by 5 of 19.79 by 18.25
     - 90
     - 720
     - 90
     - 95.8, 0.78%
   * - Top
     - 21 by 9 of 19.80 by 19.68, channels and band
     - 81
     - 648
     - 81
     - 86.2, 1.34%

The kinds are ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``BUFx2``, ``AO21x1``,
``OA21x2``, ``XOR2x1`` and ``SDFHx1``, and a group with its tie cell takes
1.06 um2. The shares are of the cell areas of release 1.1 in the record of
main figures (8,998, 12,264 and 6,419 um2). The spares are counted apart
from the cell area that the release holds to its predecessor.

You can measure the reach of a placed or final layout with
``scripts/spare_reach.py``, which gives the largest and the 95th-percentile
distance from a register to the nearest group, and with ``--config`` the
same for the groups that a level's settings would place on the layout's
rows. The figures below were taken on release 1.1. The settings' figures
come from the spare cell script of this release, run on release 1.1's
global placement of each level with its old spares taken out, before
detailed placement.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 14 16 20

   * - Level
     - Groups in 1.1
     - 1.1, largest and 95% (um)
     - Groups now
     - Now, largest and 95% (um)
     - Registers
   * - Slice
     - 6
     - 45.4 and 37.3
     - 34
     - 18.8 and 15.7
     - 13,297
   * - Check cache
     - 8
     - 52.0 and 43.3
     - 90
     - 18.9 and 15.3
     - 18,695
   * - Top
     - 4
     - 93.8 and 64.7
     - 81
     - 19.4 and 16.6
     - 5,337

The final layouts of release 1.1 give the figures of its placed ones within
0.6 um. No layout of this release has been placed yet, and the table must
be measured again on its placed levels.

Every input of a spare, the flip-flop's clock and scan pins included, is
tied to its group's tie cell, and every output is left open. The spare
flip-flops are therefore on no scan chain and no clock tree. Sign-off
takes a register whose clock pin is constant as tied, and needs no entry
for it. The gates, the tie cells and their nets are dont_touch, so that
repair and buffer removal leave them. The flip-flops are not, because a
dont_touch flip-flop stops the clock tree step, and with a constant clock
they have no path for repair to change.

Spares are named ``spare_GROUP_KIND`` (the tie cell ``spare_GROUP_tie``),
are created after global placement, once the chains are stitched, and are
counted apart from the design. The utilization, cell count and SLVT share
figures leave them out and report them separately, and the scan checks
leave them off the chains. The placement and final steps fail when a
layout holds other spares than its settings ask for (``SPARE_CELLS``,
``SPARE_GROUPS`` and ``SPARE_TIE``).

Placed and routed results
~~~~~~~~~~~~~~~~~~~~~~~~~

Slack is at the slow corner with 5% derates and the 30 ps setup
uncertainty, and hold at the fast corner. Every figure is an estimate,
because the SRAMs have only a typical timing view.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Placement, setup WNS
     - Whole sign-off, setup WNS
     - Whole sign-off, hold WNS
   * - Slice (routing run R9)
     - +51.0 ps
     - +19.0 ps
     - +17.8 ps
   * - Check cache (routing run R9)
     - +50.8 ps
     - +34.3 ps
     - +10.6 ps
   * - Top, partitions as routed views (routing run R10)
     - +54.3 ps
     - +21.0 ps
     - +17.0 ps
   * - Slice, release 1.2 (routing run R11)
     - +21.3 ps
     - +17.8 ps
     - +15.5 ps
   * - Check cache, release 1.2 (routing run R11)
     - +53.8 ps
     - +46.5 ps
     - +11.8 ps
   * - Top, release 1.2 (routing run R11)
     - +53.4 ps
     - +28.9 ps
     - +17.6 ps

Every level finished detailed routing with no violation, and sign-off's
DRC found none. The whole sign-off at the release bars (release 1.0,
revision c2ce364) gave SIGNOFF PASS at the slice, the check cache and the
top; the partitions' layouts of R10 are those of R9. The runs that led
here, with their failures, are recorded with the runs (routing runs R1 to
R10, flat runs F1 to F8). Routing runs R7 and R8 on the earlier outline had
given +1.5 and +13.6 ps at the slice, +35.2 and +4.4 ps at the check cache
and +4.7 and +15.1 ps at the top.

Clocking
--------

The clock enters at the southwest corner, beside the DDR PLL. One unbranched
spine of BUFx24 LVT repeaters, with a non-default rule of twice the width
and spacing, runs from the entry east along the south port strip on M6
(about 207 um) and north on M7 up the channel between slices 1 and 2 (about
153 um) to a tap in the middle of the top band. A balanced tree in the band
feeds one clock pin on each partition and the band's own registers. Each
slice's clock pin is at the middle of its north edge. The check cache's pin
is on its south edge in bank 1's logic column, so that it does not fall
between two macros.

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
The partitions' trees are built of BUFx12f and BUFx16f LVT buffers, and
every SRAM clock pin has its own buffer (from release 1.2, behind its own
clock gate; section SRAM clock gates). In the first
routed run the slice's insertion was 219 to 243 ps (mean 225) and the check
cache's 262 to 300 ps (mean 270), and in routing run R7 205.0 to 230.5 ps
(mean 216.5) and 266.0 to 321.8 ps (mean 277.5), inside their budgets
(clock tree reports at the slow corner). In the first top run the spine,
then of RVT buffers, took 254 ps, and five LVT BUFx24 repeaters brought it
to 203 ps in the same run. In routing run R8 the top's own 5,337 registers
are reached at 479.1 to 493.7 ps (mean 484.7) in the clock tree report.
Flat run F5 measured the whole tree with derates: 487.6 to 533.6 ps of
insertion, 513.9 to 533.6 ps at the top's own registers (section Flat
timing).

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

The nominal spread of 60 ps is therefore a firm target for the tree. Flat
run F5 measured a spread of 46.0 ps in the late arrivals and 91.6 ps of
skew with derates.

On the 3:2 outline (routing run R9) the top's own registers are reached at
505.1 to 523.0 ps (mean 518.3), 33 ps later than in R8, and the tree builder
left the partitions' registers ahead of them. The top's clock tree step
therefore puts a BUFx4 on each slice's clock pin once the tree is built,
about 38 ps, which the NoC inputs into the slices need at the top's
sign-off. The check cache's registers still lay about 45 ps ahead of the
rest, and slice 3's about 10 ps behind: flat timing of R9 measured 595.3 ps
of insertion and 130.6 ps of skew, over both limits. Two trials that
delayed the check cache's clock pin in the clock tree step broke the top's
routed timing (record of the fourth routing).

Routing run R10 makes both moves as an ECO on the routed top, where nothing
else moves: a BUFx4 on the check cache's clock pin, and slice 3's delay
buffer resized to BUFx4f (settings ``ECO_CLOCK_DELAYS`` and
``ECO_CLOCK_SIZES`` of the top). Flat run F8 measures 545.1 to 586.1 ps of
insertion (late arrival) and 92.8 ps of skew with derates, within both
limits (record of the fifth routing). Those cells were named by hand in
the settings of release 1.1. From release 1.2 a script chooses them in
every build (section Clock balance at the partition pins). Hold on paths between partitions falls to the top, which repairs it
in the band and the channels.

SRAM clock gates
~~~~~~~~~~~~~~~~

From release 1.2 every SRAM is clocked only on the cycles that access it.
Each SRAM wrapper holds a clock gate (``ICGx1`` through the clock-gate
wrapper, test enable on ``scan_en``) between the tree and the SRAM's clock
pin. A tag or data-way SRAM's gate is enabled by the same signal as its
``ce_in``. A write-buffer register file has one gate on its write clock,
enabled by its write enable, and one on its read clock, enabled by its read
enable. The check cache thus holds 16 such gates and each slice 4. The
enable pins of the SRAMs stay connected, so an SRAM sees the same enable
whether its clock is gated or not.

The gate latches its enable while its clock is low and passes the next
rising edge only when the enable was high. The first access after a reset
therefore needs no extra cycle, and the tag initialization after a reset
clocks the tags on each of its 64 cycles. In scan shift ``scan_en`` opens
every gate, so the SRAMs are clocked as before. A gated SRAM keeps its
contents, so a tag whose stored bits were corrupted while its bank was
idle is read and checked at the next lookup as before.

An ``ICGx1`` cannot drive an SRAM's clock pin: into its 25 fF it takes
about 170 ps with a transition of 400 ps at the slow corner (design review,
G1). The clock tree step therefore holds back the clock pins of the gates
while the tree is built, places each gate beside the nearest leaf driver
of the register tree and feeds it from that driver's input (in the slice
one level higher, as before), and puts a clock buffer of the leaf driver's
kind beside the SRAM's clock pin, driven by the gate. Where the SRAM's pin
would then arrive more than 5 ps after the registers' mean at the slow
corner, the gate is fed one level higher, as long as that brings the pin
nearer the mean. The step stops with an error when an SRAM clock pin is
driven by anything other than its own gate (G3).

Each enable is captured at its gate's clock pin, which is the gate's and
the buffer's delay ahead of the SRAM's clock pin, so an enable has less
time than its ``ce_in`` had. In the check cache's sign-off of release 1.1
the longest data-way ``ce_in`` path was a fill, stream or update row
selected through the lock table (+64.2 ps), the hit way's enable from the
tag compare had +236.7 ps, and the longest tag ``ce_in`` +92.1 ps (G2).
The enables stay exactly those of the SRAMs, and the flow repairs their
paths at the slow corner like any other.

The addresses of the data ways, the tags and the register files hold their
value on cycles without an access. Each bank keeps the last address sent to
its data ways and to its tags in a register and drives it on the other
cycles, and the write buffer does the same for its read and write
addresses. The data ways take a new address only on a cycle on which
either way can be accessed (a lookup, or a row access of an update, fill,
writeback or answer), because the hit way's enable comes too late to
select the address. The write data are not held by registers, because a
register per bit would cost about 200 flip-flops a bank for at most
0.6 mW (G6). Between writes the data ways' write data stay on the source
of the last write, the tags' write data are zero, and the register files'
come from the write path's beat register, which changes only when a beat
is taken. The sign-off's power analysis charges no energy to an SRAM's
address and data pins (record of the power of release 1.1).

Clock balance at the partition pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.2 the delay cells on the partitions' clock pins are chosen
by script in every build of the top, and the settings name no cell, only
the limits, a margin of 10 ps and the aim. The script runs once the top's
tree is built and again in the ECO stage on the routed wires, at the slow
corner with the constraints' derates. It reads the early and late arrival
at each partition's clock pin and at the top's own registers, and from the
partition's slow view the two clock tree arcs of its clock pin, at the
pin's slew. The view's minimum arc is the earliest early arrival at a
flip-flop or SRAM, and its maximum arc the latest late one, both at
nominal delay. The script derates them by 5% and adds them to the pin's
arrival.

Three bounds, each kept with the margin, give the range of delay that a
pin may take. The partition's latest late arrival must stay within the
insertion limit of 595 ps and within the skew limit of the top's earliest
early arrival, and its earliest early arrival within the skew limit of the
top's latest late arrival. Skew is counted as in section Clocking, less the
derate pessimism on the spine that every sink shares. The script aims at
four fifths of the range from its early end, because a slice clocked late
gives its NoC inputs, the block's worst setup paths, the time that they
need. It times every buffer that the dont-use list allows on the pin at
the pin's load and slew, and inserts the one nearest the aim whose
registers stay within the insertion limit, or none, or two in series where
one is not enough. It stops with an error when the range is empty or the
predicted clock misses a limit. The clock cells from the spine to each
partition pin are then held, because the timing repair that follows
resizes clock buffers. In the ECO stage the script measures again on the
extracted wires, and where a partition's figures come within the margin
of a limit it resizes the cell at the pin or adds one. Only that cell
moves, and only its nets are routed again.

Port budgets
------------

Port delays count from the mean clock arrival at the port registers, as the
sign-off convention states, so insertion delay is not charged to the
budgets. A partition's port delay is the top's budget at the far end, plus
the top's wire and buffer time to the partition pin, plus 30 ps for the
spread between the mean clock arrivals of the two levels (half the 60 ps
nominal spread). What the period leaves of that delay is left inside the
partition, which also takes its 30 ps setup uncertainty from it.

The top's budget is the requirements' 500 ps at the NoC pins and 400 ps at
the controller pins. Where the far end is a top register, the budget on an
input is that register's clock-to-output (about 60 ps at the slow corner)
and the share of the period kept for its own logic, 290 ps beside the
partition and 350 ps at the configuration unit. On an output it is the
top's wire, input logic and setup behind the pin, 620 ps at a crossbar
stage and 450 ps at the configuration unit. The two sides of every
register-to-register crossing add up to the period, for example 350 + 650
ps on the crossbar.

The wire shares come from the floorplan, at about 0.5 ps a micrometre for a
repeated M6 or M7 wire at the slow corner. The NoC wires cross the check
cache, where the top can place no repeater. In routing run R2 the inputs
reached a slice 150 ps after the top's pin, and in run R3 the top's
repeaters took 220 ps from a slice's output pin to the top's pin, so the
NoC ports get 150 ps of wire both ways. On the 3:2 outline the NoC pins
are 149.3 um from a slice's north edge (north strip, check cache and band,
4.86 + 92.34 + 52.11 um), the controller pins 3.24 um from its south edge,
and the farthest configuration pin, on slice 3, 206 um along the band from
its middle and 26 um below it, 232 um of wire in all. These lengths differ
from those of the earlier outline (150.9, 6.5 and 222 um) by at most 10 um,
about 5 ps, so the budgets below stand. The 120 ps of wire given to the
configuration ports covers 240 um. The crossbar stages sit in the band
beside the partition that they serve. Every port has a minimum delay of 0
and a BUFx4_ASAP7_75t_R driver. Outputs carry a 5 fF load, except where the
top's wire from the pin is long. A slice's NoC outputs carry 25 fF, because
their wires cross the check cache to the north pins without a repeater
(routing run R1 measured 21 fF on ``noc2_rsp_data[124]``). The outputs to
the configuration unit of both partitions carry 15 fF, for up to 100 um of
wire ahead of the top's first buffer in the band.

.. list-table:: Slice ports in functional mode
   :header-rows: 1
   :widths: 32 20 12 12 12 12

   * - Port group
     - Far end
     - Top budget (ps)
     - Wire and spread (ps)
     - Delay (ps)
     - Left inside (ps)
   * - ``noc_*``, inputs and outputs
     - top north pins, 150 um of M7 over the check cache
     - 500
     - 150 + 30
     - 680
     - 320
   * - ``mc_*``, inputs and outputs
     - top south pins
     - 400
     - 30 + 30
     - 460
     - 540
   * - ``xbar_in_*``, ``xbar_out_ready``
     - crossbar stage register beside the slice
     - 290
     - 30 + 30
     - input 350
     - 650
   * - ``xbar_out_*`` outputs
     - crossbar source stage beside the slice
     - 620
     - 0 + 30
     - output 650
     - 350
   * - ``cfg_req_ready``, ``cfg_rsp_*``, ``map_*``, ``slice_id``
     - configuration unit register
     - 350
     - 120 + 30
     - input 500
     - 500
   * - ``cfg_req_*`` outputs, ``idle``, ``err_*``
     - configuration unit register
     - 450
     - 120 + 30
     - output 600
     - 400
   * - ``rst_n``
     - last reset stage beside the slice
     - 290
     - 30 + 30
     - input 350
     - 650
   * - ``scan_in``, ``scan_out``
     - top scan ports straight across
     - 500
     - none
     - 500
     - 500
   * - ``scan_en``, held low
     - top scan port
     - 500
     - none
     - input 500
     - 500

.. list-table:: Check-cache ports in functional mode
   :header-rows: 1
   :widths: 32 20 12 12 12 12

   * - Port group
     - Far end
     - Top budget (ps)
     - Wire and spread (ps)
     - Delay (ps)
     - Left inside (ps)
   * - ``bank*_in_*``, ``bank*_out_ready``
     - crossbar stage register below the bank
     - 290
     - 30 + 30
     - input 350
     - 650
   * - ``bank*_out_*`` outputs
     - crossbar source stage below the bank
     - 620
     - 0 + 30
     - output 650
     - 350
   * - ``flush_req``
     - configuration unit register
     - 350
     - 120 + 30
     - input 500
     - 500
   * - ``flush_done``, ``idle``, ``err_*``
     - configuration unit register
     - 450
     - 120 + 30
     - output 600
     - 400
   * - ``rst_n``
     - last reset stage beside the check cache
     - 290
     - 30 + 30
     - input 350
     - 650
   * - ``scan_in``, ``scan_out``
     - top scan ports straight across
     - 500
     - none
     - 500
     - 500
   * - ``scan_en``, held low
     - top scan port
     - 500
     - none
     - input 500
     - 500

In scan shift every port of both partitions has 5,000 ps at the top pins,
170 ps of wire and buffers and the 30 ps spread, a delay of 5,200 ps in and
out, and 4,800 ps left inside. The same figures stand in the partitions'
sign-off configurations.

The NoC and controller groups are the only ones whose top budget is fixed
by the requirements, and they leave the least inside. The map inputs are
registered at the slice boundary and the NoC inputs are registered before
any arithmetic, because placement run P1 failed on a 28-bit add and a
30-bit compare straight behind those ports.

The crossbar's longest path lies inside the top, from slice 0's source
stage to bank 3's destination stage: about 350 um (about 175 ps), the 4:1
arbiter and the register, well within the cycle.


Minimum budgets
~~~~~~~~~~~~~~~

Up to release 1.1 every partition port had a minimum delay of 0, so each
partition repaired hold at its inputs as if the data could change right at
its clock reference. From release 1.2 the minimum input and output delays
of each partition port group are derived from the top: the earliest arrival
at that pin at the fast corner through the top's wiring and registers,
counted from the same clock reference as the maximum budgets, less a
margin. The top's own port budgets keep their minimum of 0. The derived
figures, the margin and the run they come from stand in the document Flat
timing, beside the flat hold slack of each port group.

Flat timing
~~~~~~~~~~~

The budgets are checked by timing both levels flat, with the extracted
parasitics of every level and the top's constraints. The document Flat
timing gives the method and its pass rules, and its section Port budgets
against flat slack compares every port group
of both partitions with its flat slack. Flat run F5, on the routed
partitions of routing run R7 and the routed top of run R8, closed every
path, counting the paths at the top's pins from the mean clock arrival
over all registers. Flat timing now counts them from the top's own
registers, as the top's sign-off does. Flat run F8, on the layouts of
routing run R10, closes every path and meets the clock limits (document
Flat timing, section Results of run F8).

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Check
     - Run F8
     - Limit
   * - Setup, slow corner, functional mode
     - +16.8 ps
     - 0
   * - Setup, slow corner, shift mode
     - +172.3 ps
     - 0
   * - Hold, fast corner
     - +10.9 ps (functional and shift)
     - 0
   * - Hold, slow corner
     - +38.0 ps
     - 0
   * - Clock insertion at every flip-flop and SRAM (late arrival)
     - 545.1 to 586.1 ps
     - 595 ps
   * - Clock skew with derates
     - 92.8 ps
     - 100 ps

The skew is counted as in section Clocking. The late arrivals alone spread
by 41.0 ps, and early against late adds the rest.

Flat run F9, on the layouts of release 1.2 (routing run R11), closes every
path with +15.8 ps of setup (slow corner, functional mode, a NoC input of
slice 0) and +12.3 ps of hold (fast corner), and measures 501.5 to
550.6 ps of insertion and 90.3 ps of skew with derates.

Power
-----

Partitions route M1 to M6 and build their grids on M1 to M6, with pins on
their M6 straps. The top routes signals up to M7 and carries power on M8 and
M9, joined to the partitions through M7.

From routing run R7 on, each partition lays its M6 pin pairs (0.288 um) every
2.7 um over M5 straps every 2.7 um, and SRAM straps on M5 every 1.08 um. The
top lays 0.288 um M7 straps every 2.7 um, which take 26% of M7, and 1.6 um M8
and M9 straps every 5.4 um. Below M7 the top's own cells are fed through M5
straps and M6 pairs every 5.4 um in the band, the channels and the region
west of the check cache. Each port strip has one M6 pair of its own, laid
one row in from its outer edge, because the band's pattern reaches neither
strip whole. The sign-off's drop analysis takes a partition's power in
along a line of nodes at its middle, so the top's grid must carry a
partition's whole current to a few crossings there: with sparser grids the
top dropped 8.66% (runs R6 and T2 in the record of the third routing).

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

The whole sign-off of routing runs R7 and R8 measured 0.453% on VDD in the
slice, 0.545% in the check cache and 1.144% at the top, 1.689% summed for
a cell in the check cache (record of the second whole sign-off).

The macros are taken at 8 mW for each 256x128, 5 mW for each 64x64 and 2 mW
for each 64x28: 80 mW in the check cache, 10 mW in each slice, 120 mW in
all.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

The whole sign-off computes power on the workload run of the top-level
testbench, at the typical corner, over the whole run (5.79 us). At release
1.1 the block took 263.0 mW: the check cache 134.9 mW, each slice 29.9 mW
and the top's own logic 8.5 mW. Of the check cache's figure 125.2 mW are
its 16 SRAMs, and of a slice's 21.0 mW its two register files. The figures
per macro above (120 mW in all) are added by the sign-off to every
instance and do not depend on activity. The rest of an SRAM's power comes
from its timing view, which charges the energy of its clock pin on every
edge, with or without ``ce_in`` (2.7 mW for each tag or data-way SRAM and
5.4 mW for each register file at 1 GHz). The tags are enabled on about 20%
of the run's cycles, the data ways on 9 to 15% and the register files on
23%.

Release 1.2 recovers that clock-pin power by the SRAM clock gates (section
SRAM clock gates). The power goal is 197 mW for the block on the same run,
25% below release 1.1. The figure recovered is what these SRAM views give.
A memory whose own internal power falls when it is disabled would recover
less. The whole sign-off of release 1.2 (run C4) measured the slice at
20.6 mW and the check cache at 96.7 mW, and the block at 187.1 mW
(record of release 1.2); the release run (C5) gave the same figures.

Test
----

Every flip-flop except the 24 of the reset synchronizers is scanned, and
clock gates (``ICGx1`` or larger, with the test enable on ``scan_en``) sit
behind a wrapper. Chains hold at most about 1,000 flip-flops. Each slice
has 14 chains, the check cache 20 and the top 6 of its own, and the top
connects the partitions' chains to its own scan ports, 82 in each
direction. The scan shift simulation of routing run R2 traced at most 950
flip-flops a chain in the slice, 935 in the check cache and 840 in the
top's own logic, 76,923 in all. On the routed netlists of routing runs R7
and R8 the 82 chains hold all 77,196 scan flip-flops, the longest 950, and
every chain shifts clean (record of the second whole sign-off).
The scan-shift mode runs at 100 MHz with ``scan_en`` held at 1.

Reset
-----

The block has one reset, ``rst_n``, active low and asynchronous at the pin.
The top gives each of its six destinations (the four slices, the check
cache and its own logic) a chain of four flip-flops of its own. The pin
clears every chain at once. Its wire to the six chains is bounded to
1,000 ps, one period, and each chain's first stage settles on its own, so a
chain releases on the fourth or fifth rising edge after ``rst_n`` rises and
units can leave reset one cycle apart. A ready output rises one cycle after
its own unit leaves reset at the earliest.
Inside the partitions the reset is synchronous, because ASAP7 has no scan
flip-flop with an asynchronous reset. You must hold ``rst_n`` low for at
least 4 rising edges with the clock running, and 8 are recommended.

The block has one clock domain, so a reset always resets all of it. A reset
does the following:

* Every ready and valid output of the block goes low and stays low until the
  reset ends, so no port accepts a transfer while the logic behind it is in
  reset.
* Every queue, the write buffer, the read tracker, the check-line buffers,
  the lock tables and every credit counter are emptied. Reads and writes in
  flight are dropped without a response.
* The configuration registers return to their reset values, the channel
  hash enabled, and the error counters and records are cleared.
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
traffic and wait for the acknowledgement of every write, then write the
flush register and wait for its acknowledgement. A write still
unacknowledged when the flush register is written is not covered. After
any other reset you must rewrite protected memory before it is used. Write
every word of a line (mask all ones), because a word that is not written
keeps its stale check byte.

Protocol models
---------------

The check-line protocol is model-checked with two Murphi models, which
``make model`` runs outside CI. Both abstract the data to one marked write
at a time, so that any two writes that a fault could confuse differ, and
both treat a message that a state does not expect as an error. They
check ownership of the half-lines, the check bytes that every read and
every bank line holds, the order of answers, and freedom from deadlock (the
property that traffic drains).

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Model
     - Covers
     - Leaves out
   * - Message model
     - Slice 0 with a read tracker of 2, a write buffer of 2 lines and one
       check-line buffer, in-order issue, the write-after-read hold, the
       merge of updates into buffers and fetches, and the invalidation
       after a failed update. Slice 1 as a source of one read or update at
       a time, and of touches, for its own half. One bank with one way,
       three lock entries, parking and dirty victims, over two check lines.
       Slice 0 as the home channel, with its controller port as an
       in-order queue of two that carries its data reads and the fills, and
       fills that fail. Two request credits for slice 0, one for slice 1 and
       one home credit.
     - The bank's cycle timing (an access is one step), a second way or
       set, tag errors, the distance of the cache prefetch, gathers of more
       than one line, configuration, map writes, flushes and reset.
   * - Pipeline model
     - One bank cycle by cycle: lookup and grant, tag compare and resolve,
       the lock table with four entries, parking, way reservation, the
       victim choice, dirty victims and their writebacks, failed fills, and
       tag initialization from random contents. One set of two ways and
       three lines, two slices with one request credit and one request
       outstanding each, and one home credit.
     - Tag errors, the row-by-row timing of the data ways, the output
       queue and the crossbar, a second set, the flush walk, and more than
       one credit.

Both models are run by ``make model`` with the sizes in their files. In
the run of 2026-12-22 recorded with release 1.1 (rumur 2025.02.02, four
threads) the pipeline model at the size above explored 8,287,354 states in
137 s, and the message model, with slice 0 writing one line, slice 1 using
only the other line and a write buffer of one line, 5,354,659 states in
89 s, both without an error. A larger
message model (two lines written by slice 0, both also used by slice 1,
and a write buffer of two lines) has not been run to completion within
five minutes, so that size is not checked.

F1. The oldest read can be left without a check-line buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The message model found a deadlock through the property that traffic
drains, with a tracker of 2, ``LINE_BUFFERS`` = 1 and a controller port of
two. Slice 0 accepts read R1 of its half of check line C1, then read R2 of
its half of C0. The only buffer fetches C0 and becomes valid. R1 needs C1,
but the buffer may not be replaced while R2 waits on it, under the rule
then stated that a buffer is free once its last read has issued, and R2 may
not issue before R1. Nothing else can move. The same deadlock forms
with ``LINE_BUFFERS`` = 2 and three reads to three half-lines, the two
younger ones holding both buffers.

The rule decided is that a buffer is held only for the read that can issue
next. The fetch for the oldest read without check bytes may replace any
loaded buffer, even one that younger reads need, and those reads fetch
again when they reach the head. A buffer with a fetch in flight is never
replaced. The test sends three reads to three half-lines with
``LINE_BUFFERS`` = 2, the two younger half-lines prefetched before the
oldest one's.

F2. The tag compare used tags read before a fill was installed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline model's first run, which had only the stalls that the
architecture states, broke the invariant that no acknowledged update is lost. An update
of line 0 misses, reserves way 0 and requests its fill. A read of line 1 of
the same set waits in the request queue. In cycle t the fill of line 0 is
installed in way 0 (valid, half 0 dirty) and line 0's lock entry is
released, and in the same cycle the read of line 1 is granted and its tag
read returns the entries as they were before the install. In cycle t+1 the
compare sees two invalid ways. Way 0 is no longer reserved and line 0
holds no lock, so way 0 is taken as free, and line 0 is dropped without a
writeback. The same hazard exists for the dirty bit that an update hit
writes in its complete stage, and for a stalled compare that repeats its
tag read.

The rule decided is that the tag compare must see every tag write made up
to the end of its tag read cycle. In a cycle with a tag write the lookup
grants nothing, and a stalled compare does not repeat its read. The victim
is invalidated in the resolve stage, one cycle after the compare, and
until then its reservation keeps the way out of hit and victim choice. The
tests install a fill in the same cycle as the lookup of another line of its
set, and follow an update hit in the next cycle with a miss of a third line
of that set.

Sizing
------

Cells are counted by synthesis at the slow corner with RVT and LVT cells,
registers kept and before scan insertion. The ceiling of each level is
twice its estimate, and the sign-off size check allows 1.5 times the
ceiling (57,000 cells for a slice, 63,000 for the check cache and 33,000
for the top).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Level
     - Estimate
     - Ceiling
     - First synthesis (run P1)
     - Placement run P2
     - Frozen RTL (routing run R7)
     - Registers, frozen RTL
   * - Slice
     - 19,000
     - 38,000
     - 47,473
     - 33,968
     - 37,620
     - 13,297
   * - Check cache
     - 21,000
     - 42,000
     - 72,070
     - 55,611
     - 55,611
     - 18,695
   * - Top, own logic
     - 11,000
     - 22,000
     - 14,935
     - 15,289
     - 14,962
     - 5,337
   * - Block, four slices
     - 108,000
     - none
     - 276,897
     - 206,772
     - 221,053
     - none

The partitions are off their estimates. In the synthesis of the frozen RTL
(routing run R7, the same RTL in run R8) the slice is 2.0 times its
estimate and 380 cells below its ceiling, and the check cache is 2.6 times
its estimate and beyond its ceiling. The slice reached this size with its
eight home-agent slots, and the first routed run used it at 37,535 cells.
Two things that the estimates left out account for most of the difference.

* The queues are register-heavy. In the slice the home agent's slots hold
  4,096 flip-flops of rows with ``HOME_CREDITS`` = 2, the read tracker
  1,024 of check bytes, and the corrected-line buffer another 1,024. In
  the check cache every bank holds its eight request messages with their
  two update rows, 2,048 flip-flops a bank with ``REQ_CREDITS`` = 2. A
  trial synthesis with ``REQ_CREDITS`` = 1 gave 42,174 cells against
  55,034 with 2 on the same RTL, and ``REQ_CREDITS`` stays at 2 until the
  workload run shows that 1 holds the rates. In the top most of the registers are the crossbar's 160-bit
  stages.
* Synthesis maps the registers to ``DFFHQNx1``, whose only output is
  inverted, so a register that must keep its polarity needs an inverter. The
  slice's synthesis in routing run R7 holds 13,290 such flip-flops and
  5,573 ``INVx1`` inverters.

Nothing was added to reach a size and no function was cut to meet one.

``LINE_BUFFERS`` may be set from 1 to 3 to bring a slice nearest 19,000
cells, provided that the workload figures still hold. A check-line buffer
holds 32 check bytes, its half-line address and state (about 290
flip-flops), a 256-bit masked merge, its share of the read select and two
address compares, about 900 cells by estimate. Every setting leaves the
slice far above 19,000 cells, and 1 would come nearest. With one buffer
there is no prefetched buffer, and each new granule waits for its fetch. A
trial run of the slice alone against an ideal bank model gave 0.874 read
beats a cycle with check lines resident and 0.73 and 0.83 for cold reads
and writes, which misses the bounds of 0.95 and 0.80, while 2 and 3 pass.
``LINE_BUFFERS`` is therefore 2, the smallest setting that holds the
rates.

Performance targets
-------------------

The workload run of the top-level testbench uses a controller model with a
read latency of 40 cycles. It prints four figures, each the smallest rate
over the four slices in its streaming window, and the check-cache round
trip.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Figure
     - Traffic
     - Bound
   * - ``read_beats_per_cycle``, ``write_beats_per_cycle``
     - sequential reads and writes at once on every slice, check lines
       resident
     - at least 0.95
   * - ``cold_read_beats_per_cycle``, ``cold_write_beats_per_cycle``
     - streams whose check lines are not resident, with the check cache
       full of dirty lines, one direction at a time on every slice, write
       streams and then read streams (cold reads and writes at once are not
       bounded)
     - at least 0.80
   * - ``hit_latency_cycles``
     - one read on a quiet block, timed as in section Slice stages
     - at most 12

The bench run at the commit that fixed the cold streams measured 0.995 and
1.000 for resident reads and writes, 0.882 and 0.873 for cold reads and
writes, and a hit round trip of 10 cycles. The bench of the second whole
sign-off, on the frozen RTL, read the same five figures. The release runs of
releases 1.3 and 1.4 (runs C7 and C9) read 0.995 and 0.997, 0.887 and 0.880, and 10 cycles,
after the repair of the cache prefetch. The cold figures
depend on the second home credit and on freeing the slots of missing
touches and reads: with one home credit the cold reads stayed near 0.70,
and ``PREFETCH_DISTANCE`` of 7 and 8 gave 0.837 and 0.857 for reads.

Change history
--------------

The ID register tells release 1.0 from the later ones. Releases 1.2 to
1.4 keep the ID of release 1.1, because nothing in their registers
changes. A document cannot hold the hash of its own commit, so the
revisions of releases 1.1 to 1.4 are given in the README's status and in
the records of the releases.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Release
     - Revision
     - Change
   * - 1.0
     - c2ce364
     - First release. ID reads ``64'h0000_0001_1ECC_0001``, and MAP_CTRL
       resets to 0, with the channel hash off.
   * - 1.1
     - given in the README's status and in the record of release 1.1
     - MAP_CTRL bit 0, the channel hash enable, resets to 1. The block
       leaves reset with the hashed channel map, and the SoC needs no map
       write, with its NoC traffic held, before it first uses protected
       DRAM. ID reads ``64'h0000_0001_1ECC_0002``. The partitions keep the
       layouts of release 1.0, and the change to the top is made as a
       metal-only ECO.
   * - 1.2
     - given in the README's status and in the record of release 1.2
     - Power revision at the same footprint. Every SRAM is clocked only on
       the cycles that access it, and its address and write-data inputs
       hold their value between accesses. The partitions' minimum port
       budgets are derived from the top, and the top's clock cells at the
       partition pins are chosen by script. Nothing changes at the ports
       or in the registers, and ID still reads
       ``64'h0000_0001_1ECC_0002``. Every level has a new layout within
       the same outline and pins of the top.
   * - 1.3
     - given in the README's status and in the record of release 1.3
     - Function repairs. An access held for a replay after a hit keeps its
       line locked in its way. A write is acknowledged, and WB_ACK sent,
       once the controller has accepted the line's fourth beat. Fill data
       and data reads have registers of their own at ``mc_rsp``. A
       configuration read waits for every older configuration write's
       answer. A touch held back by the crossbar port is sent late, not
       dropped. Nothing changes at the ports or in the registers, and
       every level has a new layout within the same outline and pins of
       the top.
   * - 1.4
     - given in the README's status and in the record of release 1.4
     - Function repair. Every request of channel 0 accepted after a
       configuration write waits until the configuration unit has taken
       that write, so a write that clears the error count or record no
       longer erases the events of later requests. Nothing changes at the
       ports or in the registers, and every level has a new layout within
       the same outline and pins of the top.
