# Top partition placement

source [file dirname [info script]]/macros_common.tcl

# Slices along the south band, west to east, in instance order
set slices [macros_of u_slice iecc_slice]
if {[llength $slices] != 4} {
  error "expected four slices, found [llength $slices]"
}
foreach inst $slices x $::env(SLICE_X) {
  put_macro $inst $x $::env(SLICE_Y) R0
}

# Check cache across the north band
put_macro [find_macro u_check_cache] $::env(CACHE_X) $::env(CACHE_Y) R0

# Configuration unit in the middle of the band, so that no partition's error and
# configuration pins lie more than about 200 um from it. Left to the placer, it spread
# over 160 um west of the middle, and slice 3's error path took 24 repeaters.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set half_width [expr {round($::env(CONFIG_REGION_WIDTH) * $units / 2)}]
set band_bottom [expr {round(($::env(SLICE_Y) + $::env(SLICE_HEIGHT) + 1.08) * $units)}]
set band_top [expr {round(($::env(CACHE_Y) - 1.08) * $units)}]
set region [odb::dbRegion_create $block config_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$middle - $half_width}] $band_bottom [expr {$middle + $half_width}] $band_top
set members 0
foreach inst [$block getInsts] {
  if {[string match u_config.* [$inst getName]]} {
    $region addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "no cell of the configuration unit was found"
}
puts "Floorplan: $members cells of the configuration unit kept within [expr {2 * $half_width / double($units)}] um of the band's middle"
