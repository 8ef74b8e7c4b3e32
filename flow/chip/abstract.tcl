# Chip views for the package and board

source flow/lib/setup.tcl
source flow/lib/stage.tcl

# Keep the caller's thread count
# The chip settings raise it to six for the layout steps.
set threads [thread_count]
source flow/chip/settings.tcl
source flow/chip/procs.tcl
set_thread_count $threads

set build $::env(CHIP_BUILD)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
set folder $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

# Load one corner alone, with its clock trees and parasitics
# With several corners loaded, the fast view would take the slow corner's delays and hide hold misses.
set name [dict get $corner_names $corner]
open_stage $build/$stage.odb
read_timing [list $corner] [list $fifo_master] [chip_libs [list $corner]]
read_constraints $::env(CHIP_CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
read_spef $build/${stage}_$name.spef

# Write the timing view
# The chip constraints set no driving cell, which would count into every arc.
write_timing_model -library_name ${top}_$name -cell_name $top $folder/${top}_$name.lib
puts "timing view in $folder/${top}_$name.lib"

# Write the outline view once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$top.lef
  puts "outline view in $folder/$top.lef"
}
