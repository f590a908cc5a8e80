# Synthesis of one level

lassign $argv level output constraints
set sources [lrange $argv 3 end]
set_thread_count 8

# Read the slow corner, standard cells first for their units
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
foreach library $::env(SYNTH_MACRO_LIBS) {
  read_liberty $library
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# Read the sources, hardened partitions as boxes
set boxes {}
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
  lappend boxes -blackbox $module
}
read_rtl -top $level {*}$boxes $sources

# Keep every register as written, for the equivalence and RTL checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constrain and build
read_sdc -read_dir /opt/signoff $constraints
synthesize

# Write the netlist and reports
write_netlist $output/$level.v
report_cell_usage > $output/cells.txt
report_results > $output/results.txt
report_checks -path_count 20 -group_path_count 20 > $output/paths.txt
report_wns > $output/wns.txt
