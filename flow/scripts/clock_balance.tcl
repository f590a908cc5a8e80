# Clock balance at the partition pins

namespace eval ::clock_balance {
  # The partitions' views hold nominal delays. Flat timing derates their trees as the
  # constraints derate every cell and net, so the predictions here do the same.
  variable late_derate 1.05
  variable early_derate 0.95
  variable scene slow
}

# Early and late arrival of the rising clock edge at a pin, at the slow corner, or none where
# the clock does not reach it (the spare flip-flops)
proc ::clock_balance::arrival {pin {optional 0}} {
  variable scene
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    if {$optional} {
      return {}
    }
    error "Clock balance: no rising clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Clock tree arcs on the clock pin of a partition's slow view, each as input slews and delays
proc ::clock_balance::view {master} {
  set file ""
  foreach library $::env(ADDITIONAL_LIBS) {
    if {[file tail $library] eq "${master}_slow.lib"} {
      set file $library
    }
  }
  if {$file eq ""} {
    error "Clock balance: no slow view of $master among ADDITIONAL_LIBS"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -indices {pin\("clk"\)} $text found]} {
    error "Clock balance: $file has no pin clk"
  }
  set arcs {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*.\\s*values\\(\"(\[^\"\]+)\"\\)"
    if {![regexp -start [lindex $found 0] $pattern $text -> template values]} {
      error "Clock balance: $file has no ${kind}_clock_tree_path arc on clk"
    }
    set pattern "lu_table_template\\($template\\)\\s*.\\s*variable_1 : input_net_transition;\\s*index_1\\(\"(\[^\"\]+)\"\\)"
    if {![regexp $pattern $text -> index]} {
      error "Clock balance: $file has no slew table $template"
    }
    dict set arcs $kind [list [split $index ,] [split $values ,]]
  }
  return $arcs
}

# Value of a table of one slew index, straight beyond its ends
proc ::clock_balance::lookup {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 1} {$i < $last && $slew > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Predicted earliest early and latest late arrival at a partition's registers, from its pin's
# arrival and the view's insertion at the pin's slew
proc ::clock_balance::partition {pin arcs} {
  variable late_derate
  variable early_derate
  lassign [arrival $pin] early late
  set slew [get_property $pin slew_max_rise]
  set first [lookup [dict get $arcs min] $slew]
  set last [lookup [dict get $arcs max] $slew]
  return [dict create pin_early $early pin_late $late slew $slew view_min $first view_max $last \
    early [expr {$early + $early_derate * $first}] late [expr {$late + $late_derate * $last}]]
}

# Arrival at the top's own registers and the pessimism on the spine that every sink shares
proc ::clock_balance::top {} {
  set early {}
  set late {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set times [arrival $pin 1]
    if {![llength $times]} {
      continue
    }
    lassign $times pin_early pin_late
    lappend early $pin_early
    lappend late $pin_late
  }
  if {![llength $late]} {
    error "Clock balance: the clock reaches none of the top's registers"
  }
  set middle [lmap a $early b $late {expr {($a + $b) / 2}}]
  set count [llength $late]

  # Follow the unbranched spine from the clock port, as flat timing does
  set common [get_ports clk]
  for {set step 0} {$step < 100} {incr step} {
    set loads [get_pins -quiet -filter "direction == input" -of_objects [get_nets -of_objects $common]]
    if {[llength $loads] != 1} {
      break
    }
    set outputs [get_pins -quiet -filter "direction == output" -of_objects [get_cells -of_objects $loads]]
    if {[llength $outputs] != 1} {
      break
    }
    set common $outputs
  }
  lassign [arrival $common] shared_early shared_late

  return [dict create count $count mean [expr {[tcl::mathop::+ {*}$late] / $count}] \
    middle [expr {[tcl::mathop::+ {*}$middle] / $count}] \
    early [tcl::mathfunc::min {*}$early] min [tcl::mathfunc::min {*}$late] late [tcl::mathfunc::max {*}$late] \
    shared [get_full_name $common] pessimism [expr {$shared_late - $shared_early}]]
}

# Partition instances that have a slow view, with its clock tree arcs
proc ::clock_balance::partitions {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$inst findITerm clk] eq "NULL"} {
      continue
    }
    foreach library $::env(ADDITIONAL_LIBS) {
      if {[file tail $library] eq "[$master getName]_slow.lib"} {
        dict set found [$inst getName] [view [$master getName]]
      }
    }
  }
  if {![dict size $found]} {
    error "Clock balance: no partition with a slow view in ADDITIONAL_LIBS"
  }
  return $found
}

