Bankswallow-PPMRX integration notes
===================================

Bankswallow-PPMRX is a 2,344.32 x 2,286.90 um die in IHP SG13G2 with 66
pads for a 72-pin QFN. It holds the photon front-end macro in the lower left
corner, four copies of the hardened lane and the chip-level logic. These
notes are for the chip team that puts it together and for the package. The
floorplan, clocks and power grid are derived in the specification, and the
ports and registers are given in the interface specification.

Pads and bond-out
-----------------

Each pad cell has a 70 x 70 um bond pad (``bondpad_70x70``) outside it. The
table gives the pads side by side, each side from its lower or left end,
with the bond pad centres in die coordinates from chip-place-1. The QFN has
18 pins a side, so six package pins stay unbonded: one on each of the left,
bottom and right sides and three on the top. Which pins those are is set by
the package drawing, which is not part of this repository.

======  ==================  =========================  ==================
Side    Pad                 Pad cell                   Centre (um)
======  ==================  =========================  ==================
left    ``det[0]``          ``sg13g2_IOPadAnalog``     105.0, 361.0
left    ``det[1]``          ``sg13g2_IOPadAnalog``     105.0, 442.0
left    ``det[2]``          ``sg13g2_IOPadAnalog``     105.0, 523.0
left    ``det[3]``          ``sg13g2_IOPadAnalog``     105.0, 604.0
left    ``VDDA``            ``sg13g2_IOPadAnalog``     105.0, 697.0
left    ``VSSA``            ``sg13g2_IOPadAnalog``     105.0, 787.0
left    ``det[4]``          ``sg13g2_IOPadAnalog``     105.0, 877.0
left    ``det[5]``          ``sg13g2_IOPadAnalog``     105.0, 957.0
left    ``det[6]``          ``sg13g2_IOPadAnalog``     105.0, 1,037.0
left    ``det[7]``          ``sg13g2_IOPadAnalog``     105.0, 1,117.0
left    ``core_clk``        ``sg13g2_IOPadIn``         105.0, 1,197.0
left    ``VDD``             ``sg13g2_IOPadVdd``        105.0, 1,318.0
left    ``VSS``             ``sg13g2_IOPadVss``        105.0, 1,439.0
left    ``rst_n``           ``sg13g2_IOPadIn``         105.0, 1,560.0
left    ``test_mode``       ``sg13g2_IOPadIn``         105.0, 1,671.0
left    ``scan_en``         ``sg13g2_IOPadIn``         105.0, 1,782.0
left    ``scan_in[0]``      ``sg13g2_IOPadIn``         105.0, 1,893.0
bottom  ``det[8]``          ``sg13g2_IOPadAnalog``     360.0, 105.0
bottom  ``det[9]``          ``sg13g2_IOPadAnalog``     440.0, 105.0
bottom  ``det[10]``         ``sg13g2_IOPadAnalog``     520.0, 105.0
bottom  ``det[11]``         ``sg13g2_IOPadAnalog``     600.0, 105.0
bottom  ``VDDA``            ``sg13g2_IOPadAnalog``     692.0, 105.0
bottom  ``VSSA``            ``sg13g2_IOPadAnalog``     782.0, 105.0
bottom  ``det[12]``         ``sg13g2_IOPadAnalog``     893.0, 105.0
bottom  ``det[13]``         ``sg13g2_IOPadAnalog``     994.0, 105.0
bottom  ``det[14]``         ``sg13g2_IOPadAnalog``     1,095.0, 105.0
bottom  ``det[15]``         ``sg13g2_IOPadAnalog``     1,196.0, 105.0
bottom  ``VDD``             ``sg13g2_IOPadVdd``        1,307.0, 105.0
bottom  ``VSS``             ``sg13g2_IOPadVss``        1,418.0, 105.0
bottom  ``scan_in[3]``      ``sg13g2_IOPadIn``         1,529.0, 105.0
bottom  ``scan_in[2]``      ``sg13g2_IOPadIn``         1,630.0, 105.0
bottom  ``scan_in[1]``      ``sg13g2_IOPadIn``         1,731.0, 105.0
bottom  ``IOVDD``           ``sg13g2_IOPadIOVdd``      1,842.0, 105.0
bottom  ``IOVSS``           ``sg13g2_IOPadIOVss``      1,953.0, 105.0
right   ``VDD``             ``sg13g2_IOPadVdd``        2,239.0, 383.0
right   ``VSS``             ``sg13g2_IOPadVss``        2,239.0, 486.0
right   ``IOVDD``           ``sg13g2_IOPadIOVdd``      2,239.0, 589.0
right   ``IOVSS``           ``sg13g2_IOPadIOVss``      2,239.0, 692.0
right   ``out_data[7]``     ``sg13g2_IOPadOut16mA``    2,239.0, 795.0
right   ``out_data[6]``     ``sg13g2_IOPadOut16mA``    2,239.0, 888.0
right   ``out_data[5]``     ``sg13g2_IOPadOut16mA``    2,239.0, 981.0
right   ``out_data[4]``     ``sg13g2_IOPadOut16mA``    2,239.0, 1,074.0
right   ``out_data[3]``     ``sg13g2_IOPadOut16mA``    2,239.0, 1,167.0
right   ``out_data[2]``     ``sg13g2_IOPadOut16mA``    2,239.0, 1,260.0
right   ``out_data[1]``     ``sg13g2_IOPadOut16mA``    2,239.0, 1,353.0
right   ``out_data[0]``     ``sg13g2_IOPadOut16mA``    2,239.0, 1,446.0
right   ``out_valid``       ``sg13g2_IOPadOut16mA``    2,239.0, 1,539.0
right   ``out_last``        ``sg13g2_IOPadOut16mA``    2,239.0, 1,632.0
right   ``out_clk_fwd``     ``sg13g2_IOPadOut16mA``    2,239.0, 1,725.0
right   ``out_ready``       ``sg13g2_IOPadIn``         2,239.0, 1,818.0
right   ``out_clk``         ``sg13g2_IOPadIn``         2,239.0, 1,911.0
top     ``IOVDD``           ``sg13g2_IOPadIOVdd``      397.0, 2,181.0
top     ``IOVSS``           ``sg13g2_IOPadIOVss``      514.0, 2,181.0
top     ``spi_sck``         ``sg13g2_IOPadIn``         631.0, 2,181.0
top     ``spi_cs_n``        ``sg13g2_IOPadIn``         738.0, 2,181.0
top     ``spi_mosi``        ``sg13g2_IOPadIn``         845.0, 2,181.0
top     ``spi_miso``        ``sg13g2_IOPadOut16mA``    952.0, 2,181.0
top     ``spi_irq``         ``sg13g2_IOPadOut16mA``    1,059.0, 2,181.0
top     ``status[1]``       ``sg13g2_IOPadOut16mA``    1,166.0, 2,181.0
top     ``status[0]``       ``sg13g2_IOPadOut16mA``    1,273.0, 2,181.0
top     ``VDD``             ``sg13g2_IOPadVdd``        1,390.0, 2,181.0
top     ``VSS``             ``sg13g2_IOPadVss``        1,507.0, 2,181.0
top     ``scan_out[3]``     ``sg13g2_IOPadOut16mA``    1,624.0, 2,181.0
top     ``scan_out[2]``     ``sg13g2_IOPadOut16mA``    1,731.0, 2,181.0
top     ``scan_out[1]``     ``sg13g2_IOPadOut16mA``    1,838.0, 2,181.0
top     ``scan_out[0]``     ``sg13g2_IOPadOut16mA``    1,945.0, 2,181.0
======  ==================  =========================  ==================

