# Flat design of both levels

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# Read the top's parasitics, then a partition's once for each of its instances
foreach {instance spef} $::env(FLAT_SPEFS) {
  if {$instance eq "top"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
  puts "flat: read $spef for $instance"
}

# Read the top's constraints behind the built tree. Their port budgets count from the mean
# clock arrival at the registers, which is measured only once the tree counts as built.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$::env(FLAT_TOP).sdc
set_propagated_clock [all_clocks]
