# Chip ECO on the routed layout

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/chip/settings.tcl
source flow/chip/procs.tcl
set build $::env(CHIP_BUILD)

# Load the routed chip in both modes
open_stage $build/6_3_route.odb
read_timing {slow fast} [list $fifo_master] [chip_libs {slow fast}]
set ::clock_tree_built 1
read_chip_modes
load_wire_rc
set_routing_layers -signal $signal_layers

# Extract the routes and read each corner's parasitics into both modes
proc extract_corners {build} {
  extract_parasitics -ext_model_file $::rcx_rules {*}$::extract_options
  write_spef $build/6_4_eco.nominal.spef
  set channel [open $build/6_4_eco.nominal.spef]
  set nominal [read $channel]
  close $channel
  file delete $build/6_4_eco.nominal.spef
  foreach corner {slow fast} {
    regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT [dict get $::capacitance_scale $corner] PF" text
    set file $build/6_4_eco_$corner.spef
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
    foreach scene [list $corner shift_$corner] {
      read_spef -corner $scene $file
    }
  }
}
extract_corners $build
report_stage_timing $build 6_4_eco_extracted
report_shift_timing $build 6_4_eco_extracted

# Find what is left to mend
# The pads drive the board's 10 pF and the analog supplies beyond their own Liberty limits, which
# no repair can change, so their pins are not counted. Neither are the antenna diodes among a
# net's loads, which sign-off leaves out of fanout.
proc violators {kind} {
  with_output_to_variable text [list report_check_types -$kind -violators]
  set pins [regexp -all -inline -line {^(\S+)\s+[-\d.e+]+\s+[-\d.e+]+\s+-[\d.e+]+ \(VIOLATED\)$} $text]
  lsort -unique [lmap {line pin} $pins { set pin }]
}
proc open_faults {} {
  set block [ord::get_db_block]
  set found {}
  foreach kind {max_slew max_capacitance max_fanout} {
    foreach name [violators $kind] {
      set iterm [$block findITerm $name]
      if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isPad]} {
        continue
      }
      if {$kind eq "max_fanout" && $iterm ne "NULL"} {
        set loads [lmap load [[$iterm getNet] getITerms] {
          expr {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne $::diode_master ? $load : [continue]}
        }]
        if {[llength $loads] <= 8} {
          continue
        }
      }
      lappend found $name
    }
  }
  set setup {}
  set hold {}
  foreach scene {slow fast shift_slow shift_fast} {
    lappend setup [worst_slack -max -scene $scene]
    lappend hold [worst_slack -min -scene $scene]
  }
  list [lsort -unique $found] [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]
}
lassign [open_faults] limits setup_worst hold_worst
set worst [expr {min($setup_worst, $hold_worst)}]
puts [format "6_4_eco: %d pins over their slew, load or fanout limits, worst setup %.3f ns, hold %.3f ns" \
  [llength $limits] $setup_worst $hold_worst]

# Repair on the extracted routes and route the changes
# Nets whose pins moved lose their wires, so that the router lays them again.
if {[llength $limits] || $setup_worst < $eco_setup_margin || $hold_worst < $eco_hold_margin} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental

  # Repair loads only where a limit fails
  # Load repair also buffers nets that it judges open to crosstalk, which no sign-off limit asks for.
  if {[llength $limits]} {
    repair_design
  }
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "6_4_eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $build/6_4_eco.drc.rpt -verbose 1
  check_placement
  global_connect
  check_supplies {VDD VSS VDDA VSSA}
  estimate_parasitics -global_routing
  lassign [open_faults] limits setup_worst hold_worst
  set worst [expr {min($setup_worst, $hold_worst)}]
  puts [format "6_4_eco: %d pins left over their limits, worst slack %.3f ns on estimates" [llength $limits] $worst]
}

# Count what the router left, and mend it on the routed layout
# The rerouted nets can cross others where the first route found no room, long ones can break
# antenna rules again, a detour can take a net past its load limit, and the new wires can take back
# the hold margin. Up to five more rounds repair the antennas, the limits and hold on the extracted
# routes, and route the changes again.
proc route_faults {build} {
  detailed_route -check_only -output_drc $build/6_4_eco.check.rpt -verbose 0
  set channel [open $build/6_4_eco.check.rpt]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
  set antennas [check_antennas -report_file $build/6_4_eco.antenna.rpt]
  extract_corners $build
  lassign [open_faults] limits setup_worst hold_worst
  puts [format "6_4_eco: %d rule violations, %d antenna violations, %d pins over their limits, worst hold %.3f ns" \
    $markers $antennas [llength $limits] $hold_worst]
  list $markers $antennas $limits $hold_worst
}
lassign [route_faults $build] markers antennas limits hold_worst
for {set round 1} {$round <= 5 && ($markers || $antennas || [llength $limits] || $hold_worst < $eco_hold_margin)} \
    {incr round} {
  if {[llength $limits] || $hold_worst < $eco_hold_margin} {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    global_route -start_incremental
    if {[llength $limits]} {
      repair_design
    }
    if {$hold_worst < $eco_hold_margin} {
      repair_timing -hold -hold_margin $eco_hold_margin
    }
    detailed_placement
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
      }
    }
    global_route -end_incremental
  }
  if {$antennas} {
    repair_antennas $diode_master -ratio_margin $antenna_margin
    check_placement
  }
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $build/6_4_eco.drc.rpt -verbose 1
  global_connect
  check_supplies {VDD VSS VDDA VSSA}
  lassign [route_faults $build] markers antennas limits hold_worst
}
if {$hold_worst < $eco_hold_margin} {
  error [format "the ECO leaves hold at %.3f ns, under its margin of %.3f ns" $hold_worst $eco_hold_margin]
}
if {[llength $limits]} {
  error "the ECO leaves [llength $limits] pins over their slew, load or fanout limits"
}
if {$markers || $antennas} {
  error "the ECO leaves $markers rule violations and $antennas antenna violations"
}

# Save the mended chip
save_stage $build 6_4_eco
