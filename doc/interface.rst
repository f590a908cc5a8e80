Interface of the check directory
================================

The check directory has four NoC ports above and four controller ports
below, one of each for every channel. Each port consists of separate
channels for reads, writes, read data and write acknowledgements, so that a
slice can move a line every four cycles in each direction while reads and
writes are mixed. Inside, the slices and the check cache talk over a 4x4
crossbar of 160-bit flits, and configuration packets on channel 0 reach the
registers.

Every channel is a valid/ready channel on ``clk``. A transfer takes place on
a rising edge at which ``valid`` and ``ready`` are both high. Once ``valid``
is high, the sender keeps it high and the payload stable until the transfer.
The block requires this of the NoC and the controllers and keeps to it on
its own outputs. The block's ``ready`` outputs never depend on a ``valid``
input in the same cycle.

Top ports
---------

The ports of ``iecc_top`` are listed for one channel ``c`` (0 to 3). The
header declares ``clk``, ``rst_n`` and the scan ports first, then the NoC
groups of channels 0 to 3, then the controller groups of channels 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 32 8 10 50

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Clock, 1.0 GHz (100 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - Scan enable, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 82 each
     - Scan chains: bits 5 to 0 the top's own, bits ``6+14s`` to
       ``19+14s`` slice ``s``, bits 81 to 62 the check cache
   * - ``noc<c>_rd_valid``, ``noc<c>_rd_ready``
     - in, out
     - 1, 1
     - Read command handshake
   * - ``noc<c>_rd_addr``
     - in
     - [35:6]
     - Line address ``A[35:6]``
   * - ``noc<c>_rd_id``
     - in
     - 8
     - Request identifier, returned with the data
   * - ``noc<c>_rd_config``
     - in
     - 1
     - Configuration packet
   * - ``noc<c>_wr_valid``, ``noc<c>_wr_ready``
     - in, out
     - 1, 1
     - Write beat handshake
   * - ``noc<c>_wr_addr``, ``noc<c>_wr_id``, ``noc<c>_wr_config``
     - in
     - [35:6], 8, 1
     - Write command, sampled with the first beat
   * - ``noc<c>_wr_data``
     - in
     - 128
     - Beat data, word 0 of the beat in bits 63 to 0
   * - ``noc<c>_wr_mask``
     - in
     - 2
     - Bit ``w`` is set when word ``w`` of the beat is written
   * - ``noc<c>_wr_last``
     - in
     - 1
     - Set on the fourth beat
   * - ``noc<c>_rsp_valid``, ``noc<c>_rsp_ready``
     - out, in
     - 1, 1
     - Read data handshake
   * - ``noc<c>_rsp_id``
     - out
     - 8
     - Identifier of the read
   * - ``noc<c>_rsp_data``
     - out
     - 128
     - Corrected beat data
   * - ``noc<c>_rsp_status``
     - out
     - 2
     - Status of the line (see Status codes)
   * - ``noc<c>_rsp_last``
     - out
     - 1
     - Set on the fourth beat
   * - ``noc<c>_ack_valid``, ``noc<c>_ack_ready``
     - out, in
     - 1, 1
     - Write acknowledgement handshake
   * - ``noc<c>_ack_id``, ``noc<c>_ack_status``
     - out
     - 8, 2
     - Identifier and status of the write
   * - ``mc<c>_rd_valid``, ``mc<c>_rd_ready``
     - out, in
     - 1, 1
     - Controller read command handshake
   * - ``mc<c>_rd_addr``
     - out
     - [33:6]
     - Channel-local line address
   * - ``mc<c>_rd_id``
     - out
     - 6
     - Read identifier, returned with the data
   * - ``mc<c>_wr_valid``, ``mc<c>_wr_ready``
     - out, in
     - 1, 1
     - Controller write beat handshake
   * - ``mc<c>_wr_addr``
     - out
     - [33:6]
     - Channel-local line address, the same on all four beats
   * - ``mc<c>_wr_data``, ``mc<c>_wr_mask``, ``mc<c>_wr_last``
     - out
     - 128, 2, 1
     - Beat data, word mask and last beat, as on the NoC
   * - ``mc<c>_rsp_valid``, ``mc<c>_rsp_ready``
     - in, out
     - 1, 1
     - Controller read data handshake
   * - ``mc<c>_rsp_id``
     - in
     - 6
     - Identifier of the read command
   * - ``mc<c>_rsp_data``
     - in
     - 128
     - Beat data as stored, data words and check lines alike
   * - ``mc<c>_rsp_error``
     - in
     - 1
     - The controller could not read this beat
   * - ``mc<c>_rsp_last``
     - in
     - 1
     - Set on the fourth beat

NoC channels
------------

A read command is one transfer on ``noc<c>_rd``. It asks for the 64-byte
line at ``A[35:6]``. A write is four transfers on ``noc<c>_wr``, beats 0 to
3 of the line in order. The address, identifier and ``config`` are sampled
on beat 0, and ``last`` must be set on beat 3 and only there. Beat ``b``
carries words ``2b`` (bits 63 to 0) and ``2b+1``. A word whose mask bit is 0
is not written, and its check byte is left as it was. A write with every
mask bit clear still takes its place in the write order, goes to the
controller as four beats with mask 00, and is acknowledged.

Read data is four transfers on ``noc<c>_rsp`` for every read command,
beats 0 to 3 in order with ``last`` on beat 3. Read data leaves in the order
in which the reads were accepted on that channel. A write acknowledgement is
one transfer on ``noc<c>_ack`` for every write, in the order in which the
writes were accepted. Identifiers are returned as given and are not
interpreted.

The NoC must accept read data without waiting on any other channel of this
block. ``noc<c>_rsp_ready`` may be held low for flow control, but it must
not depend on the state of ``noc<c>_rd``, ``noc<c>_wr`` or ``noc<c>_ack``.

Status codes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Code
     - Name
     - Meaning
   * - 0
     - CLEAN
     - No error
   * - 1
     - CORRECTED
     - At least one word had a single-bit error, in its data or its check
       byte, and was corrected
   * - 2
     - UNCORRECTABLE
     - At least one word had an error that could not be corrected, or its
       check line could not be read. The word is returned as read.
   * - 3
     - ERROR
     - The controller reported an error, the request was rejected, or a
       configuration packet named an unknown index

The status of a read is the worst of its eight words, in the order of the
table. The slice corrects the whole line before its first beat leaves, and
``noc<c>_rsp_status`` gives the line's status on every beat. A read whose
check line could not be filled returns the data as read with status
UNCORRECTABLE, or ERROR where the controller reported an error.

Controller channels
-------------------

The block sends read commands on ``mc<c>_rd`` and write lines on
``mc<c>_wr``, four beats with the address on every beat and ``last`` on the
fourth. A write line is never interleaved with another on ``mc<c>_wr``.
``mc<c>_rd_id[5]`` is 1 for the home agent's check-line fills, with its slot
number in the low bits, and 0 for data reads, with the tracker entry in bits
3 to 0.

The block never presents a read and a write of one line on ``mc<c>_rd`` and
``mc<c>_wr`` in the same cycle. A command is held while an older command to
the same line waits on the other port, and a read of a line also waits
while the write path or the home agent offers a write of that line, so the
order in which the controller accepts them is the order that the block
intends. The slice's own reads and writes of one line never meet there,
because the read and write paths order them first. Only a check region
that overlaps protected data can make a check-line access meet a data
access, and the write then goes first.

The block holds the read data of fills and of data reads in registers of
their own, and takes the class of each beat from the order of the commands
accepted on ``mc<c>_rd``. ``mc<c>_rsp_ready`` is low for a fill beat only
in the cycle after one in which a writeback row arrives at the home agent
from the crossbar, because the rows of its slots share one write port.
Fill data can therefore wait, for at most the time given in the
specification, section Home agent. A data beat waits only while the
slice's read data waits for ``noc<c>_rsp_ready``, and never for a fill.

The controller must meet these rules.

* It returns four beats for every read command in command order, never
  interleaved with another command's beats, with the identifier echoed and
  ``last`` on the fourth. Idle cycles between the beats of one command are
  allowed.
* It sets ``mc<c>_rsp_error`` on a beat that it could not read.
* It executes accesses to one address in the order of acceptance across its
  two command ports. A read accepted after the last beat of a write returns
  the written data, and a read accepted before the first beat of a write
  returns the old data.
* Writes are posted. The block expects no write response.

Address map
-----------

A request carries the line address ``L = A[35:6]``. The functions below are
those of the project's common package and the reference model.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Quantity
     - Function
     - Bits
   * - Channel
     - ``A[9:8]``, XORed with ``fold(A[35:10])`` when the hash is on
     - 2
   * - Channel-local line address
     - ``{A[35:10], A[7:6]}``, sent as ``mc<c>_*_addr[33:6]``
     - 28
   * - Check line ``C``
     - ``A[35:9]``
     - 27
   * - Half ``h`` of the check line
     - ``A[8]``
     - 1
   * - Line ``j`` within the half
     - ``A[7:6]``
     - 2
   * - Bank, set, tag
     - ``C[1:0]``, ``C[7:2]``, ``C[26:8]``
     - 2, 6, 19
   * - Home channel of ``C``
     - ``C[1:0]`` XOR ``fold(C[26:2])``
     - 2
   * - Home line address of ``C``
     - ``CHECK_BASE + C[26:2]``, a 28-bit sum that wraps
     - 28

``fold(x)`` is the XOR of the bit pairs of ``x``, ``x[1:0] ^ x[3:2] ^ ...``,
with the top pair padded with 0. The home channel is always hashed,
whatever ``MAP_CTRL`` says. The four check lines that share ``C[26:2]``
have four different homes, so ``C[26:2]`` is unique within each channel's
check region.

A request is rejected when its channel under the current map is not the
slice's own, when ``L`` lies outside ``[PROT_BASE, PROT_LIMIT)`` (unsigned,
limit exclusive), or when ``config`` is set on a channel other than 0. With
the reset values the channel hash is on, the protected data is the first
56 GiB, which occupies the channel-local range below 14 GiB, and the check
region of 1.75 GiB in each channel begins at 14 GiB. If you move the map,
you must keep every channel's check region clear of the local addresses of
protected data.

