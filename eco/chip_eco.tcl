# Chip ECO for release 1.1

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/chip/settings.tcl
source flow/chip/procs.tcl
set build $::env(CHIP_BUILD)

# Load the routed 1.0 chip in both modes
open_stage $build/6_final.odb
read_timing {slow fast} [list $fifo_master] [chip_libs {slow fast}]
set ::clock_tree_built 1
read_chip_modes
load_wire_rc
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set db [ord::get_db]

# Note where every 1.0 cell stands
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} {
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}
puts "7_eco: [dict size $start_places] cells of 1.0 besides fill"

# Take the fill out and start routing incrementally
remove_fillers
global_route -start_incremental

# Index the registers by their names in the RTL
proc plain {name} {
  string map {\\[ [ \\] ]} $name
}
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9]+_$} [plain [$inst getName]] -> rtl_name]} {
    dict set registers $rtl_name $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "7_eco: no register $name in the 1.0 chip"
  }
  dict get $::registers $name
}
proc connected_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "7_eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Read the patch
source $::env(ECO_PATCH)
set port_nets [dict create]
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# Feed the patch from the 1.0 registers
proc from_register {port name} {
  dict set ::port_nets $port [connected_net [register $name] Q]
}
foreach bit {0 1} {
  from_register "state\[$bit\]" "u_core.u_regfile.state\[$bit\]"
  from_register "term_lane\[$bit\]" "u_core.u_demapper.term_lane\[$bit\]"
}
from_register access_write u_core.u_regfile.access_write
for {set bit 0} {$bit < 15} {incr bit} {
  from_register "access_addr\[$bit\]" "u_core.u_regfile.access_addr\[$bit\]"
}
for {set bit 0} {$bit < 4} {incr bit} {
  from_register "access_wdata\[$bit\]" "u_core.u_regfile.access_wdata\[$bit\]"
}
from_register reset_done u_core.u_fe_config_writer.reset_done

# Put the patch in front of the D pins of the changed registers
# Each register's 1.0 next state becomes a patch input, and the patch output drives its D pin.
proc patch_register {next patched name} {
  set iterm [[register $name] findITerm D]
  set old [$iterm getNet]
  touch $old
  dict set ::port_nets $next $old
  $iterm disconnect
  set new [odb::dbNet_create [ord::get_db_block] "eco_1_1_[regsub -all {[^A-Za-z0-9]} $patched _]"]
  $iterm connect $new
  dict set ::port_nets $patched $new
}
for {set bit 0} {$bit < 16} {incr bit} {
  patch_register "response_data_next\[$bit\]" "response_data_patched\[$bit\]" "u_core.u_regfile.response_data\[$bit\]"
}
patch_register response_done_next response_done_patched "u_core.u_regfile.response_status\[0\]"
patch_register response_refused_next response_refused_patched "u_core.u_regfile.response_status\[2\]"
patch_register record_valid_next record_valid_patched u_core.u_demapper.record_valid
for {set bit 0} {$bit < 4} {incr bit} {
  patch_register "dec_lost_next\[$bit\]" "dec_lost_patched\[$bit\]" "u_core.u_regfile.dec_lost_q\[$bit\]"
}

# Refuse a patch port that nothing above maps
foreach port $patch_ports {
  lassign $port name direction
  if {$name ni {clk rst_n} && ![dict exists $port_nets $name]} {
    error "7_eco: patch port $name has no net in the chip"
  }
}

