# Global route timing report

set report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
estimate_parasitics -global_routing

# Report worst and total slack, then the worst paths at each corner
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
set out [open $report w]
puts $out [format "Global route: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $setup $tns $hold]
close $out
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report
report_clock_skew -scenes slow >> $report
puts [format "Global route: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $setup $tns $hold]

# Stop before detailed routing when setup is far from met, because the router's repair
# after it gains little
set limit [expr {[info exists ::env(ROUTE_SETUP_LIMIT)] ? $::env(ROUTE_SETUP_LIMIT) : -20}]
if {$setup < $limit} {
  error [format "setup slack %.1f ps at global route is below %.1f ps: mend timing before detailed routing" $setup $limit]
}
