# Read back one level's hand-off netlist, parasitics and constraints

set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
foreach library $::env(READ_LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set report [open $::env(REPORT) w]
puts $report "read back $level corner $corner mode $mode"

# Count the drivers that the parasitics leave out
with_output_to_variable annotation {
  report_parasitic_annotation
}
puts $report [string trim $annotation]

# Count the endpoints that the constraints leave untimed
with_output_to_variable unconstrained {
  check_setup -unconstrained_endpoints
}
set untimed [regexp -all -line {^\s+\S} $unconstrained]
puts $report "unconstrained endpoints $untimed"

# Report the worst setup and hold
set setup [worst_slack -max]
set hold [worst_slack -min]
puts $report [format "setup worst %.1f ps" $setup]
puts $report [format "hold worst %.1f ps" $hold]
with_output_to_variable paths {
  report_checks -path_delay max -format end -group_path_count 5 -digits 1
  report_checks -path_delay min -format end -group_path_count 5 -digits 1
}
puts $report $paths

# Judge the read: every view was taken, and timing found paths to judge
set links [llength [get_cells -hierarchical *]]
if {$links > 0 && [string is double -strict $setup] && abs($setup) < 1e20 && abs($hold) < 1e20} {
  puts $report "PASS $level $corner $mode: $links cells linked, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
} else {
  puts $report "FAIL $level $corner $mode: $links cells linked, setup $setup, hold $hold"
}
close $report
puts "handoff: read back $level at the $corner corner in $mode mode"