The corners hold ``sg13g2_Corner`` cells, and the gaps between pads are
filled with the kit's I/O fillers, so the pad ring's supply buses run
unbroken around the die. The output pads drive 16 mA into the 10 pF that
the constraints assume.

Supplies
--------

======================  ====  ======================  ==================================================
Net                     Pads  Sides                   Feeds
======================  ====  ======================  ==================================================
``VDD``, ``VSS``        4+4   left, bottom, right,    the core supply ring on TopMetal1 and TopMetal2,
                              top                     and through it the core grid and the lanes
``IOVDD``, ``IOVSS``    3+3   bottom, right, top      the pad ring's I/O supply
``VDDA``, ``VSSA``      2+2   left, bottom            the front-end macro alone, over separate feeds   
======================  ====  ======================  ==================================================

The core supply is 1.2 V nominal, and the timing corners take it at 1.08 V
(slow, 125 C), 1.20 V (typical, 25 C) and 1.32 V (fast, -40 C). The I/O
supply is 3.3 V nominal, and the kit's pad Liberty takes it at 3.0, 3.3 and
3.6 V at the same corners. The macro draws 8 mA from ``VDDA``, and its views
take ``VDDA`` at the core voltage of each corner. The chip joins ``VDDA``
and ``VSSA`` to ``VDD`` and ``VSS`` nowhere, so the board must supply them.

Lane partition views
--------------------

The lane (``ppmrx_lane``) is hardened once and placed four times. You build
its views from this repository with ``make lane-final`` and
``make lane-views``, which write them under ``build/lane/``.

