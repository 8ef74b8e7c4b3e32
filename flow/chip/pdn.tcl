# Chip power grid

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/chip/settings.tcl
source flow/chip/procs.tcl
set build $::env(CHIP_BUILD)

open_stage $build/2_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set frontend [lindex [instances_of $frontend_master] 0]

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDDA -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -pin_pattern {^VSSA$} -ground
global_connect

# Keep the core grid off the front end's corner
# Temporary obstructions cover the macro, its keep-out and, on TopMetal2, the stretch out to the
# pads, where the analog feeds run. pdngen cuts its straps there; the obstructions go after.
set core [$block getCoreArea]
set macro [$frontend getBBox]
set margin [ord::microns_to_dbu $keepout]
set gap [ord::microns_to_dbu $pad_core_gap]
set zone_right [expr {[$macro xMax] + $margin}]
set zone_top [expr {[$macro yMax] + $margin}]
set zone_obstructions [list \
  [odb::dbObstruction_create $block [$tech findLayer TopMetal1] [$core xMin] [$core yMin] $zone_right $zone_top] \
  [odb::dbObstruction_create $block [$tech findLayer TopMetal2] [expr {[$core xMin] - $gap}] [$core yMin] \
     $zone_right $zone_top]]

# Build the core grid
# A ring on the top metals meets the TopMetal2 supply pins of the pads, which join the pad
# ring's own buses and so the four core supply pairs. TopMetal1 straps take the rails, and
# TopMetal2 straps cross the lanes to join their TopMetal1 pins. The via stacks from the rails
# to TopMetal1 are kept narrow: across the whole strap they closed Metal2 and Metal4 under it,
# and the vertical channel ran over its adjusted capacity at the two straps that it holds.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset -connect_to_pads -connect_to_pad_layers TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset_x \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset_y \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the lanes
# Only vias: the core's TopMetal2 straps cross each lane and drop onto its TopMetal1 pins.
define_pdn_grid -name lanes -macro -cells $lane_master -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# Strap the FIFO
# Metal5 straps cross the FIFO's upright Metal4 supply pins and reach the TopMetal1 straps.
define_pdn_grid -name fifo -macro -cells $fifo_master -grid_over_boundary
add_pdn_stripe -grid fifo -layer Metal5 -width $fifo_strap_width -pitch $fifo_strap_pitch \
  -offset $fifo_strap_offset -spacing [expr {$fifo_strap_pitch / 2 - $fifo_strap_width}]
add_pdn_connect -grid fifo -layers {Metal4 Metal5}
add_pdn_connect -grid fifo -layers {Metal5 TopMetal1}

pdngen

foreach obstruction $zone_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Via rules of the analog feeds: cut layer, cut size, cut spacing, enclosures below and above, in nm
set via_rules {
  Metal3 Metal4 Via3 190 290 50 50
  Metal4 Metal5 Via4 190 290 50 50
  Metal5 TopMetal1 TopVia1 420 420 100 420
  TopMetal1 TopMetal2 TopVia2 900 1060 500 500
}

# Place an array of cuts between two layers, filling a rectangle
proc via_array {swire bottom rect} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  foreach {below above cut_layer cut spacing enclosure_below enclosure_above} $::via_rules {
    if {$below eq $bottom} {
      break
    }
  }
  lassign $rect x1 y1 x2 y2
  set enclosure [expr {max($enclosure_below, $enclosure_above)}]
  set columns [expr {($x2 - $x1 - 2 * $enclosure + $spacing) / ($cut + $spacing)}]
  set rows [expr {($y2 - $y1 - 2 * $enclosure + $spacing) / ($cut + $spacing)}]
  set name analog_${cut_layer}_${columns}x$rows
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer $below]
    $params setCutLayer [$tech findLayer $cut_layer]
    $params setTopLayer [$tech findLayer $above]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $spacing
    $params setYCutSpacing $spacing
    $params setXBottomEnclosure $enclosure_below
    $params setYBottomEnclosure $enclosure_below
    $params setXTopEnclosure $enclosure_above
    $params setYTopEnclosure $enclosure_above
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
}

# Draw a wire rectangle
proc strap {swire layer rect} {
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] {*}$rect STRIPE
}

