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
