# Placed abstract of a partition

set level $::env(LEVEL)
set corner $::env(CORNER)
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(DATABASE)

# Time the block in functional mode without input drivers, so that the scan inputs carry no checks
set ::env(SIGNOFF_MODE) func
set ::env(VIEW_WITHOUT_DRIVERS) 1
read_sdc $::env(PROJECT_DIR)/constraints/$level.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set views $::env(OUTPUT)/views
file mkdir $views
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
puts "Wrote $views/${level}_$corner.lib"

# Block every routing layer that the partition uses, leaving its pins open
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  puts "Wrote $views/$level.lef"
}
