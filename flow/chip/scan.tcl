# Chip scan chains

# Find the net on the core side of a port's pad
proc pad_core_net {port} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set pad [$iterm getInst]
    if {![[$pad getMaster] isPad]} {
      continue
    }
    foreach name {p2c c2p} {
      set pin [$pad findITerm $name]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        return [$pin getNet]
      }
    }
  }
  error "no pad joins port $port to the core"
}

# Centre of a pin in database units
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Swap every plain flop for its scan twin on the given enable net
# The flop is rebuilt under its own name and in its own group, because a master swap needs
# equal pin lists.
proc swap_scan_flops {enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[dict exists $::scan_twins [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [dict get $::scan_twins [[$inst getMaster] getName]]]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$scan_flop findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
      $group addInst $scan_flop
    }
    [$scan_flop findITerm SCE] connect $enable
  }
  puts "scan swap: [llength $flops] flops now scan flops on [$enable getName]"
}

# Order flops by nearest neighbour from a starting point
proc nearest_order {flops start} {
  set left {}
  foreach flop $flops {
    lappend left [list $flop {*}[$flop getLocation]]
  }
  lassign $start x y
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance ""
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] flop x y
    lappend order $flop
    set left [lreplace $left $best $best]
  }
  return $order
}

# Stitch four chains, each from its scan input through a quarter of the core's flops into its lane
# Flops go to the chain whose lane pin is nearest, within an even share. After one core_clk flop
# each chain takes its flops by clock: the other clock first, then core_clk, then the third, so
# that a chain only crosses between core_clk and another clock, whose crossings the constraints
# bound.
proc stitch_chains {lanes} {
  set block [ord::get_db_block]
  set scan_masters [dict values $::scan_twins]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
      lappend flops $inst
    }
  }
  set chains [dict size $lanes]
  set share [expr {[llength $flops] / $chains}]
  set extra [expr {[llength $flops] % $chains}]

  # Ends and even share of each chain
  set ends {}
  set quota {}
  dict for {number lane} $lanes {
    set start_net [pad_core_net "scan_in\[$number\]"]
    foreach iterm [$start_net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set starts $number [pin_centre $iterm]
      }
    }
    dict set ends $number [pin_centre [$lane findITerm scan_in]]
    dict set members $number {}
    dict set quota $number [expr {$share + ([dict size $quota] < $extra ? 1 : 0)}]
  }

  # Share the flops out by distance, those with most to lose first
  set ranked {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set distances {}
    dict for {number end} $ends {
      lassign $end end_x end_y
      lappend distances [list $number [expr {abs($x - $end_x) + abs($y - $end_y)}]]
    }
    set distances [lsort -integer -index 1 $distances]
    set regret [expr {[lindex $distances 1 1] - [lindex $distances 0 1]}]
    lappend ranked [list $flop $regret [lmap entry $distances { lindex $entry 0 }]]
  }
  foreach entry [lsort -integer -decreasing -index 1 $ranked] {
    lassign $entry flop regret choices
    foreach number $choices {
      if {[llength [dict get $members $number]] < [dict get $quota $number]} {
        dict lappend members $number $flop
        break
      }
    }
  }

  # Order and join each chain
  set lengths {}
  dict for {number lane} $lanes {
    set core_net [[$lane findITerm clk] getNet]
    set groups [dict create]
    foreach flop [dict get $members $number] {
      dict lappend groups [[$flop findITerm CLK] getNet] $flop
    }
    set others [lmap net [dict keys $groups] { expr {$net eq $core_net ? [continue] : $net} }]
    if {[llength $others] > 2} {
      error "chain $number holds flops of [expr {[llength $others] + 1}] clocks"
    }
    set order {}
    set point [dict get $starts $number]

    # Lead with the core_clk flop nearest the scan input
    # Mode func bounds a path from the scan input to another clock's flop without the latency of
    # that clock, while mode shift pads it for hold against that latency. At global route one
    # such path missed its bound by 0.37 ns; into a core_clk flop the latency counts.
    if {[dict exists $groups $core_net]} {
      set lead [lindex [nearest_order [dict get $groups $core_net] $point] 0]
      dict set groups $core_net [lsearch -all -inline -not -exact [dict get $groups $core_net] $lead]
      lappend order $lead
      set point [$lead getLocation]
    }
    foreach net [list [lindex $others 0] $core_net [lindex $others 1]] {
      if {$net eq "" || ![dict exists $groups $net] || ![llength [dict get $groups $net]]} {
        continue
      }
      set part [nearest_order [dict get $groups $net] $point]
      lappend order {*}$part
      set point [[lindex $part end] getLocation]
    }

    # Leave no synchronizer's first stage at the end of the chain
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![string match *sync.stage1* [[lindex $order $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      error "chain $number holds only synchronizer stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    # Join the flops from the scan input to the lane
    set previous [pad_core_net "scan_in\[$number\]"]
    foreach flop $order {
      [$flop findITerm SCD] connect $previous
      set previous [pin_net $flop Q]
    }
    set lane_pin [$lane findITerm scan_in]
    $lane_pin disconnect
    $lane_pin connect $previous
    lappend lengths [llength $order]
    puts "scan chain $number: [llength $order] flops from scan_in\[$number\] into [$lane getName]"
  }
  return $lengths
}
