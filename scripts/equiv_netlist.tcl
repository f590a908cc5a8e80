# Placed netlist for the equivalence check

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Take off the scan outputs, as the reference does
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "Equivalence netlist: $removed scan outputs taken off"

# Leave out taps, fillers, end caps and diodes, which have no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {WELLTAP|SPACER|ENDCAP|ANTENNA} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}

# Write the netlist
file mkdir [file dirname $::env(NETLIST)]
write_verilog -remove_cells $physical $::env(NETLIST)
puts "Equivalence netlist: wrote $::env(NETLIST)"