Check bytes
-----------

Word ``i`` of a data line (``i = 2b + w`` for beat ``b`` and word ``w``) has
check byte ``i``. Within a half-line the check byte of word ``i`` of line
``j`` is byte ``8j + i``. Row ``r`` of a half (``r`` = 0, 1) holds bytes
``16r`` to ``16r + 15``, and byte ``k`` of a row is bits ``8k+7`` to
``8k``. A check line holds rows 0 and 1 of half 0, then rows 0 and 1 of half
1, as its four beats in DRAM. In a data way the row address is
``set x 4 + 2h + r``.

The check byte is an extended Hamming code. The 64 data bits fill, in order,
the code positions 1 to 71 that are not powers of two. Check bit ``k``
(``k`` = 0 to 6) is the XOR of the data bits whose position has bit ``k``
set, and check bit 7 is the parity of all 64 data bits and check bits 0 to
6.

.. list-table:: Decoding a word
   :header-rows: 1
   :widths: 20 20 60

   * - Overall parity ``p``
     - Syndrome ``s``
     - Outcome
   * - 0
     - 0
     - Clean
   * - 1
     - 0
     - Check bit 7 wrong, data returned as read, corrected
   * - 1
     - a power of two
     - A check bit wrong, data returned as read, corrected
   * - 1
     - other value up to 71
     - Data bit at code position ``s`` flipped, corrected
   * - 1
     - above 71
     - Uncorrectable
   * - 0
     - not 0
     - Uncorrectable

