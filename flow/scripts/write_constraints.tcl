# Constraints and pins of a routed level

set level $::env(LEVEL)
set mode $::env(SIGNOFF_MODE)
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# Read the level's constraints behind the built tree, so that the port budgets count from the
# mean clock arrival of this layout, and write them out with every figure resolved
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$level.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 3 $::env(SDC)
puts "handoff: wrote the $mode constraints of $level to $::env(SDC)"

# Write every pin shape with its edge, in um
if {[info exists ::env(PINS)]} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDefUnits])}]
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set pins [open $::env(PINS) w]
  puts $pins "pin,direction,use,edge,layer,x_um,y_um,width_um,height_um"
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lassign $die_box left bottom right top
        set sides {}
        if {[$box xMin] <= $left} { lappend sides west }
        if {[$box xMax] >= $right} { lappend sides east }
        if {[$box yMin] <= $bottom} { lappend sides south }
        if {[$box yMax] >= $top} { lappend sides north }

        # A strap that spans the die touches two opposite edges and belongs to none
        if {[llength $sides] == 1} {
          set edge [lindex $sides 0]
        } else {
          set edge across
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        set width [expr {([$box xMax] - [$box xMin]) / $units}]
        set height [expr {([$box yMax] - [$box yMin]) / $units}]
        puts $pins [format "%s,%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
          [string tolower [$bterm getSigType]] $edge [[$box getTechLayer] getName] $x $y $width $height]
      }
    }
  }
  close $pins
  puts "handoff: wrote the pins of $level to $::env(PINS)"
}
