# Check-cache partition constraints

# Mode: func, shift, or flow (functional clock with scan_en left free)
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clock
set period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The data-way and tag SRAMs have a typical view only, so they get 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# Scan enable, low in functional mode so that the capture paths are timed alone
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Scan enable, high in shift mode so that only the chains are timed
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
if {![info exists ::env(VIEW_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Outputs to the configuration unit, which may sit 200 um away in the band
set_load 15 [get_ports -filter "direction == output" {flush_* idle err_*}]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc set_port_budget {outside pattern input output {minimums {0 0}}} {
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $input $inputs
    set_input_delay {*}$outside -min [lindex $minimums 0] $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $output $outputs
    set_output_delay {*}$outside -min [lindex $minimums 1] $outputs
  }
}

# Minimum delays of the functional groups, derived from flat timing of the top at the fast corner
# The flow reads a copy of this file from its results folder, so fall back on the project's
set minimums_file [file join [file dirname [info script]] port_minimums.tcl]
if {![file exists $minimums_file] && [info exists ::env(PROJECT_DIR)]} {
  set minimums_file [file join $::env(PROJECT_DIR) constraints port_minimums.tcl]
}
source $minimums_file
set minimums [dict get $port_minimums iecc_check_cache]

if {$mode eq "shift"} {
  # Every port in scan shift, with the functional groups' minimum delays, because the top's wires
  # and clock to the pins are the same in both modes
  dict for {pattern minimum} $minimums {
    set_port_budget $outside $pattern 5200 5200 $minimum
  }
  set_port_budget $outside scan_en 5200 5200
} else {
  # Crossbar, to and from the stages below each bank
  set_port_budget $outside bank* 350 650 [dict get $minimums bank*]

  # Flush, idle and error reports, to the configuration unit
  set_port_budget $outside {flush_* idle err_*} 500 600 [dict get $minimums {flush_* idle err_*}]

  # Reset, from the last stage of the top's distribution
  set_port_budget $outside rst_n 350 0 [dict get $minimums rst_n]

  # Scan ports
  set_port_budget $outside {scan_in* scan_out*} 500 500 [dict get $minimums {scan_in* scan_out*}]

  # Scan enable, free only in the flow's mode, where it has the whole period because it switches only in shift
  set_port_budget $outside scan_en [expr {$mode eq "flow" ? 0 : 500}] 0
}
