# Channel slice layout settings

export DESIGN_NAME = iecc_slice
export PLATFORM = asap7
export PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS_DIR = $(PROJECT_DIR)/flow/scripts

# Netlist, constraints and libraries
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/iecc_slice/synth/iecc_slice.v
export SDC_FILE = $(PROJECT_DIR)/constraints/iecc_slice.sdc
export PROJECT_SDC = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS_DIR)/stage_setup.tcl
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_VIEWS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_VIEWS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_VIEWS)
export ADDITIONAL_LIBS = $(SRAM_VIEWS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# Floorplan: a quarter of the die's width less the channels, and the height that the 3:2
# outline leaves between the port strip and the top band
export DIE_AREA = 0 0 100.44 125.01
export CORE_AREA = 0.54 0.54 99.9 124.47
# Starting utilization of the slice on the 3:2 outline (64.5% on the floorplan of routing run
# R9), around which the floorplan check bounds the placed utilization
export PLAN_UTILIZATION = 64
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins/iecc_slice.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS_DIR)/macros_slice.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS_DIR)/floorplan_finish.tcl
export PDN_TCL = $(FLOW_SCRIPTS_DIR)/pdn_partition.tcl

# Routing layers: signals M2 to M6, clocks from M4
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# Placement, with the chains stitched after a first global placement
export SCAN_CHAINS = 14
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS_DIR)/place_repair.tcl

# Spare cells for metal-only changes: a group of these kinds with a tie cell in every cell of a
# lattice of at most 20 by 20 um that holds rows, created after global placement
export SPARE_CELLS = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_PITCH = 20 20
export SPARE_GROUPS = 34
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS_DIR)/spare_cells.tcl

# Clock tree: the SRAM clock pins join the register tree once it is built, and the constraints
# are read again before repair, so that port budgets count from the mean arrival
export PRE_CTS_TCL = $(FLOW_SCRIPTS_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Build the tree of the large low-threshold buffers, which keeps the insertion inside the
# budget with about 20 ps to spare for routing
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export CLOCK_BUDGET = 250
# Feed the write-buffer SRAMs' clock gates one level above their nearest leaf at least, because
# in routing run R2 the SRAM clock pins came out 40 ps after the slice's mean and set the flat
# skew. The tree step climbs further where a pin would still arrive over 5 ps after the mean.
export SRAM_CLOCK_FEED_LEVELS = 2

# Repair: hold at both corners with 20 ps kept for flat timing, which read hold inside the
# routed slice 12 ps worse than the flow's own figure at global route (flat run F2)
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# Routing: global route stops on overflow, or on setup worse than ROUTE_SETUP_LIMIT (ps)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS_DIR)/report_route.tcl
export ROUTE_SETUP_LIMIT = -20
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS_DIR)/final_setup.tcl

# Timing ECO on the routed layout: the port ECO's buffer on an output that repair had left bare
# drives the NoC output's 25 fF alone, and a routed slice read hold 4 to 6 ps worse inside flat
# timing than alone
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 15

# Fake SRAMs have no layout of their own
export GDS_ALLOW_EMPTY = fakeregfile.*
