# Clock tree preparation

# Take the SRAM clock pins off the clock net, so that the tree builder puts them on no macro
# tree of their own. They go back onto the register tree once it is built, which keeps their
# arrival within the flip-flops' spread.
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
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held back from the tree"
