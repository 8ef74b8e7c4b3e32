# Stage handling and checks

# Start from a synthesized netlist
proc open_netlist {netlist top} {
  read_verilog $netlist
  link_design $top
}

# Start from the previous stage's database
proc open_stage {odb} {
  read_db $odb
}

# Write the database for the router and DEF for the open tools
proc save_stage {folder name} {
  puts "saving $folder/$name"
  write_db $folder/$name.odb
  write_def $folder/$name.def
}

# Read constraints and refuse any that name nothing
proc read_constraints {sdc} {
  with_output_to_variable text {
    read_sdc $sdc
  }
  puts -nonewline $text
  set missing [regexp -all -line {STA-0\d+\] .* not found|STA-0471\]} $text]
  if {$missing} {
    error "$sdc: $missing constraint(s) name nothing in the design"
  }
}

# Refuse unconstrained endpoints and ports without delays
proc check_constrained {} {
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay
  }
  puts -nonewline $text
  if {[regexp -line {unconstrained endpoint|missing set_(input|output)_delay|unclocked register} $text]} {
    error "the constraints leave endpoints or ports untimed"
  }
  puts "constraints cover every endpoint"
}

# Refuse macros that are unplaced, off grid, outside the core or overlapping
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is not fixed ([$inst getPlacementStatus])"
      incr faults
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      puts "macro $name lies off the manufacturing grid"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name reaches outside the core"
      incr faults
    }
    foreach {other other_corners} $boxes {
      lassign $other_corners ox0 oy0 ox1 oy1
      lassign $corners x0 y0 x1 y1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        puts "macros $name and $other overlap"
        incr faults
      }
    }
    lappend boxes $name $corners
  }
  if {$faults} {
    error "$faults macro placement fault(s)"
  }
  puts "[expr {[llength $boxes] / 2}] macros placed legally"
}

# Refuse supply pins that reach no net and grids that leave cells apart
proc check_supplies {nets args} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        puts "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pin(s) unconnected"
  }
  foreach net $nets {
    check_power_grid -net $net {*}$args
  }
  puts "every supply pin reaches [join $nets { and }]"
}

# Report setup at the slow corner and hold at the fast one
proc report_stage_timing {folder name} {
  set file $folder/$name.timing.rpt
  puts "timing report in $file"
  with_output_to_variable text {
    report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 3
    report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3
    report_checks -path_delay min -corner fast -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set summary [format "setup at slow: WNS %.3f TNS %.3f\nhold at fast: WNS %.3f TNS %.3f" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
  set channel [open $file w]
  puts $channel $summary
  puts -nonewline $channel $text
  close $channel
  puts "$name $summary"
}

# Count cells by kind, buffers and inverters apart
proc report_cell_counts {} {
  set counts [dict create logic 0 buffer 0 register 0 gate 0 macro 0]
  set area [dict create logic 0.0 buffer 0.0 register 0.0 gate 0.0 macro 0.0]
  foreach inst [get_cells *] {
    set cell [get_lib_cells -of_objects $inst]
    if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
      set kind macro
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set kind buffer
    } elseif {[get_property $cell is_clock_gate]} {
      set kind gate
    } elseif {[get_property $cell is_sequential]} {
      set kind register
    } else {
      set kind logic
    }
    dict incr counts $kind
    dict set area $kind [expr {[dict get $area $kind] + [get_property $cell area]}]
  }
  foreach {kind label} {logic "logic cells" register registers gate "clock gates" buffer "buffers and inverters" macro macros} {
    puts [format "cells: %6d %-22s %10.0f um2" [dict get $counts $kind] $label [dict get $area $kind]]
  }
}

# Report the clock's insertion and skew over the registers at each corner
proc report_clock_tree {} {
  foreach corner {slow fast} {
    with_output_to_variable text {
      report_clock_latency -scenes $corner
    }
    if {[regexp {([\d.]+)\s+([\d.]+)\s+latency\n\s+([\d.]+) skew} $text -> earliest latest skew]} {
      puts [format "clock tree at %s: insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        $corner $earliest $latest [mean_clock_arrival clk $corner] $skew]
    }
  }
}

# Time mode shift in scenes of its own beside mode func
# Mode func keeps the corners' scenes slow and fast. Mode shift gets shift_slow and shift_fast
# from the same Liberty files, so that hold repair sees the scan paths as the tester clocks them.
# Arguments: the shift constraints, and the Liberty files of the slow and the fast corner
proc read_shift_mode {sdc slow_files fast_files} {
  with_output_to_variable text {
    read_sdc -mode shift $sdc
  }
  puts -nonewline $text
  if {[regexp -line {STA-0\d+\] .* not found|STA-0471\]} $text]} {
    error "$sdc names something that the design lacks"
  }
  define_scene shift_slow -mode shift -liberty $slow_files
  define_scene shift_fast -mode shift -liberty $fast_files
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}

# Report setup and hold in mode shift
proc report_shift_timing {folder name} {
  set line [format "shift setup at slow: WNS %.3f, hold at fast: WNS %.3f, hold at slow: WNS %.3f" \
    [worst_slack -max -scene shift_slow] [worst_slack -min -scene shift_fast] [worst_slack -min -scene shift_slow]]
  set channel [open $folder/$name.timing.rpt a]
  puts $channel $line
  with_output_to_variable text {
    report_checks -path_delay max -scene shift_slow -format end -group_path_count 5 -digits 3
    report_checks -path_delay min -scene shift_fast -format end -group_path_count 5 -digits 3
  }
  puts -nonewline $channel $text
  close $channel
  puts "$name $line"
}
