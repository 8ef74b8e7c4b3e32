# Chip spare groups

source flow/lib/spares.tcl

# Find the core's origin and the record FIFO's right edge
set spare_block [ord::get_db_block]
set spare_units [$spare_block getDbUnitsPerMicron]
set spare_core_x [expr {[[$spare_block getCoreArea] xMin] / double($spare_units)}]
set spare_core_y [expr {[[$spare_block getCoreArea] yMin] / double($spare_units)}]
set spare_fifo [lindex [instances_of $fifo_master] 0]
set spare_fifo_right [expr {[[$spare_fifo getBBox] xMax] / double($spare_units) - $spare_core_x}]

# Set the points in core coordinates
if {$fifo_master eq "RM_IHPSG13_2P_1024x32_c2_bm_bist"} {
  # Derive the deep-FIFO derivative's points from the FIFO and lane outlines
  # Release 2.1's groups 0 and 15 fall inside the taller FIFO, and the column above it ends about
  # 250 um higher. The check measures across and up, so each open area takes a grid whose cells are
  # no more than about 450 um round: two by three over the column above the FIFO, two by two between
  # the right lanes, two in the channel right of the FIFO and two in the rows below it. The vertical
  # channel and the right strip take a group every 250 um over the core's height, centred on the
  # horizontal channel.
  set spare_fifo_box [$spare_fifo getBBox]
  set spare_fifo_bottom [expr {[$spare_fifo_box yMin] / double($spare_units) - $spare_core_y}]
  set spare_fifo_top [expr {[$spare_fifo_box yMax] / double($spare_units) - $spare_core_y}]
  set spare_lower_top 0.0
  set spare_upper_bottom $core_height
  set spare_left_lanes_right 0.0
  set spare_right_lanes_left $core_width
  set spare_right_lanes_right 0.0
  foreach lane [instances_of $lane_master] {
    set box [$lane getBBox]
    set x1 [expr {[$box xMin] / double($spare_units) - $spare_core_x}]
    set x2 [expr {[$box xMax] / double($spare_units) - $spare_core_x}]
    set y1 [expr {[$box yMin] / double($spare_units) - $spare_core_y}]
    set y2 [expr {[$box yMax] / double($spare_units) - $spare_core_y}]
    if {$y1 < $spare_fifo_bottom} {
      set spare_lower_top [expr {max($spare_lower_top, $y2)}]
    } else {
      set spare_upper_bottom [expr {min($spare_upper_bottom, $y1)}]
    }
    if {$x1 < $core_width / 2} {
      set spare_left_lanes_right [expr {max($spare_left_lanes_right, $x2)}]
    } else {
      set spare_right_lanes_left [expr {min($spare_right_lanes_left, $x1)}]
      set spare_right_lanes_right [expr {max($spare_right_lanes_right, $x2)}]
    }
  }
  set spare_frontend [lindex [instances_of $frontend_master] 0]
  set spare_bank_bottom [expr {[[$spare_frontend getBBox] yMax] / double($spare_units) - $spare_core_y + $keepout}]
  set spare_channel_y [expr {($spare_lower_top + $spare_upper_bottom) / 2}]
  set spare_channel_x [expr {($spare_left_lanes_right + $spare_right_lanes_left) / 2}]
  set spare_strip_x [expr {($spare_right_lanes_right + $core_width) / 2}]
  set spare_column_top [expr {$core_height - $spare_fifo_top}]
  set spare_channel_height [expr {$spare_upper_bottom - $spare_lower_top}]
  set spare_right_lanes_width [expr {$spare_right_lanes_right - $spare_right_lanes_left}]
  set spare_points [list \
    0 [expr {0.75 * $column_width}] [expr {($spare_bank_bottom + $spare_lower_top) / 2}] \
    1 [expr {0.25 * $spare_fifo_right}] [expr {($spare_lower_top + $spare_fifo_bottom) / 2}] \
    2 [expr {0.75 * $spare_fifo_right}] [expr {($spare_lower_top + $spare_fifo_bottom) / 2}] \
    3 [expr {($spare_fifo_right + $spare_left_lanes_right) / 2}] [expr {$spare_lower_top + 0.25 * $spare_channel_height}] \
    4 [expr {($spare_fifo_right + $spare_left_lanes_right) / 2}] [expr {$spare_lower_top + 0.75 * $spare_channel_height}]]
  set spare_group 5
  foreach fraction {0.25 0.75} {
    foreach row {0.5 1.5 2.5} {
      lappend spare_points $spare_group [expr {$fraction * $column_width}] [expr {$spare_fifo_top + $row * $spare_column_top / 3}]
      incr spare_group
    }
    foreach height {0.25 0.75} {
      lappend spare_points $spare_group [expr {$spare_right_lanes_left + $fraction * $spare_right_lanes_width}] \
        [expr {$spare_lower_top + $height * $spare_channel_height}]
      incr spare_group
    }
  }
  foreach x [list $spare_channel_x $spare_strip_x] {
    for {set step -4} {$step <= 4} {incr step} {
      set y [expr {$spare_channel_y + 250.0 * $step}]
      if {$y > 0.0 && $y < $core_height} {
        lappend spare_points $spare_group $x $y
        incr spare_group
      }
    }
  }
} else {
  # Set release 2.1's points
  # The column takes three groups above the record FIFO, the lowest midway across and the next at the
  # lanes' side, where placement puts the FIFO's read registers, and one in the capture bank, and the 15 rows
  # below the FIFO take two. The horizontal channel takes one between the FIFO and the vertical
  # channel, one between the lanes on the right and one in the right strip. The vertical channel
  # takes five, 250 um apart, with the middle one at the crossing. The column's top group reaches the
  # interrupt and status registers, which placement puts beside their pads on the top edge, and two
  # more groups in the right strip reach the record bus registers beside their pads.
  set spare_channel_y [expr {$lane_height + $horizontal_channel / 2}]
  set spare_channel_x [expr {$column_width + $lane_width + $vertical_channel / 2}]
  set spare_below_fifo_y [expr {$lane_height + 7.5 * $row_height}]
  set spare_column_x [expr {0.75 * $column_width}]
  set spare_points [list \
    0 [expr {0.5 * $column_width}] 920.0 \
    1 $spare_column_x 520.0 \
    2 150.0 $spare_below_fifo_y \
    3 450.0 $spare_below_fifo_y \
    4 [expr {($spare_fifo_right + $column_width + $lane_width) / 2}] $spare_channel_y \
    5 $spare_channel_x [expr {$spare_channel_y - 500}] \
    6 $spare_channel_x [expr {$spare_channel_y - 250}] \
    7 $spare_channel_x $spare_channel_y \
    8 $spare_channel_x [expr {$spare_channel_y + 250}] \
    9 $spare_channel_x [expr {$spare_channel_y + 500}] \
    10 [expr {$column_width + 1.5 * $lane_width + $vertical_channel}] $spare_channel_y \
    11 [expr {$core_width - $right_strip / 2}] $spare_channel_y \
    12 $spare_column_x 1380.0 \
    13 [expr {$core_width - $right_strip / 2}] [expr {$spare_channel_y - 250}] \
    14 [expr {$core_width - $right_strip / 2}] [expr {$spare_channel_y + 500}] \
    15 [expr {0.85 * $column_width}] 1060.0]
}

# Take the core clock from the lanes' clock pins and the reset of most core_clk flops
set spare_clock [[[lindex [instances_of $lane_master] 0] findITerm clk] getNet]
set spare_resets [dict create]
foreach inst [$spare_block getInsts] {
  set clock_pin [$inst findITerm CLK]
  set reset_pin [$inst findITerm RESET_B]
  if {$clock_pin eq "NULL" || $reset_pin eq "NULL" || [$clock_pin getNet] ne $spare_clock || [$reset_pin getNet] eq "NULL"} {
    continue
  }
  dict incr spare_resets [[$reset_pin getNet] getName]
}
set spare_reset [lindex [lsort -stride 2 -index 1 -integer -decreasing $spare_resets] 0]
puts "spare flops: clock [$spare_clock getName], reset $spare_reset ([dict get $spare_resets $spare_reset] core_clk flops)"

# Add the groups
add_spare_cells $spare_points $spare_clock [$spare_block findNet $spare_reset] [pad_core_net scan_en] \
  [list $spare_core_x $spare_core_y]
