# Chip placement

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/chip/settings.tcl
source flow/chip/procs.tcl
source flow/chip/scan.tcl
source flow/lib/ties.tcl
source flow/lib/trees.tcl
set build $::env(CHIP_BUILD)

open_stage $build/4_stitch.odb
read_timing {slow fast} [list $fifo_master] [chip_libs {slow fast}]
read_constraints $::env(CHIP_CONSTRAINTS)/func.sdc
load_wire_rc
set_routing_layers -signal $signal_layers

# Refuse untimed endpoints and ports
# The detector ports are analog, the forwarded clock's port is its clock's source, and the
# status and interrupt outputs are bounded alone, so none has a port delay.
with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay
}
set untimed {}
foreach line [split $setup_text \n] {
  set name [string trim $line]
  if {[string match "  *" $line] && ![regexp {^det\[\d+\]$|^out_clk_fwd$|^status\[\d\]$|^spi_irq$} $name]} {
    lappend untimed $name
  }
}
if {[llength $untimed]} {
  puts $setup_text
  error "untimed: [lrange $untimed 0 9]"
}
puts "constraints cover every endpoint and digital port"

# Propagate the output clocks before the tree is built
# The forwarded clock reaches its port through the inverter, the delay element and the pad. Kept
# ideal, it would miss the record bus by that whole delay.
set_propagated_clock [get_clocks {out_clk out_clk_fwd}]

# Tie the constant macro pins in groups
tie_macro_pins $tie_fanout

# Build the trees of the scan enable, the test mode and the resets on the first placement
# The enable reaches every scan flop and each lane. Left to load repair it became chains up to
# 15 buffers deep, and the timed placement takes out buffer trees that are not held, so each tree
# is kept under dont_touch. Trees of even depth keep the arrival spread small.
set tree_nets [list [[pad_core_net scan_en] getName] [[pad_core_net test_mode] getName]]
foreach mux $reset_muxes {
  lappend tree_nets [[[[[ord::get_db_block] findInst $mux] findITerm X] getNet] getName]
}
# Lift dont_touch from the cells and nets of trees
proc free_trees {cells} {
  foreach cell $cells {
    unset_dont_touch [get_cells [$cell getName]]
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        unset_dont_touch [get_nets [[$iterm getNet] getName]]
      }
    }
  }
}

set tree_cells {}
set trees [dict create]
foreach net $tree_nets {
  dict set trees $net [fanout_tree $net $net_tree_masters $net_tree_fanout]
  lappend tree_cells {*}[dict get $trees $net]
}

# Keep logic out of the strip between the FIFO's SRAM and the lower lanes
# The SRAM stands in the channel between the lane rows with its pins facing this 57 um strip, and
# most global routes that overflowed lay in it. A soft blockage leaves the strip to the wires and
# still takes buffers.
set block [ord::get_db_block]
set fifo [[$block findInst $fifo_instance] getBBox]
set strip_bottom [[$block getCoreArea] yMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "ppmrx_lane" && [$box yMax] <= [$fifo yMin]} {
    set strip_bottom [expr {max($strip_bottom, [$box yMax])}]
  }
}
set blockage [odb::dbBlockage_create $block [$fifo xMin] $strip_bottom [$fifo xMax] [$fifo yMin]]
$blockage setSoft
puts [format "soft blockage below the FIFO: %.2f um tall" [ord::dbu_to_microns [expr {[$fifo yMin] - $strip_bottom}]]]

# Place for timing and room for routes
# The ports meet the pads outside the core, so they get no buffers.
global_placement -timing_driven -routability_driven -density $place_density

# Build the trees again on the timed placement, where the settings ask for it, and leave their
# longest leaves to load repair
if {$net_trees_after_placement} {
  set tree_cells {}
  dict for {net cells} $trees {
    if {[llength $cells]} {
      lappend tree_cells {*}[rebuild_fanout_tree $net $cells $net_tree_masters $net_tree_fanout]
    }
  }
  free_trees $tree_cells
}

# Repair slew, load and fanout, then setup
# Load repair leaves nets alone that case analysis holds constant, and test_mode and scan_en reach
# the lanes, the scan flops and the clock and reset muxes over long nets. Their cases are lifted
# while loads are repaired, so that both nets meet the slew limits that sign-off holds them to.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -skip_pin_swap
report_stage_timing $build 5_place_repair

# Legalize, and repair setup once more on the legal placement
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# Downsize cells on paths with slack
repair_timing -recover_power 100 -setup_margin $recover_margin
detailed_placement
check_placement
check_macros
global_connect
check_supplies {VDD VSS VDDA VSSA}

# Free the trees once placed, so that the antenna diodes at the lanes' pins can join their nets
if {!$net_trees_after_placement} {
  free_trees $tree_cells
}

# Report placement
estimate_parasitics -placement
report_stage_timing $build 5_place
report_design_area

# Report each clock's setup at the slow corner
set channel [open $build/5_place.clocks.rpt w]
foreach clock {core_clk out_clk out_clk_fwd spi_sck} {
  with_output_to_variable text [list report_checks -path_delay max -corner slow -path_group $clock \
    -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3]
  set slacks [regexp -all -inline -line {\S+\s+\S+\s+(-?\d+\.\d+)\s+\((?:MET|VIOLATED)\)$} $text]
  set values [lmap {line slack} $slacks { set slack }]
  set worst [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "none"}]
  set total [tcl::mathop::+ 0.0 {*}[lmap value $values { expr {min($value, 0.0)} }]]
  set line [format "%-12s setup at slow: WNS %s TNS %.3f over %d endpoints" $clock $worst $total [llength $values]]
  puts $line
  puts $channel $line
}
close $channel

save_stage $build 5_place
write_verilog $build/5_place.v

# Estimate congestion by a trial global route, which is not saved
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
utl::teeStringBegin
global_route -allow_congestion -verbose
set routes [utl::teeStringEnd]
set channel [open $build/5_place.congestion.rpt w]
puts -nonewline $channel $routes
close $channel

# Report the overflow, which counts against the adjusted capacity of each layer
if {![regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $routes -> usage worst_h worst_v overflow]} {
  error "the trial route gave no congestion report"
}
puts "5_place trial route: $usage% of tracks used, $overflow tracks over the adjusted capacity\
  (at most $worst_h horizontal and $worst_v vertical on one edge)"
