# Chip clock trees

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/chip/settings.tcl
source flow/chip/procs.tcl
source flow/chip/scan.tcl
set build $::env(CHIP_BUILD)

# Load the placed chip at both corners
open_stage $build/5_place.odb
read_timing {slow fast} [list $fifo_master] [chip_libs {slow fast}]
read_constraints $::env(CHIP_CONSTRAINTS)/func.sdc
load_wire_rc
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# Keep the record bus out of repair
# With two corners in one session the forwarded clock's latency mixes them, and hold repair pads
# the bus by up to 1.6 ns that one corner alone does not ask for. Each register drives its pad
# straight, and bus.tcl judges the bus one corner at a time.
set bus_nets {}
foreach port [lsearch -all -inline -not $record_bus_ports out_clk_fwd] {
  set chain [pad_chain $port]
  if {[llength $chain] > 1} {
    remove_buffers [lmap inst [lrange $chain 0 end-1] { get_cells [$inst getName] }]
  }
  lappend bus_nets [get_nets -of_objects [get_pins -of_objects [get_cells [[pad_register $port] getName]] \
    -filter "direction == output"]]
}
set_dont_touch $bus_nets
puts "record bus: [llength $bus_nets] nets from register to pad kept out of repair"

# Find the crossing of the channels, midway between the lanes' clock pins
set xs {}
set ys {}
foreach lane [instances_of $lane_master] {
  lassign [pin_centre [$lane findITerm clk]] x y
  lappend xs $x
  lappend ys $y
}
set cross_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set cross_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

# Run the trunk midway between the lower lanes and the record FIFO
set fifo [lindex [instances_of $fifo_master] 0]
set fifo_bottom [[$fifo getBBox] yMin]
set lower_tops [lmap lane [instances_of $lane_master] {
  expr {[[$lane getBBox] yMax] <= $fifo_bottom ? [[$lane getBBox] yMax] : [continue]}
}]
set trunk_y [expr {([tcl::mathfunc::max {*}$lower_tops] + $fifo_bottom) / 2}]

# Lay the core_clk trunk from the core's left edge to the crossing
# Each buffer takes over every load of the net before it, so the last one drives the whole tree.
set start_x [[$block getCoreArea] xMin]
set trunk_length [ord::dbu_to_microns [expr {$cross_x - $start_x}]]
set stages [expr {int(ceil($trunk_length / $trunk_spacing))}]
set net [get_full_name [get_nets [[pad_core_net core_clk] getName]]]
set trunk_cells {}
for {set index 0} {$index < $stages} {incr index} {
  if {$index == $stages - 1} {
    set spot [list $cross_x $cross_y]
  } else {
    set spot [list [expr {$start_x + $index * ($cross_x - $start_x) / ($stages - 1)}] $trunk_y]
  }
  set buffer [insert_buffer -buffer_cell $trunk_buffer -net $net \
    -location [lmap value $spot { ord::dbu_to_microns $value }] \
    -buffer_name core_clk_trunk_$index -net_name core_clk_trunk_$index]
  lappend trunk_cells $buffer
  set net [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
}
set tap_net $net
set_dont_touch $trunk_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $trunk_cells -filter "direction == input"]]
puts [format "core_clk trunk: %d buffers over %.0f um to the crossing at %.1f %.1f, tree on %s" \
  $stages $trunk_length [ord::dbu_to_microns $cross_x] [ord::dbu_to_microns $cross_y] $tap_net]
detailed_placement

# Find the output and SPI domains' clock muxes and the nets behind them
proc domain_mux {port} {
  foreach iterm [[pad_core_net $port] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$inst getMaster] isPad]} {
      return $inst
    }
  }
  error "no clock mux takes $port"
}
proc domain_net {port} {
  foreach pin [[domain_mux $port] getITerms] {
    if {[$pin isOutputSignal]} {
      return [get_full_name [get_nets [[$pin getNet] getName]]]
    }
  }
  error "the clock mux of $port drives nothing"
}
set out_net [domain_net out_clk]
set spi_net [domain_net spi_sck]

# Build the trees below the trunk and behind the clock muxes
# The tree builder balances the lanes' pins by the tree delay that their Liberty gives, and delays
# the front end's clk pin to the registers' arrival. It takes the forwarding inverter for a sink
# of the output domain's tree, so that the forwarded clock starts where the record bus is
# launched and the delay element alone sets the distance between them.
clock_tree_synthesis -clk_nets [list $tap_net $out_net $spi_net] \
  -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew -sink_clustering_buffer $tree_leaf_buffer
report_cts

