# Check-cache partition layout settings

export DESIGN_NAME = iecc_check_cache
export PLATFORM = asap7
export PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS_DIR = $(PROJECT_DIR)/flow/scripts

# Netlist, constraints and libraries
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/iecc_check_cache/synth/iecc_check_cache.v
export SDC_FILE = $(PROJECT_DIR)/constraints/iecc_check_cache.sdc
export PROJECT_SDC = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS_DIR)/stage_setup.tcl
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_VIEWS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_VIEWS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_VIEWS)
export ADDITIONAL_LIBS = $(SRAM_VIEWS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef

# Floorplan: four banks of 97.632 um, 1.08 um apart, each a logic column between its two data ways.
# The column's width carries the bank's cells at 52% with their scan flip-flops.
export DIE_AREA = 0 0 394.848 92.34
export CORE_AREA = 0.54 0.54 394.308 91.8
export BANK_LOGIC_COLUMNS = 19.26 79.452 117.972 178.164 216.684 276.876 315.396 375.588
export SRAM_CHANNEL = 2.0
export PLAN_UTILIZATION = 52
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins/iecc_check_cache.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS_DIR)/macros_check_cache.tcl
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
export SCAN_CHAINS = 20
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS_DIR)/place_repair.tcl

# Spare cells for metal-only changes: a group of these kinds with a tie cell in every cell of a
# lattice of at most 20 by 20 um that holds rows, created after global placement
export SPARE_CELLS = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_PITCH = 20 20
export SPARE_GROUPS = 90
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS_DIR)/spare_cells.tcl

# Clock tree: the SRAM clock pins join the register tree once it is built, and the constraints
# are read again before repair, so that port budgets count from the mean arrival
export PRE_CTS_TCL = $(FLOW_SCRIPTS_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Build the tree of the large low-threshold buffers, which keeps the insertion inside the
# budget with about 20 ps to spare for routing
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export CLOCK_BUDGET = 330
# The tree step feeds each SRAM clock gate from its nearest leaf's input, or from higher up
# where the SRAM's clock pin would arrive over 5 ps after its aim. The aim is 25 ps after the
# registers' mean, because in a trial the routed SRAM pins came out 20 to 30 ps earlier against
# the registers than the tree step's estimate, and were the check cache's earliest sinks.
export SRAM_CLOCK_OFFSET = 25

# Repair: hold at both corners with 10 ps kept for flat timing, which reads hold inside a
# block some 5 ps worse than the block alone
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Routing: global route stops on overflow, or on setup worse than ROUTE_SETUP_LIMIT (ps)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS_DIR)/report_route.tcl
export ROUTE_SETUP_LIMIT = -20
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS_DIR)/final_setup.tcl

# Timing ECO on the routed layout: the check cache's hold slack at sign-off was +4.4 ps
# (routing run R7)
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 10

# Fake SRAMs have no layout of their own
export GDS_ALLOW_EMPTY = fakeram.*