# Buffers that may serve, by name, with the library's dont-use list respected
proc ::clock_balance::cells {} {
  set names {}
  foreach cell [get_lib_cells BUF*] {
    if {[get_property $cell is_buffer] && ![get_property $cell dont_use]} {
      lappend names [get_name $cell]
    }
  }
  return [lsort -unique $names]
}

# The room that the limits leave a partition, as a shift of its registers against now: its
# latest late arrival within the insertion limit and within the skew limit of the top's
# earliest early one, and its earliest early arrival within the skew limit of the top's latest
# late one. The skew counts less the pessimism on the shared spine. Each limit keeps the margin.
proc ::clock_balance::room {figures top} {
  set margin $::env(CLOCK_BALANCE_MARGIN)
  set insertion [expr {$::env(CLOCK_BUDGET) - $margin}]
  set skew [expr {$::env(CLOCK_SKEW_LIMIT) - $margin + [dict get $top pessimism]}]
  set low [expr {[dict get $top late] - $skew - [dict get $figures early]}]
  set high [expr {min($insertion - [dict get $figures late], \
    [dict get $top early] + $skew - [dict get $figures late])}]
  return [list $low $high]
}

# One option as cells, the shift of the pin's arrival (midway between early and late) and the
# partition's predicted figures
proc ::clock_balance::option {cells pin arcs base} {
  set figures [partition $pin $arcs]
  set shift [expr {([dict get $figures pin_early] - [dict get $base pin_early]
    + [dict get $figures pin_late] - [dict get $base pin_late]) / 2}]
  return [dict create cells $cells delay $shift figures $figures]
}

# Try each buffer on a pin, and with pairs each two in series, then take every trial back
proc ::clock_balance::options {pin arcs location candidates pairs} {
  set base [partition $pin $arcs]
  set options [list [dict create cells {} delay 0.0 figures $base]]
  begin_trial
  set buffer [get_full_name [insert_buffer -buffer_cell [lindex $candidates 0] -load_pins $pin \
    -location $location -buffer_name clock_balance_trial -net_name clock_balance_trial]]
  foreach cell $candidates {
    replace_cell $buffer $cell
    lappend options [option [list $cell] $pin $arcs $base]
  }
  if {$pairs} {
    set input [get_pins -filter "direction == input" -of_objects [get_cells $buffer]]
    set upstream [get_full_name [insert_buffer -buffer_cell [lindex $candidates 0] -load_pins $input \
      -location $location -buffer_name clock_balance_trial -net_name clock_balance_trial]]
    foreach first $candidates {
      replace_cell $upstream $first
      foreach second $candidates {
        replace_cell $buffer $second
        lappend options [option [list $first $second] $pin $arcs $base]
      }
    }
  }
  end_trial -undo
  return $options
}

# The option nearest the needed shift whose registers stay within the insertion limit
proc ::clock_balance::choose {options needed} {
  set insertion [expr {$::env(CLOCK_BUDGET) - $::env(CLOCK_BALANCE_MARGIN)}]
  set best ""
  foreach option $options {
    if {[dict get $option figures late] > $insertion} {
      continue
    }
    set miss [expr {abs([dict get $option delay] - $needed)}]
    if {$best eq "" || $miss < $best_miss - 0.05} {
      set best $option
      set best_miss $miss
    }
  }
  return $best
}

