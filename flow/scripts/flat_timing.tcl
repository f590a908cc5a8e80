# Flat timing of both levels

source $::env(PROJECT_DIR)/flow/scripts/flat_load.tcl
source $::env(PROJECT_DIR)/flow/scripts/flat_groups.tcl
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set report [open $::env(FLAT_REPORT) w]
puts $report "flat timing $::env(FLAT_TOP) corner $corner mode $mode"

# Find the partition instances. The hand-off's flat netlist writes each further copy of a
# partition as a module of its own, named after the partition with a number.
set instances {}
foreach partition [dict keys $port_groups] {
  foreach cell [get_cells -quiet -filter "ref_name =~ ${partition}*" *] {
    lappend instances [get_full_name $cell] $partition
  }
}

# Tell a time from the infinite arrival of a pin that no clock reaches
proc has_time {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Measure the mean clock arrival at the top's own registers and at every register. Registers
# behind a clock gate that the mode holds closed see no clock and are left out.
set own_total 0.0
set own_count 0
set all_total 0.0
set all_count 0
set arrivals [dict create]
set partition_instances [dict keys $instances]
set instance_totals [dict create]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![has_time $early] || ![has_time $late]} {
    continue
  }
  set arrival [expr {($early + $late) / 2}]
  set all_total [expr {$all_total + $arrival}]
  incr all_count
  set instance [lindex [split [get_full_name $pin] /] 0]
  if {$instance ni $partition_instances} {
    dict set arrivals $pin $arrival
    set own_total [expr {$own_total + $arrival}]
    incr own_count
  } elseif {![regexp {^(fake|ICG)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict lappend instance_totals $instance $arrival
  }
}
set own_mean [expr {$own_total / $own_count}]
set all_mean [expr {$all_total / $all_count}]
set reference ""
dict for {pin arrival} $arrivals {
  if {$reference eq "" || abs($arrival - $own_mean) < $gap} {
    set reference $pin
    set gap [expr {abs($arrival - $own_mean)}]
  }
}

# Count the port delays from the top's own register nearest that mean, as the top's sign-off
# does with the partitions as hardened blocks. The constraints read flat take the register
# nearest the mean over the registers of both levels instead, about 17 ps earlier.
# Each delay is set again without -add_delay, because a second reference would add a delay.
set constraints [file rootname $::env(FLAT_REPORT)].sdc
write_sdc $constraints
set file [open $constraints]
set lines [split [read $file] \n]
close $file
file delete $constraints
set moved 0
foreach line $lines {
  if {[regexp {^set_(input|output)_delay } $line] && [regexp {\-reference_pin \[get_pins \{[^\}]*\}\]} $line old]} {
    eval [string map [list $old {-reference_pin $reference} { -add_delay} {}] $line]
    incr moved
  }
}
puts $report "== reference"
puts $report "reference [get_full_name $reference] [format %.1f [dict get $arrivals $reference]] own $own_count [format %.1f $own_mean] all $all_count [format %.1f $all_mean] delays $moved"
puts "flat: port delays count from [get_full_name $reference], mean of the top's $own_count registers [format %.1f $own_mean] ps, of all $all_count [format %.1f $all_mean] ps; $moved delays set"

# Count the drivers without parasitics by instance of the top. A driver whose net has no
# load (the unused carry outputs of adder cells) has no wire to extract, so it is only counted.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated [dict create top 0]
foreach {instance partition} $instances {
  dict set unannotated $instance 0
}
set unloaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || ![llength [get_pins -quiet -filter "direction == input" -of_objects $net]]} {
    incr unloaded
    continue
  }
  set instance [lindex [split $name /] 0]
  if {![dict exists $unannotated $instance]} {
    set instance top
  }
  dict incr unannotated $instance
}
puts $report "== parasitics"
dict for {instance count} $unannotated {
  puts $report "unannotated $instance $count"
  puts "flat: $count drivers without parasitics in $instance"
}
puts $report "unloaded $unloaded"
puts "flat: $unloaded drivers without parasitics drive no load"

