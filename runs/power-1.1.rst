Power of release 1.1
====================

Release 1.1 (revision ff58705) takes 263.0 mW on the workload run of the
top-level testbench at the typical corner (specification, section Power on
the workload). This record splits that figure by level and by group, and
gives the share of cycles on which each SRAM is enabled and on which its
address and write data change. Release 1.2 gives the same breakdown after
its changes, so that each change can be held to the group that it recovers.

What was run
------------

The figures come from the power analysis of make signoff on release 1.1,
run C2 of the record of main figures, read as it stands in the build folder
of that run: each level's report, its power per instance, the activity of
every pin over the whole workload run (5,790 ns) and the views that the
analysis read. The SRAM views are those of the platform, whose pin energies
the analysis read unchanged. The final netlists of that run give the clock
network and the registers behind clock gates. Nothing of the sign-off was
run again.

The access shares come from ``make sram-access``, which runs the workload
test of the locked testbench on the RTL of the top in the simulator, with
a probe beside the testbench. The probe samples every SRAM's pins at each
rising edge of its clock and counts over the whole run and over the
workload window that the testbench reports (3,860 to 5,245 ns). The
testbench passed with the figures of the sign-off (0.995 and 1.000 beats a
cycle, hit latency 10 cycles).

The tables below are written by the power breakdown script::

    python3 scripts/power_breakdown.py \
      --signoff SIGNOFF/iecc_slice SIGNOFF/iecc_check_cache SIGNOFF/iecc_top \
      --limits signoff/iecc_slice.limits.toml signoff/iecc_check_cache.limits.toml signoff/iecc_top.limits.toml \
      --netlists BUILD/iecc_slice/final/iecc_slice.v BUILD/iecc_check_cache/final/iecc_check_cache.v \
        BUILD/iecc_top/final/iecc_top.v \
      --probe build/simulation/sram_access/simulation.log --release 1.1 --out runs/power-1.1-tables.rst

Here ``SIGNOFF`` and ``BUILD`` are the sign-off and build folders of the
run to be split. The script stops with a reason when a file is missing, a
line is not parsed, the groups of a level do not add up to the sign-off's
internal, switching, leakage, macro and total figures within 0.005 mW, a
macro's split misses its internal power, or a probed enable share differs
from the sign-off's duty by more than one point.

How the groups are formed
-------------------------

Switching power is charged to the instance that drives the net, so a
group's switching is the power of the wires and input pins that it drives.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Group
     - Instances
   * - SRAM, clock pin
     - Internal power of ``clk`` (``wclk`` and ``rclk`` of a register file): the view's energy per edge, 1.345 pJ, at the pin's toggle rate
   * - SRAM, other pins and outputs
     - Internal power of the other scalar inputs (``ce_in``, ``we_in``, ``wen_in``, ``ren_in``), and the switching of the read-data nets
   * - SRAM, figure added by the sign-off
     - The fixed figure per macro of the limits (8, 2 and 5 mW), which does not depend on activity
   * - Partitions at the top
     - The partition's own sign-off figure, once for each instance
   * - Clock buffers and inverters
     - Buffers and inverters reached from the clock source through buffer and inverter inputs and clock-gate clock pins only
   * - Clock gates
     - ``ICG*`` cells
   * - Registers
     - ``DFF*``, ``SDF*``, ``DHL*`` and ``DLL*`` cells
   * - Hold buffers, spare cells
     - Cells named ``hold*`` and ``spare_*``
   * - Tie cells
     - ``TIE*`` cells
   * - Combinational logic
     - Every other standard cell. Fill, decap and tap cells draw nothing and are left out.

The clock rule reaches every cell named ``clkbuf_*`` or ``clock_*``, and
also the delay buffers on the partitions' clock pins at the top. At every
level its cells are exactly those whose outputs carry the clock in the
sign-off's own clock analysis, and clock buffers with clock gates add up to
the sign-off's ``clock_power_mw`` (2.488, 2.845 and 1.469 mW). Registers
equal its ``sequential_power_mw``. Combinational logic, hold buffers,
spare and tie cells together equal its ``combinational_power_mw``.

