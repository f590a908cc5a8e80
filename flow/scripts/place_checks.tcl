# Placed design checks

set block [ord::get_db_block]

# Fail on a supply pin that no net reaches
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      puts "place_checks: supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}

# Fail on a macro that is not fixed inside the core
set core [$block getCoreArea]
set bad_macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {[lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0 || !$inside} {
    incr bad_macros
    puts "place_checks: macro [$inst getName] is [$inst getPlacementStatus], inside the core: $inside"
  }
}

puts "place_checks: $open_supplies supply pins on no net, $bad_macros macros not fixed inside the core"
if {$open_supplies || $bad_macros} {
  error "place_checks: the placed design has open supplies or misplaced macros"
}
