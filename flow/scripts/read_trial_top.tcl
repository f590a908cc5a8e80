# Trial SoC top level on the hand-off abstracts and models

set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set levels {iecc_top iecc_slice iecc_check_cache}
set report [open $::env(REPORT) w]
puts $report "read back the abstracts and the $corner models in a trial top level"

# Read the kit, then every level's abstract and model of this corner alone
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach library $::env(READ_LIBS) {
  read_liberty $library
}
foreach level $levels {
  read_lef $handoff/lef/$level.lef
  read_liberty $handoff/lib/${level}_$corner.lib
}

# Compare each abstract's pins with its model's
proc bit_names {names} {
  lsort [lmap name $names { string map {\\ {}} $name }]
}
set failures 0
set database [ord::get_db]
set units [expr {double([[$database getTech] getDbUnitsPerMicron])}]
foreach level $levels {
  set master [$database findMaster $level]
  set signals {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      set layers [lsort -unique [lmap mpin [$mterm getMPins] { lmap box [$mpin getGeometry] { [$box getTechLayer] getName } }]]
      lappend supplies "[$mterm getName] on [join [lsort -unique [concat {*}$layers]] {, }]"
    } else {
      lappend signals [$mterm getName]
    }
  }
  set blocked [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
  set cell [get_lib_cells ${level}_$corner/$level]
  set modelled {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus]} {
      continue
    }
    lappend modelled [get_name $pin]
  }
  set width [expr {[$master getWidth] / $units}]
  set height [expr {[$master getHeight] / $units}]
  puts $report "$level abstract [format %.3f $width] by [format %.3f $height] um, [llength $signals] signal pins,\
    supplies [join $supplies {; }], obstructions on [join $blocked { }]"
  puts $report "$level model [llength $modelled] pins"
  set only_abstract [lmap name [bit_names $signals] { if {$name in $modelled} continue; set name }]
  set only_model [lmap name [bit_names $modelled] { if {$name in $signals} continue; set name }]
  if {[llength $only_abstract] || [llength $only_model] || ![llength $supplies]} {
    puts $report "FAIL $level: [llength $only_abstract] pins only in the abstract ([lrange $only_abstract 0 4]),\
      [llength $only_model] only in the model ([lrange $only_model 0 4]), [llength $supplies] supply pins"
    incr failures
  } else {
    puts $report "PASS $level: abstract and $corner model agree on [llength $signals] pins, with [llength $supplies] supply pins"
  }
}

# Write a trial top that wires every pin of the block to a port of its own
set master [$database findMaster iecc_top]
set width [expr {[$master getWidth] / $units}]
set height [expr {[$master getHeight] / $units}]
set buses [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $direction $bit]
  } else {
    dict lappend buses $name [list $direction {}]
  }
}
set trial $::env(WORK)/soc_trial.v
set file [open $trial w]
set declarations {}
set connections {}
dict for {bus bits} $buses {
  set direction [lindex $bits 0 0]
  set indices [lmap bit $bits { lindex $bit 1 }]
  if {[lindex $indices 0] eq ""} {
    lappend declarations "  $direction $bus;"
  } else {
    lappend declarations "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $bus;"
  }
  lappend connections "    .$bus\($bus\)"
}
puts $file "module soc_trial ([join [dict keys $buses] {, }]);"
puts $file [join $declarations \n]
puts $file "  iecc_top u_check_directory (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file
read_verilog $trial
link_design soc_trial

# Place the block in a die with a margin of 10 um and every pin of its own at the die's edge
set margin 10
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]] -site asap7sc7p5t
set block [ord::get_db_block]
set instance [$block findInst u_check_directory]
$instance setLocation [expr {round($margin * $units)}] [expr {round($margin * $units)}]
$instance setPlacementStatus FIRM
set box [$instance getBBox]
puts $report [format "placed u_check_directory from (%.3f, %.3f) to (%.3f, %.3f)" \
  [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]

# Time the block by its model alone, with the trial's ports at the clock edge
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set setup [worst_slack -max]
set hold [worst_slack -min]
set timed [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1]]
with_output_to_variable paths {
  report_checks -path_delay max -format end -group_path_count 5 -digits 1
  report_checks -path_delay min -format end -group_path_count 5 -digits 1
}
puts $report $paths
if {$timed > 0 && abs($setup) < 1e20 && abs($hold) < 1e20} {
  puts $report "PASS trial top: [llength $connections] ports linked to the $corner model, $timed endpoints timed,\
    setup [format %.1f $setup] ps and hold [format %.1f $hold] ps against ports at the clock edge"
} else {
  puts $report "FAIL trial top: $timed endpoints timed, setup $setup, hold $hold"
  incr failures
}
close $report
puts "handoff: trial top level read at the $corner corner, $failures failures"
