# Front-end keep-out

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set macro [$frontend getBBox]
set margin [ord::microns_to_dbu $keepout]

# Bound the ring around the macro
# Cells and rows stop at the core, and the routing obstructions cover the whole ring, which
# reaches past the core's left edge.
set route_x1 [expr {[$macro xMin] - $margin}]
set route_y1 [expr {[$macro yMin] - $margin}]
set route_x2 [expr {[$macro xMax] + $margin}]
set route_y2 [expr {[$macro yMax] + $margin}]
set ring_x1 [expr {max([$core xMin], [$macro xMin] - $margin)}]
set ring_y1 [expr {max([$core yMin], [$macro yMin] - $margin)}]
set ring_x2 [expr {min([$core xMax], [$macro xMax] + $margin)}]
set ring_y2 [expr {min([$core yMax], [$macro yMax] + $margin)}]

# Keep core cells out of the ring
create_blockage -region [lmap value [list $ring_x1 $ring_y1 $ring_x2 $ring_y2] { ord::dbu_to_microns $value }]

# Cut the rows back to the ring's right edge, so that no rail runs inside it
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ring_y1 || [$box yMin] >= $ring_y2 || [$box xMax] <= $ring_x1 || [$box xMin] >= $ring_x2} {
    continue
  }
  set site [$row getSite]
  set pitch [$row getSpacing]
  set name [$row getName]
  set orientation [$row getOrient]
  set sites [expr {([$box xMax] - $ring_x2) / $pitch}]
  set start [expr {[$box xMax] - $sites * $pitch}]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $start $y $orientation HORIZONTAL $sites $pitch
  }
  incr cut
}

# Find the openings for the macro's own nets
# Above the top edge one opening spans the pin group; beside each detector pin there is one more.
set top_pins {}
set left_openings {}
set bottom_openings {}
set detector_half [ord::microns_to_dbu $opening_detector]
foreach iterm [$frontend getITerms] {
  set name [[$iterm getMTerm] getName]
  if {[$iterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$iterm getBBox]
  if {[$box yMax] == [$macro yMax]} {
    lappend top_pins [$box xMin] [$box xMax]
  } elseif {[$box xMin] == [$macro xMin]} {
    lappend left_openings [list [expr {[$box yMin] - $detector_half}] [expr {[$box yMax] + $detector_half}]]
  } elseif {[$box yMin] == [$macro yMin]} {
    lappend bottom_openings [list [expr {[$box xMin] - $detector_half}] [expr {[$box xMax] + $detector_half}]]
  } else {
    error "pin $name of [$frontend getName] lies on no edge that the keep-out opens"
  }
}
set top_half [ord::microns_to_dbu $opening_top]
set top_openings [list [list [expr {[tcl::mathfunc::min {*}$top_pins] - $top_half}] \
  [expr {[tcl::mathfunc::max {*}$top_pins] + $top_half}]]]

# Split a stretch into the pieces outside the openings
proc pieces {low high openings} {
  set found {}
  set from $low
  foreach opening [lsort -integer -index 0 $openings] {
    lassign $opening start end
    if {$start > $from} {
      lappend found [list $from [expr {min($start, $high)}]]
    }
    set from [expr {max($from, $end)}]
  }
  if {$from < $high} {
    lappend found [list $from $high]
  }
  return $found
}

# Block core routing on the lower layers over the ring
set bands {}
foreach piece [pieces $route_x1 $route_x2 $bottom_openings] {
  lassign $piece low high
  lappend bands [list $low $route_y1 $high [$macro yMin]]
}
foreach piece [pieces $route_x1 $route_x2 $top_openings] {
  lassign $piece low high
  lappend bands [list $low [$macro yMax] $high $route_y2]
}
foreach piece [pieces [$macro yMin] [$macro yMax] $left_openings] {
  lassign $piece low high
  lappend bands [list $route_x1 $low [$macro xMin] $high]
}
lappend bands [list [$macro xMax] [$macro yMin] $route_x2 [$macro yMax]]
set count 0
foreach layer $keepout_layers {
  foreach band $bands {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$band
    incr count
  }
}
puts "keep-out: $cut rows cut, placement blockage and $count routing obstructions, [expr {[llength $left_openings] + [llength $bottom_openings] + 1}] openings"
