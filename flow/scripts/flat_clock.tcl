# Flat clock arrival at every register and SRAM

source $::env(PROJECT_DIR)/flow/scripts/flat_load.tcl

# Collect the clock pins of the flip-flops and the SRAMs
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] [list flop $pin]
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -quiet [get_full_name $cell]/*clk] {
    dict set sinks [get_full_name $pin] [list sram $pin]
  }
}
puts "flat: [dict size $sinks] clock pins"

# Follow the unbranched spine from the clock port to the last point that every sink shares
set common [get_ports clk]
for {set step 0} {$step < 100} {incr step} {
  set loads [get_pins -quiet -filter "direction == input" -of_objects [get_nets -of_objects $common]]
  if {[llength $loads] != 1} {
    break
  }
  set outputs [get_pins -quiet -filter "direction == output" -of_objects [get_cells -of_objects $loads]]
  if {[llength $outputs] != 1} {
    break
  }
  set common $outputs
}
set shared_late [get_property $common arrival_max_rise]
set shared_early [get_property $common arrival_min_rise]
puts "flat: every sink shares the clock path to [get_full_name $common]"

# Write the early and late arrival of the rising clock edge at each pin
set arrivals [open $::env(FLAT_ARRIVALS) w]
puts $arrivals "shared [get_full_name $common] $shared_early $shared_late"
dict for {name sink} $sinks {
  lassign $sink kind pin
  puts $arrivals "$kind $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
}
close $arrivals
puts "flat: wrote $::env(FLAT_ARRIVALS)"
