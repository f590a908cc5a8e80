# Spare cells for metal-only changes

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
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
set group_masters [concat [list $tie_master] $spare_masters]
set group_width 0
foreach master $group_masters {
  incr group_width [$master getWidth]
}
lassign $::env(SPARE_PITCH) pitch_x pitch_y

# Gather the rows by height, those whose middle lies in SPARE_AREA where it is set
set area {}
if {[info exists ::env(SPARE_AREA)] && [llength $::env(SPARE_AREA)] == 4} {
  foreach value $::env(SPARE_AREA) {
    lappend area [expr {round($value * $units)}]
  }
}
set lines [dict create]
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[llength $area] && ([$box xMin] < [lindex $area 0] || [$box xMax] > [lindex $area 2] ||
      $middle < [lindex $area 1] || $middle > [lindex $area 3])} {
    continue
  }
  dict lappend lines [$box yMin] [list [$box xMin] [$box xMax] $row]
}
if {![dict size $lines]} {
  error "spare cells: no row to take spare cells"
}

# Lay a lattice no coarser than the pitch over the rows
set west ""
set east ""
foreach y [dict keys $lines] {
  foreach span [dict get $lines $y] {
    lassign $span low high
    if {$west eq "" || $low < $west} { set west $low }
    if {$east eq "" || $high > $east} { set east $high }
  }
}
set ordered [lsort -integer [dict keys $lines]]
set south [lindex $ordered 0]
set north [expr {[lindex $ordered end] + $row_height}]
set columns [expr {int(ceil(double($east - $west) / ($pitch_x * $units) - 1e-6))}]
set stripes [expr {int(ceil(double($north - $south) / ($pitch_y * $units) - 1e-6))}]
set cell_width [expr {double($east - $west) / $columns}]
set cell_depth [expr {double($north - $south) / $stripes}]
puts [format "Spare cells: a lattice of %d columns by %d stripes, %.2f by %.2f um" $columns $stripes \
  [expr {$cell_width / $units}] [expr {$cell_depth / $units}]]

# Lines and the longest line of the group's cells in order on spans of a given length
proc spare_pack {masters span} {
  set used 0
  set longest 0
  set count 1
  foreach master $masters {
    set width [$master getWidth]
    if {$width > $span} {
      return {}
    }
    if {$used + $width > $span} {
      incr count
      set used 0
    }
    incr used $width
    set longest [expr {max($longest, $used)}]
  }
  return [list $count $longest]
}

# The row at a height whose span covers an x range, or NULL
proc spare_row_under {lines y low high} {
  if {![dict exists $lines $y]} {
    return NULL
  }
  foreach span [dict get $lines $y] {
    if {[lindex $span 0] <= $low && $high <= [lindex $span 1]} {
      return [lindex $span 2]
    }
  }
  return NULL
}

# Put one group in each lattice cell that holds rows, on the span nearest the cell's middle.
# A span shorter than the group takes its cells on the lines above, as in the narrow rows of
# the top's channels between slices.
set spare_groups {}
set spare_nets {}
set placed_groups 0
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
  set bottom [expr {$south + $stripe * $cell_depth}]
  for {set column 0} {$column < $columns} {incr column} {
    set left_edge [expr {$west + $column * $cell_width}]
    set middle_x [expr {$left_edge + $cell_width / 2}]
    set middle_y [expr {$bottom + $cell_depth / 2}]
    set best ""
    foreach y $ordered {
      set line_middle [expr {$y + $row_height / 2.0}]
      if {$line_middle < $bottom || $line_middle >= $bottom + $cell_depth} {
        continue
      }
      foreach span [dict get $lines $y] {
        lassign $span low high row
        if {$high <= $left_edge || $low >= $left_edge + $cell_width} {
          continue
        }
        if {$high - $low >= $group_width} {
          set packed [list 1 $group_width]
        } else {
          set packed [spare_pack $group_masters [expr {$high - $low}]]
        }
        if {![llength $packed]} {
          continue
        }
        lassign $packed count used
        set site [[$row getSite] getWidth]
        set left [expr {max($low, min(int($middle_x - $used / 2.0), $high - $used))}]
        set left [expr {$low + (($left - $low) / $site) * $site}]
        set stacked 1
        for {set line 1} {$line < $count} {incr line} {
          if {[spare_row_under $lines [expr {$y + $line * $row_height}] $left [expr {$left + $used}]] eq "NULL"} {
            set stacked 0
          }
        }
        if {!$stacked} {
          continue
        }
        set distance [expr {abs($left + $used / 2.0 - $middle_x) + abs($y + $count * $row_height / 2.0 - $middle_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $left $y $span]
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best left y span
    set span_length [expr {[lindex $span 1] - [lindex $span 0]}]

    # Create the group, side by side along the row and on up where the span ends
    set group $placed_groups
    set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
    set low_net [odb::dbNet_create $block spare_${group}_low]
    set group_cells [list $tie]
    foreach master $spare_masters {
      set kind [string tolower [regsub {_ASAP7.*$} [$master getName] ""]]
      lappend group_cells [odb::dbInst_create $block $master spare_${group}_$kind]
    }
    set cursor $left
    set line_y $y
    foreach inst $group_cells {
      set width [[$inst getMaster] getWidth]
      if {$span_length < $group_width && $cursor - $left + $width > $span_length} {
        set cursor $left
        incr line_y $row_height
      }
      set row [spare_row_under $lines $line_y $cursor [expr {$cursor + $width}]]
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor $line_y
      $inst setPlacementStatus PLACED
      incr cursor $width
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
    puts [format "Spare cells: group %d at %.3f %.3f, %d cells on %d rows" $group \
      [expr {double($left) / $units}] [expr {double($y) / $units}] [llength $group_cells] \
      [expr {($line_y - $y) / $row_height + 1}]]
    lappend spare_groups $group_cells
    lappend spare_nets $low_net
    incr placed_groups
  }
}
global_connect

# Stop on a count other than the settings', which the placed and final checks hold the layout to
if {$placed_groups != $::env(SPARE_GROUPS)} {
  error "spare cells: the pitch gives $placed_groups groups on these rows, where SPARE_GROUPS is $::env(SPARE_GROUPS)"
}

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
