# Layout picture

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Show cell and macro outlines with the pins, without wires or the grid's straps, unless the
# routing is asked for
if {[info exists ::env(SHOW_ROUTING)]} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
} else {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Fit the longer side to IMAGE_SIZE pixels, 2,000 unless given
set size [expr {[info exists ::env(IMAGE_SIZE)] ? $::env(IMAGE_SIZE) : 2000}]
set block [ord::get_db_block]
set box [$block getDieArea]
set units [expr {double([$block getDbUnitsPerMicron])}]
set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $units}}]
set longest [expr {max([$box dx], [$box dy]) / $units}]
save_image -area $area -resolution [expr {$longest / double($size)}] $::env(IMAGE)
puts "Wrote $::env(IMAGE)"
