# ECO on the routed database: partitions' clock pins, moved in time by what flat timing showed.
#
# ECO_CLOCK_DELAYS, instance and cell pairs: a new buffer of that cell on the instance's clock
# pin, placed at the pin. ECO_CLOCK_SIZES, instance and cell pairs: the buffer that drives the
# instance's clock pin becomes that cell. The procedure makes the edits on a database whose
# placed cells are held, leaves the new and resized cells free for the legalizer, and returns
# the nets whose wires must be routed again.

proc eco_clock_partition {block instance} {
  set inst [$block findInst $instance]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "ECO: no partition $instance for a clock change"
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: $instance has no connected clock pin"
  }
  return $inst
}

proc eco_clock_changes {block} {
  set touched {}
  set units [$block getDbUnitsPerMicron]

  if {[info exists ::env(ECO_CLOCK_SIZES)]} {
    foreach {instance cell} $::env(ECO_CLOCK_SIZES) {
      set inst [eco_clock_partition $block $instance]
      set net [[$inst findITerm clk] getNet]
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      # One library cell of the driver's name at each corner; the first serves
      if {$driver eq "NULL"
          || ![get_property [lindex [get_lib_cells [[$driver getMaster] getName]] 0] is_buffer]} {
        error "ECO: the clock pin of $instance is not driven by a buffer"
      }
      set old [[$driver getMaster] getName]
      replace_cell [$driver getName] $cell
      $driver setPlacementStatus PLACED
      # Both of the buffer's nets meet pins that changed shape
      foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net ne "NULL" && [$pin_net getSigType] ni {POWER GROUND}} {
          lappend touched $pin_net
        }
      }
      puts "ECO: [$driver getName], which clocks $instance, is now $cell (was $old)"
    }
  }

  if {[info exists ::env(ECO_CLOCK_DELAYS)]} {
    foreach {instance cell} $::env(ECO_CLOCK_DELAYS) {
      set inst [eco_clock_partition $block $instance]
      set iterm [$inst findITerm clk]
      set net [$iterm getNet]
      lassign [$iterm getAvgXY] found x y
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $instance/clk] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name eco_clock_delay -net_name eco_clock_delay]
      set new_net [[$inst findITerm clk] getNet]
      $new_net setSigType CLOCK
      [$block findInst [get_full_name $buffer]] setPlacementStatus PLACED
      lappend touched $net $new_net
      puts "ECO: $instance/clk now behind [get_full_name $buffer] ($cell)"
    }
  }
  return [lsort -unique $touched]
}
