# Macro lookup and placement helpers

# The one macro instance whose name matches the pattern
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Instances of one master whose names begin with the prefix, in name order
proc macros_of {prefix master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Width and height of an instance's master in um
proc macro_size {inst} {
  set master [$inst getMaster]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
}

# Core outline in um: x0 y0 x1 y1
proc core_outline {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set units [$block getDbUnitsPerMicron]
  return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($units)}}]
}

# Place and fix one macro, its lower left corner at x y
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts "Macro [$inst getName] at [format {%.3f %.3f} $x $y] $orientation"
}
