# Chip global route

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/chip/settings.tcl
source flow/chip/procs.tcl
source flow/chip/scan.tcl
set build $::env(CHIP_BUILD)

# Load the chip with its trees in both modes
open_stage $build/6_1_cts.odb
read_timing {slow fast} [list $fifo_master] [chip_libs {slow fast}]
set ::clock_tree_built 1
read_chip_modes
load_wire_rc
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $diode_master]

# Place a diode on a net at a spot, for the legalizer to settle
proc place_diode {net spot name} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode $name]
  [$inst findITerm A] connect $net
  $inst setLocation {*}$spot
  $inst setPlacementStatus PLACED
}

# Put a diode beside each lane input and beside each gate that a lane drives
set inputs 0
set loads 0
foreach lane [instances_of $lane_master] {
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      place_diode $net [pin_centre $iterm] lane_input_diode_$inputs
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {[$sink isInputSignal] && ![[$inst getMaster] isBlock]} {
          place_diode $net [$inst getLocation] lane_load_diode_$loads
          incr loads
        }
      }
    }
  }
}
puts "antenna diodes: $inputs at lane inputs, $loads beside gates that lanes drive"
detailed_placement
check_placement
global_connect

# Route on the grid of gcells
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/6_2_grt.congestion.rpt -verbose

# Report timing on the global routes
estimate_parasitics -global_routing
report_stage_timing $build 6_2_grt_first
report_shift_timing $build 6_2_grt_first

# Repair setup and hold on the global routes and route the changes
global_route -start_incremental
repair_timing -setup -setup_margin $grt_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Repair antennas with diodes on the global routes
repair_antennas $diode_master -ratio_margin $antenna_margin
check_placement
global_connect
check_supplies {VDD VSS VDDA VSSA}
check_antennas

# Route once more from scratch and refuse any edge over its adjusted capacity
# The router only warns where the edges over capacity still have free tracks.
utl::teeStringBegin
global_route -congestion_report_file $build/6_2_grt.congestion.rpt -verbose
set routes [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $routes -> usage worst_h worst_v overflow]} {
  error "global routing gave no congestion report"
}
set edges 0
regexp {GRT-9010\] (\d+) gcell edges} $routes -> edges
puts "6_2_grt: $usage% of tracks used, $overflow tracks and $edges edges over the adjusted capacity"
# Detailed routing starts only from a global route with no edge over its adjusted capacity. The
# router prints an overflow line ahead of each extra iteration, so the last such line can stand
# for a state that the last iteration cleared: the final congestion table decides.
# An edge that the router reports with free tracks may stand up to the allowance.
set free_tracks [regexp {all have free tracks} $routes]
if {(($overflow > 0 || $edges > 0) && !$free_tracks) || $overflow > $grt_overflow_allowance} {
  write_db $build/6_2_grt.failed.odb
  error "global route leaves $overflow tracks on $edges edges over the adjusted capacity"
}
if {$overflow > 0} {
  puts "6_2_grt: $overflow tracks over the adjusted capacity, on edges with free tracks, within the allowance of $grt_overflow_allowance"
}

# Repair once more on the routes that detailed routing starts from
# Routed anew, a clock net can take another way round a crowded edge than in the incremental
# route that the first repair saw: term_lane[0] in the demapper lost 0.17 ns of hold that way.
# Hold repair there also resizes cells on setup paths, and at 6.666 ns one such path in the
# demapper's lookup fell 0.28 ns short, so setup is repaired again behind it.
estimate_parasitics -global_routing
if {[tcl::mathfunc::min [worst_slack -min -scene fast] [worst_slack -min -scene shift_fast]] < 0
    || [worst_slack -max -scene slow] < 0} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin
  repair_timing -setup -setup_margin $grt_setup_margin
  detailed_placement
  global_route -end_incremental
  check_placement
  global_connect
  estimate_parasitics -global_routing
}

# Report the global route
report_stage_timing $build 6_2_grt
report_shift_timing $build 6_2_grt
report_core_clock core_clk $build/6_2_grt.clock.rpt
report_core_clock core_clk $build/6_2_grt.clock_shift.rpt shift
report_design_area

# Stop before detailed routing unless setup is nearly met and hold is met in both modes
set setup_slack [tcl::mathfunc::min [worst_slack -max -scene slow] [worst_slack -max -scene shift_slow]]
set hold_slack [tcl::mathfunc::min [worst_slack -min -scene fast] [worst_slack -min -scene shift_fast] \
  [worst_slack -min -scene slow] [worst_slack -min -scene shift_slow]]
if {$setup_slack < $route_setup_floor || $hold_slack < 0} {
  error [format "global route misses timing (setup %.3f ns, hold %.3f ns)" $setup_slack $hold_slack]
}

# Save the globally routed chip
save_stage $build 6_2_grt
