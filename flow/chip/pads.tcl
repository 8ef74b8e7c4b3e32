# Pad ring

set block [ord::get_db_block]
set db [ord::get_db]

# Free the pads' supply pins, which synthesis tied to loose nets from the kit's pad models
set freed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} && $net ne "NULL" && ![$net isSpecial]} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
      incr freed
    }
  }
}
puts "pads: $freed supply pins freed from signal nets"

# Supply nets of the ring and of the analog pads
# The analog supply pads carry their net on the pad pin, whose inner end is a direct tap.
foreach {name kind} {VDDA POWER VSSA GROUND} {
  if {[$block findNet $name] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $kind
  }
}
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDDA -inst_pattern {.*_vdda[0-9]+$} -pin_pattern {^pad$}
add_global_connection -net VSSA -inst_pattern {.*_vssa[0-9]+$} -pin_pattern {^pad$}
global_connect

# Rows of pad sites along the die edge, inside the seal ring and the bond pads
make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site \
  -offset [expr {$seal_ring_offset + $bond_pad_size}]

# Find the pad of a port, or a supply pad by master and name ending
proc find_pad {entry} {
  set block [ord::get_db_block]
  if {[regexp {^(sg13g2_\w+):(\w+)$} $entry -> master ending]} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master && [string match *$ending [$inst getName]]} {
        return $inst
      }
    }
    error "no $master pad named *$ending"
  }
  set port [$block findBTerm $entry]
  if {$port eq "NULL"} {
    error "no port $entry"
  }
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  error "no pad on port $entry"
}

proc is_supply {inst} {
  set pad_pin [$inst findITerm pad]
  expr {[[$inst getMaster] getType] eq "PAD_POWER"
        || ($pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL" && [[$pad_pin getNet] isSpecial])}
}

# The analog pad's direct pin leaves the inner edge this far along the pad
set sample [lindex [instances_of sg13g2_IOPadAnalog] 0]
if {[$sample getOrient] ne "R0"} {
  error "measure the analog pin offset on an unplaced pad"
}
lassign [analog_tap $sample] tap_x1 tap_y1 tap_x2 tap_y2
set analog_pin_offset [ord::dbu_to_microns [expr {($tap_x1 + $tap_x2) / 2 - [[$sample getBBox] xMin]}]]

# Centre of the front end's supply shape along one of its edges
proc supply_centre {net edge} {
  lassign [frontend_supply $::frontend $net $edge] x1 y1 x2 y2
  ord::dbu_to_microns [expr {$edge eq "left" ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]
}

# Anchor the analog supply pads on the front end's supply shapes, and the core clock pad on
# the horizontal channel, or as near it as the pads below allow
# The left VSSA pad cannot reach its band without a jog, so it takes the next free place.
set channel_bottom [expr {$core_y + $lane_height}]
set channel_top [expr {$channel_bottom + $horizontal_channel}]
set anchors [dict create \
  IO_WEST [dict create \
    vdda0 [expr {round([supply_centre VDDA left] - $analog_pin_offset)}] \
    core_clk.u_cell [expr {round(($channel_bottom + $channel_top - $pad_width) / 2)}]] \
  IO_SOUTH [dict create \
    vdda1 [expr {round([supply_centre VDDA bottom] - $analog_pin_offset)}] \
    vssa1 [expr {round([supply_centre VSSA bottom] - $analog_pin_offset)}]]]

# Spread the pads of each side between its anchors
# Supply pads keep a filler from their neighbours; the rest of each stretch is shared evenly.
set placed_pads {}
foreach {row entries} $pad_sides {
  set box ""
  foreach site_row [$block getRows] {
    if {[$site_row getName] eq $row} {
      set box [$site_row getBBox]
    }
  }
  set vertical [expr {$row in {IO_WEST IO_EAST}}]
  set start [ord::dbu_to_microns [expr {$vertical ? [$box yMin] : [$box xMin]}]]
  set end [ord::dbu_to_microns [expr {$vertical ? [$box yMax] : [$box xMax]}]]
  set pads [lmap entry $entries { find_pad $entry }]
  set fixed {}
  set index 0
  foreach pad $pads {
    dict for {ending location} [dict get [dict merge {IO_WEST {} IO_SOUTH {} IO_EAST {} IO_NORTH {}} $anchors] $row] {
      if {[string match *$ending [$pad getName]]} {
        dict set fixed $index $location
      }
    }
    incr index
  }

  set stretch_start $start
  set first 0
  foreach last [concat [lsort -integer [dict keys $fixed]] [llength $pads]] {
    set stretch_end [expr {$last < [llength $pads] ? [dict get $fixed $last] : $end}]
    set members [lrange $pads $first [expr {$last - 1}]]
    set neighbours [concat [list [expr {$first > 0 ? [lindex $pads $first-1] : ""}]] $members \
      [list [expr {$last < [llength $pads] ? [lindex $pads $last] : ""}]]]
    set least {}
    for {set gap 0} {$gap <= [llength $members]} {incr gap} {
      set before [lindex $neighbours $gap]
      set after [lindex $neighbours $gap+1]
      set supply [expr {($before ne "" && [is_supply $before]) || ($after ne "" && [is_supply $after])}]
      lappend least [expr {$supply ? $pad_gap_least : 0.0}]
    }
    set slack [expr {$stretch_end - $stretch_start - [llength $members] * $pad_width - [tcl::mathop::+ {*}$least]}]
    if {$slack < 0 && $last < [llength $pads] && ![string match *IOPadAnalog [[[lindex $pads $last] getMaster] getName]]} {
      dict set fixed $last [expr {round(ceil([dict get $fixed $last] - $slack))}]
      set stretch_end [dict get $fixed $last]
      set slack [expr {ceil(-$slack) + $slack}]
    }
    if {$slack < 0} {
      error "$row: [llength $members] pads do not fit between $stretch_start and $stretch_end um"
    }
    set share [expr {$slack / ([llength $members] + 1)}]
    set position $stretch_start
    foreach pad $members gap [lrange $least 0 end-1] {
      set position [expr {$position + $gap + $share}]
      lappend placed_pads $row $pad [expr {round($position)}]
      set position [expr {$position + $pad_width}]
    }
    if {$last < [llength $pads]} {
      lappend placed_pads $row [lindex $pads $last] [dict get $fixed $last]
      set stretch_start [expr {[dict get $fixed $last] + $pad_width}]
    }
    set first [expr {$last + 1}]
  }
}

# Place the pads
foreach {row pad location} $placed_pads {
  place_pad -row $row -location $location [$pad getName]
}
puts "[expr {[llength $placed_pads] / 3}] pads placed"

# Check that the core clock pad faces the horizontal channel
set clock_box [[find_pad core_clk] getBBox]
set clock_centre [ord::dbu_to_microns [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
puts [format "core_clk pad centre at y %.1f, channel from %.1f to %.1f" $clock_centre $channel_bottom $channel_top]
if {$clock_centre < $channel_bottom || $clock_centre > $channel_top} {
  error "the core_clk pad is not level with the horizontal channel"
}

# Corners, fillers and ring joints
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# Bond pads outside every pad cell
set pad_names [lmap {row pad location} $placed_pads { $pad getName }]
place_bondpad -bond $bond_pad_master -offset [list 5.0 [expr {-$bond_pad_size}]] {*}$pad_names
remove_io_rows
