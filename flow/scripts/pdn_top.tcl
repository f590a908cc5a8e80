# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps for the top's own cells in the band, the channels and the port strips
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Strip and band extents in um, from the core edge
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_low [expr {[$core yMin] / double($units)}]
set core_high [expr {[$core yMax] / double($units)}]
set cache_top [expr {$::env(CACHE_Y) - $core_low + [[[$block findInst u_check_cache] getMaster] getHeight] / double($units)}]
set strips [list [list 0 [expr {$::env(SLICE_Y) - $core_low}]] [list $cache_top [expr {$core_high - $core_low}]]]

# M6 pairs: an offset gives the middle of the first strap, and a pair spans 0.144 below it
# to 0.528 above it
set m6_pitch 5.4
proc pair_span {middle} {
  return [list [expr {$middle - 0.144}] [expr {$middle + 0.528}]]
}

# One pair in each port strip, laid one row in from the strip's outer edge. The band's pattern
# reaches neither strip whole, so a pair from the core edge would fall into the slices' halo in
# the south strip or outside the core in the north strip.
set south_middle [expr {0.27 + 0.144}]
set north_middle [expr {[lindex $strips 1 1] - 0.27 - 0.528}]
foreach middle [list $south_middle $north_middle] strip $strips {
  lassign [pair_span $middle] low high
  if {$low < [lindex $strip 0] || $high > [lindex $strip 1]} {
    error "M6 pair at [format %.3f $middle] leaves its strip $strip"
  }
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $middle -number_of_straps 1
}

# The band's and the channels' pairs every 5.4 um, from the south strip's top to the north
# strip's foot
set band_offset [expr {[lindex $strips 0 1] + 0.144}]
set band_pairs [expr {int(([lindex $strips 1 0] - 0.528 - $band_offset) / $m6_pitch) + 1}]
puts [format "M6 pairs: strips at %.3f and %.3f, %d in between from %.3f every %.1f um" \
  $south_middle $north_middle $band_pairs $band_offset $m6_pitch]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $band_offset \
  -number_of_straps $band_pairs

# M7 straps over the whole die, joining the partitions' M6 pins, and the M8 and M9 mesh above.
# The drop analysis takes each partition's power in along a line at its middle, so the top's
# drop is set by the few M7 straps and M6 pins near that line: with M7 every 10.8 um and M8 and
# M9 every 21.6 um the top dropped 8.7% (routing run R6), with all three every 5.4 um 3.1%
# (trial T1), and with narrower M7 straps every 2.7 um over partition pins every 2.7 um 1.1% on
# VDD and 1.05% on VSS (trial T2, a scratch analysis of R6's layout with this grid)
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.128 -pitch 2.7 -offset 1.428
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions, whose supply pins are their M6 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {iecc_slice iecc_check_cache} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
