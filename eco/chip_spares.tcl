# Chip spare cells

source eco/spares.tcl

# Find the core's origin and the record FIFO's right edge
set spare_block [ord::get_db_block]
set spare_units [$spare_block getDbUnitsPerMicron]
set spare_core_x [expr {[[$spare_block getCoreArea] xMin] / double($spare_units)}]
set spare_core_y [expr {[[$spare_block getCoreArea] yMin] / double($spare_units)}]
set spare_fifo [lindex [instances_of $fifo_master] 0]
set spare_fifo_right [expr {[[$spare_fifo getBBox] xMax] / double($spare_units) - $spare_core_x}]

# Set the points in core coordinates
# The column takes one group above the record FIFO and one in the capture bank, and the 15 rows
# below the FIFO take two. The horizontal channel takes one between the FIFO and the vertical
# channel, one between the lanes on the right and one in the right strip. The vertical channel
# takes five, 250 um apart, with the middle one at the crossing.
set spare_channel_y [expr {$lane_height + $horizontal_channel / 2}]
set spare_channel_x [expr {$column_width + $lane_width + $vertical_channel / 2}]
set spare_below_fifo_y [expr {$lane_height + 7.5 * $row_height}]
set spare_column_x [expr {0.75 * $column_width}]
set spare_points [list \
  0 $spare_column_x 920.0 \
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
  11 [expr {$core_width - $right_strip / 2}] $spare_channel_y]

# Add the groups
add_spare_groups $spare_points $fill_cells [list $spare_core_x $spare_core_y]