=============================================  ==================================================
File                                           Contents
=============================================  ==================================================
``views/ppmrx_lane.lef``                       outline 460.80 x 661.50 um, 190 signal pins on
                                               Metal3 along the right edge with antenna data for
                                               each pin, ``VDD`` and ``VSS`` pins as TopMetal1
                                               straps 2.2 um wide at a 50.4 um pitch for each
                                               net, and an
                                               obstruction over the whole outline on Metal1 to
                                               TopMetal1
``views/ppmrx_lane_slow_1p08V_125C.lib``,      timing view of the routed lane at each corner,
``views/ppmrx_lane_typ_1p20V_25C.lib``,        with its clock tree and extracted parasitics
``views/ppmrx_lane_fast_1p32V_m40C.lib``
``6_final_slow_1p08V_125C.spef``,              parasitics of the routed lane, where the slow and
``6_final_typ_1p20V_25C.spef``,                fast files scale the nominal capacitance by 1.12
``6_final_fast_1p32V_m40C.spef``               and 0.88
``6_final.v``                                  routed netlist, with fill
``6_final.gds``                                layout, streamed with the kit's cell and SRAM
                                               layouts
=============================================  ==================================================

Each Liberty file is written in a session that loads its corner alone.
With several corners loaded, all views took the slow corner's clock to
output. Each lane input has an antenna diode beside its pin, so the LEF's
antenna data covers the long wires that the chip brings to the lane.

The chip joins the lane's supply by vias from its TopMetal2 straps onto the
lane's TopMetal1 pins. No chip signal may cross a lane, because the lane's
obstruction covers Metal1 to TopMetal1.

All lane ports are registered inside the lane, and the chip must deliver
each signal within the lane's port budget. The budgets count from the mean
clock arrival at the lane's registers, with 0.2 ns of setup uncertainty.

=========================================================  =================  ==============
Ports                                                      Chip's share (ns)  Inside the lane
=========================================================  =================  ==============
``hit_*``, ``cfg_*``, ``dec_ready``, ``diag_req``,         5.8                1.5
``diag_addr``, ``scan_in``, ``test_mode``
``rst_n``                                                  4.5                2.8
``scan_en``                                                3.5                3.8
all outputs                                                5.8                1.5
=========================================================  =================  ==============

Inputs must not change earlier than 0.1 ns after the mean arrival, and
the outputs change no earlier than the mean arrival. Timing of the chip
through the lane's Liberty is an estimate until the flat timing check has
timed the chip with the routed lane netlists.

Front-end macro views
---------------------

The mixed-signal team's macro (``photon_fe``) is a black box here. Its
views come from one generator, ``views/photon_fe/make_views.tcl``, which
``make chip-views`` runs. ``make chip-views-check`` checks the views against
each other: the pins of the LEF, the three Liberty files and the stubs, and
the timing arcs below.

=====================================  ============================================================
File under ``views/photon_fe/``        Contents
=====================================  ============================================================
``photon_fe.lef``                      outline 400 x 320 um. On the top edge, 83 pins on Metal4 at
                                       a 1.92 um pitch, centred: ``clk``, ``lock``, ``cfg_we``,
                                       ``cfg_data[15:0]`` and each pixel's ``hit_flag`` and
                                       ``hit_fine`` bits. ``det[7:0]`` on Metal3 on the left edge
                                       and ``det[15:8]`` on Metal2 on the bottom edge, each 2 um
                                       wide at a 35 um pitch. ``VDDA`` and ``VSSA`` on TopMetal2,
                                       each as a band along the body and a 24 um finger at the
                                       bottom edge, narrower than the 30 um at which TopMetal2
                                       needs slits. Obstructions on Metal1 to TopMetal1.
``photon_fe_slow_1p08V_125C.lib``,     hits valid 3.0 ns after ``clk`` and held 0.5 ns,
``photon_fe_typ_1p20V_25C.lib``,       ``cfg_data`` and ``cfg_we`` with 2.6 ns setup and 0.3 ns
``photon_fe_fast_1p32V_m40C.lib``      hold, ``lock`` with an arc from ``clk`` that only starts
                                       its path, and 8 mA from ``VDDA``
``photon_fe.cdl``                      LVS stub with 101 pins, the signals and both supplies
``photon_fe_stub.sv``                  port stub that synthesis and the netlist checks read
``photon_fe_model.sv``                 behavioural model for the testbenches, which reads photon
                                       arrival times from the bench's stream package
=====================================  ============================================================

