# Check directory top constraints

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

# The SRAMs inside the partitions have a typical view only, so they get 10% either way.
# They are loaded only when the partitions are timed flat, not through their own views.
set typical_only [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeram_256x128 */fakeram7_64x28}]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}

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
set_load 10 [get_ports -filter "direction == output" noc*]
set_load 5 [get_ports -filter "direction == output" {mc* scan_out*}]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc set_port_budget {outside pattern input output} {
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $input $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $output $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

if {$mode eq "shift"} {
  # Every port in scan shift
  set_port_budget $outside {noc* mc* scan_*} 5000 5000
} else {
  # NoC, north edge
  set_port_budget $outside noc* 500 500

  # Controllers, south edge
  set_port_budget $outside mc* 400 400

  # Scan ports
  set_port_budget $outside {scan_in* scan_out*} 500 500

  # Scan enable, free only in the flow's mode, where it has the whole period because it switches only in shift
  set_port_budget $outside scan_en [expr {$mode eq "flow" ? 0 : 500}] 0
}

# Bound the wire from the asynchronous reset pin to the synchronizers, which take any arrival,
# to one period. The farthest chain stands beside slice 3, about 430 um from the pin.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]

# Drop the hold check on the reset pin, because it has no clock outside the block
set_false_path -hold -from [get_ports rst_n]
