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

# Highlight the nets named, if any
foreach net [expr {[info exists ::env(HIGHLIGHT_NETS)] ? $::env(HIGHLIGHT_NETS) : ""}] {
  select -type Net -name $net -highlight 0
}

# Fit the longer side of the die, or of IMAGE_AREA in microns, to IMAGE_SIZE pixels, 2,000 unless given
set size [expr {[info exists ::env(IMAGE_SIZE)] ? $::env(IMAGE_SIZE) : 2000}]
set block [ord::get_db_block]
set box [$block getDieArea]
set units [expr {double([$block getDbUnitsPerMicron])}]
set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $units}}]
if {[info exists ::env(IMAGE_AREA)]} {
  set area $::env(IMAGE_AREA)
}
set longest [expr {max([lindex $area 2] - [lindex $area 0], [lindex $area 3] - [lindex $area 1])}]
save_image -area $area -resolution [expr {$longest / double($size)}] $::env(IMAGE)
puts "Wrote $::env(IMAGE)"
