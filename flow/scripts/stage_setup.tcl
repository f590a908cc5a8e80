# Stage set-up

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate signal wires on the level's long-distance layers where the settings name them
if {[info exists ::env(SIGNAL_WIRE_LAYERS)]} {
  set_wire_rc -signal -layers $::env(SIGNAL_WIRE_LAYERS)
}

# Bar the flow's cells in every stage, because the floorplan and detailed placement steps set none
set_dont_use $::env(DONT_USE_CELLS)

# Read the project's constraints again, because the flow's written copies leave out the derates.
# A propagated clock means that the tree is built, so that port budgets take their reference pins.
set ::clock_tree_built [get_property [get_clocks clk] is_propagated]
read_sdc $::env(PROJECT_SDC)