# Location of a partition's clock pin in microns
proc ::clock_balance::pin_location {block instance} {
  set units [$block getDbUnitsPerMicron]
  lassign [[[$block findInst $instance] findITerm clk] getAvgXY] found x y
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# Report the top's registers and the limits
proc ::clock_balance::report_top {top} {
  puts [format "Clock balance: %d top registers at the slow corner, late arrival mean %.1f, min %.1f, max %.1f ps,\
    earliest early %.1f ps, mean midway %.1f ps" [dict get $top count] [dict get $top mean] [dict get $top min] \
    [dict get $top late] [dict get $top early] [dict get $top middle]]
  puts [format "Clock balance: %.1f ps of derate pessimism on the spine to %s, which every sink shares" \
    [dict get $top pessimism] [dict get $top shared]]
  puts [format "Clock balance: insertion at most %s ps and skew at most %s ps, aimed at with %s ps to spare" \
    $::env(CLOCK_BUDGET) $::env(CLOCK_SKEW_LIMIT) $::env(CLOCK_BALANCE_MARGIN)]
  puts [format "Clock balance: %-14s %17s %16s %22s %-42s %6s %17s" instance "pin early / late" \
    "view insertion" "needed delay (room)" cell delay registers]
}

# One row of the table
proc ::clock_balance::report_row {instance figures room needed cells delay after} {
  lassign $room low high
  puts [format "Clock balance: %-14s %7.1f / %7.1f %6.1f to %6.1f %6.1f (%6.1f to %6.1f) %-42s %6.1f %7.1f to %7.1f" \
    $instance [dict get $figures pin_early] [dict get $figures pin_late] [dict get $figures view_min] \
    [dict get $figures view_max] $needed $low $high [expr {[llength $cells] ? [join $cells " + "] : "none"}] \
    $delay [dict get $after early] [dict get $after late]]
}

# Judge the whole clock as flat timing will, from the top's registers and the partitions' predictions
proc ::clock_balance::judge {top predictions} {
  set late [dict get $top late]
  set early [dict get $top early]
  set latest "the top's registers"
  set earliest "the top's registers"
  dict for {instance figures} $predictions {
    if {[dict get $figures late] > $late} {
      set late [dict get $figures late]
      set latest $instance
    }
    if {[dict get $figures early] < $early} {
      set early [dict get $figures early]
      set earliest $instance
    }
  }
  set skew [expr {$late - $early - [dict get $top pessimism]}]
  puts [format "Clock balance: predicted insertion %.1f ps (%s), skew %.1f ps (%s against %s)" \
    $late $latest $skew $latest $earliest]
  set faults {}
  if {$late > $::env(CLOCK_BUDGET)} {
    lappend faults [format "insertion %.1f ps at %s is over %s ps" $late $latest $::env(CLOCK_BUDGET)]
  }
  if {$skew > $::env(CLOCK_SKEW_LIMIT)} {
    lappend faults [format "skew %.1f ps between %s and %s is over %s ps" $skew $latest $earliest \
      $::env(CLOCK_SKEW_LIMIT)]
  }
  if {[llength $faults]} {
    error "Clock balance: the limits cannot be met: [join $faults {; }]"
  }
}

# Needed shift of one partition, at the share CLOCK_BALANCE_AIM of its room from the early end
# (CLOCK_BALANCE_AIM_INSTANCE for one instance), or an error where there is none
proc ::clock_balance::needed {instance figures top} {
  lassign [room $figures $top] low high
  if {$high < $low} {
    error [format "Clock balance: the limits leave %s no room: it needs %.1f ps of delay for the skew\
      against the top's latest registers, and may take at most %.1f ps" $instance $low $high]
  }
  set aim [expr {[info exists ::env(CLOCK_BALANCE_AIM)] ? $::env(CLOCK_BALANCE_AIM) : 0.5}]
  if {[info exists ::env(CLOCK_BALANCE_AIM_$instance)]} {
    set aim $::env(CLOCK_BALANCE_AIM_$instance)
  }
  return [expr {$low + $aim * ($high - $low)}]
}

# Tree step: choose and insert a cell on each partition's clock pin
proc ::clock_balance::tree {} {
  set block [ord::get_db_block]
  set top [top]
  set views [partitions $block]
  set candidates [cells]
  report_top $top

  set chosen {}
  dict for {instance arcs} $views {
    set pin [get_pins $instance/clk]
    set figures [partition $pin $arcs]
    set needed [needed $instance $figures $top]
    set location [pin_location $block $instance]
    set options [options $pin $arcs $location $candidates 0]
    set best [choose $options $needed]

    # Two in series only where no single buffer comes near enough
    if {$best eq "" || [dict get $best delay] < $needed - $::env(CLOCK_BALANCE_MARGIN)} {
      set best [choose [options $pin $arcs $location $candidates 1] $needed]
    }
    if {$best eq ""} {
      error "Clock balance: no cell keeps $instance within the insertion limit"
    }
    dict set chosen $instance [list $figures $needed $best]
  }

  # Insert the chosen cells, the first nearest the pin
  set predictions {}
  dict for {instance choice} $chosen {
    lassign $choice figures needed best
    set load [get_pins $instance/clk]
    foreach cell [lreverse [dict get $best cells]] {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $load -location [pin_location $block $instance] \
        -buffer_name clock_balance -net_name clock_balance]
      set load [get_pins -filter "direction == input" -of_objects $buffer]
      foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getNet] setSigType CLOCK
        }
      }
    }
    set after [partition [get_pins $instance/clk] [dict get $views $instance]]
    dict set predictions $instance $after
    report_row $instance $figures [room $figures $top] $needed [dict get $best cells] [dict get $best delay] $after
  }
  judge $top $predictions
  hold $block $views
}

# Hold the cells from the spine down to each partition's clock pin. The repair that follows
# sizes clock buffers to mend setup, and moved the partitions' pins 20 to 26 ps later than they
# were balanced when these were free.
proc ::clock_balance::hold {block views} {
  set held 0
  dict for {instance arcs} $views {
    set net [[[$block findInst $instance] findITerm clk] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [$driver isDoNotTouch]} {
        break
      }
      set_dont_touch [get_cells [$driver getName]]
      incr held
      set net "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
  }
  puts "Clock balance: $held clock cells held on the way to the partitions' pins"
}

