# ECO on the routed database: a buffer on every data port that meets logic directly, and the
# changes that the partitions' clock pins need on the routed wires (eco_clock.tcl).
#
# The floorplan stage buffers every data port, but timing repair after it may take such a buffer
# out again (routing run R4 of the slice lost the one on mc_wr_ready). This stage puts one back
# on the routed and filled database, legalizes only the new cells, routes the touched nets and
# fills again. With nothing to mend it writes the database unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_clock.tcl]
load_design 5_3_fillcell.odb 5_route.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set buffer_master $::env(ECO_PORT_BUFFER)

# A port counts as buffered when it meets only buffers, or, as an output, is driven by one
proc eco_is_buffer {inst} {
  # One library cell of that name at each corner; the first serves
  set cells [get_lib_cells -quiet [[$inst getMaster] getName]]
  if {[llength $cells] == 0} { return 0 }
  return [get_property [lindex $cells 0] is_buffer]
}

# Clock inputs keep their tree: the flow never buffers them
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  set name [$bterm getName]
  if {[lsearch -exact $clock_ports $name] >= 0} { continue }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} { continue }
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      if {![eco_is_buffer [$iterm getInst]]} {
        lappend inputs $bterm
        break
      }
    }
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    foreach iterm $iterms {
      if {[$iterm isOutputSignal] && ![eco_is_buffer [$iterm getInst]]} {
        lappend outputs $bterm
        break
      }
    }
  }
}
puts [format "ECO: %d input and %d output ports meet logic directly" [llength $inputs] [llength $outputs]]


# The point inside the core nearest a port's pin
proc eco_port_place {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDefUnits]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max($y, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu)}]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set clock_changes [eco_clock_plan]

remove_fillers
if {[llength $inputs] + [llength $outputs] + [llength $clock_changes] > 0} {
  # Hold every placed cell where it stands; only the new buffers move into rows
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }

  global_route -start_incremental
  set touched {}
  foreach bterm $inputs {
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set buffer [insert_buffer -buffer_cell $buffer_master -load_pins $loads \
      -location [eco_port_place $bterm] -buffer_name eco_port_in -net_name eco_port_in]
    puts "ECO: input [$bterm getName] now meets [get_full_name $buffer] ($buffer_master)"
    lappend touched $net
  }
  foreach bterm $outputs {
    set net [$bterm getNet]
    set buffer [insert_buffer -buffer_cell $buffer_master -net $net \
      -location [eco_port_place $bterm] -buffer_name eco_port_out -net_name eco_port_out]
    puts "ECO: output [$bterm getName] is now driven by [get_full_name $buffer] ($buffer_master)"
    lappend touched $net
  }
  lappend touched {*}[eco_clock_changes $clock_changes]

  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # Route the touched nets and the new ones again from their guides
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}

# Mend the last setup and hold misses on the extracted layout, where a timing ECO is given
if {[info exists ::env(ECO_TIMING_TCL)] && $::env(ECO_TIMING_TCL) ne ""} {
  source $::env(ECO_TIMING_TCL)
}
eco_clock_check

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
