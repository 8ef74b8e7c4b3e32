# Chip metal-only ECO for release 1.2

source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/chip/settings.tcl
source flow/chip/procs.tcl
set build $::env(CHIP_BUILD)

# Load the routed 1.1 chip in both modes
open_stage $build/7_final.odb
read_timing {slow fast} [list $fifo_master] [chip_libs {slow fast}]
set ::clock_tree_built 1
read_chip_modes
load_wire_rc
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Note every cell of 1.1, fill included, with its master and place
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "8_eco: [dict size $start_cells] cells of 1.1, fill included"

global_route -start_incremental

# Look up registers by their RTL names, and plain cells by name
proc plain {name} {
  string map {\\[ [ \\] ]} $name
}
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9]+_$} [plain [$inst getName]] -> rtl_name]} {
    dict set registers $rtl_name $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "8_eco: no register $name in the 1.1 chip"
  }
  dict get $::registers $name
}
proc cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [register $name]
  }
  return $inst
}

# Net on a pin, made when the pin has none; a spare cell named here counts as used
set used [dict create]
proc note_spare {name} {
  if {[string match spare_* $name]} {
    dict set ::used $name 1
  }
}
proc pin_net {name pin} {
  note_spare $name
  set iterm [[cell $name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "eco_1_2_[regsub -all {[^A-Za-z0-9]} [plain $name]_$pin _]"]
    $iterm connect $net
  }
  return $net
}

# Move a pin to a net, and note both nets for routing
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}
proc move {name pin net} {
  note_spare $name
  set iterm [[cell $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Count a net's loads against the kit's fanout limit of eight
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || ([$iterm getSigType] eq "CLOCK" && ![$iterm isOutputSignal])} {
      incr count
    }
  }
  return $count
}
proc check_loads {net} {
  if {[load_count $net] > 8} {
    error "8_eco: [$net getName] has [load_count $net] loads, over the limit of 8"
  }
}

# Nets of the 1.1 chip that the change reads
# The synchronizer's output is taken behind its buffer, which already carries it to the register
# file, so that its first stage gains no load and the long wire stays on the strong driver.
set lock_sync [pin_net rebuffer338 X]
set events_write_n [pin_net _07832_ Y]
set events_select [pin_net _07831_ X]
set irq_select_n [pin_net _07818_ Y]
set irq_write [pin_net _07819_ Y]
set chip_read [pin_net _07857_ Y]
set write_data_5 [pin_net u_core.u_regfile.access_wdata\[5\] Q]
set response_5 [pin_net u_core.u_regfile.response_data\[5\] D]
set irq_next [pin_net u_core.u_regfile.spi_irq D]

# lock_prev: the synchronizer's output a cycle later, and the loss
set lock_prev spare_8_flop
move spare_8_mux2 A0 $lock_sync
move spare_8_nor2 A [pin_net $lock_prev Q_N]
move spare_8_nor2 B $lock_sync
set lock_lost [pin_net spare_8_nor2 Y]

# events[5]: set by the loss, cleared by a write of 1, the loss first
set events_5 spare_7_flop
move spare_7_inv0 A $events_write_n
move spare_7_nand2 A [pin_net spare_7_inv0 Y]
move spare_7_nand2 B $write_data_5
move spare_8_a21o A1 [pin_net $events_5 Q]
move spare_8_a21o A2 [pin_net spare_7_nand2 Y]
move spare_8_a21o B1 $lock_lost
move spare_7_mux2 A0 [pin_net spare_8_a21o X]

# irq_enable[5]: written data on a write, else held
set irq_enable_5 spare_4_flop
move spare_4_nor2 A $irq_write
move spare_4_nor2 B [pin_net $irq_enable_5 Q_N]
move spare_4_a21o A1 $irq_write
move spare_4_a21o A2 $write_data_5
move spare_4_a21o B1 [pin_net spare_4_nor2 Y]
move spare_4_mux2 A0 [pin_net spare_4_a21o X]

# spi_irq: 1.1's term or events[5] with its enable
move spare_9_a21o A1 [pin_net $events_5 Q]
move spare_9_a21o A2 [pin_net $irq_enable_5 Q]
move spare_9_a21o B1 $irq_next
move u_core.u_regfile.spi_irq D [pin_net spare_9_a21o X]

# response_data[5]: bit 5 of EVENTS and IRQ_ENABLE on a chip register read
move spare_7_nor2 A $irq_select_n
move spare_7_nor2 B [pin_net $irq_enable_5 Q_N]
move spare_6_a21o A1 $events_select
move spare_6_a21o A2 [pin_net $events_5 Q]
move spare_6_a21o B1 [pin_net spare_7_nor2 Y]
# The last gate stands in group 7, beside the register, because the read path has the least slack.
move spare_7_a21o A1 $chip_read
move spare_7_a21o A2 [pin_net spare_6_a21o X]
move spare_7_a21o B1 $response_5
move u_core.u_regfile.response_data\[5\] D [pin_net spare_7_a21o X]

# REVISION 0x0102: bit 0 to a spare low tie, bit 1 to a spare high tie
proc revision_load {bit} {
  foreach kind {g_one g_zero} {
    set tie [[ord::get_db_block] findInst "u_core.u_regfile.u_revision.g_bit\\\[$bit\\\].$kind.u_tie"]
    if {$tie ne "NULL"} {
      foreach iterm [[[$tie findITerm [expr {$kind eq "g_one" ? "L_HI" : "L_LO"}]] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          return [list [$iterm getInst] [[$iterm getMTerm] getName]]
        }
      }
    }
  }
  error "8_eco: no load on revision bit $bit"
}
lassign [revision_load 0] load pin
move [$load getName] $pin [pin_net spare_8_tielo L_LO]
lassign [revision_load 1] load pin
move [$load getName] $pin [pin_net spare_8_tiehi L_HI]

