# Setup repair at placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement

source [file dirname [info script]]/report_place.tcl
