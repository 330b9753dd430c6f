# Macro placement helpers

# The one macro whose instance name matches a pattern
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# Width and height of a macro in um, as placed in an orientation
proc placed_size {inst orientation} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {$orientation in {R90 R270 MXR90 MYR90}} {
    return [list $height $width]
  }
  return [list $width $height]
}

# Place a macro so that its outline starts at x y, whatever its orientation
proc place_at {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "macros: %s %s at %.2f %.2f" [$inst getName] $orientation $x $y]
  $inst setOrient $orientation
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# Snap a coordinate down to a pitch
proc on_grid {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
