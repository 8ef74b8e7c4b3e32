# Lane placement

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lane/settings.tcl
source flow/lib/ties.tcl
source flow/lib/trees.tcl
set build $::env(LANE_BUILD)

# Load the stitched lane at both corners
open_stage $build/4_stitch.odb
read_timing {slow fast} [list $bank_master]
read_constraints $::env(LANE_CONSTRAINTS)/func.sdc
load_wire_rc
set_routing_layers -signal $signal_layers

# Refuse untimed endpoints
check_constrained

# Tie the constant bank pins in groups
tie_macro_pins $tie_fanout

# Build the reset and scan enable trees
fanout_tree rst_n $net_tree_masters $net_tree_fanout
fanout_tree scan_en $net_tree_masters $net_tree_fanout

# Place for timing and room for routes
global_placement -timing_driven -routability_driven -density $place_density

# Buffer the ports and repair slew, load and fanout
# Load repair leaves nets alone that case analysis holds constant, and scan_en and test_mode reach
# every scan flop and clock gate. Their cases are lifted while loads are repaired, so that both
# nets get buffer trees that meet the slew limits that sign-off holds them to.
estimate_parasitics -placement
buffer_ports -inputs -outputs
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Downsize cells on paths with slack
repair_timing -recover_power 100 -setup_margin $recover_margin
report_stage_timing $build 5_place_repair

# Legalize
detailed_placement
check_placement
check_macros
global_connect
check_supplies {VDD VSS}

# Report placement
estimate_parasitics -placement
report_stage_timing $build 5_place
report_design_area

# Save the placed lane and its netlist
save_stage $build 5_place
write_verilog $build/5_place.v

# Estimate congestion by a trial global route, which is not saved
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
utl::teeStringBegin
global_route -allow_congestion -verbose
set routes [utl::teeStringEnd]
set channel [open $build/5_place.congestion.rpt w]
puts -nonewline $channel $routes
close $channel
if {[regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $routes -> usage horizontal vertical overflow]} {
  puts "5_place trial route: $usage% of tracks used, overflow $overflow ($horizontal horizontal, $vertical vertical)"
} else {
  error "the trial route gave no congestion report"
}