Here ``s = encode(data)[6:0] ^ check[6:0]`` and ``p`` is the XOR of all 72
bits. The data bit at position ``s`` is data bit ``s - k - 1``, where ``k``
is the number of powers of two below ``s``.

A tag entry is ``{check[5:0], valid, dirty[1:0], tag[18:0]}`` (28 bits), with
a (28,22) code built the same way over the 22 bits ``{valid, dirty[1:0],
tag[18:0]}``: five Hamming bits over positions 1 to 27 and an overall parity
bit.

Configuration
-------------

A configuration packet is a NoC read or write on channel 0 with ``config``
set. The register index is ``A[13:6]``, and the other address bits are
ignored.

* A configuration read returns one line of four beats. Beat 0 carries the
  register value in bits 63 to 0, and all other bits are 0. The status is
  CLEAN, or ERROR with a value of 0 for an unknown index.
* A configuration write is four beats. The value is in bits 63 to 0 of beat
  0. A write whose beat 0 has ``mask[0]`` clear, to any index, has no effect
  and is acknowledged with CLEAN. The acknowledgement (CLEAN) is sent after the
  write has taken effect, for a map write after the block has been idle and
  the value applied, and for FLUSH after the flush has completed. A write
  to ID has no effect and is acknowledged with CLEAN, and a write to an
  unknown index has no effect and is acknowledged with ERROR. Writing 0 to
  FLUSH starts nothing and is acknowledged at once. A packet with an unknown
  index logs no event.