# Add the patch's cells
# The new registers become scan flops, as every 1.0 register is. Their clock, reset and scan
# pins wait until they are placed.
source flow/lib/scan.tcl
set new_cells {}
set new_registers {}
set deferred {}
foreach cell $patch_cells {
  lassign $cell name master_name pins
  if {[dict exists $scan_twins $master_name]} {
    set master_name [dict get $scan_twins $master_name]
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "7_eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [escaped $name]]
  lappend new_cells $inst
  if {[$inst findITerm SCE] ne "NULL"} {
    lappend new_registers $inst
  }
  foreach {pin net_name} $pins {
    if {$net_name in {clk rst_n}} {
      lappend deferred [list $inst $pin $net_name]
      continue
    }
    if {[dict exists $port_nets $net_name]} {
      set net [dict get $port_nets $net_name]
    } else {
      set net [$block findNet "eco_1_1_net$net_name"]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_1_1_net$net_name"]
      }
    }
    [$inst findITerm $pin] connect $net
    touch $net
  }
}
puts "7_eco: [llength $new_cells] patch cells added"

# Buffer the patch's share of a register output that the patch takes over the fanout limit
# The kit's Liberty allows eight loads a pin, and the address decode adds up to six.
proc input_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
set buffered 0
foreach port $patch_ports {
  lassign $port name direction
  if {$direction ne "input" || ![dict exists $port_nets $name] || [string match *_next* $name]} {
    continue
  }
  set net [dict get $port_nets $name]
  if {[input_loads $net] <= 8} {
    continue
  }
  set branch [odb::dbNet_create $block "eco_1_1_fanout_[regsub -all {[^A-Za-z0-9]} $name _]"]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $new_cells [$iterm getInst]] >= 0} {
      $iterm disconnect
      $iterm connect $branch
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "eco_1_1_fanout_[incr buffered]"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  lappend new_cells $buffer
  touch $branch

  # Move the 1.0 loads farthest from the driver onto the buffer too, while the net is still over
  set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  lassign [[$driver getInst] getLocation] dx dy
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
      lassign [[$iterm getInst] getLocation] lx ly
      lappend loads [list [expr {abs($lx - $dx) + abs($ly - $dy)}] $iterm]
    }
  }
  foreach entry [lsort -integer -decreasing -index 0 $loads] {
    if {[input_loads $net] <= 8} {
      break
    }
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $branch
  }
  puts "7_eco: [$net getName] buffered for the patch, [input_loads $net] loads left on it and\
    [input_loads $branch] on the buffer"
}

# Place each new cell at the centre of the placed cells that it connects
proc centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_cells {
    set place [centre $inst]
    if {[llength $place]} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    error "7_eco: [$inst getName] connects no placed cell"
  }
}

# Legalize the new cells with every 1.0 cell locked
proc lock_start_cells {} {
  dict for {name place} $::start_places {
    [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
  }
}
proc unlock_start_cells {} {
  dict for {name place} $::start_places {
    [[ord::get_db_block] findInst $name] setPlacementStatus [lindex $place 2]
  }
}
lock_start_cells
detailed_placement
unlock_start_cells

# Hang the new registers on the nearest core clock leaf and register file reset net with room
# The kit's Liberty allows eight loads a net, and the tree's leaves hold up to eight.
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || ([$iterm getSigType] eq "CLOCK" && ![$iterm isOutputSignal])} {
      incr count
    }
  }
  return $count
}
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "7_eco: [$net getName] has no driver"
}
set clock_leaves {}
set reset_nets {}
foreach inst [$block getInsts] {
  if {[string match "u_core.u_regfile.*" [plain [$inst getName]]] && [$inst findITerm RESET_B] ne "NULL"
      && [dict exists $start_places [$inst getName]]} {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net ne "NULL"} {
      dict set reset_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[string match "clknet_leaf_*" [$net getName]]} {
    dict set clock_leaves [$net getName] $net
  }
}
set core_leaf [connected_net [register "u_core.u_regfile.response_data\[0\]"] CLK]
proc nearest_with_room {inst nets} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance inf
  dict for {name net} $nets {
    if {[load_count $net] >= 8} {
      continue
    }
    lassign [driver_place $net] dx dy
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "7_eco: no net with room for [$inst getName]"
  }
  return $best
}
# Keep to the leaves of the core clock, whose nets share the register file's root
set core_leaves [dict filter $clock_leaves script {name net} {
  string equal [regsub {^clknet_leaf_\d+_} $name {}] [regsub {^clknet_leaf_\d+_} [$core_leaf getName] {}]
}]
foreach entry $deferred {
  lassign $entry inst pin kind
  if {$kind eq "clk"} {
    set net [nearest_with_room $inst $core_leaves]
  } else {
    set net [nearest_with_room $inst $reset_nets]
  }
  [$inst findITerm $pin] connect $net
  touch $net
  puts "7_eco: [plain [$inst getName]]/$pin on [$net getName]"
}

