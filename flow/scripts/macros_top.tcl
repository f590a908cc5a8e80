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

# Take the rows out of the region west of the check cache, so that it holds only the grid and
# the placer cannot spread the band's logic into it. The configuration unit belongs in the
# middle of the band, and the NoC buffers in the north strip under their own pins.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cache [find_macro u_check_cache]
set cache_low [expr {round($::env(CACHE_Y) * $units)}]
set cache_high [expr {$cache_low + [[$cache getMaster] getHeight]}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $cache_low && [$box yMax] <= $cache_high} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "Removed $removed rows beside the check cache"
