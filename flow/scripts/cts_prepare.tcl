# Clock tree preparation

# Take the SRAM clock pins off the clock net, so that the tree builder puts them on no macro
# tree of their own. They go back onto the register tree once it is built, which keeps their
# arrival within the flip-flops' spread. Every SRAM stays on its own clock gate, whose clock pin
# is held back in its place.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in {iecc_slice iecc_check_cache}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set gate ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate ne ""} {
      set iterm [$gate findITerm CLK]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend ::sram_clock_pins [list [$gate getName] CLK [$net getName]]
    } else {
      error "the SRAM clock pin [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate of its own"
    }
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins and SRAM clock gates held back from the tree"