# List the endpoints without constraints. Registers whose clock gate the mode holds closed,
# and endpoints that only such registers or constants drive, are static in this mode and
# are listed apart. An input without a delay would hide paths the same way, so it counts
# as unconstrained unless a path exception times it (rst_n has a maximum delay).
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
set check_file [file rootname $::env(FLAT_REPORT)].check
check_setup -verbose -unconstrained_endpoints -no_input_delay > $check_file
set open_endpoints {}
set static_endpoints {}
set file [open $check_file]
foreach line [split [read $file] \n] {
  if {[string match "Warning: * input*" $line]} {
    set kind input
  } elseif {[string match "Warning: *" $line]} {
    set kind endpoint
  }
  if {![string match "  *" $line]} {
    continue
  }
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  set held 0
  if {$kind eq "endpoint" && [get_cells -quiet -of_objects $pin] ne ""} {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clock_pins $cell]} {
      set held [expr {![has_time [get_property [dict get $clock_pins $cell] arrival_max_rise]]}]
    }
  }
  set arrives [expr {[has_time [get_property $pin arrival_max_rise]] || [has_time [get_property $pin arrival_max_fall]]}]
  if {$kind eq "input" && $arrives} {
    continue
  } elseif {$kind eq "endpoint" && ($held || !$arrives)} {
    lappend static_endpoints $name
  } else {
    lappend open_endpoints $name
  }
}
close $file
file delete $check_file
puts $report "== unconstrained"
puts $report "unconstrained [llength $open_endpoints]"
foreach endpoint [lrange $open_endpoints 0 49] {
  puts $report "  $endpoint"
}
puts $report "static [llength $static_endpoints]"
foreach endpoint [lrange $static_endpoints 0 49] {
  puts $report "  $endpoint"
}
puts "flat: [llength $open_endpoints] unconstrained endpoints and inputs, [llength $static_endpoints] static in $mode mode"

# Report setup at the slow corner only
if {$corner eq "slow"} {
  puts $report "== setup"
  set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set failing [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  puts $report "setup worst [format %.1f [get_property $worst slack]] at [get_full_name [get_property $worst endpoint]]"
  puts $report "setup failing [llength $failing]"
  with_output_to_variable paths {
    report_tns -max -digits 1
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
    report_checks -path_delay max -format full_clock -fields {fanout capacitance slew} -digits 1
  }
  puts $report $paths
  puts "flat: setup worst [format %.1f [get_property $worst slack]] ps, [llength $failing] endpoints failing"
}

# Report hold
puts $report "== hold"
set worst [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
set failing [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
puts $report "hold worst [format %.1f [get_property $worst slack]] at [get_full_name [get_property $worst endpoint]]"
puts $report "hold failing [llength $failing]"
with_output_to_variable paths {
  report_tns -min -digits 1
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -format full_clock -fields {fanout capacitance slew} -digits 1
}
puts $report $paths
puts "flat: hold worst [format %.1f [get_property $worst slack]] ps, [llength $failing] endpoints failing"

# Report the worst slack through each port group of every partition instance. Outputs that
# the top leaves open, such as the configuration outputs of slices 1 to 3, select no path,
# so the warning on them is silenced.
suppress_message STA 3440
puts $report "== ports"
foreach {instance partition} $instances {
  foreach group [dict get $port_groups $partition] {
    set patterns [lmap pattern [split $group /] { string cat $instance / $pattern }]
    foreach direction {input output} {
      set pins [get_pins -quiet -filter "direction == $direction" $patterns]
      if {![llength $pins]} {
        continue
      }
      set setup -
      if {$corner eq "slow"} {
        set setup [worst_slack_through $pins max]
      }
      set hold [worst_slack_through $pins min]
      puts $report "port $instance $partition $group $direction $setup $hold"
      puts "flat: $instance $group $direction setup $setup ps, hold $hold ps"
    }
  }
}
puts $report "== end"
close $report

# Write the earliest arrival at every partition input and the latest hold requirement at every
# output, with the mean clock arrival at each instance's registers, for the minimum budgets.
# SRAMs and clock gates are left out of the mean, as in the partitions' own budgets.
if {[info exists ::env(FLAT_PINS)]} {
  set pins_file [open $::env(FLAT_PINS) w]
  puts $pins_file "flat pins $::env(FLAT_TOP) corner $corner mode $mode"
  foreach {instance partition} $instances {
    set times [dict get $instance_totals $instance]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $pins_file "mean $instance $partition [format %.2f $mean] [llength $times]"
    foreach pin [get_pins $instance/*] {
      set port [lindex [split [get_full_name $pin] /] end]
      set direction [get_property $pin direction]
      set arrival none
      set required none
      foreach edge {rise fall} {
        set time [get_property $pin arrival_min_$edge]
        if {![has_time $time]} {
          continue
        }
        if {$arrival eq "none" || $time < $arrival} {
          set arrival $time
        }
        set slack [get_property $pin slack_min_$edge]
        if {$direction eq "output" && [has_time $slack]} {
          set need [expr {$time - $slack}]
          if {$required eq "none" || $need > $required} {
            set required $need
          }
        }
      }
      if {$arrival ne "none"} {
        set arrival [format %.2f $arrival]
      }
      if {$required ne "none"} {
        set required [format %.2f $required]
      }
      puts $pins_file "pin $instance $partition $port $direction $arrival $required"
    }
  }
  close $pins_file
  puts "flat: wrote the arrival and hold requirement of every partition pin to $::env(FLAT_PINS)"
}
