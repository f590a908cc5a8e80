# Floorplan checks and scan swap

# Stop on a port that the pin assignment left out, which a changed port list brings
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] ports have no place in the pin assignment, such as [lindex $unplaced 0]: run scripts/make_pins.py"
}

source [file dirname [info script]]/scan_swap.tcl
