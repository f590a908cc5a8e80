First placement of every level
==============================

The first runs (P1) took each level through synthesis, floorplan, scan
flip-flop swap, global placement with chains stitched by location, and
placement repair, on outlines sized from the synthesized cell area. The
slice missed by 244 ps and the top by 290 ps, and both misses came from
the RTL and the pins rather than from placement.

Failing paths
-------------

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Slack (ps)
     - Cause
   * - iecc_slice
     - ``map_check_base`` port to ``u_home_agent.slot_addr``
     - -244
     - a 28-bit add straight behind the port, with 370 ps left inside
   * - iecc_slice
     - ``noc_ack_ready`` port to ``u_intake.noc_wr_ready``
     - -153
     - a counter adder behind the port
   * - iecc_slice
     - ``map_prot_limit`` port to ``u_intake.read_kind``
     - -147
     - a 30-bit compare behind the port
   * - iecc_slice
     - ``noc_rsp_ready`` port to ``u_read_path.own_rsp_ready``
     - -91
     - counters behind the port
   * - iecc_check_cache
     - ``u_lock_table.entry_line`` to ``u_bank*.home_credit``
     - -68
     - line compare, grant and credit update in 27 levels
   * - iecc_top
     - slice ``scan_out`` to the top's ``scan_out`` ports
     - -290
     - slice scan pins on the north edge, top scan ports on the south

Fixes
-----

The map inputs are registered at the slice boundary, which is safe
because a map write quiesces the block first, and the NoC inputs are
registered before any arithmetic. The check cache met with the later RTL
after placement repair, and its worst paths now end on the lock table's
slot state. The slices' scan pins moved to
their south edge, straight across from the top's scan ports. The first
runs also showed 1,360 flip-flops a chain in the slice, 2,430 in the check
cache and 1,260 at the top, so the chain counts rose to 12, 20 and 6.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - WNS before (ps)
     - WNS after (ps)
     - Utilization after
   * - iecc_slice
     - -244
     - +33.1
     - 58.7%
   * - iecc_check_cache
     - -68
     - +49.9
     - 54.5%
   * - iecc_top
     - -290
     - +54.6
     - 16.8% (partitions as placed views)

Not checked in these runs: the clock tree, routing, and hold at the fast
corner. The floorplan check passed at all three levels after the chain
counts changed.
