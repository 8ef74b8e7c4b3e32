# Macro and lane placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# Place an instance at a spot in core coordinates and fix it there
proc place_fixed {inst place} {
  lassign $place x y orientation
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$::core_x + $x}] [expr {$::core_y + $y}]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Place the front end
set frontends [instances_of $frontend_master]
if {[llength $frontends] != 1} {
  error "expected one $frontend_master, found [llength $frontends]"
}
set frontend [lindex $frontends 0]
place_fixed $frontend $frontend_place
puts "front end [$frontend getName] at $frontend_place"

# Place the lanes
set lane_of [lanes_by_number]
foreach number [lsort [dict keys $lane_of]] {
  set lane [dict get $lane_of $number]
  place_fixed $lane [dict get $lane_places $number]
  puts "lane $number [$lane getName] at [dict get $lane_places $number]"
}

# Place the record FIFO
set fifos [instances_of $fifo_master]
if {[llength $fifos] != 1} {
  error "expected one $fifo_master, found [llength $fifos]"
}
set fifo [lindex $fifos 0]
place_fixed $fifo $fifo_place
puts "record FIFO [$fifo getName] at $fifo_place"

# Close the strip between the FIFO's top and the lane above it to routing
# The strip is too low for a row and only a few gcells tall, but it lies on the shortest way
# from the column above the FIFO into the channel. Global routing crowded it at lane 2's corner,
# and more so once it was widened, so those nets cross the FIFO on Metal5 instead.
set fifo_box [$fifo getBBox]
foreach lane [instances_of $lane_master] {
  set box [$lane getBBox]
  set x1 [expr {max([$box xMin], [$fifo_box xMin])}]
  set x2 [expr {min([$box xMax], [$fifo_box xMax])}]
  if {$x1 < $x2 && [$box yMin] >= [$fifo_box yMax] && [$box yMin] - [$fifo_box yMax] < [ord::microns_to_dbu 20.0]} {
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 [$fifo_box yMax] $x2 [$box yMin]
    }
    puts [format "strip over the FIFO below [$lane getName]: %.2f um long, %.2f um tall, closed to routing" \
      [ord::dbu_to_microns [expr {$x2 - $x1}]] [ord::dbu_to_microns [expr {[$box yMin] - [$fifo_box yMax]}]]]
  }
}

# Fence the capture bank above the keep-out
# The bank is every register that a hit output of the front end drives.
set bank {}
foreach iterm [$frontend getITerms] {
  if {![string match hit_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
    continue
  }
  foreach sink [[$iterm getNet] getITerms] {
    set inst [$sink getInst]
    if {$inst ne $frontend && [[$inst getMaster] isSequential]} {
      lappend bank $inst
    }
  }
}
set frontend_box [$frontend getBBox]
set keepout_dbu [ord::microns_to_dbu $keepout]
set fence_top [ord::microns_to_dbu [expr {$core_y + $lane_height}]]
set region [odb::dbRegion_create $block capture_bank]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [expr {[$frontend_box yMax] + $keepout_dbu}] \
  [expr {[$frontend_box xMax] + $keepout_dbu}] $fence_top
set group [odb::dbGroup_create $region capture_bank]
foreach inst $bank {
  $group addInst $inst
}
puts "capture bank: [llength $bank] registers fenced above the keep-out"
if {[llength $bank] != 64} {
  error "expected 64 capture registers, found [llength $bank]"
}

# Fence the record bus in the right strip
# Each output register, and the forwarding inverter with the delay element, is traced back from
# its pad over cells that drive nothing else. Beside the pads, the data and the forwarded clock
# reach them over short wires, so that their paths differ only by the delay element.
set bus_cells {}
foreach port $record_bus_ports {
  lappend bus_cells {*}[pad_chain $port]
}
set strip_left [tcl::mathfunc::max {*}[lmap lane [instances_of $lane_master] { [$lane getBBox] xMax }]]
set region [odb::dbRegion_create $block record_bus]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $strip_left [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region record_bus]
foreach inst $bus_cells {
  $group addInst $inst
}
puts "record bus: [llength $bus_cells] cells fenced in the right strip: [lmap inst $bus_cells { $inst getName }]"
