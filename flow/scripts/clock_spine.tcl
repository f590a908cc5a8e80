# Top clock spine

source [file dirname [info script]]/cts_prepare.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(CLOCK_SPINE_CELL)]
if {$master eq "NULL"} {
  error "no cell $::env(CLOCK_SPINE_CELL) for the clock spine"
}

# Find the tap in the middle of the band, above the channel between slices 1 and 2
set slice_x $::env(SLICE_X)
set slice_top [expr {$::env(SLICE_Y) + $::env(SLICE_HEIGHT)}]
set tap_x [expr {([lindex $slice_x 1] + $::env(SLICE_WIDTH) + [lindex $slice_x 2]) / 2}]
set tap_y [expr {($slice_top + $::env(CACHE_Y)) / 2}]
set strip_y $::env(CLOCK_SPINE_STRIP_Y)

# Run the spine east along the south port strip to the middle channel, then north up the
# channel to the tap, with a repeater about every 100 um
set points [list [list 1.0 $strip_y]]
foreach x [list [expr {([lindex $slice_x 0] + $::env(SLICE_WIDTH) + [lindex $slice_x 1]) / 2}] $tap_x] {
  lappend points [list $x $strip_y]
}
set rise [expr {$tap_y - $strip_y}]
lappend points [list $tap_x [expr {$strip_y + $rise / 2}]] [list $tap_x $tap_y]

# Move every load of the clock port to the tap's output
set clock_net [[$block findBTerm clk] getNet]
set loads {}
foreach iterm [$clock_net getITerms] {
  lappend loads $iterm
}
set tap_net [odb::dbNet_create $block clock_tap]
$tap_net setSigType CLOCK
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $tap_net
}

# Build the chain of repeaters, each net of it with the spine's wide rule
create_ndr -name clock_spine -width {M4:M7 *2} -spacing {M4:M7 *2}
set input $clock_net
set index 0
set ::clock_spine_nets {}
set previous [lindex $points 0]
foreach point $points {
  lassign $point x y
  set inst [odb::dbInst_create $block $master clock_spine_repeater_$index]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  if {$index == [llength $points] - 1} {
    set output $tap_net
  } else {
    set output [odb::dbNet_create $block clock_spine_$index]
    $output setSigType CLOCK
  }
  [$inst findITerm Y] connect $output
  assign_ndr -ndr clock_spine -net [$input getName]
  set run [expr {abs($x - [lindex $previous 0]) >= abs($y - [lindex $previous 1]) ? "horizontal" : "vertical"}]
  lappend ::clock_spine_nets [list [$input getName] $run]
  set previous $point
  set_dont_touch [get_cells clock_spine_repeater_$index]
  puts [format "Clock spine: repeater %d at %.1f %.1f" $index $x $y]
  set input $output
  incr index
}
set_dont_touch [get_nets [$clock_net getName]]

# Keep each run of the spine on its layer, east to west on M6
if {[info exists ::env(CLOCK_SPINE_LAYERS_TCL)]} {
  source $::env(CLOCK_SPINE_LAYERS_TCL)
}
global_connect
detailed_placement
puts "Clock spine: [llength $loads] loads behind the tap"
