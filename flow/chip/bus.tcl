# Record bus timing at one corner

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/chip/settings.tcl
source flow/chip/procs.tcl
source flow/chip/scan.tcl
set build $::env(CHIP_BUILD)
set stage $::env(BUS_STAGE)
set corner $::env(BUS_CORNER)

# Load one corner alone
# With two corners in one session the forwarded clock's latency mixes them, and the record bus
# is timed against the wrong edge.
open_stage $build/$stage.odb
read_timing [list $corner] [list $fifo_master] [chip_libs [list $corner]]
set ::clock_tree_built 1
read_constraints $::env(CHIP_CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
load_wire_rc

# Take the stage's parasitics
set spef $build/${stage}_[dict get $corner_names $corner].spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {[string match 6_2_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Report the bus against the forwarded clock
set bus [get_ports [lsearch -all -inline -not $record_bus_ports out_clk_fwd]]
set file $build/$stage.bus_$corner.rpt
set channel [open $file w]
with_output_to_variable text {
  report_checks -path_delay max -to $bus -format end -group_path_count 20 -digits 3
  report_checks -path_delay min -to $bus -format end -group_path_count 20 -digits 3
  report_checks -path_delay max -to $bus -digits 3
  report_checks -path_delay min -to $bus -digits 3
}
puts $channel $text

# Compare where the data and the forwarded clock start
# The forwarding inverter is the last cell before the pad that stands in the record bus fence,
# since the tree builder may have given it a leaf buffer of its own.
set fenced [lmap inst [pad_chain out_clk_fwd] { expr {[$inst getGroup] ne "NULL" ? $inst : [continue]} }]
set inverter [get_pins -of_objects [get_cells [[lindex $fenced end] getName]] -filter "direction == input"]
set registers [lmap port [lsearch -all -inline -not $record_bus_ports out_clk_fwd] {
  get_pins -of_objects [get_cells [[pad_register $port] getName]] -filter "is_register_clock"
}]
set launches [lmap pin $registers { lindex [clock_arrival $pin out_clk] 1 }]
set setup [get_property [lindex [find_timing_paths -path_delay max -to $bus -sort_by_slack] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -to $bus -sort_by_slack] 0] slack]
set element_in [lindex [clock_arrival [get_pins -of_objects [get_cells [[lindex $fenced end] getName]] -filter "direction == output"] out_clk] 1]
set element_out [lindex [clock_arrival [get_pins -of_objects [get_cells [[lindex $fenced 0] getName]] -filter "direction == output"] out_clk] 1]
set line [format "record bus at %s: setup %.3f ns, hold %.3f ns; delay element %.3f ns; out_clk reaches the registers at %.3f to %.3f ns and the forwarding inverter at %.3f ns" \
  $corner $setup $hold [expr {$element_out - $element_in}] \
  [tcl::mathfunc::min {*}$launches] [tcl::mathfunc::max {*}$launches] [lindex [clock_arrival $inverter out_clk] 1]]
puts $channel $line
close $channel
puts $line
