# Lane views for the chip

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lane/settings.tcl
set build $::env(LANE_BUILD)
set corner $::env(VIEW_CORNER)
file mkdir $build/views

# Take the views from the placed lane until the routed one exists
# Clocks are ideal there, so the views carry no tree latency yet.
set source $build/5_place.odb

# Load one corner alone
# With several corners loaded, every view would take the slow corner's clock to output.
open_stage $source
read_timing [list $corner] [list $bank_master]

# Constrain without the ports' driving cells
set lane_views 1
read_constraints constraints/lane/func.sdc
load_wire_rc
estimate_parasitics -placement

# Write the timing view
set name [dict get $corner_names $corner]
write_timing_model -library_name ppmrx_lane_$name -cell_name $top $build/views/${top}_$name.lib
puts "timing view in $build/views/${top}_$name.lib"

# Write the outline view once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$top.lef
  puts "outline view in $build/views/$top.lef"
}
