# Spare cell groups

# Cells of a group by kind, besides the low tie that drives every input
# The high tie is left unloaded, so that a later metal change can take a tie of either value.
set spare_cells {
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  inv0 sg13g2_inv_1
  inv1 sg13g2_inv_1
  mux2 sg13g2_mux2_1
  a21o sg13g2_a21o_1
  buf sg13g2_buf_1
  flop sg13g2_dfrbp_1
  tiehi sg13g2_tiehi
}
set spare_tie_master sg13g2_tielo

# Add a spare group at each point of a routed database, given as name, x and y in um from origin
# Fill cells within reach of a point give way, the new cells are legalized with every other cell
# locked, and each fill cell that no new cell covers is put back under its own name. The caller
# routes the tie nets.
proc add_spare_groups {points fill_cells {origin {0 0}} {reach 40.0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Create each group at its point
  set added {}
  set windows {}
  lassign $origin origin_x origin_y
  foreach {name x y} $points {
    set point_x [expr {round(($origin_x + $x) * $units)}]
    set point_y [expr {round(($origin_y + $y) * $units)}]
    set margin [expr {round($reach * $units)}]
    lappend windows [list [expr {$point_x - $margin}] [expr {$point_y - $margin}] \
      [expr {$point_x + $margin}] [expr {$point_y + $margin}]]

    set net [odb::dbNet_create $block spare_${name}_tie]
    if {$net eq "NULL"} {
      error "spare group $name exists already"
    }
    set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_master] spare_${name}_tielo]
    [$tie findITerm L_LO] connect $net
    set members [list $tie]
    foreach {kind master} $::spare_cells {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      lappend members $inst
    }

    # Join the region that holds the point, so that legalization keeps the group there
    set region_group NULL
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$point_x >= [$box xMin] && $point_x < [$box xMax]
            && $point_y >= [$box yMin] && $point_y < [$box yMax]} {
          set region_group [lindex [$region getGroups] 0]
        }
      }
    }
    foreach inst $members {
      $inst setLocation $point_x $point_y
      $inst setPlacementStatus PLACED
      if {$region_group ne "NULL" && $region_group ne ""} {
        $region_group addInst $inst
      }
    }
    lappend added {*}$members
  }

  # Take out the fill cells near the points
  set removed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} {
      continue
    }
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lassign [$inst getLocation] x y
        lappend removed [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
          [$inst getPlacementStatus] [$inst getSourceType]]
        odb::dbInst_destroy $inst
        break
      }
    }
  }

  # Legalize the new cells alone
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      lappend held $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Put back every fill cell that no new cell covers
  set boxes [lmap inst $added {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set gone {}
  foreach fill $removed {
    lassign $fill name master x y orient status source
    set fill_master [$db findMaster $master]
    set x1 [expr {$x + [$fill_master getWidth]}]
    set y1 [expr {$y + [$fill_master getHeight]}]
    set covered 0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x1 > $bx0 && $x < $bx1 && $y1 > $by0 && $y < $by1} {
        set covered 1
        break
      }
    }
    if {$covered} {
      lappend gone $name
      continue
    }
    set inst [odb::dbInst_create $block $fill_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    $inst setSourceType $source
  }

  # Report each group's place
  foreach {name x y} $points {
    set xs {}
    set ys {}
    foreach inst $added {
      if {[string match spare_${name}_* [$inst getName]]} {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
    puts [format "spare group %s at (%.2f, %.2f) um, %.2f x %.2f um" $name \
      [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $units}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $units}] \
      [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($units)}] \
      [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]]
  }
  set groups [expr {[llength $points] / 3}]
  puts "spares: $groups groups of [expr {[llength $added] / $groups}] cells,\
    [llength $added] cells added, [llength $gone] fill cells removed"
  return $gone
}