The macro needs a 30 um keep-out free of core cells and of core routing on
Metal1 to Metal5. The floorplan places a 30.24 um ring with openings for the
macro's own nets, and ``make check-keepout`` checks it on the layout. The
macro's ``clk`` pin is the core clock, delayed by the clock tree to the
arrival at the core's registers, and its ``lock`` output is asynchronous.

Resets and power-up
-------------------

Bring the chip up in this order:

1. Hold ``rst_n`` low while the supplies come up. This repository sets no
   order among the supplies.
2. Start ``core_clk`` and ``out_clk`` with ``rst_n`` still low. Both reset
   synchronizers need their clocks to release.
3. Release ``rst_n``. The lanes' edge 0 is the fourth rising edge of
   ``core_clk`` after it. The configuration writer then writes the reset
   value of ``FE_CONFIG`` (0x00F0) to the macro, and ``status[1]`` rises
   when that is done.
4. Start SPI frames only after ``rst_n`` is high. ``spi_cs_n`` must not fall
   before ``rst_n`` rises, and all accesses return busy until the reset
   configuration is written.
5. Wait for ``status[0]``, which rises once the macro's delay-locked loop
   has locked, 32 cycles after ``clk`` starts.

``rst_n`` is asserted asynchronously and released through one synchronizer
each for ``core_clk`` and ``out_clk``. ``spi_sck`` has no reset
synchronizer, because the frame logic is held in reset while ``spi_cs_n``
is high. The two soft resets in ``CONTROL`` reset the core datapath and the
output domain alone, and the register file keeps its settings through them.
Their effect on records is given in the interface specification.

Test mode and scan
------------------

Mode ``shift`` is selected by holding ``test_mode`` at 1. The tester then
holds ``rst_n`` high and shifts at up to 25 MHz on ``core_clk`` with
``scan_en`` high. In this mode two clock muxes put the ``out_clk`` and
``spi_sck`` domains on ``core_clk``, the internal resets follow ``rst_n``
through muxes, the clock gates are held open, and the macro's ``cfg_we`` is
held low. ``out_clk`` and ``spi_sck`` are not needed. The tester's inputs and
outputs are timed at a quarter of the 40 ns period each way.

Each chain runs from its scan input through a quarter of the chip-level
flops into its lane's chain, and from the lane to its scan output. The
counts come from chip-place-1.

=====  ===============  ==========  ===================  ==========  ======  ================
Chain  Input pad        Chip flops  Lane                 Lane flops  Length  Output pad
=====  ===============  ==========  ===================  ==========  ======  ================
0      ``scan_in[0]``   263         ``u_core.u_lane0``   1,086       1,349   ``scan_out[0]``
1      ``scan_in[1]``   262         ``u_core.u_lane1``   1,086       1,348   ``scan_out[1]``
2      ``scan_in[2]``   263         ``u_core.u_lane2``   1,086       1,349   ``scan_out[2]``
3      ``scan_in[3]``   263         ``u_core.u_lane3``   1,086       1,349   ``scan_out[3]``
=====  ===============  ==========  ===================  ==========  ======  ================

A chain takes its chip flops by clock domain, first those of the other
domain, then those of ``core_clk`` and then those of the third, so that it
crosses only between ``core_clk`` and one other clock. No chain ends its
chip part on the first stage of a synchronizer. A scan simulation through
all four chains runs with ``make check-scan``.

Hand-off
--------

=============  ==========================================  ==========================================
View           Lane                                        Chip
=============  ==========================================  ==========================================
GDS            ``build/lane/6_final.gds``, built by        not built
               ``make lane-final``
LEF            ``build/lane/views/ppmrx_lane.lef``, built  not built
               by ``make lane-views``
Liberty        three corners under ``build/lane/views/``,  not built
               built by ``make lane-views``
netlist        ``build/lane/6_final.v``, built by          placed netlist only,
               ``make lane-final``                         ``build/chip/5_place.v``, built by
                                                           ``make chip-place``
SPEF           three corners under ``build/lane/``, built  not built
               by ``make lane-final``
SDC            ``constraints/lane/func.sdc`` and           ``constraints/chip/func.sdc`` and
               ``shift.sdc``                               ``shift.sdc``
=============  ==========================================  ==========================================

The chip flow reaches placement with ``make chip-place``, and its clock
tree, global route and detailed route steps follow as ``make chip-cts``,
``make chip-grt`` and ``make chip-route``. No step yet fills the chip,
writes its routed netlist and parasitics, merges the GDS with the lane and
macro layouts or adds the seal ring, so the sealed, filled chip GDS is not
built. The Makefile has no ``signoff`` target yet, and the timing and IR
reports at the macro boundary are not built. The design is not signed off.
