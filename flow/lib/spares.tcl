# Spare cell groups in the base layout

# Cells of a group by kind, besides the low tie that drives every tied input
# The high tie is left unloaded, so that a later metal change can take a tie of either value. The
# flop is a scan flop on the clock, the reset and the scan enable of the level, and the stitch
# puts it in a chain, so a metal change that takes it keeps full scan without a multiplexer.
set spare_cells {
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  inv0 sg13g2_inv_1
  inv1 sg13g2_inv_1
  mux2 sg13g2_mux2_1
  a21o sg13g2_a21o_1
  buf sg13g2_buf_1
  flop sg13g2_sdfrbp_1
  tiehi sg13g2_tiehi
}
set spare_tie_master sg13g2_tielo

# Find the row nearest a point that reaches across it, given in database units
proc spare_row {x y} {
  set best NULL
  set best_distance ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no row to place spares in"
  }
  return $best
}

# Add a group at each point before placement, given as name, x and y in um from origin
# The cells of a group stand side by side on the sites of two rows around the point and are fixed
# there, so that placement and repair work around them. Gates are kept from repair. The flops are
# left free, because the tree builder stops on a flop it may not touch.
# Arguments: points, the flops' clock, reset and scan enable nets, the origin
proc add_spare_cells {points clock reset enable {origin {0 0}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign $origin origin_x origin_y
  set added {}

  foreach {name x y} $points {
    set point_x [expr {round(($origin_x + $x) * $units)}]
    set point_y [expr {round(($origin_y + $y) * $units)}]

    # Create the cells and tie their inputs
    set net [odb::dbNet_create $block spare_${name}_tie]
    if {$net eq "NULL"} {
      error "spare group $name exists already"
    }
    set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_master] spare_${name}_tielo]
    [$tie findITerm L_LO] connect $net
    set members [list $tie]
    foreach {kind master} $::spare_cells {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_$kind]
      if {$kind eq "flop"} {
        [$inst findITerm D] connect $net
        [$inst findITerm CLK] connect $clock
        [$inst findITerm RESET_B] connect $reset
        [$inst findITerm SCE] connect $enable
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $net
          }
        }
      }
      lappend members $inst
    }

    # Stand the cells on two rows, centred on the point
    set row [spare_row $point_x $point_y]
    set site [[$row getSite] getWidth]
    set row_box [$row getBBox]
    set rows [list $row]
    set above [spare_row $point_x [expr {[$row_box yMax] + [$row_box dy] / 2}]]
    lappend rows [expr {$above ne $row ? $above : [spare_row $point_x [expr {[$row_box yMin] - [$row_box dy] / 2}]]}]
    set half [expr {([llength $members] + 1) / 2}]
    foreach part [list [lrange $members 0 $half-1] [lrange $members $half end]] row $rows {
      set width 0
      foreach inst $part {
        incr width [[$inst getMaster] getWidth]
      }
      set box [$row getBBox]
      set left [expr {[$box xMin] + (($point_x - $width / 2 - [$box xMin]) / $site) * $site}]
      set left [expr {max([$box xMin], min($left, [$box xMax] - $width))}]
      foreach inst $part {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        incr left [[$inst getMaster] getWidth]
      }
    }
    lappend added {*}$members
    puts [format "spare group %s at (%.2f, %.2f) um, %d cells" $name \
      [expr {$point_x / double($units)}] [expr {$point_y / double($units)}] [llength $members]]
  }

  # Keep the gates and ties from repair
  set kept [lmap inst $added { expr {[[$inst getMaster] getName] eq "sg13g2_sdfrbp_1" ? [continue] : $inst} }]
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  set groups [expr {[llength $points] / 3}]
  puts "spares: $groups groups, [llength $added] cells added, [llength $kept] kept from repair"
  return $added
}
