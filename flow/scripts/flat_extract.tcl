# Parasitics of one level for flat timing

set level $::env(LEVEL)
set corner $::env(CORNER)
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_db $::env(DATABASE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Extract the routed wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
file mkdir [file dirname $::env(SPEF)]
write_spef $::env(SPEF)
puts "flat: wrote $::env(SPEF) for $level at the $corner corner"

# Time a partition alone against its own budgets at the slow corner, for the comparison with flat timing
source $::env(PROJECT_DIR)/flow/scripts/flat_groups.tcl
if {$corner eq "slow" && [dict exists $port_groups $level]} {
  read_spef $::env(SPEF)
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_DIR)/constraints/$level.sdc
  set_propagated_clock [all_clocks]

  # Write each group's budget and setup slack, reading the budget from the worst path's external delay
  set budgets [open $::env(BUDGETS) w]
  foreach group [dict get $port_groups $level] {
    foreach direction {input output} {
      set ports [get_ports -quiet -filter "direction == $direction" [split $group /]]
      if {![llength $ports]} {
        continue
      }
      set slack [worst_slack_through $ports max]
      set budget none
      with_output_to_variable path {
        report_checks -through $ports -path_delay max -format full -digits 1
      }
      if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]?\s*(input|output) external delay} $path -> delay]} {
        set budget [format %.0f [expr {abs($delay)}]]
      }
      puts $budgets "budget $level $group $direction $budget $slack"
      puts "flat: $level $group $direction budget $budget ps, slack alone $slack ps"
    }
  }
  close $budgets
}
