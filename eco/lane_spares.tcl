# Lane spare cells

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source eco/spares.tcl
source flow/lane/settings.tcl
set build $::env(LANE_BUILD)

# Load the final 1.0 lane at every corner
open_stage $build/6_final.odb
read_timing {slow typ fast} [list $bank_master]
set ::clock_tree_built 1
read_constraints $::env(LANE_CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
load_wire_rc
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Place the groups on a grid of three by three over the logic band, and one in the
# strip beside each bank
set spare_groups {
  0 76.80 197.00   1 230.40 197.00   2 384.00 197.00
  3 76.80 330.75   4 230.40 330.75   5 384.00 330.75
  6 76.80 464.50   7 230.40 464.50   8 384.00 464.50
  9 440.00 65.00   10 440.00 596.50
}
global_route -start_incremental
set fill_removed [add_spare_groups $spare_groups $fill_cells]
global_route -end_incremental

# Route the tie nets in detail
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $build/7_final.drc.rpt -verbose 1

# Stop on anything that the router left
detailed_route -check_only -output_drc $build/7_final.check.rpt -verbose 0
set channel [open $build/7_final.check.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $build/7_final.antenna.rpt]
puts "7_final: $markers rule violations, $antennas antenna violations"
if {$markers || $antennas} {
  error "the spare routes leave $markers rule and $antennas antenna violations"
}

# Fill the rows again
# The new fill cells take a prefix of their own, so that no 1.0 fill name comes back on another cell.
filler_placement -prefix SPARE_FILLER_ $fill_cells
global_connect
check_placement
check_supplies {VDD VSS}

# Save the final lane and its netlist without the fill
save_stage $build 7_final
write_verilog -remove_cells $fill_cells $build/7_final.v
puts "routed netlist in $build/7_final.v"
set channel [open $build/7_final.removed_fill.txt w]
puts $channel [join $fill_removed \n]
close $channel
puts "[llength $fill_removed] fill cells gave way, listed in $build/7_final.removed_fill.txt"

# Extract once with the kit's rules
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build/7_final.nominal.spef

# Write each corner's parasitics with its scaled capacitance
set channel [open $build/7_final.nominal.spef]
set nominal [read $channel]
close $channel
foreach {corner scale} $capacitance_scale {
  set name [dict get $corner_names $corner]
  set file $build/7_final_$name.spef
  if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" text]} {
    error "no capacitance unit line in $build/7_final.nominal.spef"
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  read_spef -corner $corner $file
  puts "parasitics at $corner in $file"
}
file delete $build/7_final.nominal.spef

# Report the extracted lane
report_stage_timing $build 7_final
report_clock_tree
report_parasitic_annotation
report_design_area
