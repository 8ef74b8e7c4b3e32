# Deep-FIFO derivative settings

set fifo_master RM_IHPSG13_2P_1024x32_c2_bm_bist

# Read the outline and the signal pins of a FIFO macro from its LEF
proc fifo_outline {master} {
  set channel [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$master.lef]
  set text [read $channel]
  close $channel
  regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $text -> width height
  set pins [llength [regexp -all -inline {\n\s*USE\s+SIGNAL\s*;} $text]]
  list $width $height $pins
}

# Rows under the FIFO's pins
# Release 2.1's 256-record macro needed 15 rows below its pin edge for the nets to its pins (12
# overflowed). The routes there scale with the signal pins along that edge, which are 4.7% denser
# on the 1,024-record macro, so its channel takes 16. The trial route at placement confirms it.
lassign [fifo_outline RM_IHPSG13_2P_256x32_c2_bm_bist] base_fifo_width base_fifo_height base_fifo_pins
lassign [fifo_outline $fifo_master] fifo_width fifo_height fifo_pins
set fifo_rows_below [expr {int(ceil(15 * ($fifo_pins / $fifo_width) / ($base_fifo_pins / $base_fifo_width)))}]

# Horizontal channel
# The channel takes the rows below the pins, the macro and its halo in whole rows, so that the upper
# lanes stand on a row. The strip left above the macro stays closed to routing, as in release 2.1.
set horizontal_channel [expr {($fifo_rows_below + int(ceil(($fifo_height + $macro_halo) / $row_height))) * $row_height}]

# Pads above the core clock keep release 2.1's spacing
# Spreading them over the longer left side would move rst_n about 160 um further from the lower
# lanes, whose shift-mode reset bound had only about 0.1 ns to spare at 6.666 ns in release 2.1.
# The stretch from the core_clk pad to the row's end is therefore release 2.1's, where the pads
# below pushed core_clk up to 1,157 um, and the rest of the side above it is filled.
set base_core_origin_y [expr {ceil(($seal_ring_offset + $bond_pad_size + $pad_depth + $pad_core_gap) / $row_height) * $row_height}]
set base_die_height [expr {2 * $base_core_origin_y + 2 * $lane_height + 200.34}]
set base_row_end [expr {$base_die_height - $seal_ring_offset - $bond_pad_size - $pad_depth}]
set pad_stretch_after [dict create IO_WEST [list core_clk [expr {$base_row_end - 1157.0}]]]

# The left VSSA pad keeps its place beside VDDA
# In release 2.1 the pads up to core_clk stood packed, so VSSA took the place right after VDDA.
# With core_clk aimed higher, the spread would move it 11 um up, where the analog pads keep their places.
set pad_follows [dict create sg13g2_IOPadAnalog:vssa0 sg13g2_IOPadAnalog:vdda0]

puts [format "deep-FIFO derivative: %s, %d rows below its pins, horizontal channel %.2f um" \
  $fifo_master $fifo_rows_below $horizontal_channel]

# Trees of the scan enable, the test mode and the resets
# Built on the first placement and held through repair, the core reset's groups mixed capture-bank
# registers with others that the timed placement took 480 um up the taller column, and inv_1 leaves
# drove 0.35 pF at 2.2 ns of slew, 0.57 ns past the capture bank's recovery time at 6.666 ns. Built
# again on the timed placement and still held, the datapath reset's leaves reached spare flops 250 um
# apart and missed by 2.6 ns. The trees are therefore built again on the timed placement and then
# left to load repair, which buffers the few long leaves.
set net_trees_after_placement 1
