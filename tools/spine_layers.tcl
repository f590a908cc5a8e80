# Clock spine layers for the router

foreach entry $::clock_spine_nets {
  lassign $entry net run
  set layer [expr {$run eq "horizontal" ? $::env(CLOCK_SPINE_HORIZONTAL) : $::env(CLOCK_SPINE_VERTICAL)}]
  set_net_routing -layers $layer [get_nets $net]
  puts "Clock spine: $net runs $run on $layer"
}
