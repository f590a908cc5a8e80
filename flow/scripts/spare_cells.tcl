# Spare cells for metal-only changes

set block [ord::get_db_block]
set spare_masters {}
foreach name $::env(SPARE_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  lappend spare_masters $master
}
set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
  error "spare cells: no tie master $::env(SPARE_TIE)"
}
lassign $::env(SPARE_GRID) columns stripes

# Gather the rows by height: each line is its y, its row and its free spans
set lines [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend lines [$box yMin] [list [$box xMin] [$box xMax] $row]
}
set total 0
set ordered {}
foreach y [lsort -integer [dict keys $lines]] {
  set spans [lsort -integer -index 0 [dict get $lines $y]]
  set length 0
  foreach span $spans {
    incr length [expr {[lindex $span 1] - [lindex $span 0]}]
  }
  lappend ordered [list $y $length $spans]
  incr total $length
}
if {$total == 0} {
  error "spare cells: the block has no rows"
}

# Sum the width of one group, tie cell first
set group_width [$tie_master getWidth]
foreach master $spare_masters {
  incr group_width [$master getWidth]
}

# Find the x west of which the lines given hold the share asked of their free row length
proc spare_quantile {lines share} {
  set events {}
  foreach line $lines {
    foreach span [lindex $line 2] {
      lappend events [list [lindex $span 0] 1] [list [lindex $span 1] -1]
    }
  }
  set events [lsort -integer -index 0 $events]
  set covered 0
  set depth 0
  set previous [lindex $events 0 0]
  set length 0
  foreach line $lines {
    incr length [lindex $line 1]
  }
  set wanted [expr {$share * $length}]
  foreach event $events {
    lassign $event x step
    set added [expr {$depth * ($x - $previous)}]
    if {$depth > 0 && $covered + $added >= $wanted} {
      return [expr {int($previous + ($wanted - $covered) / double($depth))}]
    }
    set covered [expr {$covered + $added}]
    incr depth $step
    set previous $x
  }
  return $previous
}

# Part the rows into stripes of equal free length, south to north, and each stripe into columns
# of equal free area. A group goes where its column's middle meets the line nearest its stripe's middle.
set spare_groups {}
set spare_nets {}
set placed_groups 0
set start 0
set covered 0
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
  set stripe_lines {}
  set middle ""
  set limit [expr {($stripe + 1) * $total / double($stripes)}]
  set half [expr {($stripe + 0.5) * $total / double($stripes)}]
  while {$start < [llength $ordered] && ($covered < $limit || $stripe == $stripes - 1)} {
    set line [lindex $ordered $start]
    if {$middle eq "" && $covered + [lindex $line 1] >= $half} {
      set middle [lindex $line 0]
    }
    lappend stripe_lines $line
    set covered [expr {$covered + [lindex $line 1]}]
    incr start
  }
  if {![llength $stripe_lines]} {
    error "spare cells: stripe $stripe of $stripes holds no row"
  }
  if {$middle eq ""} {
    set middle [lindex $stripe_lines end 0]
  }

  for {set column 0} {$column < $columns} {incr column} {
    set x [spare_quantile $stripe_lines [expr {($column + 0.5) / double($columns)}]]

    # Take the span at x on the line nearest the stripe's middle
    set best ""
    foreach line $stripe_lines {
      foreach span [lindex $line 2] {
        lassign $span low high row
        if {$x < $low || $x > $high} {
          continue
        }
        set distance [expr {abs([lindex $line 0] - $middle)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $span
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "spare cells: no row reaches x [expr {$x / double([$block getDefUnits])}] in stripe $stripe"
    }
    lassign $best low high row
    set site [[$row getSite] getWidth]
    set left [expr {max($low, min($x - $group_width / 2, $high - $group_width))}]
    set left [expr {$low + (($left - $low) / $site) * $site}]
    set y [[$row getBBox] yMin]

    # Create the group, side by side along the row
    set group $placed_groups
    set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
    set low_net [odb::dbNet_create $block spare_${group}_low]
    set group_cells [list $tie]
    foreach master $spare_masters {
      set kind [string tolower [regsub {_ASAP7.*$} [$master getName] ""]]
      lappend group_cells [odb::dbInst_create $block $master spare_${group}_$kind]
    }
    set cursor $left
    foreach inst $group_cells {
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor $y
      $inst setPlacementStatus PLACED
      incr cursor [[$inst getMaster] getWidth]
    }

    # Tie every input low, the flip-flops' clock and scan pins too, and leave the outputs open
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $low_net
      }
    }
    foreach inst [lrange $group_cells 1 end] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low_net
        }
      }
    }
    puts [format "Spare cells: group %d at %.2f %.2f, %d cells" $group \
      [expr {$left / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}] [llength $group_cells]]
    lappend spare_groups $group_cells
    lappend spare_nets $low_net
    incr placed_groups
  }
}
global_connect

# Keep repair and buffer removal off the gates and tie nets. The flip-flops stay free, because one
# under dont_touch stops the tree builder, and with a tied clock they have no path to repair.
set held 0
foreach group_cells $spare_groups {
  foreach inst $group_cells {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
      incr held
    }
  }
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
set count [expr {$placed_groups * [llength $spare_masters]}]
puts "Spare cells: $placed_groups groups of [llength $spare_masters] cells and a tie, $count spare cells,\
  $held gates and tie cells under dont_touch"
