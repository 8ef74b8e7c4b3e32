chip-place-1
============

:Level: chip
:Commit: ba12130
:Command: ``make ci-chip`` (the macro views' check, then the chip through
          placement), then the sign-off command's early run on the placed chip
:Reports: ``build/chip/ci.log``, ``build/chip/so/early.log`` and
          ``build/chip/so/early/report.json``

This run was the first chip placement. It fixed the die, the pad ring, the
places of the macro, the lanes and the record FIFO, the keep-out, the power
grid with its analog feeds and the four scan chains. The lanes and the
front-end macro are abstract views here, so all timing figures of this run
are estimates.

::

   views: PASS
   netlist: 2931 logic cells, 1051 registers, 1040 buffers and inverters, 6 macros, 66 pads, 86756 um2 of cells
   die 2344.32 x 2286.90 um, core 1584.00 x 1523.34 um at 380.16 381.78
   front end u_fe at 30.24 30.24 R0
   lane 0 u_core.u_lane0 at 460.80 0.0 R0
   lane 1 u_core.u_lane1 at 1082.88 0.0 MY
   lane 2 u_core.u_lane2 at 460.80 861.84 MX
   lane 3 u_core.u_lane3 at 1082.88 861.84 R180
   record FIFO u_core.u_record_fifo.u_sram.u_macro at 0.0 718.2 R0
   capture bank: 64 registers fenced above the keep-out
   66 pads placed
   core_clk pad centre at y 1197.0, channel from 1043.3 to 1243.6
   keep-out: 101 rows cut, placement blockage and 105 routing obstructions, 17 openings
   analog feeds: 4 pads joined to u_fe
   every supply pin reaches VDD and VSS and VDDA and VSSA
   scan chain 0: 263 flops from scan_in[0] into u_core.u_lane0
   scan chain 1: 262 flops from scan_in[1] into u_core.u_lane1
   scan chain 2: 263 flops from scan_in[2] into u_core.u_lane2
   scan chain 3: 263 flops from scan_in[3] into u_core.u_lane3
   constraints cover every endpoint and digital port
   5_place setup at slow: WNS -0.315 TNS -0.315
   hold at fast: WNS -4.601 TNS -51.722
   core_clk     setup at slow: WNS 0.483 TNS 0.000 over 2560 endpoints
   out_clk      setup at slow: WNS 1.045 TNS 0.000 over 254 endpoints
   out_clk_fwd  setup at slow: WNS -0.315 TNS -0.315 over 10 endpoints
   spi_sck      setup at slow: WNS 15.979 TNS 0.000 over 289 endpoints
   5_place trial route: 6.26% of tracks used, 2844 tracks over the adjusted capacity (at most 8 horizontal and 8 vertical on one edge)

The channels had already been widened before this run. At the plan's 120
and 180 um the trial route had run about 6,900 tracks over the adjusted
capacity, most of them along the vertical channel between the lanes' pin
edges. That figure is kept in ``flow/chip/settings.tcl``, and the log of
that trial is not kept. The vertical channel became 161.28 um and the
horizontal one 200.34 um, which made the die 2,344.32 x 2,286.90 um.

The core clock met with 0.483 ns to spare. The record bus missed by
0.315 ns against ``out_clk_fwd`` at ``out_last``, one of the ten endpoints
from an output register to its pad. The output registers were not yet
fenced beside their pads, so their paths to the pads could differ from the
forwarded clock's by more than the delay element. The hold figures are with ideal clocks before
the tree and say nothing yet.

The trial route still ran 2,844 tracks over the adjusted capacity. It used
the lane's layer adjustments, which hold back 65% of Metal2 and 50% of
Metal3. The chip-level cells are few and far apart, so its wires are long
and need few ways into pins, and each over-full edge still had free
tracks.

The early sign-off run passed what it judges.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  constrained  19 of 19 items passed, 16 s
   PASS  exceptions   3 of 3 items passed, 16 s
   PASS  sdc          24 of 24 items passed, 16 s

Two fixes followed. The output registers, the forwarding inverter and the
delay element are fenced in the right strip beside their pads, and the
chip's layer adjustments are lowered to 25% of Metal2, 20% of Metal3 and
10% of Metal4 and Metal5. A later placement with both, not yet recorded as
a run, reports the figures in the last column (``build/chip/5_place.log``
and ``5_place.clocks.rpt``).

=====================================  ===============  ==============  ==========================
Figure                                 Plan's channels  chip-place-1    Later placement, not yet
                                                                        recorded
=====================================  ===============  ==============  ==========================
tracks over the adjusted capacity      about 6,900      2,844           136
``out_clk_fwd`` setup WNS at slow                       -0.315 ns       +1.291 ns
``core_clk`` setup WNS at slow                          +0.483 ns       +0.976 ns
=====================================  ===============  ==============  ==========================

This run did not check the equivalence of the chip netlist, the keep-out
on the layout, flat utilization, flat timing or IR drop, and the chip was
not routed.
