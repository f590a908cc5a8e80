# Placed slice with one supply pin cut

# Run from the project's root with the router, after make place-iecc_slice;
# the placed design checks must stop with an error.
read_db build/iecc_slice/results/3_place.odb
set block [ord::get_db_block]
set inst [lindex [$block getInsts] 100]
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
  }
}
source flow/scripts/place_checks.tcl
