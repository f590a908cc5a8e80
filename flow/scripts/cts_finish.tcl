# Clock tree finish and repair

set block [ord::get_db_block]

# Driver instance and input net of a net, or empty at a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Whether a net lies on the ungated, upright part of the tree
proc on_free_tree {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [expr {$inversions % 2 == 0}]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return 0
    }
    if {[string match INV* $master] || [string match CKINV* $master]} {
      incr inversions
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net $input
  }
  return 0
}

# Collect the leaf nets of the register tree, each with its driver's place
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![on_free_tree $net]} {
    continue
  }
  lassign [$driver getLocation] x y
  lappend leaves [list $net $x $y]
}

# Give each SRAM a clock buffer of its own beside the nearest leaf driver of the register tree,
# fed from that driver's input. Hung on the leaf itself, its pins' load and wire made the leaf's
# registers up to 80 ps late.
# A partition whose SRAM clock pins come out late against its registers feeds them from higher
# up the tree (SRAM_CLOCK_FEED_LEVELS, 1 for the leaf driver's own input)
set feed_levels [expr {[info exists ::env(SRAM_CLOCK_FEED_LEVELS)] ? $::env(SRAM_CLOCK_FEED_LEVELS) : 1}]

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no input net"
}

set by_macro [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend by_macro $inst_name $pin_name
}
set index 0
dict for {inst_name pin_names} $by_macro {
  set inst [$block findInst $inst_name]
  set iterms [lmap pin_name $pin_names {$inst findITerm $pin_name}]
  if {![llength $leaves]} {
    error "no leaf of the register tree was found for $inst_name"
  }
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set driver [net_driver $best]
  set feed [input_net $driver]

  # Climb further up the tree where the level asks for an earlier SRAM clock, passing
  # inverters only in pairs so that the polarity stays
  set inversions 0
  for {set level 1} {$level < $feed_levels || $inversions % 2} {incr level} {
    set upper [net_driver $feed]
    if {$upper eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$upper getMaster] getName]]} {
      break
    }
    if {[regexp {^(INV|CKINV)} [[$upper getMaster] getName]]} {
      incr inversions
    }
    set feed [input_net $upper]
  }
  if {$inversions % 2} {
    error "the SRAM clock feed of $inst_name ends inverted"
  }
  set buffer [odb::dbInst_create $block [$driver getMaster] clock_sram_buffer_$index]
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clock_sram_$index]
  $output setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  foreach iterm $iterms {
    $iterm connect $output
  }
  puts [format "Clock tree: %s on clock_sram_%d from clock_sram_buffer_%d beside %s, %.1f um away" $inst_name $index $index [$driver getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  incr index
}
global_connect

# Balance the partitions' clock pins against the top's own registers
if {[info exists ::env(CLOCK_BALANCE_MARGIN)]} {
  source [file join [file dirname [info script]] clock_balance.tcl]
  ::clock_balance::tree
}

# Read the constraints again with the tree built, so that port budgets count from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners against the propagated clock
repair_timing_helper
detailed_placement
check_placement

# Judge the partitions' clock pins again after the repair
if {[info exists ::env(CLOCK_BALANCE_MARGIN)]} {
  ::clock_balance::check
}

source [file dirname [info script]]/report_clock.tcl
