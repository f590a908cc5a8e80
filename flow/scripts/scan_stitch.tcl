# Scan chain stitching by location

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Place roughly first where the flow has skipped its placement without pins
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {![[lindex $flops 0] isPlaced]} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

proc bterm_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove the tie cells and buffers that held a scan output at a constant
proc remove_dangling {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    return
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling $input
    }
  }
}

# Part the flip-flops into strips of equal count, west to east
set ordered {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  lappend ordered [list $x $y $inst]
}
set ordered [lsort -integer -index 0 $ordered]
set per_chain [expr {([llength $ordered] + $chain_count - 1) / $chain_count}]

# Take the chain ports west to east too
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  lassign [$bterm getFirstPinLocation] x y
  lappend ports [list $x $y $chain]
}
set ports [lsort -integer -index 0 $ports]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

for {set strip 0} {$strip < $chain_count} {incr strip} {
  lassign [lindex $ports $strip] port_x port_y chain
  set members [lrange $ordered [expr {$strip * $per_chain}] [expr {($strip + 1) * $per_chain - 1}]]

  # Run down the west half of the strip and back up the east half, both ends at the port's edge
  set half [expr {[llength $members] / 2}]
  set west [lrange $members 0 [expr {$half - 1}]]
  set east [lrange $members $half end]
  set away [expr {$port_y > $middle ? "-decreasing" : "-increasing"}]
  set back [expr {$port_y > $middle ? "-increasing" : "-decreasing"}]
  set chain_flops [concat [lsort -integer $away -index 1 $west] [lsort -integer $back -index 1 $east]]

  # Connect scan in, each flop to the next, and the last to scan out
  set previous [bterm_net $block "scan_in\[$chain\]"]
  foreach member $chain_flops {
    set inst [lindex $member 2]
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst QN]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set constant [$scan_out getNet]
  if {$constant ne "NULL"} {
    $scan_out disconnect
    remove_dangling $constant
  }
  $scan_out connect $previous
  puts "Scan stitch: chain $chain holds [llength $chain_flops] flip-flops"
}
