# Lane views for the chip

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lane/settings.tcl
set build $::env(LANE_BUILD)
set corner $::env(VIEW_CORNER)

# An ECO stage names its own layout and view folder
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build/views"}]
file mkdir $views

# Load one corner alone, with its clock tree and parasitics
# With several corners loaded, every view would take the slow corner's clock to output.
set name [dict get $corner_names $corner]
open_stage $build/$stage.odb
read_timing [list $corner] [list $bank_master]

# Constrain without the ports' driving cells
set lane_views 1
set ::clock_tree_built 1
read_constraints $::env(LANE_CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
read_spef $build/${stage}_$name.spef

# Write the timing view
write_timing_model -library_name ppmrx_lane_$name -cell_name $top $views/${top}_$name.lib
puts "timing view in $views/${top}_$name.lib"

# Write the outline view once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  puts "outline view in $views/$top.lef"
}
