# Partition port groups

# Name each partition's port groups as the budget tables list them, patterns joined by slashes
set port_groups {
  iecc_slice {
    noc_* mc_* xbar_in_* xbar_out_* cfg_*/map_*/slice_id* idle/err_* rst_n scan_*
  }
  iecc_check_cache {
    bank*_in_* bank*_out_* flush_* idle/err_* rst_n scan_*
  }
}

# Find the worst slack in ps of the paths through some pins, or none
proc worst_slack_through {pins delay} {
  set worst none
  foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "none"} {
    return none
  }
  return [format %.1f $worst]
}