At the top the partitions are the only instances of ``iecc_slice`` and
``iecc_check_cache``, and ``instances.tsv`` gives them 0 W in every column,
because their timing views carry no power. The sign-off takes each
partition's power from the partition's own run instead, within
``macro_power_mw`` (254.494 mW, that is 4 x 29.911 + 134.851). The slice's
own run simulates slice 0 of the top-level testbench, so the four slices
count as four copies of slice 0. The probe gives the register files of all
four slices the same shares.

The SRAM views also give 0.013 pJ per transition on every address,
write-data and mask bit. The sign-off's power analysis charges no internal
energy to the bits of a bus, and its figure for each SRAM is the clock pins
and the scalar inputs alone, to within 1 nW. A small timing session on the
register file's view alone showed the same: ``wen_in`` is charged,
``waddr_in[0]``, ``wdata_in[0]``, ``raddr_in[0]`` and ``wmask_in[0]`` are
not. The script reports the buses' energies beside the split and leaves
them out of the sums.

Results
-------

Every level's groups add up to its sign-off figures. The probed share of
enabled cycles equals the sign-off's duty of ``ce_in``, ``wen_in`` and
``ren_in`` to 0.0001% on all 20 ports that the partitions' runs contain
(bank 0's first data way: 515 of 5,790 cycles, 8.89%, against a duty of
0.0889). The probe ran in the simulator, and no stand-in was needed.

.. include:: power-1.1-tables.rst

The SRAMs take 209.3 of the 263.0 mW, with each slice counted four times.
Of that, 120 mW is the fixed figure of the limits. Their clock pins take
43.0 mW in the check cache and 10.8 mW in each slice (86.1 mW in all), and
their leakage 3.1 mW. The rest of the block takes 53.7 mW: the clock
networks 14.3 mW, the registers 24.4 mW, and logic with hold buffers
15.0 mW. These are estimates, because the SRAM views are abstract and
typical only.

What release 1.2 can recover
----------------------------

The figures below are taken from the tables above, at the shares of the
whole run, on which the sign-off's power is computed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Change
     - Block (mW)
     - Group and basis
   * - SRAM clock gates
     - 69.6
     - SRAM clock pins: 36.3 in the check cache and 8.3 in each slice, the clock-pin power times the share of cycles without an access
   * - Held address and write data
     - 0.4
     - Combinational logic and hold buffers that drive the check cache's SRAM pins: 0.364 mW, the drivers' switching times the share of bit changes on cycles without an access. The slices' register files change address or data on 0.1% of idle cycles, so they recover nothing.
   * - Register clock gating
     - at most 16.2
     - Registers: the internal power of the registers that no clock gate drives, 2.965 mW in each slice, 3.637 in the check cache and 0.715 at the top, recovered in full only if they were never clocked

The SRAM clock gates alone take the block from 263.0 to about 193.4 mW,
below the 197 mW goal. The gates' own power and the shorter clock wire to
each SRAM clock pin are not counted, and both are small against the
figure: the 909 clock gates of release 1.1 take 0.47 mW in all.

The held address and write data recover nearly nothing in the sign-off's
analysis, because it charges no energy to the SRAMs' bus pins. If it did,
the views' bus energies on cycles without an access would add 1.231 mW in
the check cache. The figure for the nets counts only the last net into
each pin, whole, and not the logic ahead of it.

Share of registers behind a clock gate
--------------------------------------

A register counts as gated when its clock pin is reached from a clock
gate's output through buffers and inverters alone. Spare registers are not
counted. The share stands in the last table of the generated tables: 81.9%
of 13,297 registers in each slice, 84.2% of 18,695 in the check cache and
89.2% of 5,337 at the top.

Not checked
-----------

The probe runs on the RTL, and the sign-off's activity comes from its own
simulation of the final netlists. The two agree on every enable share,
but the probe's address and data counts are not compared with the
sign-off's pin densities. The recovery of register clock gating is an
upper bound, because the share of cycles on which each ungated register
loads was not measured.
