Design review
=============

The architecture plan was reviewed against the requirements before design
work began, and the fixed plan was then reviewed a second time. Every row
below is a fault that was shown with a concrete failing case. Rows R1 to R15
come from the first review and S1 to S5 from the second. F1 and F2 are the
counterexamples of the protocol models, which are described in the
specification, section Protocol models. Rows O1 to O4 come from the review
of the outline redrawn to 3:2, and P1 and P2 from a second review of that
outline as drawn, 416.88 by 277.56 um. The second review found nothing
serious in the cases it worked: a NoC bit of slices 0 and 3 and a
controller bit from pin to slice, a configuration bit from the middle of
the band to slices 0 and 3, the check cache's scan ports against the NoC
pins, the M7 tracks of each NoC bus, the rows and supply pairs of both port
strips, the slice's utilization, the channels, the clock spine and tree,
the crossbar's longest links, the drop at the strips and the top's limits
on die area and aspect. Rows G1 to G6 come from the review of the plan of
release 1.2, which gates the SRAM clocks, chooses the clock cells at the
partition pins by script and derives the partitions' minimum budgets from
the top. That review found no fault in scan shift with every gate opened by
``scan_en``, in the synchronous reset with the tags' initialization of 64
cycles, in an access in the first cycle after each reset, in a tag error
injected at a tag write and read back after the bank's SRAMs had been
gated, or in the power and drop figures. At the duties of the workload run
of release 1.1 the gates recover 69.6 mW of SRAM clock-pin power, which
leaves 193.4 mW before the gates' and any new registers' own power, and the
drop analysis still adds the fixed power of every macro. The last column
names the testbench run (``+test=...``), model or flow step that covers the
case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - A check-line buffer stays pinned until its last word returns, so two
       buffers cap a read stream at 0.53 beats a cycle with a 40-cycle
       controller.
     - serious
     - Each read copies its check bytes into a 16-entry read tracker at
       issue, and the buffer is free once its last read has issued.
     - ``+test=workload``
   * - R2
     - A slice's own write leaves the old check byte in its buffer or in a
       prefetch in flight, and a later read "corrects" the new data back.
     - serious
     - Every update is merged under its mask into every buffer and fetch in
       flight of its half-line. Tracker entries keep the bytes they copied.
     - ``+test=review``, ``make model``
   * - R3
     - A fill overwrites a way that was hit meanwhile, and eight misses on
       dirty victims deadlock a full lock table.
     - serious
     - A miss reserves its way and invalidates the victim at once. A grant
       needs two free entries, and the second holds a dirty victim until
       its writeback is acknowledged.
     - ``make model``, ``+test=review``
   * - R4
     - In-order responses through a shared controller port wait for a fill
       that is queued behind read data on the same port.
     - serious
     - Separate read, write, read-data and acknowledgement channels. Reads
       issue in order with their check bytes in the tracker, and read data
       waits only for ``noc_rsp_ready``.
     - ``make model``, ``+test=review``
   * - R5
     - One shared request channel caps mixed reads and writes at 0.8.
     - serious
     - The split channels of R4.
     - ``+test=workload``
   * - R6
     - A cold stream runs at about 0.2, because a miss takes about 85
       cycles and the buffer prefetch leads by one granule.
     - serious
     - A fill-only touch 6 granules ahead of each stream, and parking of
       requests to locked lines off the queue head.
     - ``+test=cold``
   * - R7
     - Random tag contents after power-up loop the bank on uncorrectable
       entries or evict garbage as dirty lines.
     - serious
     - Each bank clears every tag after reset before it returns credits. A
       correctable tag is replayed once, an uncorrectable one is written
       back invalid and logged as fatal.
     - ``+test=reset``, ``+test=errors``
   * - R8
     - A line installed after a failed fill is later written back whole,
       and DRAM then holds random check bytes.
     - serious
     - A line whose fill fails twice is never installed. Reads get
       UNCORRECTABLE and updates an error acknowledgement, which drops the
       write. Dirty bits are kept for each half.
     - ``+test=errors``
   * - R9
     - The clock branches shared only about 70 ps, and the 5% derate on the
       rest broke the 100 ps skew limit.
     - serious
     - One unbranched spine to the middle of the band and a nominal spread
       of at most 60 ps, which keeps the skew with derates at 95 ps.
     - flat clock report
   * - R10
     - The clock trunk was on M7, which runs north to south, and a 40 um
       band has only 1,094 east-west tracks.
     - moderate
     - The spine runs east-west on M6 with a non-default rule and the band
       is 52 um high, which made the outline grow (397.0 by 290.5 um as
       placed in run P2).
     - global route of the top
   * - R11
     - The partition clock budgets left no room for the clock gates and the
       check cache's own spine.
     - moderate
     - 250 ps inside and 250 ps at the top for slices, 330 ps inside and
       170 ps at the top for the check cache.
     - flat clock report
   * - R12
     - The check cache's clock pin fell between two macros whose clock pins
       faced away from it.
     - minor
     - The pin is in bank 1's logic column, and the data ways are flipped so
       that their clock pins face south.
     - floorplan check
   * - R13
     - With 500 ps of insertion, an output timed from the clock pin has no
       time left within its 500 ps budget.
     - moderate
     - Port delays count from the mean clock arrival at the port registers,
       and the constraints are read again after the clock tree.
     - sign-off timing of each level, flat table of port budgets
   * - R14
     - A check line spans two channels, so a stream makes two half-line
       accesses per 512 bytes, not one.
     - minor
     - None to the design. Each access moves only its half, so one line's
       worth moves per 512 bytes, as the specification states.
     - ``+test=cold`` covers the cost
   * - R15
     - A configuration window chosen by address moves with the hash, and
       requests routed under the old map arrive after a map write.
     - minor
     - A ``config`` bit on channel 0 marks configuration packets. Slices
       reject requests of another channel, and software holds NoC traffic
       during a map change.
     - ``+test=config``
   * - S1
     - A write can overtake an older read of the same line, so new data is
       checked with old check bytes.
     - serious
     - A write is compared with accepted reads that have not issued. Its
       update waits until they have taken their check bytes and been passed
       to the controller arbiter, and its data until they issue on
       ``mc<c>_rd``. It stays out of a gather that holds older writes.
     - ``+test=review``, ``make model``
   * - S2
     - A victim line can be in use by another access, because it is locked
       only after the tag compare.
     - serious
     - At the compare, a victim whose line has a lock entry or is being
       granted in that cycle is excluded. An access held for a replay after
       a hit locks the way that it hit.
     - ``make model``, ``+test=review`` (with ``victim_lock``)
   * - S3
     - A failed update leaves the dropped write's check bytes in the
       slice's check-line buffer.
     - serious
     - On an error acknowledgement the slice invalidates every buffer and
       fetch in flight of that half-line before it releases the reads that
       wait for the dropped write.
     - ``+test=errors``
   * - S4
     - After a reset without a flush, stale check bytes silently change
       data: 72 of 256 syndromes look like single errors and one is clean.
     - serious
     - Fixed in the specification: such data and its status are
       unreliable, a flush must complete before a planned reset, and
       protected memory is rewritten after any other reset.
     - ``+test=reset``
   * - S5
     - The plan did not define what happens to transfers outstanding at the
       controllers during a reset.
     - moderate
     - Fixed in the specification: the NoC-port and controller-port logic
       is reset with the block and discards outstanding transfers and
       partial lines before ``rst_n`` is released.
     - ``+test=reset`` with a long controller latency
   * - F1
     - Slice 0 accepts a read of half-line C1, then one of C0. The only
       check-line buffer loads C0 and may not be replaced while the younger
       read waits on it, and the older read may not issue before it, so
       the slice deadlocks. Two buffers deadlock alike with three reads.
     - serious
     - A buffer is held only for the read that can issue next. The fetch
       for the oldest read may replace any loaded buffer that has no fetch
       in flight, and younger reads fetch again.
     - ``+test=review``, ``make model``
   * - F2
     - A fill is installed and its lock released in the cycle in which a
       read of another line of the set is granted. The read's compare sees
       the tags from before the install and takes the filled way as empty,
       so an acknowledged update is lost without a writeback.
     - serious
     - Tag writes take the tag SRAM port, and in a cycle with a tag write
       the lookup grants nothing and a stalled compare does not read the
       tags again. The victim is invalidated one cycle after the compare,
       under its reservation.
     - ``+test=review``, ``make model``
   * - O1
     - A port strip of 8 rows (2.16 um) leaves only 2 rows free for cells.
       One channel's NoC buffers would then need 150% of the rows under its
       pins, and the clock spine's row at y = 2.7 um would lie inside
       slice 0.
     - serious
     - The south strip is 3.24 um high (12 rows, 6 of them free). The
       spine's row is moved inside it, to 1.35 um. At 3.24 um the north
       strip held the NoC port buffers (about 34% of the rows under each
       channel's pins) but not the repeaters that repair added in front of
       the wires across the check cache, and global route overflowed (trial
       T4). The north strip is 4.86 um high (18 rows, 12 of them free).
     - placement density of the top under each channel's pins and the
       top's port timing, routing run R9
   * - O2
     - The 19 um left beside the check cache can take neither the
       configuration unit nor NoC buffers. Placed there, the configuration
       unit would be 350 to 420 um from slice 0 or 3, about 56 ps over the
       period on ``cfg_req``, and slice 0's 142 configuration nets would
       overfill the middle of the band. NoC buffers there would add 17 to
       40 ps against about 5 ps of NoC slack.
     - moderate
     - The configuration unit stays in the middle of the band and the NoC
       buffers stay in the north strip. The region has no rows and holds
       only the supply grid.
     - the top's sign-off timing of the ``cfg``, ``map`` and ``err`` ports
       and its global route of the band, routing run R9
   * - O3
     - Wider slices put more of the NoC buses, which run on M7 above their
       slices, over the banks' crossbar pins at the check cache's south
       edge. Every global-route peak of the frozen top (148% to 152%)
       already lies there, and under slice 3 the overlap would grow from
       31.1 to 45.3 um.
     - moderate
     - The check cache is placed at the east end of the north band, which
       cuts the overlaps under slices 0 to 3 to about 8.9, 14.7, 20.5 and
       26.4 um.
     - the top's congestion at the check cache's south edge, routing run
       R9
   * - O4
     - The top's M6 supply pair in each port strip is laid out from the
       core edge, so it falls into the slices' halo in the south strip and
       outside the core in the north strip.
     - moderate
     - Each strip's pair is placed from that strip's own edge.
     - the top's grid check and its drop at the strips, routing run R9
   * - P1
     - The north strip's height of 4.86 um rests on trial T4, and the
       revision reports its routing of the top on the drawn outline as free
       of violations but 4.5 ps short of setup in the top's flow, 21 ps
       worse than routing run R8 (+16.5 ps). Neither run has a record, so the
       strip's fill under each channel's pins and the paths that lost the
       21 ps cannot be checked. No length worked here grew by more than
       17 um (slice 0 to bank 3 on the crossbar, about 9 ps), so the
       floorplan's wires do not explain the loss.
     - moderate
     - Record both runs, with the placement density of the north strip
       under each channel's pins and the top's worst setup paths, and find
       the cause before the top is signed off on this outline.
     - the top's setup slack in its flow and at sign-off, and the density
       of the north strip, routing run R9
   * - P2
     - O2 was worked with the spare region at the east end. With the check
       cache at the east, the region lies 52 um above slice 0 and straight
       under the 142 westernmost of its 366 NoC wires, which cross 92.34 um
       of it with no row for a repeater. In trial T4 the repeaters
       overfilled the north strip under slice 0's pins. The specification
       said that every NoC bus crosses the check cache.
     - minor
     - None to the floorplan yet. The region keeps no rows, so that the
       band's logic cannot spread into it, and the specification now
       describes slice 0's bus. If the north strip under channel 0's pins
       is over its density or the ``noc0`` ports lack slack, the region
       gets rows under a soft placement blockage, which keeps placement
       out but lets repair place its buffers there.
     - the density of the north strip under channel 0's pins and the slack
       of the ``noc0`` ports, routing run R9
   * - G1
     - The plan puts an ``ICGx1`` between the tree and each SRAM clock pin
       and takes it at about 40 ps. Into the 25 fF pin at the slow corner
       the kit's ``ICGx1_ASAP7_75t_R`` takes 179 ps with a transition of
       357 ps (141 and 291 ps as LVT), beyond the sign-off's slew limit of
       320 ps and the 227 ps to which the SRAM views are characterized. One
       level of the tree gives back 30 to 60 ps, so bank 3's tag SRAM,
       reached at 566.9 ps in flat run F8, would be reached at about
       700 ps, beyond the insertion limit of 595 ps and the skew limit.
     - serious
     - The gate stays an ``ICGx1`` and drives only a clock buffer of the
       tree's kind, placed beside the SRAM's clock pin, which drives the
       pin. The tree step places the gate beside the nearest leaf driver
       and feeds it from higher up the tree, one level at a time, while the
       SRAM's pin arrives more than 5 ps after the registers' mean at the
       slow corner and the next level brings it nearer the mean
       (specification, section SRAM clock gates).
     - ``make flat-clock``, and the sign-off of the check cache and the
       slice (slew and clock arrival)
   * - G2
     - A gate's enable is captured at the gate's clock pin, the gate's
       delay ahead of the SRAM pin, and the gate's setup at the slow
       corner (71 to 79 ps as RVT, 52 to 61 ps as LVT) is longer than the
       SRAM's 50 ps. An enable therefore loses about 190 ps with an
       ``ICGx1`` and 55 to 65 ps with an ``ICGx4`` LVT, not 40 ps. The
       longest enable is not the hit way's (tag SRAM to way ``ce_in``,
       +236.7 ps in the check cache's sign-off of release 1.1) but a data
       way's select of a fill, stream or update row through the lock table
       (bank 2, from ``g_entry[4].line[0]`` to way 0, +64.2 ps), and the
       tags' worst ``ce_in`` has +92.1 ps. With the plan's gate these
       paths fail by about 125 and 100 ps, and with an ``ICGx4`` the data
       way keeps about 0 to 10 ps.
     - serious
     - With the buffer of G1 behind the gate, an enable loses the gate's
       and the buffer's delay and the gate's longer setup. The enables stay
       exactly those of the SRAMs, and the partitions' flow repairs their
       paths at the slow corner. The specification names the longest
       enables of release 1.1.
     - sign-off timing of the check cache at the slow corner, power on
       ``+test=workload``
   * - G3
     - The clock tree step holds back every pin named ``clk``, ``wclk`` or
       ``rclk`` of a macro other than a partition, whatever drives it, and
       then connects each SRAM to a new buffer fed from the register tree.
       With the gates in the wrappers this takes every SRAM clock pin (16
       in the check cache, 4 in a slice) off its gate and clocks it from
       the tree again, and the gates drive nothing. The flat clock then
       looks like release 1.1's and the power on the workload has no limit,
       so only the sign-off's equivalence of the macro inputs with the
       synthesized netlist shows it, after a whole build.
     - moderate
     - The tree step holds back the clock pins of the gates that drive SRAM
       clock pins, gives each gate its buffer beside the nearest leaf
       driver, and stops when an SRAM clock pin is driven by anything other
       than its own gate. The section Clocking speaks of the gates' buffers
       where it speaks of the SRAM pins' own buffers. The power goal of
       197 mW is a goal of the top's sign-off configuration.
     - sign-off of the check cache and the slice (equivalence of the macro
       inputs, power on ``+test=workload``)
   * - G4
     - The delay cells on the partitions' clock pins are to be chosen in the
       top's tree step of every build. Trials T5 and T6 put such cells on
       the check cache's pin in the tree step, and the repair and routing
       that followed broke the NoC inputs into the slices (-35.8 and
       -87.4 ps routed), which is why routing run R10 makes these moves as
       an ECO on the routed top. The script's inputs also lack the figure it
       needs. The partitions' timing views carry no insertion figure and are
       written at nominal delays, while the skew limit is met on the
       derated late arrival at one register against the early arrival at
       another, not on means. In F8 each level's late arrivals spread over
       25 to 29 ps, and at slice 3 neighbouring candidate cells move the
       latest register by 1.7 to 10.2 ps (595.3 ps with BUFx4, 587.9 with
       BUFx5, 585.7 with BUFx4f, 584.0 with BUFx8, 573.8 with BUFx12f),
       against a skew margin of 7.2 ps.
     - serious
     - The script takes each partition's earliest early and latest late
       arrival from the clock tree arcs of its view, derated by 5%, and
       the top's earliest and latest registers, and bounds each pin's
       delay by the insertion and skew limits with 10 ps to spare. The
       clock cells from the spine to the partition pins are held against
       the repair that follows, and the ECO stage measures again on the
       routed wires and changes only a pin that comes within the margin.
       The build stops when no choice meets the limits. The pins aim at
       three fifths of their room from the early end, for the slices' NoC
       inputs (specification, section Clock balance at the partition
       pins).
     - ``make flat-clock``, ``make flat-timing``, the top's sign-off timing
   * - G5
     - Minimum budgets derived from one build of the top hold only for that
       build's clock cells at the partition pins, which the plan chooses
       again in every build. The BUFx4 of R10 on the check cache's pin
       moved its registers 32.6 ps later (late arrivals 512.5 to 539.8 ps in
       F6, 545.1 to 572.4 ps in F8), so every crossbar input reaches the
       check cache 32.6 ps earlier against its clock. In F6 the paths
       between the check cache and the rest kept 92 ps of hold, because the
       check cache repairs its inputs to a minimum of 0. With a derived
       minimum and a margin below 32.6 ps the same cell leaves them short of
       hold, where flat hold has +10.9 ps inside the check cache. The partitions are also built before the top whose
       arrivals the figures would come from.
     - moderate
     - The minimum budgets are derived from the flat timing of the
       previous release, so that the partitions can be built first, and
       each group keeps a margin of 20 ps, more than the step between
       neighbouring clock cells (document Flat timing, section Minimum
       budgets). Flat hold is checked again on the layouts of every
       release.
     - ``make flat-timing`` (hold, fast corner), the partitions' sign-off
       hold
   * - G6
     - The plan holds the SRAMs' address and write-data inputs between
       accesses and gives the data ways a new address only when either way
       can be accessed, because the hit way's enable is late. That select is
       the late term of G2 (+64.2 ps to ``ce_in``), and the data ways'
       ``addr_in`` has +52.3 ps in the check cache's sign-off of release
       1.1, so the hold multiplexer leaves about 10 to 30 ps there. The
       hold needs about 200 registers a bank and 140 a slice, against a
       saving of at most about 0.6 mW in the check cache, where the SRAM
       input nets switched 0.553 mW on the workload run and the macros'
       input pins took at most 0.004 mW each.
     - minor
     - The write data are not held by registers. Between writes the data
       ways' write data stay on the source of the last write, the tags'
       are zero and the register files' come from the beat register. The
       addresses are held, by 14 flip-flops a bank and 12 a slice, with
       the select taken from terms that do not wait for the tag compare.
     - sign-off timing and power of the check cache