* Configuration packets keep their places in the read and write orders of
  channel 0. One is served at a time, and later ones wait. A configuration
  write is passed to the configuration unit only after every older write on
  channel 0 has left the write buffer, and a configuration read only after
  every configuration write accepted before it has been answered. Every
  other request of channel 0 accepted after a configuration write enters
  its path only once the unit has taken that write, so a write to ERR_COUNT
  or ERR_LAST clears nothing that a later request reports.
* On channels 1 to 3 a configuration packet is rejected. A read returns four
  beats of zeros with status ERROR, and a write is dropped and acknowledged
  with ERROR.

Releases 1.2 to 1.4 change nothing at the ports or in the registers, so
their ID reads the same as release 1.1's. Their changes are inside
(specification, section Change history).

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 18 8 64

   * - Index
     - Name
     - Access
     - Contents
   * - 0x00
     - ID
     - RO
     - ``64'h0000_0001_1ECC_0002``
   * - 0x01
     - MAP_CTRL
     - RW
     - Bit 0 enables the channel hash (reset 1). Map write.
   * - 0x02
     - CHECK_BASE
     - RW
     - Bits 27 to 0: channel-local line address of the check region in
       every channel (reset ``28'hE00_0000``). Map write.
   * - 0x03
     - PROT_BASE
     - RW
     - Bits 29 to 0: first protected line address (reset 0). Map write.
   * - 0x04
     - PROT_LIMIT
     - RW
     - Bits 29 to 0: end of the protected lines, exclusive (reset
       ``30'h3800_0000``). Map write.
   * - 0x05
     - FLUSH
     - RW
     - Writing 1 to bit 0 writes back every dirty check line, and the
       acknowledgement follows its completion. A read of FLUSH waits for
       the flush's acknowledgement, so bit 0 reads 0.
   * - 0x10 to 0x17
     - ERR_COUNT[s]
     - RW
     - Bits 31 to 0 count corrected events, bits 63 to 32 all other events.
       Both saturate. Any write clears both. ``s`` 0 to 3 are the slices,
       4 to 7 banks 0 to 3.
   * - 0x18 to 0x1F
     - ERR_LAST[s]
     - RW
     - The last event of source ``s``: bit 63 valid, bits 62 to 60 type,
       bits 29 to 0 the line (``A[35:6]`` for a slice, ``{C[26:0], 3'b000}``
       for a bank). Any write clears it.

Bits not listed read as 0 and are ignored on write.

The configuration unit answers a packet on ``cfg_rsp`` as follows, counting
from the cycle in which it accepts the packet on ``cfg_req``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Packet
     - Answer
   * - Read, any index
     - 2 cycles later
   * - Write to ID, ERR_COUNT, ERR_LAST, an unknown index, or 0 to FLUSH
     - 2 cycles later
   * - Write of 1 to FLUSH
     - ``flush_req`` rises and is held until the cycle after ``flush_done``,
       and the answer follows 2 cycles after ``flush_done``
   * - Map write (MAP_CTRL, CHECK_BASE, PROT_BASE, PROT_LIMIT)
     - 20 cycles later at the earliest

A map write runs as follows. ``map_hold`` to every slice rises 2 cycles
after the configuration unit accepts the packet. The unit ignores ``idle``
for the next 8 cycles, because the slices sample ``map_hold`` and report
``idle`` through registers of their own. It then waits until every slice,
the check cache and the crossbar have reported idle for 4 consecutive
cycles, and the new value is in force from the second cycle after the
fourth. The answer follows 5 cycles after that, in the cycle in which
``map_hold`` falls. Requests accepted before ``map_hold`` complete under the
old map. You must hold the NoC's own traffic while the hash changes.

The unit registers each source's error event where it enters, so an event
is counted and recorded one cycle after its source reports it. When a
registered event and a write that clears the source's counters or record
fall in one cycle, the clear is applied first, and the event is then counted
and recorded.

Error events
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 28 14 50

   * - Type
     - Name
     - Source
     - Cause
   * - 1
     - DATA_CORRECTED
     - slice
     - A read line with status CORRECTED
   * - 2
     - DATA_UNCORRECTABLE
     - slice
     - A read line with status UNCORRECTABLE
   * - 3
     - CONTROLLER
     - slice
     - A read line with a controller error
   * - 4
     - FILL_FAILED
     - bank
     - A check-line fill failed twice
   * - 5
     - TAG_CORRECTED
     - bank
     - A tag entry was corrected and written back
   * - 6
     - TAG_FATAL
     - bank
     - A tag entry was uncorrectable and written back invalid. The check
       line logged is that of the access that read the entry.
   * - 7
     - REJECTED
     - slice
     - A request was rejected

DATA_CORRECTED and TAG_CORRECTED count in the lower half of ERR_COUNT, all
others in the upper half. A source reports at most one event a cycle.

Slice ports
-----------

``iecc_slice`` has the top's NoC and controller ports without the channel
digit (``noc_rd_*``, ``noc_wr_*``, ``noc_rsp_*``, ``noc_ack_*``,
``mc_rd_*``, ``mc_wr_*``, ``mc_rsp_*``) and these. Its parameters are
``LINE_BUFFERS`` (2) and ``PREFETCH_DISTANCE`` (6).

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Clock, synchronized reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 14, 14
     - Scan
   * - ``slice_id``
     - in
     - 2
     - Channel number, tied at the top
   * - ``xbar_out_valid``, ``xbar_out_ready``
     - out, in
     - 1, 1
     - Flit to the crossbar
   * - ``xbar_out_class``
     - out
     - 1
     - 0 request, 1 data
   * - ``xbar_out_flit``
     - out
     - 160
     - Flit, ``port`` is the destination bank
   * - ``xbar_out_credit``
     - out
     - 4
     - A pulse on bit ``b`` returns one home credit to bank ``b``
   * - ``xbar_in_valid``
     - in
     - 1
     - Flit from the crossbar, always accepted
   * - ``xbar_in_class``
     - in
     - 1
     - 0 response, 1 home
   * - ``xbar_in_flit``
     - in
     - 160
     - Flit, ``port`` is the source bank
   * - ``xbar_in_credit``
     - in
     - 4
     - A pulse on bit ``b`` is one request credit from bank ``b``
   * - ``cfg_req_valid``, ``cfg_req_ready``
     - out, in
     - 1, 1
     - Configuration packet to the configuration unit (slice 0 only)
   * - ``cfg_req_write``, ``cfg_req_index``, ``cfg_req_data``
     - out
     - 1, 8, 64
     - Write or read, register index, value
   * - ``cfg_rsp_valid``
     - in
     - 1
     - The single answer to the outstanding packet
   * - ``cfg_rsp_data``, ``cfg_rsp_status``
     - in
     - 64, 2
     - Read value, status
   * - ``map_hash_enable``, ``map_check_base``
     - in
     - 1, 28
     - Map registers
   * - ``map_prot_base``, ``map_prot_limit``
     - in
     - 30, 30
     - Map registers
   * - ``map_hold``
     - in
     - 1
     - Stop accepting NoC reads and writes
   * - ``idle``
     - out
     - 1
     - Nothing accepted is outstanding
   * - ``err_valid``, ``err_type``, ``err_addr``
     - out
     - 1, 3, [35:6]
     - One error event

The slice registers the map inputs once before use. It stops accepting
reads and new write lines from the cycle after it samples ``map_hold``,
and a write line whose first beat was accepted finishes. The requests
already accepted are classified under the map that was in force when they
were accepted. The slice keeps that map for classification until the last
of them has left the port queues, and accepts no request until its map is
the current one.

``idle`` is low whenever the slice holds anything that it has accepted.
That includes requests in the port queues, write lines begun on the NoC,
read data and write acknowledgements that wait for the NoC, commands and
write beats in the controller arbiter's registers, updates, fetches and
prefetches without their answers, home-agent work, a flit in the crossbar
input register and pending error events. It leaves out only what waits for
a configuration write that the configuration unit is executing: that write
itself, the acknowledgements queued behind it, and the requests of channel
0 that wait in the port queues behind a configuration packet held for it,
together with every request accepted after them. The exemption ends when
the unit answers that write or when the write's acknowledgement has been
sent, and which of the two is free. ``idle`` follows the slice's state two
cycles later.

Every output that leaves the slice comes from a register, or from
combinational logic on registered state only.

Check-cache ports
-----------------

``iecc_check_cache`` has these ports, for every bank ``b`` (0 to 3).

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Clock, synchronized reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 20, 20
     - Scan
   * - ``bank<b>_in_valid``, ``bank<b>_in_class``
     - in
     - 1, 1
     - Flit from the crossbar, always accepted. Class 0 request, 1 data.
   * - ``bank<b>_in_flit``
     - in
     - 160
     - Flit, ``port`` is the source slice
   * - ``bank<b>_in_credit``
     - in
     - 4
     - A pulse on bit ``s`` returns one home credit from slice ``s``
   * - ``bank<b>_out_valid``, ``bank<b>_out_ready``
     - out, in
     - 1, 1
     - Flit to the crossbar
   * - ``bank<b>_out_class``
     - out
     - 1
     - 0 response, 1 home
   * - ``bank<b>_out_flit``
     - out
     - 160
     - Flit, ``port`` is the destination slice
   * - ``bank<b>_out_credit``
     - out
     - 4
     - A pulse on bit ``s`` gives one request credit to slice ``s``
   * - ``flush_req``
     - in
     - 1
     - Held high until ``flush_done``
   * - ``flush_done``
     - out
     - 1
     - One-cycle pulse when every line that was dirty when ``flush_req``
       rose has been written back and acknowledged
   * - ``idle``
     - out
     - 1
     - No lock entry held, queues empty, nothing in flight
   * - ``err_valid``, ``err_type``, ``err_line``
     - out
     - 4, 12, 108
     - One event a bank: bit ``b``, type bits ``3b+2`` to ``3b``, check
       line ``C[26:0]`` in bits ``27b+26`` to ``27b``

Crossbar
--------

The crossbar carries one 160-bit flit a cycle on each link, with two register
stages in each direction: a source stage beside the source and a
destination stage beside the destination, after a round-robin 4:1 arbiter.
The source stage is a two-entry buffer, so that the ready it returns comes
from a register, and it raises that ready one cycle after the reset ends.
An uncontended flit and a credit pulse each take 2 cycles.
The arbiter grants whole messages and holds its grant until the flit with
``last`` set. Slices and banks always accept what arrives, so the
destination stages never stall. On delivery the crossbar replaces ``port``
(the destination) with the number of the source. The class bit travels with
the flit, and credit pulses travel beside the flits through the same two
stages: bank ``b``'s ``bank<b>_out_credit[s]`` reaches slice ``s``'s
``xbar_in_credit[b]``, and slice ``s``'s ``xbar_out_credit[b]`` reaches bank
``b``'s ``bank<b>_in_credit[s]``.

.. list-table:: Flit format
   :header-rows: 1
   :widths: 20 15 65

   * - Bits
     - Field
     - Meaning
   * - 159 to 157
     - ``op``
     - Operation
   * - 156 to 155
     - ``port``
     - Destination on the way in, source on the way out
   * - 154
     - ``last``
     - Last flit of the message
   * - 153 to 128
     - ``field``
     - Address or answer fields (26 bits)
   * - 127 to 0
     - ``payload``
     - A 128-bit row, a mask or a tag

.. list-table:: Messages
   :header-rows: 1
   :widths: 16 12 6 8 58

   * - Message
     - Class
     - Op
     - Flits
     - Contents
   * - READ
     - request
     - 0
     - 1
     - ``field[25]`` half, ``field[24:0]`` ``C[26:2]``, ``payload[7:0]`` tag.
       Answered by READ_DATA.
   * - UPDATE
     - request
     - 1
     - 3
     - Flit 0: ``field`` as READ, ``payload[31:0]`` byte mask (bit ``k`` for
       byte ``k`` of the half, empty for a write with every mask bit clear),
       ``payload[39:32]`` tag. Flits 1 and 2: rows 0 and 1. Answered by
       UPDATE_ACK.
   * - TOUCH
     - request
     - 2
     - 1
     - ``field`` as READ. Installs the line if it is missing. No answer.
   * - FILL
     - data
     - 4
     - 4
     - ``field[24:0]`` ``C[26:2]``, ``field[25]`` controller error on this
       beat, ``payload`` row ``k`` of the check line in flit ``k``
   * - WB_ACK
     - data
     - 5
     - 1
     - ``field[24:0]`` ``C[26:2]``
   * - READ_DATA
     - response
     - 0
     - 2
     - ``field[7:0]`` tag, ``field[9:8]`` status (CLEAN, or UNCORRECTABLE
       when the fill failed twice), ``payload`` rows 0 and 1 of the half
   * - UPDATE_ACK
     - response
     - 1
     - 1
     - ``field[7:0]`` tag, ``field[9:8]`` status (CLEAN, or ERROR when the
       fill failed twice, and the write must then be dropped)
   * - FILL_REQ
     - home
     - 2
     - 1
     - ``field[24:0]`` ``C[26:2]``. Sent to the home slice of ``C``.
   * - WB_DATA
     - home
     - 3
     - 5
     - Flit 0: ``field[24:0]`` ``C[26:2]``, ``payload[1:0]`` dirty halves.
       Flits 1 to 4: rows 0 to 3 of the check line.

The bank of a message is ``C[1:0]``, so the full check line is
``{field[24:0], bank}``. The tag is chosen by the slice and echoed in the
answer. Bits not listed are sent as 0 and ignored.

.. list-table:: Credits
   :header-rows: 1
   :widths: 25 75

   * - Class
     - Rule
   * - request
     - Each slice holds ``REQ_CREDITS`` (2) message credits for each bank,
       0 at reset. Each bank sends that many credit pulses to every slice
       after its tag initialization, and one more whenever it frees a
       message's space.
   * - data
     - Not credited. The bank reserves space before it sends FILL_REQ or
       WB_DATA.
   * - response
     - Not credited. The slice reserves space before it sends READ or
       UPDATE.
   * - home
     - Each bank holds ``HOME_CREDITS`` (2) message credits for each slice,
       0 at reset. Each slice sends that many credit pulses to every bank
       after reset, one a cycle, and one more whenever its home agent frees
       a message's space, once the last flit of the fill data, or the
       WB_ACK, has been passed to the slice's crossbar output register,
       where it may still wait for ``xbar_out_ready``.

On its own output a slice gives data-class messages priority over requests,
and it never interleaves the flits of two messages.

The home agent turns FILL_REQ into a controller read of the home line
address (``id[5]`` set) and sends the four beats back as FILL flits, with
the error flag of each beat. It turns WB_DATA into a controller write of the
home line address. Beats 0 and 1 carry mask ``11`` when half 0 is dirty,
beats 2 and 3 when half 1 is dirty, and a beat with mask ``00`` is still
sent. WB_ACK follows once the fourth beat has been accepted on
``mc<h>_wr``. The credit
parameters are those of the common package (``iecc_pkg``).

Ordering and shared resources
-----------------------------

Under one map a data line belongs to exactly one channel, so only one slice
ever serves it. A check line is shared by two slices, one for each half, and
its bank orders every access to it through the lock table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Read after write to one data line
     - The read waits until the write's last beat has been accepted on
       ``mc<c>_wr``, and then issues. It returns the written words (words
       with mask 0 keep their old value), corrected with check bytes that
       include the write's update.
   * - Write after read to one data line
     - The write's update waits until every older read of the line has
       taken its check bytes and been passed to the controller arbiter, and
       its data until that read has issued on ``mc<c>_rd``. The write does
       not join a gather that already holds older writes. The read returns
       the old data with the old check bytes.
   * - Write after write to one data line
     - Both lines stay in the write buffer. Their updates reach the bank
       and are applied in acceptance order, their data goes to the
       controller in acceptance order, and they are acknowledged in that
       order. Memory ends with the later write merged over the earlier one
       word by word, with matching check bytes.
   * - Reads and writes of one channel, to any lines
     - Each enters its path in acceptance order across the two NoC ports,
       rejected and configuration requests included (specification,
       section Order of reads and writes).
   * - Read accepted in the same cycle as the first beat of a write
     - The read is the older.
   * - Read and write of one line at the controller ports
     - Never presented in the same cycle. The older is presented first, and
       a clash between a check-line access and a data access sends the
       write first.
   * - Three reads to three half-lines with two check-line buffers, the two
       younger half-lines loaded first
     - The oldest read's fetch replaces a loaded buffer, and the younger
       reads fetch their half-lines again. All three are answered in order
       (protocol-model finding F1).
   * - The two slices update the two halves of one check line
     - The bank takes them one after the other in arrival order. Each
       writes only the rows of its own half, so the result does not depend
       on the order, which is free. Both halves become dirty.
   * - A read of one half while the other slice updates the other half
     - The order is free. The read never sees the other half.
   * - Several requests to a check line that misses
     - The first holds the lock and fills the line. The others are parked
       in arrival order and then hit. The line is filled once.
   * - A request to a line that is being filled
     - It is parked until the fill and the access that started it have
       completed, and then hits. A TOUCH is freed one cycle after it parks
       and completes without an answer, since the fill in flight brings the
       line in.
   * - A request to a line that is being written back
     - It is parked until the bank has received WB_ACK, then misses, and
       its fill reads the written-back check bytes.
   * - A miss to a set with a way awaiting a fill
     - The reserved way is never hit and never chosen as a victim. When
       both ways await fills, the miss waits.
   * - A fill installed, or an update hit writing its dirty bit, in the
       cycle in which another line of the set is looked up
     - The lookup grants nothing in that cycle and is granted later, so its
       compare sees the installed line and the dirty bit. The installed
       line is never taken as an empty way (protocol-model finding F2).
   * - A victim whose line holds a lock entry or is being granted in the
       same cycle
     - It is not chosen. The miss takes the other way or waits.
   * - A read or update that hits while fill rows hold the data ways, then
       a miss to another line of its set
     - The access keeps its lock entry and replays. The miss never evicts
       its line, but takes the other way or waits, and the replay hits.
   * - Full lock table
     - A request is granted only while two entries are free, so it waits at
       the head of the queue. Parked requests keep their arrival order.
       Every held entry completes without a further entry, so the table
       always drains. Credits bound the queue, and nothing is dropped.
   * - Map write during traffic
     - Intake stops on every slice. Requests accepted before complete under
       the old map, and those accepted after the acknowledgement use the
       new one. A write line begun before ``map_hold`` finishes.
   * - Hash change while the NoC still sends
     - A request that arrives at a slice that is no longer its channel is
       rejected with ERROR. Lines written under the old hash are not found
       under the new one, so protected memory must be rewritten.
   * - CHECK_BASE change
     - Dirty check lines are written back to the new region. Flush before
       the change and rewrite protected memory after it.
   * - PROT_BASE or PROT_LIMIT change
     - Lines that become protected have no valid check bytes until they
       are written.
   * - Flush during traffic
     - Traffic continues. Every line that was dirty when the flush began is
       written back before the acknowledgement. Whether a line dirtied
       during the flush is written back by it is free.
   * - Configuration packet on channel 1 to 3
     - Rejected: four beats of zeros with status ERROR for a read, the data
       dropped and ERROR for a write. A REJECTED event is logged.
   * - Request that belongs to another channel or lies outside the
       protected region
     - Rejected in the same way. A rejected read keeps its place in the
       read order and a rejected write in the write order.
   * - Single-bit data or check-byte error
     - Corrected, status CORRECTED, DATA_CORRECTED logged.
   * - Uncorrectable data error
     - The words are returned as read, status UNCORRECTABLE,
       DATA_UNCORRECTABLE logged.
   * - Controller error on a data beat
     - Status ERROR for the line, whose data is undefined, CONTROLLER
       logged.
   * - Correctable tag error
     - The entry is corrected, written back and the access replayed once.
       TAG_CORRECTED logged.
   * - Uncorrectable tag error
     - The entry is written back invalid and the access is treated as a
       miss. TAG_FATAL logged, because a dirty line may have been lost.
   * - Controller error on a check-line fill
     - The fill is retried once. If it fails again, the line is not
       installed, waiting reads get UNCORRECTABLE, waiting updates get an
       ERROR acknowledgement, and FILL_FAILED is logged.
   * - Failed update (UPDATE_ACK with ERROR)
     - The slice drops the write's data and acknowledges it with ERROR. It
       invalidates every check-line buffer and fetch in flight of that
       half-line before it releases reads that wait for the dropped write,
       and those reads fetch the half-line again.

Reset at the ports
------------------

The pin clears the reset chains of the top at once, so every unit samples
its reset at the first rising edge after ``rst_n`` falls, and every
``valid`` and ``ready`` output is low from that edge until the logic behind
it samples the reset released. Each chain releases on the fourth or fifth
rising edge after ``rst_n`` rises, so units can leave reset one cycle
apart, and a ``ready`` output rises one cycle after its own unit leaves
reset at the earliest. No port therefore accepts a transfer while the logic behind
it is in reset. Transfers outstanding when the reset takes effect are
dropped without a response. The NoC and controller port logic outside must
be reset with the block and discard its own part of them, partial lines
included. The reset sequence and its minimum length are given in the
specification, section Reset.

A request presented from the first cycle after the reset ends is accepted
when ``ready`` rises and is served normally. It is classified under the
reset values of the map, with the channel hash on, so the NoC must send
every request to its hashed channel from the first cycle. You need no map
write before you first use protected DRAM, and a request sent to its
channel without the hash is rejected unless the hash leaves it there. Reads
and writes that need the check cache wait in the slice until the banks have
initialized their tags and returned their credits, 64 cycles after the
reset plus the credit path. Configuration reads and rejected requests need
no credits.
