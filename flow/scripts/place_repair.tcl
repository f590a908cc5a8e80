# Setup repair at placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement

source [file dirname [info script]]/report_place.tcl

# Stop on open supplies and misplaced macros
source [file dirname [info script]]/place_checks.tcl
