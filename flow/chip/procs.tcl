# Chip helpers

# Liberty of the pads, the front end and the lanes, as {corner file} pairs
set io_corner_names {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}
proc chip_libs {corners} {
  set libs {}
  foreach corner $corners {
    set name [dict get $::corner_names $corner]
    lappend libs $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_[dict get $::io_corner_names $corner].lib
    lappend libs $corner views/photon_fe/photon_fe_$name.lib
    lappend libs $corner $::env(CHIP_LANE_VIEWS)/$::lane_master\_$name.lib
  }
  return $libs
}

# Find the instances of a master
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# Shapes of an instance's pin on one layer, placed, as {x1 y1 x2 y2} in database units
proc pin_shapes {inst pin layer} {
  set shapes {}
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      [$inst getTransform] apply $rect
      lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

# The front end's TopMetal2 supply shape on its left or bottom edge
proc frontend_supply {frontend net edge} {
  set box [$frontend getBBox]
  foreach shape [pin_shapes $frontend $net TopMetal2] {
    lassign $shape x1 y1 x2 y2
    if {($edge eq "left" && $x1 == [$box xMin]) || ($edge eq "bottom" && $y1 == [$box yMin])} {
      return $shape
    }
  }
  error "$net has no TopMetal2 shape on the $edge edge of [$frontend getName]"
}

# The inner end of an analog pad's direct pin on Metal3, the one of its two ends nearer the die centre
proc analog_tap {pad} {
  set die [[ord::get_db_block] getDieArea]
  set best ""
  foreach shape [pin_shapes $pad pad Metal3] {
    lassign $shape x1 y1 x2 y2
    set distance [expr {abs(($x1 + $x2) / 2 - [$die xCenter]) + abs(($y1 + $y2) / 2 - [$die yCenter])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $shape
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "[$pad getName] has no Metal3 pad pin"
  }
  return $best
}

# Find the port behind the input pad that drives a net
proc pad_port {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isPad]} {
      set pad_net [[[$iterm getInst] findITerm pad] getNet]
      return [[lindex [$pad_net getBTerms] 0] getName]
    }
  }
  error "no pad drives [$net getName]"
}

# The lanes by number, which is the scan input bit that a lane's scan_in pin takes in the netlist
proc lanes_by_number {} {
  set lanes [instances_of $::lane_master]
  if {[llength $lanes] != 4} {
    error "expected four $::lane_master instances, found [llength $lanes]"
  }
  set found [dict create]
  foreach lane $lanes {
    set port [pad_port [[$lane findITerm scan_in] getNet]]
    if {![regexp {^scan_in\[(\d)\]$} $port -> number]} {
      error "[$lane getName] takes its scan input from $port"
    }
    dict set found $number $lane
  }
  return $found
}
