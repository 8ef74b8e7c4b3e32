# Chip settings

set top ppmrx_chip
set lane_master ppmrx_lane
set frontend_master photon_fe
set fifo_master RM_IHPSG13_2P_256x32_c2_bm_bist
set fifo_instance u_core.u_record_fifo.u_sram.g_macro.u_macro

# Tracks and rows
set track_pitch_x 0.48
set track_pitch_y 0.42
set row_height 3.78

# Core
# Left to right: the macro column, L0 and L2, the vertical channel, L1 and L3, and the strip
# that carries the record bus to the right pads. Bottom to top: L0 and L1, the horizontal
# channel, L2 and L3. Every edge is a whole number of sites and rows. The channels are wider
# than 120 and 180 um, at which the trial route ran about 6,900 tracks over the adjusted
# capacity, most of them along the vertical channel between the lanes' pin edges.
set lane_width 460.80
set lane_height 661.50
set column_width 449.28
set vertical_channel 161.28
set right_strip 40.32
set horizontal_channel 200.34
set fifo_rows_below 15
set macro_halo 3.84

# Pad ring
# The seal ring and the bond pads take 140 um outside the pad cells, which are 180 um deep.
# The gap between the pads and the core holds the analog feeds and the core supply ring.
set seal_ring_offset 70.0
set bond_pad_master bondpad_70x70
set bond_pad_size 70.0
set pad_depth 180.0
set pad_width 80.0
set pad_core_gap 60.0

# Pad fill
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set pad_gap_least 10.0

# Pad sides, each from its lower or left end
# A supply pad is named by its master and the end of its instance name. Three detector pads fit
# between the bottom row's end and the analog pads, which line up with the front end's fingers.
set pad_sides {
  IO_WEST  {det[0] det[1] det[2] det[3] sg13g2_IOPadAnalog:vdda0 sg13g2_IOPadAnalog:vssa0
            det[4] det[5] det[6] det[7] core_clk sg13g2_IOPadVdd:vdd0 sg13g2_IOPadVss:vss0
            rst_n test_mode scan_en scan_in[0]}
  IO_SOUTH {det[8] det[9] det[10] sg13g2_IOPadAnalog:vdda1 sg13g2_IOPadAnalog:vssa1
            det[11] det[12] det[13] det[14] det[15] sg13g2_IOPadVdd:vdd1 sg13g2_IOPadVss:vss1
            scan_in[3] scan_in[2] scan_in[1] sg13g2_IOPadIOVdd:iovdd0 sg13g2_IOPadIOVss:iovss0}
  IO_EAST  {sg13g2_IOPadVdd:vdd2 sg13g2_IOPadVss:vss2 sg13g2_IOPadIOVdd:iovdd1 sg13g2_IOPadIOVss:iovss1
            out_data[7] out_data[6] out_data[5] out_data[4] out_data[3] out_data[2] out_data[1]
            out_data[0] out_valid out_last out_clk_fwd out_ready out_clk}
  IO_NORTH {sg13g2_IOPadIOVdd:iovdd2 sg13g2_IOPadIOVss:iovss2 spi_sck spi_cs_n spi_mosi spi_miso spi_irq
            status[1] status[0] sg13g2_IOPadVdd:vdd3 sg13g2_IOPadVss:vss3
            scan_out[3] scan_out[2] scan_out[1] scan_out[0]}
}

# Macro and lanes, in core coordinates
# The front end fills the lower left corner inside its 30 um keep-out, whose left side reaches
# 11.52 um past the core's edge, where only the top metals of the core ring run. Lane i takes the
# place and orientation that puts its pin edge on the vertical channel and its clock pin nearest
# the channel crossing.
set keepout 30.24
set frontend_width 400.0
set frontend_x [expr {floor(($column_width - $keepout - $frontend_width) / $track_pitch_x) * $track_pitch_x}]
set frontend_place [list $frontend_x $keepout R0]

# Record bus ports, whose last cells stand in the right strip beside their pads
set record_bus_ports {out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5] out_data[6]
                      out_data[7] out_valid out_last out_clk_fwd}

