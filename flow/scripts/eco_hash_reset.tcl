# Metal-only ECO: channel hash on from reset and the revised ID
#
# Every placed cell, filler and tie stays where it is. Spare gates next to the changed registers
# take the new D functions, which ECO_CHANGES lists as gate forms on nets of the released layout
# (written by the cone comparison against the synthesis of the patched RTL). Only the nets whose
# pins change are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(ECO_CHANGES)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set spare_masters [dict create nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R and2 AO21x1_ASAP7_75t_R \
  or2 AO21x1_ASAP7_75t_R]

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# The cell that drives a net, or the net's first pin
proc eco_driver_center {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name in the released layout"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [eco_center [$iterm getInst]] }
  }
  foreach iterm [$net getITerms] {
    return [eco_center [$iterm getInst]]
  }
  error "ECO: net $name has no pins"
}

# List the free spares: every input still tied and the output open
set free_spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} { continue }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} { continue }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} { set tied 0 }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} { set tied 0 }
  }
  if {$tied} { lappend free_spares $inst }
}
puts "ECO: [llength $free_spares] free spare cells"

# Time the start on its extracted wires, to judge each form by the slack it can spend
read_spef $::env(ECO_START_SPEF)

proc eco_slack {args} {
  set paths [find_timing_paths {*}$args -path_delay max -corner slow]
  if {[llength $paths] == 0} { return 1000.0 }
  return [get_property [lindex $paths 0] slack]
}

# Choose, register by register (fewest forms first), a form and a spare. A form's estimate is
# the least setup slack of the two nets it joins, each less the wire that it adds from its
# driver through the spare to the pin that the spare drives, at ECO_WIRE_DELAY ps a micron.
# The nearest spare among the forms estimated to keep ECO_SLACK_MARGIN serves, or else the
# form of best estimate.
set wire_delay $::env(ECO_WIRE_DELAY)
set margin $::env(ECO_SLACK_MARGIN)
set ordered [lsort -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $eco_changes]
set plan {}
foreach change $ordered {
  lassign $change register forms
  if {[$block findInst $register] eq "NULL"} {
    error "ECO: no register $register in the released layout"
  }
  set options {}
  foreach form $forms {
    lassign $form kind first_pin first_net second_pin second_net sink sink_pin
    set sink_inst [$block findInst $sink]
    if {$sink_inst eq "NULL" || [[$sink_inst findITerm $sink_pin] getNet] eq "NULL"} {
      error "ECO: no pin $sink/$sink_pin in the released layout"
    }
    set sink_center [eco_center $sink_inst]
    set first_center [eco_driver_center $block $first_net]
    set second_center [eco_driver_center $block $second_net]
    set first_slack [eco_slack -through [get_pins $sink/$sink_pin]]
    set second_slack [eco_slack -through [get_nets $second_net]]
    foreach spare $free_spares {
      if {[[$spare getMaster] getName] ne [dict get $spare_masters $kind]} { continue }
      set center [eco_center $spare]
      set out [expr {double([eco_distance $center $sink_center]) / $units}]
      set first_wire [expr {double([eco_distance $center $first_center]) / $units}]
      set second_wire [expr {double([eco_distance $center $second_center]) / $units}]
      set estimate [expr {min($first_slack - $wire_delay * ($first_wire + $out),
        $second_slack - $wire_delay * ($second_wire + $out))}]
      lappend options [list [expr {$first_wire + $second_wire + $out}] $estimate $spare $form]
    }
  }
  if {![llength $options]} {
    error "ECO: no free spare of a fitting kind for $register"
  }
    set keeping {}
  foreach option $options {
    if {[lindex $option 1] >= $margin} { lappend keeping $option }
  }
  if {[llength $keeping]} {
    set best [lindex [lsort -real -index 0 $keeping] 0]
  } else {
    set best [lindex [lsort -real -decreasing -index 1 $options] 0]
  }
  lassign $best wire estimate spare form
  set free_spares [lsearch -all -inline -not -exact $free_spares $spare]
  lappend plan [list $register $spare $form]
  puts [format "ECO: %s takes %s as %s into %s/%s, %.1f um of pin-to-pin distance, estimated slack %.1f ps (%d forms)" \
    $register [$spare getName] [lindex $form 0] [lindex $form 5] [lindex $form 6] $wire $estimate [llength $forms]]
}

# Rewire on the incremental router's guides
global_route -start_incremental
set touched {}
foreach step $plan {
  lassign $step register spare form
  lassign $form kind first_pin first_net second_pin second_net sink sink_pin
  set name [string map {. _ [ _ ] _ $ _} "eco_[$spare getName]"]
  set output [odb::dbNet_create $block $name]

  # Spares and their ties are kept from the flow's repair by dont_touch: lift it for the edit
  set tie [$block findNet "[string range [$spare getName] 0 [string last _ [$spare getName]]]low"]
  $spare setDoNotTouch 0
  $tie setDoNotTouch 0

  # Free the spare's inputs from their tie, keeping the tie net's wires for rerouting
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
      lappend touched [$iterm getNet]
      $iterm disconnect
    }
  }

  # Connect the form's pins; AO21 as OR repeats its first input, and as AND takes the tie on B
  set pins [dict create $first_pin $first_net $second_pin $second_net]
  if {$kind eq "or2"} { dict set pins A2 $first_net }
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    [$spare findITerm $pin] connect $net
    lappend touched $net
  }
  if {$kind eq "and2"} {
    [$spare findITerm B] connect $tie
  }
  [$spare findITerm Y] connect $output

  # Move the pin that the form names onto the spare's output
  set moved [[$block findInst $sink] findITerm $sink_pin]
  lappend touched [$moved getNet]
  $moved disconnect
  $moved connect $output
  lappend touched $output
  $tie setDoNotTouch 1
  puts "ECO: $sink/$sink_pin now on $name, driven by [$spare getName] from [dict values $pins]"
}

# Route the touched nets again from new guides
set rerouted {}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend rerouted [$net getName]
}
puts "ECO: routing again [llength $rerouted] nets: [join [lsort $rerouted] {, }]"

# Keep the new wiring on M2 to ECO_TOP_LAYER, so that the masks above stay as released
set_routing_layers -signal M2-M$::env(ECO_TOP_LAYER)
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

# Report every path through the new connections on the extracted wires, at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(REPORTS_DIR)/5_4_eco.spef
read_spef $::env(REPORTS_DIR)/5_4_eco.spef
set report [open $::env(REPORTS_DIR)/5_4_eco_paths.rpt w]
foreach step $plan {
  lassign $step register spare
  foreach corner {slow fast} {
    foreach delay {max min} {
      with_output_to_variable paths {
        report_checks -through [get_pins [$spare getName]/Y] -path_delay $delay -corner $corner \
          -fields {capacitance slew} -digits 1
      }
      puts $report "== $register through [$spare getName]/Y, $corner corner, $delay"
      puts $report $paths
      set slack [get_property [lindex [find_timing_paths -through [get_pins [$spare getName]/Y] \
        -path_delay $delay -corner $corner] 0] slack]
      puts [format "ECO: %s through %s, %s corner, %s: slack %.1f ps" $register [$spare getName] $corner \
        $delay $slack]
    }
  }
}
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
