# Lane detailed route

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lane/settings.tcl
set build $::env(LANE_BUILD)

# Load the globally routed lane at both corners
open_stage $build/6_2_grt.odb
read_timing {slow fast} [list $bank_master]
set ::clock_tree_built 1
read_constraints $::env(LANE_CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
load_wire_rc

# Route in detail
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $build/6_3_route.drc.rpt -verbose 1

# Count what the router left
detailed_route -check_only -output_drc $build/6_3_route.check.rpt -verbose 0
set channel [open $build/6_3_route.check.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $build/6_3_route.antenna.rpt]
puts "6_3_route: $markers rule violations, $antennas antenna violations"

# Save the routed lane
save_stage $build 6_3_route