# Draw the analog feeds
# Each net runs an L in the keep-out, a TopMetal1 column beside the macro's left edge and a
# TopMetal2 row below its bottom edge, so that both of its pads join it in metal and not only
# through the macro. The net whose bottom shape lies further left takes the outer column and
# the inner row, so that neither net's run crosses the other's on one layer.
set width [ord::microns_to_dbu $analog_width]
set half [expr {$width / 2}]
set pitch [ord::microns_to_dbu [expr {$analog_width + $analog_spacing}]]
set step [ord::microns_to_dbu 1.0]
set gap_below [ord::microns_to_dbu $analog_gap]
set overlap [ord::microns_to_dbu 20.0]
set nets [lsort -command {apply {{a b} {
  expr {[lindex [frontend_supply $::frontend $a bottom] 0] - [lindex [frontend_supply $::frontend $b bottom] 0]}
}}} {VDDA VSSA}]
set index 0
foreach name $nets {
  set net [$block findNet $name]
  set swire [odb::dbSWire_create $net ROUTED]
  dict set swires $name $swire
  lassign [frontend_supply $frontend $name left] band_x1 band_y1 band_x2 band_y2
  lassign [frontend_supply $frontend $name bottom] finger_x1 finger_y1 finger_x2 finger_y2
  set band [expr {($band_y1 + $band_y2) / 2}]
  set finger [expr {($finger_x1 + $finger_x2) / 2}]
  set column [expr {[$core xMin] + $step + $half + $index * $pitch}]
  set row [expr {[$macro yMin] - $gap_below - $half - $index * $pitch}]
  dict set bands $name $band
  dict set fingers $name $finger
  dict set rows $name $row
  strap $swire TopMetal1 [list [expr {$column - $half}] [expr {$row - $half}] [expr {$column + $half}] [expr {$band + $half}]]
  strap $swire TopMetal2 [list [expr {$column - $half}] [expr {$row - $half}] [expr {$finger + $half}] [expr {$row + $half}]]
  strap $swire TopMetal2 [list [expr {$finger - $half}] [expr {$row - $half}] [expr {$finger + $half}] [expr {$finger_y1 + $overlap}]]
  foreach {x y} [list $column $row $column $band] {
    via_array $swire TopMetal1 [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  }
  incr index
}

# Join each analog supply pad to its net's L
# A Metal3 landing in the gap before the core ring takes vias up to TopMetal1. From the left
# pads a TopMetal1 jog in the gap reaches the band's level, and TopMetal2 runs into the band.
# From the bottom pads TopMetal1 passes under the ring's TopMetal2 side to the row.
set feeds 0
foreach pad [instances_of sg13g2_IOPadAnalog] {
  set net [[$pad findITerm pad] getNet]
  if {$net eq "NULL" || [$net getName] ni $nets} {
    continue
  }
  set name [$net getName]
  set swire [dict get $swires $name]
  set box [$pad getBBox]
  lassign [analog_tap $pad] tap_x1 tap_y1 tap_x2 tap_y2
  if {[$box xMax] <= [$core xMin]} {
    set centre [expr {($tap_y1 + $tap_y2) / 2}]
    set target [dict get $bands $name]
    set x1 [expr {[$box xMax] + $step}]
    set x2 [expr {$x1 + $width}]
    strap $swire Metal3 [list $tap_x1 [expr {$centre - $half}] $x2 [expr {$centre + $half}]]
    foreach layer {Metal3 Metal4 Metal5} {
      via_array $swire $layer [list $x1 [expr {$centre - $half}] $x2 [expr {$centre + $half}]]
    }
    strap $swire TopMetal1 [list $x1 [expr {min($centre, $target) - $half}] $x2 [expr {max($centre, $target) + $half}]]
    via_array $swire TopMetal1 [list $x1 [expr {$target - $half}] $x2 [expr {$target + $half}]]
    strap $swire TopMetal2 [list $x1 [expr {$target - $half}] [expr {[$macro xMin] + $overlap}] [expr {$target + $half}]]
  } elseif {[$box yMax] <= [$core yMin]} {
    set centre [expr {($tap_x1 + $tap_x2) / 2}]
    if {abs($centre - [dict get $fingers $name]) > $step} {
      error "[$pad getName] lies off the line of the macro's $name shape"
    }
    set y1 [expr {[$box yMax] + $step}]
    set y2 [expr {$y1 + $width}]
    set row [dict get $rows $name]
    strap $swire Metal3 [list [expr {$centre - $half}] $tap_y1 [expr {$centre + $half}] $y2]
    foreach layer {Metal3 Metal4 Metal5} {
      via_array $swire $layer [list [expr {$centre - $half}] $y1 [expr {$centre + $half}] $y2]
    }
    strap $swire TopMetal1 [list [expr {$centre - $half}] $y1 [expr {$centre + $half}] [expr {$row + $half}]]
    via_array $swire TopMetal1 [list [expr {$centre - $half}] [expr {$row - $half}] [expr {$centre + $half}] [expr {$row + $half}]]
  } else {
    error "[$pad getName] faces neither the left nor the bottom of the front end"
  }
  incr feeds
}
puts "analog feeds: $feeds pads joined to [$frontend getName]"

check_supplies {VDD VSS VDDA VSSA}
save_stage $build 3_pdn
