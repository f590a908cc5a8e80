# Partition clock changes on the routed database

source [file join [file dirname [info script]] clock_balance.tcl]

# Extract the routed wires for the timer
proc eco_clock_extract {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/5_4_eco_clock.spef
  write_spef $spef
  read_spef $spef
}

# Measure the partitions' clock pins on the routed wires and choose the changes that their
# figures need, on a level that balances them
proc eco_clock_plan {} {
  if {![info exists ::env(CLOCK_BALANCE_MARGIN)]} {
    return {}
  }
  eco_clock_extract
  return [::clock_balance::eco_plan]
}

# Make the chosen changes on a database whose placed cells are held; returns the nets whose
# wires must be routed again
proc eco_clock_changes {changes} {
  return [::clock_balance::eco_apply $changes]
}

# Judge the clock again on the wires as routed at the end of the stage
proc eco_clock_check {} {
  if {![info exists ::env(CLOCK_BALANCE_MARGIN)]} {
    return
  }
  eco_clock_extract
  ::clock_balance::check
}
