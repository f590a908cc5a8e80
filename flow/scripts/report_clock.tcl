# Clock tree report

set report $::env(REPORTS_DIR)/4_cts_clock.rpt
set out [open $report w]

# Latency to the registers at each corner, from the mean and the extremes
set budget [expr {[info exists ::env(CLOCK_BUDGET)] ? $::env(CLOCK_BUDGET) : 0}]
set arrivals [::clock_arrival::sinks clk]
if {![dict size $arrivals]} {
  close $out
  error "the clock reaches no register through a propagated tree"
}
dict for {corner pins} $arrivals {
  set times [dict values $pins]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set line [format "Clock tree %s: %d registers, latency mean %.1f, min %.1f, max %.1f, spread %.1f ps" \
    $corner [llength $times] $mean $low $high [expr {$high - $low}]]
  puts $line
  puts $out $line
  if {$corner eq "slow" && $budget > 0} {
    set verdict [expr {$high <= $budget ? "within" : "over"}]
    set line [format "Clock tree budget: %.1f ps inside against %.1f, %s" $high $budget $verdict]
    puts $line
    puts $out $line
  }
}

close $out

# Skew and latency as the timer reports them, SRAM clock pins included
report_clock_latency -scenes slow >> $report
report_clock_latency -scenes fast >> $report
report_clock_skew -scenes slow >> $report
report_clock_skew -hold -scenes fast >> $report

# Largest fanout in the scan enable's buffer tree
set widest 0
set pending [list [get_nets -of_objects [get_ports scan_en]]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set widest [expr {max($widest, [llength $loads])}]
  foreach load $loads {
    set cell [get_property [get_property $load instance] ref_name]
    if {[regexp {^(BUF|HB)} $cell]} {
      lappend pending [get_nets -of_objects [get_pins -of_objects [get_property $load instance] -filter "direction == output"]]
    }
  }
}
puts "Scan enable tree: largest fanout $widest"
set out [open $report a]
puts $out "Scan enable tree: largest fanout $widest"
close $out

# Slack after the tree
report_worst_slack -max
report_worst_slack -min
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report
