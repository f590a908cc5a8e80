# Synthesis with its inner stages kept

# Keep the stages as hints for the equivalence check. They leave the netlist as it is,
# so this run repeats the flow's synthesis byte for byte.
set stages [lindex $argv 0]
set argv [lrange $argv 1 end]
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain -stages $::stages {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
