# Routed abstract of a partition

set level $::env(LEVEL)
set corner $::env(CORNER)
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(DATABASE)

# Time the block in functional mode with its built tree and no input drivers. The driver on the
# clock port would count into every arc, and scan inputs would carry checks.
set ::env(SIGNOFF_MODE) func
set ::env(VIEW_WITHOUT_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$level.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Write the model at nominal delays, leaving the SRAMs' own derate. The top's constraints
# derate every cell, this model included, and a derated tree latency in the model had the
# top's tree place its own registers some 40 ps late.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Extract the routed wires
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

set views $::env(OUTPUT)/views
file mkdir $views
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
puts "Wrote $views/${level}_$corner.lib"

# Block every routing layer that the partition uses, leaving its pins open
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  puts "Wrote $views/$level.lef"
}