# Feed the test muxes from the trunk's end
# In mode shift the muxes put the output and SPI domains on core_clk. As sinks of the core tree
# their own trees came on top of its whole delay, and their registers arrived about 0.7 ns after
# the core's at slow. From the trunk's end the two trees take the place of the core tree's.
set root [[[ord::get_db_block] findInst [get_name [lindex $trunk_cells end]]] findITerm X]
set test_pins {}
foreach port {out_clk spi_sck} {
  set mux [domain_mux $port]
  foreach pin [$mux getITerms] {
    set net [$pin getNet]
    if {[$pin isInputSignal] && $net ne "NULL" && $net ne [pad_core_net $port] && [[$pin getMTerm] getName] ne "S"} {
      $pin disconnect
      $pin connect [$root getNet]
      dict set test_pins $port [list [$mux getName] [[$pin getMTerm] getName]]
      puts "test mux [$mux getName]: [[$pin getMTerm] getName] moved from [$net getName] to [[$root getNet] getName]"
    }
  }
}

# Size the delay element's stages, from the inverter to the pad
set forward_chain [lreverse [lmap inst [pad_chain out_clk_fwd] { expr {[$inst getGroup] ne "NULL" ? $inst : [continue]} }]]
foreach inst [lrange $forward_chain 1 end] master $forward_delay_cells {
  replace_cell [get_cells [$inst getName]] $master
}
set_dont_touch [lmap inst $forward_chain { get_cells [$inst getName] }]
puts "delay element: [lmap inst [lrange $forward_chain 1 end] { [$inst getMaster] getName }]"

# Read the constraints of both modes behind the tree
set ::clock_tree_built 1
read_chip_modes

# Report the trees before repair
estimate_parasitics -placement
report_stage_timing $build 6_1_cts_tree
report_shift_timing $build 6_1_cts_tree
report_core_clock core_clk $build/6_1_cts_tree.clock.rpt
report_core_clock core_clk $build/6_1_cts_tree.clock_shift.rpt shift

# Delay a test mux's input where its domain's registers arrive ahead of the core's in mode shift
# The tree builder balances each domain's tree alone, so a short tree behind a mux can put its
# registers well ahead of the core's (0.39 ns for the derivative's SPI domain at slow), and
# widen the skew of mode shift past its limit. Each buffer ahead of the mux is measured.
proc earliest_arrival {pins scene} {
  set low ""
  foreach pin $pins {
    lassign [clock_arrival [get_pins $pin] core_clk $scene] early late
    set middle [expr {($early + $late) / 2}]
    set low [expr {$low eq "" ? $middle : min($low, $middle)}]
  }
  return $low
}
set muxed_pins {}
dict for {port place} $test_pins {
  dict set muxed_pins $port [lmap pin [all_registers -clock $port -clock_pins] { get_full_name $pin }]
}
set muxed_names [dict create]
foreach name [concat {*}[dict values $muxed_pins]] {
  dict set muxed_names $name 1
}
set core_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $pin]
  if {[get_property $cell ref_name] ni [list $lane_master $frontend_master] && ![get_property $cell is_memory]
      && ![dict exists $muxed_names $name]} {
    lappend core_pins $name
  }
}
puts "shift balance: [llength $core_pins] core registers, [join [lmap {port pins} $muxed_pins { format "%d on %s" [llength $pins] $port }] {, }]"
dict for {port place} $test_pins {
  set domain_pins [dict get $muxed_pins $port]
  lassign $place mux_name mux_pin
  set mux_box [[[ord::get_db_block] findInst $mux_name] getBBox]
  set mux_spot [list [ord::dbu_to_microns [$mux_box xMin]] [ord::dbu_to_microns [$mux_box yMin]]]
  set_mode shift
  for {set count 0} {$count < $shift_delay_buffers} {incr count} {
    set gap [expr {[earliest_arrival $core_pins shift_slow] - [earliest_arrival $domain_pins shift_slow]}]
    if {$gap < $shift_gap_limit} {
      break
    }
    set_mode func
    insert_buffer -buffer_cell $shift_delay_buffer -load_pins [get_pins $mux_name/$mux_pin] \
      -location $mux_spot -buffer_name ${port}_shift_delay_$count -net_name ${port}_shift_delay_$count
    estimate_parasitics -placement
    set_mode shift
  }
  set gap [expr {[earliest_arrival $core_pins shift_slow] - [earliest_arrival $domain_pins shift_slow]}]
  set_mode func
  puts [format "test mux %s: %d delay buffers, its registers %.3f ns ahead of the core's in mode shift at slow" \
    $mux_name $count $gap]
}
report_core_clock core_clk $build/6_1_cts_delay.clock_shift.rpt shift

# Repair setup, then hold in both modes with a margin for the FIFO
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Downsize cells on paths with slack, now on the tree's clocks
repair_timing -recover_power 100 -setup_margin $recover_margin

# Legalize and connect the new cells
detailed_placement
check_placement
check_macros
global_connect
check_supplies {VDD VSS VDDA VSSA}

# Report the repaired trees
estimate_parasitics -placement
report_stage_timing $build 6_1_cts
report_shift_timing $build 6_1_cts
report_core_clock core_clk $build/6_1_cts.clock.rpt
report_core_clock core_clk $build/6_1_cts.clock_shift.rpt shift
report_design_area

# Save the chip with its trees
save_stage $build 6_1_cts
