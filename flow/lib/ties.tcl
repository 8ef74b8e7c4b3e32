# Tie cells at macro pins

# Give the constant inputs of each macro tie cells of their own, so many adjacent pins to a cell
# Synthesis ties every constant pin to one cell, and load repair then gives nearly every macro pin a
# tie cell of its own (about 110 of a bank's pins are constant). Each new net is under dont_touch,
# so that repair keeps it, and stays within the fanout limit and a few um of wire along the edge.
proc tie_macro_pins {fanout} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set ties {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      set tie ""
      foreach other [$net getITerms] {
        set master [[[$other getInst] getMaster] getName]
        if {[$other isOutputSignal] && [dict exists $ties $master]} {
          set tie $master
        }
      }
      if {$tie eq ""} {
        continue
      }
      set box [$iterm getBBox]
      dict lappend groups [list [$inst getName] $tie] \
        [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }

  # Split each macro's pins of one value by their place along its edges
  set cells 0
  set pins 0
  dict for {key points} $groups {
    lassign $key name tie
    set master [$db findMaster $tie]
    set points [lsort -integer -index 2 [lsort -integer -index 1 $points]]
    for {set first 0} {$first < [llength $points]} {incr first $fanout} {
      set group [lrange $points $first [expr {$first + $fanout - 1}]]
      set cell_name [regsub -all {[^A-Za-z0-9]} $name _]_tie_$cells
      set cell [odb::dbInst_create $block $master $cell_name]
      set net [odb::dbNet_create $block ${cell_name}_net]
      [$cell findITerm [dict get $ties $tie]] connect $net
      set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / double([llength $group]))}]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
        incr pins
      }
      set_dont_touch [get_nets [$net getName]]
      incr cells
    }
  }
  puts "macro ties: $pins constant macro pins on $cells tie cells"
  return $cells
}
