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
