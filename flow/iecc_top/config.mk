# Check directory top layout settings

export DESIGN_NAME = iecc_top
export PLATFORM = asap7
export PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS_DIR = $(PROJECT_DIR)/flow/scripts
VIEWS = $(foreach partition,iecc_slice iecc_check_cache,$(PROJECT_DIR)/build/$(partition)/views/$(partition))

# Netlist, constraints, libraries, and the partitions as placed abstracts
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/iecc_top/synth/iecc_top.v
export SDC_FILE = $(PROJECT_DIR)/constraints/iecc_top.sdc
export PROJECT_SDC = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS_DIR)/stage_setup.tcl
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(addsuffix _slow.lib,$(VIEWS))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(addsuffix _fast.lib,$(VIEWS))
export ADDITIONAL_LIBS = $(addsuffix _slow.lib,$(VIEWS))
export ADDITIONAL_LEFS = $(addsuffix .lef,$(VIEWS))
export ADDITIONAL_GDS = $(foreach partition,iecc_slice iecc_check_cache,$(PROJECT_DIR)/build/$(partition)/final/$(partition).gds)

# Floorplan at 3:2: a port strip of 3.24 um along the south edge, the slices 4.32 um apart, the
# top band of 52.11 um for the crossbar's tracks, the check cache at the east end of the north
# band, and a port strip along the north edge
export DIE_AREA = 0 0 416.88 277.56
export CORE_AREA = 0.54 0.54 416.34 277.02
export SLICE_X = 1.08 105.84 210.6 315.36
export SLICE_Y = 3.24
export SLICE_WIDTH = 100.44
export SLICE_HEIGHT = 125.01
export CACHE_X = 20.952
export CACHE_Y = 180.36
export CHANNEL_LIMIT = 12
export PLAN_UTILIZATION = 15
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins/iecc_top.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS_DIR)/macros_top.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS_DIR)/floorplan_finish.tcl
export PDN_TCL = $(FLOW_SCRIPTS_DIR)/pdn_top.tcl

# Routing layers: signals M2 to M7, clocks from M4; power on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# The top's long nets run on M4 and M6 east to west and on M5 and M7 north to south
export SIGNAL_WIRE_LAYERS = M4 M5 M6 M7

# Placement, the top's own six chains stitched after a first global placement
export SCAN_CHAINS = 6
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS_DIR)/place_repair.tcl

# Spare cells for metal-only changes: a group of these kinds with a tie cell in every cell of a
# lattice of at most 20 by 20 um that holds rows, created after global placement. The port strips
# hold no register and take none, so the lattice covers the channels and the band alone.
export SPARE_CELLS = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_PITCH = 20 20
export SPARE_AREA = 0 3.24 416.88 272.70
export SPARE_GROUPS = 81
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS_DIR)/spare_cells.tcl

# Clock: a spine of repeaters from the pin at the southwest corner along the south port strip
# and up the middle channel to a tap in the middle of the band, and a balanced tree from there
# to the partitions' clock pins and the band's registers
export PRE_CTS_TCL = $(FLOW_SCRIPTS_DIR)/clock_spine.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS_DIR)/cts_finish.tcl
export CLOCK_SPINE_CELL = BUFx24_ASAP7_75t_L
export CLOCK_SPINE_STRIP_Y = 1.35
export CLOCK_SPINE_HORIZONTAL = M6
export CLOCK_SPINE_VERTICAL = M7
export SKIP_CTS_REPAIR_TIMING = 1
# Build the tree of the large low-threshold buffers, which keeps the insertion inside the
# budget with about 20 ps to spare for routing
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export CLOCK_BUDGET = 595

# Clock balance: a buffer cell on each partition's clock pin, chosen once the tree is built and
# again on the routed wires in the ECO stage, keeps the flat clock within its insertion limit
# (CLOCK_BUDGET) and skew limit with the margin to spare. The ECO changes only a pin whose routed
# figures come inside the margin, because each change moves the routed setup into the partition.
# The routed wires moved the slices' pins 4 to 17 ps from the tree step's estimate, and with a
# margin of 5 ps the ECO then left the skew at 94 ps.
export CLOCK_SKEW_LIMIT = 100
export CLOCK_BALANCE_MARGIN = 10
# Aim every partition pin at three quarters of its room from the early end. A slice clocked late
# gives its NoC inputs the time they lack, and one clocked early its NoC outputs, and both cross
# the check cache unrepeated. With every pin at three fifths, flat timing missed by 16.9 ps on a
# NoC input into slice 2; at nine tenths the routed top missed by 9.2 ps on a NoC output of
# slice 0. The check cache goes late with the slices, because its early registers against their
# late ones set the skew (103.4 ps with the slices at nine tenths and the check cache at three
# fifths).
export CLOCK_BALANCE_AIM = 0.75

# Repair: hold at both corners, with the partitions' hold at their pins taken from their views.
# Keep 20 ps of hold and 10 ps of setup, because in run R2 flat timing read the crossings up to
# 11 ps worse than the top's own flow, and sign-off read its setup 8 ps worse.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 10

# Routing: the top's long nets need more of each gcell's tracks above M2 than the platform's
# 0.25 adjustment leaves. Global route stops on overflow, or on setup worse than -80 ps, wider
# than the partitions' gate because the top's band paths gained 35 ps from global route to the
# extracted layout.
export FASTROUTE_TCL = $(FLOW_SCRIPTS_DIR)/fastroute_top.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS_DIR)/report_route.tcl
export ROUTE_SETUP_LIMIT = -80
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS_DIR)/final_setup.tcl

# Timing ECO on the routed layout: the NoC wires across the check cache leave the top's setup
# slack within a few ps of zero at sign-off (routing run R9), with drivers that repair sized
# before the wires were routed. The NoC inputs read about 9 ps worse at sign-off than the ECO's
# last round, and about 8 ps worse again in flat timing, which derates the slices' input paths
# and their clocks where the slices' views carry nominal delays (with the clock ECO: flow +16.0,
# sign-off +7.0, flat -1.6 ps at slice 2), so the ECO aims at 25 ps.
export ECO_SETUP_MARGIN = 25
export ECO_HOLD_MARGIN = 10

# The partitions' SRAMs have no layout of their own
export GDS_ALLOW_EMPTY = fake.*
