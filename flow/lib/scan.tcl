# Scan swap and stitch

# Pair each plain flop with its scan twin, which adds SCD and SCE
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Find a port's net, making one if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Find the net on a pin, making one if the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Swap every plain flop for its scan twin and put it on the scan enable
# The flop is rebuilt under its own name, because a master swap needs equal pin lists.
proc scan_swap {scan_en} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $scan_en]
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
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $enable
  }
  puts "scan swap: [llength $flops] flops now scan flops on $scan_en"
  return [llength $flops]
}

# Put the test enables of the clock gates that synthesis added on the scan enable
# Synthesis ties them low. The source's own gates keep their test enable on test_mode. On scan_en the
# gates are open while the chains shift and gate as in function during capture, so that the
# netlist still equals the RTL with only scan_en held low.
proc open_inserted_gates {gate_master enable} {
  set opened 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master} {
      continue
    }
    set pin [$inst findITerm SCE]
    set tied 0
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
        set tied 1
      }
    }
    if {$tied} {
      $pin disconnect
      $pin connect $enable
      incr opened
    }
  }
  puts "clock gates of synthesis on [$enable getName]: $opened"
  return $opened
}

# List the scan flops in the order of one chain that snakes through bands of rows
# Each band runs one way or the other. The ways are chosen together, by the shortest total of
# the hops between bands, from the scan input's side to the scan output's, so that a band
# beside a bank is entered from its own side.
proc scan_order {band_height scan_in scan_out} {
  set block [ord::get_db_block]
  set first [[$block findBTerm $scan_in] getBBox]
  set last [[$block findBTerm $scan_out] getBBox]

  set scan_masters [dict values $::scan_twins]
  set bands [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend bands [expr {int($y / $band_height)}] [list $inst $x]
  }
  set keys [lsort -integer [dict keys $bands]]
  if {[$last yCenter] < [$first yCenter]} {
    set keys [lreverse $keys]
  }
  set rows [lmap key $keys { lsort -integer -index 1 [dict get $bands $key] }]

  # Cost each way of each band from the best way of the band before
  # Way 0 runs to increasing x, way 1 to decreasing x.
  set ends [list [$first xCenter] [$first xCenter]]
  set costs {0 0}
  set choices {}
  foreach row $rows {
    set low [lindex $row 0 1]
    set high [lindex $row end 1]
    set new_costs {}
    set picks {}
    foreach start [list $low $high] {
      set from_0 [expr {[lindex $costs 0] + abs([lindex $ends 0] - $start)}]
      set from_1 [expr {[lindex $costs 1] + abs([lindex $ends 1] - $start)}]
      lappend new_costs [expr {min($from_0, $from_1)}]
      lappend picks [expr {$from_1 < $from_0}]
    }
    set costs $new_costs
    set ends [list $high $low]
    lappend choices $picks
  }

  # Trace the best ways back from the scan output
  set way [expr {[lindex $costs 1] + abs([lindex $ends 1] - [$last xCenter])
                 < [lindex $costs 0] + abs([lindex $ends 0] - [$last xCenter])}]
  set ways {}
  foreach picks [lreverse $choices] {
    set ways [linsert $ways 0 $way]
    set way [lindex $picks $way]
  }

  set order {}
  foreach row $rows way $ways {
    if {$way} {
      set row [lreverse $row]
    }
    foreach flop $row {
      lappend order [lindex $flop 0]
    }
  }
  return $order
}

# Remove a net's drivers and any tie cell that then drives nothing
proc free_net {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach driver $drivers {
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin getIoType] eq "INPUT" && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        set tie [[lindex [$input getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $input
      }
    }
  }
}

# Stitch one chain from scan_in to scan_out through every scan flop
proc scan_stitch {scan_in scan_out band_height buffer} {
  set block [ord::get_db_block]
  set order [scan_order [expr {int($band_height * [$block getDbUnitsPerMicron])}] $scan_in $scan_out]

  set previous [port_net $scan_in]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [pin_net $inst Q]
  }

  set out [port_net $scan_out]
  free_net $out
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] scan_out_buffer]
  [$driver findITerm A] connect $previous
  [$driver findITerm X] connect $out
  lassign [[[$block findBTerm $scan_out] getBBox] xCenter] x
  $driver setLocation [expr {min($x, [[$block getCoreArea] xMax] - [[$driver getMaster] getWidth])}] \
    [[[$block findBTerm $scan_out] getBBox] yMin]
  $driver setPlacementStatus PLACED
  puts "scan stitch: one chain of [llength $order] flops from $scan_in to $scan_out"
  return [llength $order]
}
