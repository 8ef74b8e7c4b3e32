# Chip fill, netlist and parasitics

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/chip/settings.tcl
source flow/chip/procs.tcl
set build $::env(CHIP_BUILD)

# An ECO stage names its own start and result
set from [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "6_4_eco"}]
set stage [expr {[info exists ::env(FINISH_STAGE)] ? $::env(FINISH_STAGE) : "6_final"}]

# Load the mended chip at every corner, in both modes
open_stage $build/$from.odb
read_timing {slow typ fast} [list $fifo_master] [chip_libs {slow typ fast}]
set ::clock_tree_built 1
read_chip_modes

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement
check_supplies {VDD VSS VDDA VSSA}

# Save the final chip and its netlist without the fill
# Both are written ahead of extraction, which drops the router's patches.
save_stage $build $stage
write_verilog -remove_cells $fill_cells $build/$stage.v
puts "routed netlist in $build/$stage.v"

# Extract once with the kit's rules
extract_parasitics -ext_model_file $rcx_rules {*}$extract_options
write_spef $build/$stage.nominal.spef

# Write each corner's parasitics with its scaled capacitance
set channel [open $build/$stage.nominal.spef]
set nominal [read $channel]
close $channel
foreach {corner scale} $capacitance_scale {
  set name [dict get $corner_names $corner]
  set file $build/${stage}_$name.spef
  if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" text]} {
    error "no capacitance unit line in $build/$stage.nominal.spef"
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  foreach scene [dict get {slow {slow shift_slow} typ typ fast {fast shift_fast}} $corner] {
    read_spef -corner $scene $file
  }
  puts "parasitics at $corner in $file"
}
file delete $build/$stage.nominal.spef

# Report the extracted chip
report_stage_timing $build $stage
report_shift_timing $build $stage
report_core_clock core_clk $build/$stage.clock.rpt
report_core_clock core_clk $build/$stage.clock_shift.rpt shift
report_parasitic_annotation
check_antennas -report_file $build/$stage.antenna.rpt
report_design_area
