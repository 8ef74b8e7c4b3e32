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

# Connect the supply nets of the ring and of the analog pads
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

# Make rows of pad sites along the die edge, inside the seal ring and the bond pads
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

# Whether a pad carries a supply
proc is_supply {inst} {
  set pad_pin [$inst findITerm pad]
  expr {[[$inst getMaster] getType] eq "PAD_POWER"
        || ($pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL" && [[$pad_pin getNet] isSpecial])}
}

# Measure how far along the pad the analog pad's direct pin leaves its inner edge
set sample [lindex [instances_of sg13g2_IOPadAnalog] 0]
if {[$sample getOrient] ne "R0"} {
  error "measure the analog pin offset on an unplaced pad"
}
lassign [analog_tap $sample] tap_x1 tap_y1 tap_x2 tap_y2
set analog_pin_offset [ord::dbu_to_microns [expr {($tap_x1 + $tap_x2) / 2 - [[$sample getBBox] xMin]}]]

# Centre of a front-end supply shape along one of its edges
proc supply_centre {net edge} {
  lassign [frontend_supply $::frontend $net $edge] x1 y1 x2 y2
  ord::dbu_to_microns [expr {$edge eq "left" ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]
}

# Anchor pads along their sides, as a place and whether the pads below may push it on
# The analog supply pads line up with the front end's supply shapes. The core clock pad aims at
# the middle of the horizontal channel. The left VSSA pad cannot meet its band without a jog,
# so it takes the next free place.
set channel_bottom [expr {$core_y + $lane_height}]
set channel_top [expr {$channel_bottom + $horizontal_channel}]
set anchors [dict create \
  core_clk [list [expr {round(($channel_bottom + $channel_top - $pad_width) / 2)}] movable] \
  sg13g2_IOPadAnalog:vdda0 [list [expr {round([supply_centre VDDA left] - $analog_pin_offset)}] fixed] \
  sg13g2_IOPadAnalog:vdda1 [list [expr {round([supply_centre VDDA bottom] - $analog_pin_offset)}] fixed] \
  sg13g2_IOPadAnalog:vssa1 [list [expr {round([supply_centre VSSA bottom] - $analog_pin_offset)}] fixed]]

# Anchor pads right after another anchor, with the least gap, where the settings ask for it
if {[info exists ::pad_follows]} {
  dict for {entry leader} $::pad_follows {
    lassign [dict get $anchors $leader] place kind
    dict set anchors $entry [list [expr {$place + $pad_width + $pad_gap_least}] fixed]
  }
}

# Ends of a row of pad sites along its side
proc row_span {name} {
  foreach row [[ord::get_db_block] getRows] {
    if {[$row getName] ne $name} {
      continue
    }
    set box [$row getBBox]
    if {$name in {IO_WEST IO_EAST}} {
      return [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
  error "no row $name"
}

# Least gaps around a run of pads, with a filler beside every supply pad
proc least_gaps {before members after} {
  set chain [concat [list $before] $members [list $after]]
  set gaps {}
  for {set index 0} {$index < [llength $chain] - 1} {incr index} {
    set left [lindex $chain $index]
    set right [lindex $chain $index+1]
    set supply [expr {($left ne "" && [is_supply $left]) || ($right ne "" && [is_supply $right])}]
    lappend gaps [expr {$supply ? $::pad_gap_least : 0.0}]
  }
  return $gaps
}

# Spread the pads of each side between its anchors, sharing the spare length evenly
set placed_pads {}
foreach {row entries} $pad_sides {
  lassign [row_span $row] stretch_start side_end
  set before ""
  set last_anchor ""
  set members {}
  foreach entry [concat $entries [list ""]] {
    set pad [expr {$entry eq "" ? "" : [find_pad $entry]}]
    if {$entry ne "" && ![dict exists $anchors $entry]} {
      lappend members $pad
      continue
    }
    set gaps [least_gaps $before $members $pad]
    set needed [expr {$stretch_start + [llength $members] * $pad_width + [tcl::mathop::+ {*}$gaps]}]
    set stretch_end $side_end
    # Hold the last run within its stretch after the anchor, where the settings give one
    if {$entry eq "" && [info exists ::pad_stretch_after] && [dict exists $::pad_stretch_after $row]} {
      lassign [dict get $::pad_stretch_after $row] anchor_entry stretch
      if {$anchor_entry ne $last_anchor} {
        error "$row: the pads after $anchor_entry are not the side's last run"
      }
      set stretch_end [expr {min($side_end, $stretch_start - $pad_width + $stretch)}]
    }
    if {$entry ne ""} {
      lassign [dict get $anchors $entry] stretch_end kind
      if {$kind eq "movable"} {
        set stretch_end [expr {max($stretch_end, int(ceil($needed)))}]
      }
    }
    if {$needed > $stretch_end} {
      error "$row: [llength $members] pads do not fit between $stretch_start and $stretch_end um"
    }
    set share [expr {int(($stretch_end - $needed) / ([llength $members] + 1))}]
    set position $stretch_start
    foreach member $members gap [lrange $gaps 0 end-1] {
      set position [expr {$position + $gap + $share}]
      lappend placed_pads $row $member $position
      set position [expr {$position + $pad_width}]
    }
    if {$entry ne ""} {
      lappend placed_pads $row $pad $stretch_end
      set stretch_start [expr {$stretch_end + $pad_width}]
      set last_anchor $entry
    }
    set before $pad
    set members {}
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

# Fill the corners and the gaps, and join the ring
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# Put a bond pad outside every pad cell
set pad_names [lmap {row pad location} $placed_pads { $pad getName }]
place_bondpad -bond $bond_pad_master -offset [list 5.0 [expr {-$bond_pad_size}]] {*}$pad_names
remove_io_rows

# Draw the signal ports on the bond pads' Metal5
# A bond pad joins its whole metal stack, so a signal port drawn on its Metal5 is the same pad,
# and no signal net then reaches above Metal5. Supply ports stay on TopMetal2.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    set boxes [lmap box [$pin getBoxes] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $port]
    foreach box $boxes {
      odb::dbBox_create $pin $metal5 {*}$box
    }
    $pin setPlacementStatus FIRM
  }
  incr moved
}
puts "pads: $moved signal ports drawn on Metal5"
