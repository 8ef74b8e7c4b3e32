# Fanout trees for the reset and the scan enable

# Centre of a pin's shapes, in database units
proc pin_point {iterm} {
  set box [$iterm getBBox]
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cut points into groups of at most fanout, as full as the count allows, across their longer side
proc fanout_groups {points fanout} {
  if {[llength $points] <= $fanout} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set groups [expr {([llength $sorted] + $fanout - 1) / $fanout}]
  set first [expr {($groups / 2) * $fanout}]
  concat [fanout_groups [lrange $sorted 0 $first-1] $fanout] [fanout_groups [lrange $sorted $first end] $fanout]
}

# Drive the loads of a net through a tree of full groups, one master for each level from the
# leaves up, the last for every level above; returns the cells of the tree.
# Load repair on such nets builds trees of half-full groups, about a third more cells than the
# fanout limit needs. Every cell and net of the tree is kept under dont_touch, so that the placer's
# repair leaves it as built.
proc fanout_tree {net_name masters fanout} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "fanout tree: no net $net_name"
  }
  set prefix [regsub -all {[^A-Za-z0-9]} $net_name _]
  set points [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [pin_point $iterm] : [continue]} }]
  if {[llength $points] <= $fanout} {
    puts "fanout tree $net_name: [llength $points] loads need no tree"
    return {}
  }
  set cells {}
  set inversions 0
  set level 0
  while {[llength $points] > 1 || $level == 0} {
    set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set inputs {}
    foreach group [fanout_groups $points $fanout] {
      set name ${prefix}_tree_${level}_[llength $inputs]
      set cell [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / double([llength $group]))}]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $output
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $output
        } elseif {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
      lappend inputs [list $input $x $y]
      lappend cells $cell
      set_dont_touch [get_nets [$output getName]]
    }
    if {[string match *inv* [$master getName]]} {
      incr inversions
    }
    puts "fanout tree $net_name: level $level has [llength $inputs] [$master getName]"
    set points $inputs
    incr level
  }
  if {$inversions % 2} {
    error "fanout tree $net_name: $inversions inverting levels turn the signal over"
  }
  [lindex $points 0 0] connect $net
  foreach cell $cells {
    set_dont_touch [get_cells [$cell getName]]
  }
  return $cells
}

# Take a tree of fanout_tree apart, putting its loads back on the net that it was built on, and
# build it again from where the loads stand now; returns the new tree's cells.
# A tree built on the first placement keeps its groups when the timed placement moves their loads
# apart, so a group can end up spread over hundreds of um.
proc rebuild_fanout_tree {net_name cells masters fanout} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "fanout tree: no net $net_name"
  }
  set inside [dict create]
  foreach cell $cells {
    dict set inside [$cell getName] 1
  }
  set loads {}
  set tree_nets {}
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set output [$iterm getNet]
      lappend tree_nets $output
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && ![dict exists $inside [[$load getInst] getName]]} {
          lappend loads $load
        }
      }
    }
  }
  foreach output $tree_nets {
    unset_dont_touch [get_nets [$output getName]]
  }
  foreach cell $cells {
    unset_dont_touch [get_cells [$cell getName]]
    odb::dbInst_destroy $cell
  }
  foreach output $tree_nets {
    odb::dbNet_destroy $output
  }
  foreach load $loads {
    $load connect $net
  }
  puts "fanout tree $net_name: [llength $cells] cells taken out, [llength $loads] loads back on the net"
  fanout_tree $net_name $masters $fanout
}
