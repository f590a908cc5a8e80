# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 and M6 straps for the top's own cells in the band, the channels and the port strips
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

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