# Keep-out openings for the macro's own nets, as half widths around each pin
set opening_top 4.0
set opening_detector 4.0

# Threads
set_thread_count 6

# Routing
# The chip's own cells are few and far apart, so its wires are long and need few ways into pins.
# Adjustments of 0.65 on Metal2 and 0.5 on Metal3, as in the lane, left about 2,800 tracks over
# the adjusted capacity in the channels, on edges that all had free tracks.
set signal_layers Metal2-Metal5
set route_adjustments {Metal2 0.2 Metal3 0.2 Metal4 0.1 Metal5 0.1}
# Release 2.1's chip at 3.1 left one Metal2 track over the adjusted capacity, with free tracks,
# at the FIFO's upper left corner, outside the core, where scan and rebuffered wires between the
# demapper's cells above and below the macro pass. Lower adjustments of Metal2 and Metal4 moved
# three to seven tracks onto other edges there. One such track may stand.
set grt_overflow_allowance 1
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Power grid
set ring_width 15.0
set ring_spacing 5.0
set ring_offset 4.0
set rail_width 0.44
set strap_width 10.0
set strap_pitch 100.8
set strap_offset_x 30.0
set strap_offset_y 50.0
set rail_via_columns 4
set fifo_strap_width 2.00
set fifo_strap_pitch 20.00
set fifo_strap_offset 4.00
# The analog rows below the front end keep 5 um from its TopMetal2 and from the core ring, which
# the kit's rule for wide TopMetal2 asks. At 10 um wide the two rows and these gaps did not fit
# in the 30 um keep-out. The columns beside the macro are TopMetal1, which needs only 1.64 um
# of space, so they are 5 um wide and 3 um apart, to leave 4.7 um to the macro once it stands
# 18.72 um from the core's edge.
set analog_width 5.0
set analog_spacing 3.0
set analog_gap 5.0

# Placement
# The channels between the lanes stand at the edge of their capacity. On the 2.1 netlist, densities
# of 0.55, 0.50 and 0.45 left 15 to 119 tracks over the adjusted capacity at global route, and 0.60
# none.
set place_density 0.60

# Constant macro pins share tie cells up to Liberty's fanout limit of 8, where load repair gave
# nearly every pin its own.
set tie_fanout 8

# Power recovery after setup repair, at placement and again behind the tree, downsizes cells on
# paths with slack, and keeps 0.1 ns in hand for the wires to come.
set recover_margin 0.1

# The reset muxes' outputs each reach a domain's flops and lanes
set reset_muxes {
  u_core.u_reset_control.u_core_reset_mux.u_cell
  u_core.u_reset_control.u_datapath_reset_mux.u_cell
  u_core.u_reset_control.u_out_reset_mux.u_cell
  u_core.u_reset_control.u_fifo_write_reset_mux.u_cell
  u_core.u_reset_control.u_fifo_read_reset_mux.u_cell
  u_core.u_reset_control.u_spi_frame_reset_mux.u_cell
}

# Detailed route
# Signals keep to the global route's layers, and the router may still reach cell pins on Metal1.
set route_bottom_layer Metal2
set route_top_layer Metal5

# Fill and parasitics
# Decap cells are left out of the fill, because they break IHP's rule M1.b. The kit's extraction
# rules are nominal, and the slow and fast parasitics scale capacitance by the spread of its
# other rule sets, as sign-off does.
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# The analog supplies join the pads' signal pins, which one router's extraction takes for a
# fault that stops it. The tool layer gives the options that let it go on past these two nets.
set extract_options [expr {[info exists ::env(EXTRACT_OPTIONS)] ? $::env(EXTRACT_OPTIONS) : {}}]
set capacitance_scale {slow 1.12 typ 1.00 fast 0.88}

# ECO on the routed layout
# The flow's extraction and sign-off's timing of the demapper's lookup into term differed by up to
# 0.1 ns either way at 6.666 ns, and one layout that the ECO left at 0.000 ns missed sign-off by
# 0.035 ns. The ECO therefore aims setup 0.15 ns clear. At a hold margin of 0.05 ns, sign-off read
# +0.007 ns at the FIFO's write address where the flow read +0.068 ns, and +0.040 ns at the front
# end's configuration pins in the deep-FIFO derivative. With 0.12 ns sign-off read +0.140 and
# +0.118 ns on the same routes, setup unchanged.
set eco_hold_margin 0.12
set eco_setup_margin 0.15

