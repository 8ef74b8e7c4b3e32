# Lane fill, netlist and parasitics

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lane/settings.tcl
set build $::env(LANE_BUILD)

# Load the mended lane at every corner, in both modes
open_stage $build/6_4_eco.odb
read_timing {slow typ fast} [list $bank_master]
set ::clock_tree_built 1
set_mode func
read_constraints $::env(LANE_CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
read_shift_mode $::env(LANE_CONSTRAINTS)/shift.sdc [corner_files slow [list $bank_master]] \
  [corner_files fast [list $bank_master]]

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement
check_supplies {VDD VSS}

# Save the final lane and its netlist without the fill
# Both are written ahead of extraction, which drops the router's patches.
save_stage $build 6_final
write_verilog -remove_cells $fill_cells $build/6_final.v
puts "routed netlist in $build/6_final.v"

# Extract once with the kit's rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/6_final.nominal.spef

# Write each corner's parasitics with its scaled capacitance
set channel [open $build/6_final.nominal.spef]
set nominal [read $channel]
close $channel
foreach {corner scale} $capacitance_scale {
  set name [dict get $corner_names $corner]
  set file $build/6_final_$name.spef
  if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" text]} {
    error "no capacitance unit line in $build/6_final.nominal.spef"
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  foreach scene [dict get {slow {slow shift_slow} typ typ fast {fast shift_fast}} $corner] {
    read_spef -corner $scene $file
  }
  puts "parasitics at $corner in $file"
}
file delete $build/6_final.nominal.spef

# Report the extracted lane
report_stage_timing $build 6_final
report_shift_timing $build 6_final
report_clock_tree
report_parasitic_annotation
check_antennas -report_file $build/6_final.antenna.rpt
report_design_area