# Measure again and judge, as after a later step
proc ::clock_balance::check {} {
  set block [ord::get_db_block]
  set top [top]
  set predictions {}
  dict for {instance arcs} [partitions $block] {
    set figures [partition [get_pins $instance/clk] $arcs]
    dict set predictions $instance $figures
    puts [format "Clock balance: %-14s pin %.1f / %.1f ps, registers %.1f to %.1f ps" $instance \
      [dict get $figures pin_early] [dict get $figures pin_late] [dict get $figures early] [dict get $figures late]]
  }
  judge $top $predictions
}

# Cells of the balance that drive a partition's clock pin, nearest the pin first
proc ::clock_balance::chain {block instance} {
  set cells {}
  set net [[[$block findInst $instance] findITerm clk] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clock_balance* [$driver getName]]} {
      break
    }
    lappend cells $driver
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $cells
}

# ECO step, first part: measure on the extracted routed wires and choose a change for each
# partition whose figures leave its room. A change resizes the balance cell nearest the pin, or
# adds a cell there. Returns the changes as instance, kind and cell.
proc ::clock_balance::eco_plan {} {
  set block [ord::get_db_block]
  set top [top]
  set views [partitions $block]
  set candidates [cells]
  report_top $top

  set changes {}
  set predictions {}
  dict for {instance arcs} $views {
    set pin [get_pins $instance/clk]
    set figures [partition $pin $arcs]
    lassign [room $figures $top] low high
    set needed [needed $instance $figures $top]
    set present [lmap cell [chain $block $instance] {[$cell getMaster] getName}]
    if {$low <= 0 && 0 <= $high} {
      dict set predictions $instance $figures
      set label [expr {[llength $present] ? "kept [join $present { + }]" : "kept none"}]
      report_row $instance $figures [list $low $high] $needed [list $label] 0.0 $figures
      continue
    }

    # Resizing the present cell nearest the pin, or a cell added in front of the pin
    set options {}
    set nearest [lindex [chain $block $instance] 0]
    if {$nearest ne ""} {
      set base [partition $pin $arcs]
      set original [[$nearest getMaster] getName]
      begin_trial
      unset_dont_touch [get_cells [$nearest getName]]
      foreach cell $candidates {
        replace_cell [$nearest getName] $cell
        set option [option [list $cell] $pin $arcs $base]
        dict set option kind resize
        lappend options $option
      }
      end_trial -undo
      set_dont_touch [get_cells [$nearest getName]]
    }
    foreach option [options $pin $arcs [pin_location $block $instance] $candidates 0] {
      if {[llength [dict get $option cells]]} {
        dict set option kind add
        lappend options $option
      }
    }
    set best [choose $options $needed]
    if {$best eq ""} {
      error "Clock balance: no cell keeps $instance within the insertion limit"
    }
    set cell [lindex [dict get $best cells] 0]
    lappend changes [list $instance [dict get $best kind] $cell]
    dict set predictions $instance [dict get $best figures]
    set label [expr {[dict get $best kind] eq "resize" ? "$original resized to $cell" : "$cell added"}]
    report_row $instance $figures [list $low $high] $needed [list $label] [dict get $best delay] \
      [dict get $best figures]
  }
  judge $top $predictions
  return $changes
}

# ECO step, second part: make the changes on the held database. New and resized cells are left
# free for the legalizer. Returns the nets whose wires must be routed again.
proc ::clock_balance::eco_apply {changes} {
  set block [ord::get_db_block]
  set touched {}
  foreach change $changes {
    lassign $change instance kind cell
    set iterm [[$block findInst $instance] findITerm clk]
    if {$kind eq "resize"} {
      set buffer [lindex [chain $block $instance] 0]
      set original [[$buffer getMaster] getName]
      unset_dont_touch [get_cells [$buffer getName]]
      replace_cell [$buffer getName] $cell
      set_dont_touch [get_cells [$buffer getName]]
      $buffer setPlacementStatus PLACED
      foreach pin [$buffer getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend touched $net
        }
      }
      puts "Clock balance: [$buffer getName], which clocks $instance, is now $cell (was $original)"
    } else {
      set net [$iterm getNet]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $instance/clk] \
        -location [pin_location $block $instance] -buffer_name clock_balance_eco -net_name clock_balance_eco]
      set new_net [$iterm getNet]
      $new_net setSigType CLOCK
      [$block findInst [get_full_name $buffer]] setPlacementStatus PLACED
      set_dont_touch $buffer
      lappend touched $net $new_net
      puts "Clock balance: $instance/clk now behind [get_full_name $buffer] ($cell)"
    }
  }
  return [lsort -unique $touched]
}
