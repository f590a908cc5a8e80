# Placed timing report

set report $::env(REPORTS_DIR)/3_place_timing.rpt
estimate_parasitics -placement

# Report one mode: worst and total slack, then the worst paths at the slow corner
proc report_mode {report mode} {
  puts "Placed timing, $mode mode"
  set out [open $report a]
  puts $out "\n==== $mode mode ===="
  close $out
  report_worst_slack -max >> $report
  report_tns -max >> $report
  report_worst_slack -min >> $report
  report_checks -path_delay max -scenes slow -group_path_count 1000 -format end >> $report
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} >> $report
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report
  report_worst_slack -max
  report_tns -max
}

close [open $report w]
report_mode $report flow

# Time the functional mode too, with scan_en held low, from the SDC as written
set ::env(SIGNOFF_MODE) func
read_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME).sdc
report_mode $report func

# Restore the flow's mode for the rest of the stage
unset_case_analysis [get_ports scan_en]
set ::env(SIGNOFF_MODE) flow
read_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME).sdc
