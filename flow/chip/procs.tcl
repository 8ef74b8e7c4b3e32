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

# Clock tree delay inside a lane, from its Liberty, for a clock slew at its pin
# kind is min_clock_tree_path or max_clock_tree_path.
proc lane_tree_delay {corner kind slew} {
  set file $::env(CHIP_LANE_VIEWS)/$::lane_master\_[dict get $::corner_names $corner].lib
  set channel [open $file]
  set text [read $channel]
  close $channel
  set arc [format {timing_type : %s;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $kind]
  if {![regexp $arc $text -> template values]} {
    error "$file has no $kind arc"
  }
  regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template] $text -> slews
  set slews [split $slews ,]
  set values [split $values ,]
  set last [expr {[llength $slews] - 2}]
  for {set index 0} {$index < $last && $slew > [lindex $slews $index+1]} {incr index} {}
  lassign [lrange $slews $index $index+1] x0 x1
  lassign [lrange $values $index $index+1] y0 y1
  expr {$y0 + ($y1 - $y0) * (min(max($slew, $x0), $x1) - $x0) / ($x1 - $x0)}
}

# Early and late arrival at a pin of the edge that a clock's rising edge makes there, at one
# corner or, given none, at the only one loaded
proc clock_arrival {pin clock {corner ""}} {
  set option [expr {$corner eq "" ? {} : [list -scene $corner]}]
  with_output_to_variable text [list report_arrival {*}$option -digits 4 $pin]
  set number {([-\d.]+|---)}
  if {![regexp [format {\(%s \^\) r %s:%s f %s:%s} $clock $number $number $number $number] $text -> \
        rise_early rise_late fall_early fall_late]} {
    error "no $clock edge reaches [get_full_name $pin]"
  }
  if {$rise_late ne "---"} {
    return [list $rise_early $rise_late]
  }
  if {$fall_late ne "---"} {
    return [list $fall_early $fall_late]
  }
  error "no $clock edge reaches [get_full_name $pin]"
}

# Report a clock's insertion from its port and its skew at each corner
# Each lane's registers span the lane's own tree delays from Liberty. Skew is taken between
# arrivals midway between early and late, once over the registers of both levels and once
# with the front end's clk pin too.
proc report_core_clock {clock file {mode func}} {
  set channel [open $file w]
  set_mode $mode
  foreach corner {slow fast} {
    set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
    set registers {}
    set frontend {}
    set memories {}
    set latest 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[catch {clock_arrival $pin $clock $scene} arrival]} {
        continue
      }
      lassign $arrival early late
      set middle [expr {($early + $late) / 2}]
      if {$master eq $::lane_master} {
        set slew [get_property $pin slew_max_rise]
        set inner_min [lane_tree_delay $corner min_clock_tree_path $slew]
        set inner_max [lane_tree_delay $corner max_clock_tree_path $slew]
        lappend registers [expr {$middle + $inner_min}] [expr {$middle + $inner_max}]
        set latest [expr {max($latest, $late + $inner_max)}]
      } elseif {$master eq $::frontend_master} {
        lappend frontend $middle
        set latest [expr {max($latest, $late)}]
      } elseif {[get_property [get_cells -of_objects $pin] is_memory]} {
        lappend memories $middle
      } else {
        lappend registers $middle
        set latest [expr {max($latest, $late)}]
      }
    }
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set all [concat $registers $frontend]
    set line [format "%s in %s at %s: insertion %.3f ns, registers %.3f to %.3f ns (skew %.3f), with the front end %.3f ns, front end %s, memories %s" \
      $clock $mode $corner $latest $low $high [expr {$high - $low}] \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
      [join [lmap value $frontend { format %.3f $value }]] [join [lmap value $memories { format %.3f $value }]]]
    puts $line
    puts $channel $line
  }
  set_mode func
  close $channel
}

# Cells that drive an output pad, from the pad back to a register or to a net that also has other
# loads, each cell driving only the next
proc pad_chain {port} {
  set net [pad_core_net $port]
  set chain {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      error "no cell drives the pad of $port"
    }
    lappend chain $driver
    if {[[$driver getMaster] isSequential]} {
      return $chain
    }
    set inputs [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    if {[llength $inputs] != 1 || [llength [[lindex $inputs 0] getITerms]] != 2} {
      return $chain
    }
    set net [lindex $inputs 0]
  }
}

# The register that drives an output pad through buffers and inverters
proc pad_register {port} {
  set net [pad_core_net $port]
  while {1} {
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    if {$driver eq ""} {
      error "no cell drives the pad of $port"
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    set inputs [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    if {[llength $inputs] != 1} {
      error "[$driver getName] before the pad of $port is no buffer"
    }
    set net [lindex $inputs 0]
  }
}

# Liberty files of one corner, as read_timing reads them
proc corner_liberty {corner} {
  set name [dict get $::corner_names $corner]
  set files [list $::platform_dir/lib/sg13g2_stdcell_$name.lib \
    $::sram_dir/lib/$::fifo_master\_[dict get $::sram_corner_names $corner].lib]
  foreach {lib_corner file} [chip_libs [list $corner]] {
    lappend files $file
  }
  return $files
}

# Time both modes behind the tree
# Mode shift gets scenes of its own, so that repair sees the scan paths that cross clock domains
# once the clock muxes put every domain on core_clk.
proc read_chip_modes {} {
  set_mode func
  read_constraints $::env(CHIP_CONSTRAINTS)/func.sdc
  set_propagated_clock [all_clocks]
  read_shift_mode $::env(CHIP_CONSTRAINTS)/shift.sdc [corner_liberty slow] [corner_liberty fast]
}

# Split points {item x y} into two halves across the longer side of their box
proc split_points {points} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 $half-1] [lrange $sorted $half end]
}

# Build a buffer tree over load pins, each buffer driving at most fanout loads from the middle of
# its group; returns the root buffer's input pin
# Groups are halved across their longer side until each fits one buffer, and the buffers of a
# level are grouped the same way for the level above.
proc buffer_tree {name pins master fanout} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set level 0
  set points [lmap pin $pins { list $pin {*}[pin_centre $pin] }]
  while {1} {
    set groups [list $points]
    while {[tcl::mathfunc::max {*}[lmap group $groups { llength $group }]] > $fanout} {
      set halves {}
      foreach group $groups {
        lappend halves {*}[expr {[llength $group] > $fanout ? [split_points $group] : [list $group]}]
      }
      set groups $halves
    }
    set inputs {}
    foreach group $groups {
      set index [llength $inputs]
      set net [odb::dbNet_create $block ${name}_${level}_$index]
      set buffer [odb::dbInst_create $block $cell ${name}_buffer_${level}_$index]
      set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / double([llength $group]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach point $group {
        set pin [lindex $point 0]
        $pin disconnect
        $pin connect $net
      }
      [$buffer findITerm X] connect $net
      lappend inputs [list [$buffer findITerm A] $x $y]
    }
    puts "buffer tree $name: level $level has [llength $inputs] buffers"
    if {[llength $inputs] == 1} {
      return [lindex $inputs 0 0]
    }
    set points $inputs
    incr level
  }
}
