# Chip sign-off settings that both speed grades share

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "bondpad_70x70"
lib = { slow = "views/bondpad/bondpad_70x70_slow_1p08V_125C.lib", typical = "views/bondpad/bondpad_70x70_typ_1p20V_25C.lib", fast = "views/bondpad/bondpad_70x70_fast_1p32V_m40C.lib" }
model = ["views/bondpad/bondpad_70x70_model.sv"]

# The kit's pads
# Each corner reads the kit's pad Liberty once, at the core supply of that corner (1.08, 1.20 and 1.32 V),
# by the analog pad's entry below. The kit's Liberty folder also holds pad Liberty at a 1.5 V core supply
# (1.35, 1.50 and 1.65 V), which defines the same cells; a lookup by the library's name would read it too,
# so the library's entry names no Liberty of its own.
[[macro]]
name = "sg13g2_io"
lib = {}

# the kit's Liberty gives the analog pad's pin the function of itself, a loop of one net at a supply pad;
# its lib names the kit's pad Liberty of the core supply, which holds every pad of the ring
[[macro]]
name = "sg13g2_IOPadAnalog"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["views/pads/sg13g2_IOPadAnalog_model.sv"]

[[macro]]
name = "photon_fe"
lef = "views/photon_fe/photon_fe.lef"
lib = { slow = "views/photon_fe/photon_fe_slow_1p08V_125C.lib", typical = "views/photon_fe/photon_fe_typ_1p20V_25C.lib", fast = "views/photon_fe/photon_fe_fast_1p32V_m40C.lib" }
model = ["views/photon_fe/photon_fe_model.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_core.u_lane*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan; each lane's scan_in then comes from the last top-level flop of its chain, which the lane reads only with scan_en high"

[[timing.analog_port]]
name = ["det*"]
reason = "detector inputs pass analog pads straight to the front-end macro"

# the host samples these at any time; the pads drive a 10 pF board trace
[[timing.port]]
name = ["spi_irq", "status*"]
modes = ["func"]
load_ff = 10000

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
load_ff = 10000

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
load_ff = 10000

# crossings, by the schemes of the specification
[[crossing]]
scheme = "synchroniser"
from = ["out_ready"]
reason = "receiver ready is asynchronous to out_clk and passes a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_record_fifo.read_gray", "u_core.u_record_fifo.write_gray", "u_core.u_regfile.ack_toggle", "u_core.u_spi_slave.request_toggle"]
reason = "Gray-coded FIFO pointers and the SPI request and acknowledge toggles"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.request_*", "u_core.u_spi_slave.u_ack_sync.*"]
modes = ["func"]
reason = "SPI request registers and acknowledge synchronizer on the raw reset; the host keeps spi_cs_n high around a reset release, which holds the frame counter at zero, so every spi_sck edge near the release loads the reset value again"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reset_control.datapath_q"]
to = ["u_core.u_reset_control.u_datapath_out_sync.*"]
reason = "core soft reset into out_clk, where its synchronized copy clears the FIFO read side just after an out_clk edge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_reset_control.u_core_reset_sync.*", "u_core.u_reset_control.u_out_reset_sync.*"]
modes = ["func"]
reason = "pin reset asserted asynchronously on every register and released through the reset synchronizer of each domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_regfile.output_soft_reset", "u_core.u_reset_control.u_out_reset_sync.rst_sync_n"]
to = ["u_core.u_reset_control.u_out_reset_sync.*", "u_core.u_reset_control.u_fifo_write_reset_sync.*"]
modes = ["func"]
reason = "output soft reset, set by a core_clk register, asserted asynchronously on the serializer and both FIFO sides with their pointer synchronizers, and released through the reset synchronizer of each domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regfile.response_data", "u_core.u_regfile.response_status"]
to = ["u_core.u_spi_slave.shift_out"]
reason = "reply held in the core until the synchronized acknowledge toggle is seen on spi_sck"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.request_write", "u_core.u_spi_slave.request_addr", "u_core.u_spi_slave.request_wdata"]
to = ["u_core.u_regfile.access_write", "u_core.u_regfile.access_addr", "u_core.u_regfile.access_wdata"]
reason = "request held on spi_sck and captured in the core after the synchronized request toggle changes"

[[crossing]]
scheme = "other"
from = ["u_core.*"]
to = ["u_core.u_lane*.scan_in"]
reason = "scan chain into a lane, whose last chip flop before it is whichever register the stitch by location puts there (on the 2.0 layout the record FIFO's head_valid on out_clk and an SPI frame address bit on spi_sck); the lane takes scan_in only with scan_en high in mode shift, where every domain runs on core_clk"

# board loads beyond the output pads' Liberty limits, which their tables still cover
[[timing.macro_pin]]
name = ["g_pad_*/pad", "u_pad_*/pad"]
reason = "10 pF board load on every output pad; the pad's own table reaches it, its Liberty limit does not"

# mode shift: the tester's port timing at a quarter of the 40 ns period
[[timing.port]]
name = ["out_ready", "spi_cs_n", "spi_mosi", "out_data*", "out_valid", "out_last", "out_clk_fwd", "spi_miso", "spi_irq", "status*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 10000