# Make each used spare flip-flop a scan register in the chain between two neighbours
# Its D takes the group's multiplexer, which selects the scan input while scan_en is high. It
# takes the clock leaf of the register after it on the chain, so that shifting between the
# neighbours sees almost no skew, and that register's scan enable net where it has room.
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "8_eco: [$net getName] has no driver"
}
proc nearest_with_room {inst nets} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance inf
  foreach net $nets {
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
    error "8_eco: no net with room for [$inst getName]"
  }
  return $best
}
set core_leaves {}
set reset_nets {}
set enable_nets {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[$inst findITerm SCE] ne "NULL"} {
    set enable [[$inst findITerm SCE] getNet]
    if {$enable ne "NULL" && $enable ni $enable_nets} {
      lappend enable_nets $enable
    }
  }
  if {[string match "u_core.u_regfile.*" $name] && [$inst findITerm RESET_B] ne "NULL"} {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net ne "NULL" && $net ni $reset_nets} {
      lappend reset_nets $net
    }
  }
}
set core_leaf [[[register u_core.u_regfile.response_data\[0\]] findITerm CLK] getNet]
set core_root [regsub {^clknet_leaf_\d+_} [$core_leaf getName] {}]
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> root] && $root eq $core_root} {
    lappend core_leaves $net
  }
}

# Flop, its multiplexer, and the register after it on the chain
# Each next register is the nearest core-clock register whose leaf has room for one more sink,
# on the chain that keeps the four chains within one flop of each other: chain 0 takes
# irq_enable[5], chain 1 lock_prev and events[5].
set scan_links [list \
  $lock_prev spare_8_mux2 u_core.u_regfile.loop_count\[6\] \
  $events_5 spare_7_mux2 u_core.u_demapper.lane_slots\[84\] \
  $irq_enable_5 spare_4_mux2 u_core.u_demapper.look_lane\[1\]]
foreach {flop mux next} $scan_links {
  set flop_inst [cell $flop]
  set next_inst [register $next]
  set scan_input [[$next_inst findITerm SCD] getNet]
  set before [lindex [lmap iterm [$scan_input getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
  if {$before eq "" || [$before findITerm SCD] eq "NULL"} {
    error "8_eco: the scan input of $next does not come from a scan flop"
  }
  move $mux A1 $scan_input
  set enable [[$next_inst findITerm SCE] getNet]
  if {[load_count $enable] >= 8} {
    set enable [nearest_with_room [cell $mux] $enable_nets]
  }
  move $mux S $enable
  move $flop D [pin_net $mux X]
  move $next SCD [pin_net $flop Q]

  set leaf [[$next_inst findITerm CLK] getNet]
  if {$leaf ni $core_leaves || [load_count $leaf] >= 8} {
    error "8_eco: [$leaf getName] of $next is no core clock leaf with room"
  }
  move $flop CLK $leaf
  move $flop RESET_B [nearest_with_room $flop_inst $reset_nets]
  puts "8_eco: $flop between [plain [$before getName]] and [plain [$next_inst getName]],\
    clock [[[$flop_inst findITerm CLK] getNet] getName], reset [[[$flop_inst findITerm RESET_B] getNet] getName],\
    scan enable [[[[cell $mux] findITerm S] getNet] getName]"
}

# Refuse a used spare input left on its tie, and any net over the fanout limit
foreach name [dict keys $used] {
  foreach iterm [[cell $name] getITerms] {
    if {[$iterm isInputSignal] && [string match spare_*_tie [[$iterm getNet] getName]]} {
      error "8_eco: $name is used with [[$iterm getMTerm] getName] still on its tie"
    }
  }
}
# A group's tie net only loses loads, besides the revision bit that one takes.
dict for {name net} $touched {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![string match spare_*_tie $name]} {
    check_loads $net
  }
}
puts "8_eco: [dict size $used] spare cells used: [lsort -dictionary [dict keys $used]]"

# Refuse a change that takes other spares than the committed list, which the spare check reads
set listed {}
set channel [open eco/spares_used_1_2.txt]
foreach line [split [read $channel] "\n"] {
  set name [string trim [lindex [split $line "#"] 0]]
  if {$name ne ""} {
    lappend listed $name
  }
}
close $channel
if {[lsort $listed] ne [lsort [dict keys $used]]} {
  error "8_eco: the spares used differ from eco/spares_used_1_2.txt"
}

# Route the touched nets again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "8_eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $build/8_eco.drc.rpt -verbose 1

# Refuse a cell that was added, removed, resized or moved, a rule violation or an antenna
# The change may not add an antenna diode, so an antenna violation stops the stage.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts "8_eco: cell $name added"
    incr changed
    continue
  }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "8_eco: cell $name resized or moved"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  puts "8_eco: [expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells removed"
  incr changed
}
global_connect
check_placement
check_supplies {VDD VSS VDDA VSSA}
detailed_route -check_only -output_drc $build/8_eco.check.rpt -verbose 0
set channel [open $build/8_eco.check.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $build/8_eco.antenna.rpt]
puts "8_eco: $changed cells changed, $markers rule violations, $antennas antenna violations"
if {$changed || $markers || $antennas} {
  save_stage $build 8_eco.failed
  error "8_eco: the ECO changed cells or left violations"
}

# Report on estimates and save
estimate_parasitics -global_routing
report_stage_timing $build 8_eco
report_shift_timing $build 8_eco
save_stage $build 8_eco
