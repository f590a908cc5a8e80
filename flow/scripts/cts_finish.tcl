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

# Give each SRAM, or each SRAM clock gate, a clock buffer of its own beside the nearest leaf
# driver of the register tree, fed from that driver's input. Hung on the leaf itself, its pins' load and wire made the leaf's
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
set sram_gates {}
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
  set output [odb::dbNet_create $block clock_sram_$index]
  $output setSigType CLOCK
  lassign [$driver getLocation] x y
  if {[string match ICG* [[$inst getMaster] getName]]} {
    # A clock gate stands beside the leaf driver on the feed, and the buffer beside the SRAM's
    # clock pin drives it, because an ICG cell is too weak for that pin (ICGx1 into 25 fF took
    # 170 ps and a 400 ps slew at the slow corner)
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm $iterms {
      $iterm connect $feed
    }
    set gated [[$inst findITerm GCLK] getNet]
    $gated setSigType CLOCK
    set sram_pins {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sram_pins $iterm
      }
    }
    lassign [[lindex $sram_pins 0] getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $gated
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $output
      }
    }
    foreach iterm $sram_pins {
      $iterm connect $output
    }
    lappend sram_gates [list $inst $feed [lmap iterm $sram_pins {
      format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  } else {
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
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
  }
  puts [format "Clock tree: %s on clock_sram_%d from clock_sram_buffer_%d beside %s, %.1f um away" $inst_name $index $index [$driver getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  incr index
}
global_connect

# Feed each SRAM clock gate from higher up the tree while its SRAM's clock pin arrives more than
# SRAM_CLOCK_LATE ps after its aim at the slow corner, and a level higher brings it nearer the aim.
# The aim is the registers' mean, plus SRAM_CLOCK_OFFSET where the routed wires are known to bring
# the SRAM pins in earlier than the estimate. A gate far from its leaf came out 17 ps after the
# rest of its SRAMs and was the latest pin of the flat clock, and one that climbed past the mean
# was its earliest.
if {[llength $sram_gates]} {
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_SDC)
  estimate_parasitics -placement
}
set late_limit [expr {[info exists ::env(SRAM_CLOCK_LATE)] ? $::env(SRAM_CLOCK_LATE) : 5.0}]
set offset [expr {[info exists ::env(SRAM_CLOCK_OFFSET)] ? $::env(SRAM_CLOCK_OFFSET) : 0.0}]

proc sram_pin_arrival {pin_name} {
  with_output_to_variable text {
    report_arrival -scene slow -digits 3 [get_pins $pin_name]
  }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text found early late]} {
    error "no clock arrival at $pin_name"
  }
  return [expr {($early + $late) / 2.0}]
}

proc upper_feed {net} {
  set upper [net_driver $net]
  if {$upper eq "" || ![regexp {^BUF} [[$upper getMaster] getName]]} {
    return ""
  }
  return [input_net $upper]
}

foreach gate_entry $sram_gates {
  if {![info exists register_mean]} {
    set register_mean [::clock_arrival::mean [dict get [::clock_arrival::sinks clk] slow]]
    set aim [expr {$register_mean + $offset}]
  }
  lassign $gate_entry gate feed pin_names
  set arrival [tcl::mathfunc::max {*}[lmap pin_name $pin_names {sram_pin_arrival $pin_name}]]
  while {$arrival > $aim + $late_limit} {
    set upper [upper_feed $feed]
    if {$upper eq ""} {
      break
    }
    [$gate findITerm CLK] connect $upper
    estimate_parasitics -placement
    set higher [tcl::mathfunc::max {*}[lmap pin_name $pin_names {sram_pin_arrival $pin_name}]]

    # Keep the lower feed where one level more would land further from the aim
    if {abs($higher - $aim) >= abs($arrival - $aim)} {
      [$gate findITerm CLK] connect $feed
      estimate_parasitics -placement
      break
    }
    set feed $upper
    set arrival $higher
  }
  puts [format "Clock tree: %s fed from %s, its SRAM at %.1f ps against an aim of %.1f ps" \
    [$gate getName] [$feed getName] $arrival $aim]
}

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