# Trees of the scan enable, the test mode and the resets
# Full groups of 8 need a quarter fewer cells than load repair's trees. Inverters at the two lowest
# levels are the smallest cells that meet the slew limits there.
set net_tree_fanout 8
set net_tree_masters {sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_1 sg13g2_buf_2}
set net_trees_after_placement 0

# Setup repair on the global routes
# The global routes' estimate read the demapper's lookup into term 0.34 ns better than extraction
# did on this floorplan, so the repair there keeps 0.35 ns in hand.
set grt_setup_margin 0.35

# Global route gate
# Detailed routing starts only with setup at the slow corner no worse than this, in ns.
set route_setup_floor -0.05

# Clock trees
# The core_clk trunk runs from the pad under the record FIFO to the crossing of the channels,
# with a buffer about every 300 um. Liberty's fanout limit of 8 bounds the leaf clusters.
set trunk_buffer sg13g2_buf_16
set trunk_spacing 300.0
set tree_cluster_size 8
set tree_max_skew 0.2

# A leaf of 8 sinks needs no more than sg13g2_buf_2 for the 150 ps clock slew at typical. The
# tree builder's own choice of sg13g2_buf_8 and buf_4 cost a fifth of the lane's clock power.
set tree_leaf_buffer sg13g2_buf_2

# Shift-mode balance of the domains behind the test muxes, at slow
set shift_delay_buffer sg13g2_buf_1
set shift_delay_buffers 8
set shift_gap_limit 0.12

# Forwarded clock
# The delay element's four stages as built, from the inverter to the pad. With four of the
# slowest delay cells the element took 2.8 ns at the slow corner, and the record bus kept
# 0.03 ns of hold there. Two faster stages bring it to about 2 ns, as specified.
set forward_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1}

# Antennas
# The lanes' views carry no gate area inside, so a diode stands beside each lane input and beside
# each gate that a lane output drives, ahead of global routing. Repair then keeps 30% in hand.
set diode_master sg13g2_antennanp
set antenna_margin 30

# Repair after the tree
# Hold into the FIFO's SRAM is about 0.3 ns at the fast corner, so repair keeps 0.1 ns in hand.
set hold_margin 0.1

# Deep-FIFO derivative
if {[info exists ::env(CHIP_PRODUCT)] && $::env(CHIP_PRODUCT) eq "chip_deep"} {
  source flow/chip/deep.tcl
}

# Size the core and the die
set core_width [expr {$column_width + 2 * $lane_width + $vertical_channel + $right_strip}]
set core_height [expr {2 * $lane_height + $horizontal_channel}]
set core_origin_x [expr {ceil(($seal_ring_offset + $bond_pad_size + $pad_depth + $pad_core_gap) / $track_pitch_x) * $track_pitch_x}]
set core_origin_y [expr {ceil(($seal_ring_offset + $bond_pad_size + $pad_depth + $pad_core_gap) / $row_height) * $row_height}]
set die_width [expr {2 * $core_origin_x + $core_width}]
set die_height [expr {2 * $core_origin_y + $core_height}]

# Place the lanes, each with its pin edge on the vertical channel
set lane_places [list \
  0 [list $column_width 0.0 R0] \
  1 [list [expr {$column_width + $lane_width + $vertical_channel}] 0.0 MY] \
  2 [list $column_width [expr {$lane_height + $horizontal_channel}] MX] \
  3 [list [expr {$column_width + $lane_width + $vertical_channel}] [expr {$lane_height + $horizontal_channel}] R180]]

# Record FIFO at the left end of the horizontal channel, its pins facing down
# The 256-record FIFO needs 15 rows below it for the nets to its pins. With 12 rows that space
# overflowed on 25 edges beside the pins.
set fifo_place [list 0.0 [expr {$lane_height + $fifo_rows_below * $row_height}] R0]
