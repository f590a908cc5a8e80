# Flat netlist of both levels

source $::env(PROJECT_DIR)/flow/scripts/flat_load.tcl

# Write the block in one file with the partition instances kept, as flat timing links it, so
# that each level's parasitics are read onto its instances
write_verilog $::env(FLAT_NETLIST)
puts "handoff: wrote the flat netlist of $::env(FLAT_TOP) to $::env(FLAT_NETLIST)"