# Stitch each new register into the nearest chip chain, ahead of a chip flop whose scan input
# comes from another chip flop, and give it the nearest scan enable net with room
set chain_links {}
set enable_nets {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set enable [[$inst findITerm SCE] getNet]
  if {$enable ne "NULL"} {
    dict set enable_nets [$enable getName] $enable
  }
  set scan_input [[$inst findITerm SCD] getNet]
  if {$scan_input eq "NULL"} {
    continue
  }
  foreach iterm [$scan_input getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm SCD] ne "NULL"
        && [dict exists $start_places [[$iterm getInst] getName]]} {
      lappend chain_links $inst
    }
  }
}
set taken {}
foreach inst $new_registers {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance inf
  foreach link $chain_links {
    if {$link in $taken} {
      continue
    }
    lassign [$link getLocation] lx ly
    set distance [expr {abs($x - $lx) + abs($y - $ly)}]
    if {$distance < $best_distance} {
      set best $link
      set best_distance $distance
    }
  }
  lappend taken $best
  set scan_input [[$best findITerm SCD] getNet]
  set output [connected_net $inst Q]
  [$best findITerm SCD] disconnect
  [$best findITerm SCD] connect $output
  [$inst findITerm SCD] connect $scan_input
  set enable [nearest_with_room $inst $enable_nets]
  [$inst findITerm SCE] connect $enable
  foreach net [list $scan_input $output $enable] {
    touch $net
  }
  puts "7_eco: [plain [$inst getName]] stitched ahead of [plain [$best getName]], scan enable [$enable getName]"
}

# Add the spare groups over the standard-cell areas
source eco/chip_spares.tcl

# Route the touched nets again
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && [[$inst getMaster] getName] ni $fill_cells} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        touch $net
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "7_eco: [dict size $touched] nets routed again"
global_connect
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $build/7_eco.drc.rpt -verbose 1

# Mend antennas on the new wires, at most twice
for {set round 0} {$round < 2} {incr round} {
  set antennas [check_antennas]
  if {!$antennas} {
    break
  }
  puts "7_eco: $antennas antenna violations, repair round [expr {$round + 1}]"
  global_route -start_incremental
  repair_antennas $diode_master -ratio_margin $antenna_margin
  global_route -end_incremental
  lock_start_cells
  detailed_placement
  unlock_start_cells
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $build/7_eco.drc.rpt -verbose 1
}

# Fill the rows again and check the result
filler_placement $fill_cells
global_connect
check_placement
check_supplies {VDD VSS VDDA VSSA}
set moved 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne [lindex $place 0] || [$inst getOrient] ne [lindex $place 1]} {
    puts "7_eco: 1.0 cell $name moved or removed"
    incr moved
  }
}
detailed_route -check_only -output_drc $build/7_eco.check.rpt -verbose 0
set channel [open $build/7_eco.check.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $build/7_eco.antenna.rpt]
puts "7_eco: $moved 1.0 cells moved, $markers rule violations, $antennas antenna violations"
if {$moved || $markers || $antennas} {
  save_stage $build 7_eco.failed
  error "7_eco: the ECO left moved cells or violations"
}

# Report on estimates and save
estimate_parasitics -global_routing
report_stage_timing $build 7_eco
report_shift_timing $build 7_eco
save_stage $build 7_eco
