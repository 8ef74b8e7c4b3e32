# Lane clock tree

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lane/settings.tcl
set build $::env(LANE_BUILD)

# Load the placed lane at both corners
open_stage $build/5_place.odb
read_timing {slow fast} [list $bank_master]
read_constraints $::env(LANE_CONSTRAINTS)/func.sdc
load_wire_rc
set_routing_layers -signal $signal_layers

# Build the tree on clk
clock_tree_synthesis -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew \
  -sink_clustering_buffer $tree_leaf_buffer
report_cts

# Read both modes again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
set_mode func
read_constraints $::env(LANE_CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
read_shift_mode $::env(LANE_CONSTRAINTS)/shift.sdc [corner_files slow [list $bank_master]] \
  [corner_files fast [list $bank_master]]

# Report the tree before repair
estimate_parasitics -placement
report_stage_timing $build 6_1_cts_tree
report_shift_timing $build 6_1_cts_tree
report_clock_tree

# Repair setup in mode func, then hold in both modes with a margin for the banks
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Legalize and connect the new cells
detailed_placement
check_placement
global_connect
check_supplies {VDD VSS}

# Report the repaired tree
estimate_parasitics -placement
report_stage_timing $build 6_1_cts
report_shift_timing $build 6_1_cts
report_clock_tree
report_design_area

# Save the lane with its tree
save_stage $build 6_1_cts
