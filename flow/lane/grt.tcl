# Lane global route

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lane/settings.tcl
set build $::env(LANE_BUILD)

# Load the lane with its tree at both corners
open_stage $build/6_1_cts.odb
read_timing {slow fast} [list $bank_master]
set ::clock_tree_built 1
set_mode func
read_constraints $::env(LANE_CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
read_shift_mode $::env(LANE_CONSTRAINTS)/shift.sdc [corner_files slow [list $bank_master]] \
  [corner_files fast [list $bank_master]]
load_wire_rc
set_routing_layers -signal $signal_layers

# Put a diode beside each input pin
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $diode_master]
set core_right [expr {[[$block getCoreArea] xMax] - [$diode getWidth]}]
set diodes 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name input_diode_[regsub -all {[^A-Za-z0-9]} [$port getName] _]
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect [$port getNet]
  $inst setLocation $core_right [[$port getBBox] yMin]
  $inst setPlacementStatus PLACED
  incr diodes
}
puts "$diodes input diodes placed"
detailed_placement
global_connect

# Route on the grid of gcells
# The adjustments keep Metal2 mostly free for pin access and the banks' pin escapes.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/6_2_grt.congestion.rpt -verbose

# Report timing on the global routes
estimate_parasitics -global_routing
report_stage_timing $build 6_2_grt_first
report_shift_timing $build 6_2_grt_first

# Repair setup and hold on the global routes and route the changes
# Estimates from the routes cost the banks' data inputs some of the hold margin kept after the tree.
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Repair antennas with diodes on the global routes
repair_antennas $diode_master -ratio_margin $antenna_margin
check_placement
global_connect
check_antennas

# Report the global route
estimate_parasitics -global_routing
report_stage_timing $build 6_2_grt
report_shift_timing $build 6_2_grt
report_clock_tree
report_design_area

# Stop before detailed routing unless setup and hold are met
# Extraction has read slightly worse than these estimates on this lane, so no miss is carried on.
set setup_slack [tcl::mathfunc::min [worst_slack -max -scene slow] [worst_slack -max -scene shift_slow]]
set hold_slack [tcl::mathfunc::min [worst_slack -min -scene fast] [worst_slack -min -scene shift_fast] \
  [worst_slack -min -scene slow] [worst_slack -min -scene shift_slow]]
if {$setup_slack < 0 || $hold_slack < 0} {
  error [format "global route misses timing (setup %.3f ns, hold %.3f ns)" $setup_slack $hold_slack]
}

# Save the globally routed lane
save_stage $build 6_2_grt
