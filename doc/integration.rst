Bankswallow-PPMRX integration notes
===================================

Bankswallow-PPMRX is a die in IHP SG13G2 with 66 pads for a 72-pin QFN.
It holds the photon front-end macro in the lower left corner, four copies
of the hardened lane and the chip-level logic. It comes as two products.
Release 2.1's chip is 2,332.80 x 2,286.90 um with a 256-record output FIFO,
and the deep-FIFO derivative, release 3.0, is planned at 2,332.80 x
2,536.38 um with a 1,024-record FIFO. These notes are for the teams that
receive release 3.0, 2.1 or 2.0, or that still build with release 1.2: the
package and board teams, the software team and the front end's designers.
The floorplan, clocks and power grid are derived in the specification, and
the ports and registers are given in the interface specification. Figures
name the run that produced them, and the runs are recorded in the run
records.

Release 1.1
-----------

Release 1.1 is release 1.0 changed by an ECO on its routed layouts. The
pads, pins, bond-out, outline, power grid and every 1.0 cell's place are
unchanged, so a board or package designed for 1.0 takes 1.1 as it is.

=================  ================================================================
Change             What you see
=================  ================================================================
``LANE_ENABLE``    register 0x000A, reset 0xF: a lane whose bit is clear runs on but
                   writes no records and raises no lost-decision event
``REVISION``       register 0x000B reads 0x0101; ``ID`` is unchanged, so software
                   tells the releases apart by this register
spare cells        11 groups in each lane and 12 at the chip level, each of ten
                   cells with tied inputs, for a later change in the metal layers
=================  ================================================================

A 1.0 chip answers an access to 0x000A or 0x000B as an unknown address
(refused, data 0), which software can use to recognize it. The interface
specification, section Register map, and the specification, section Lane
enable, give the edges at which a ``LANE_ENABLE`` write takes effect.

Release 1.2
-----------

Release 1.2 is release 1.1 changed in Metal1 to Metal5 and their vias
alone: every cell of 1.1 keeps its place, master and orientation, fill
included, and the base layers and the two top metals are those of 1.1. The
lane is unchanged. A mask set of 1.1 therefore takes 1.2 by new masks for
Metal1 to Metal5 and Via1 to Via4 only, and a board or package designed for
1.0 or 1.1 takes 1.2 as it is.

=================  ================================================================
Change             What you see
=================  ================================================================
``EVENTS[5]``      set when the front end's lock falls, held until you write 1 to
                   it; a drop of 8.5 ns or longer is always seen
``IRQ_ENABLE[5]``  reset 0; with it set, ``spi_irq`` also follows ``EVENTS[5]``
``REVISION``       reads 0x0102
scan               the three new registers are scan registers; chains 0 and 1
                   grow by one and two flip-flops (section Test mode and scan)
=================  ================================================================

Software written for 1.1 must mask ``EVENTS`` and ``IRQ_ENABLE`` to the
bits it handles: a 1.1 driver that writes 0xFFFFFFFF to ``IRQ_ENABLE``
enables the new interrupt, and one that polls for a nonzero ``EVENTS`` sees
bit 5 after any loss of lock. A 1.1 chip reads both bits as 0 and
``REVISION`` as 0x0101. The specification, section Front-end lock loss,
gives the edges, the resets and the guaranteed drop length.

To build release 1.0, 1.1, 1.2, 2.0 or 2.1 again, check out its commit from
the document Releases and run ``make signoff`` there. At the head of the
repository, ``make signoff`` builds the lane once and both chips, release
2.1's and the deep-FIFO derivative's, and signs off all six
configurations.

Release 2.0 and the 150 MHz grade
---------------------------------

Release 2.0 (document Releases, release run release-2.0) carries release 1.2's
function with ``REVISION`` at 0x0200 on a new layout of every mask, on the
die, pads, bond-out and package of 1.2, and is sold at two grades of the
core clock: 133.3 MHz (7.5 ns) and 150 MHz (6.666 ns). Boards and
packages for 1.2 take both. A board for 150 MHz must drive ``core_clk`` at
6.666 ns; ``out_clk`` (10 ns) and ``spi_sck`` (40 ns) stay as they are.

At 150 MHz a symbol lasts 213.3 ns, four lanes deliver 356.3 Mb/s at
k = 4, and the record bus is busier. Plan your receiver by these figures,
which the specification's section Speed grades derives:

===========================================================  ==========  ==========
Figure                                                       133.3 MHz   150 MHz
===========================================================  ==========  ==========
record bus load, nominal symbols (32 cycles)                 67%         75%
record bus load at the loop filter's clamp (25 cycles)       85%         96%
receiver stall that a drained 256-record FIFO always covers  15.12 us    13.44 us
drain time after that stall, nominal symbols                 31 us       41 us
===========================================================  ==========  ==========

The FIFO holds 64 symbols of records, but the rise of ``out_ready`` and
the places that reads free each pass a synchronizer, so the stall that it
always covers is 63 symbols long when it begins with the FIFO drained. A
second stall before the FIFO has drained can overflow it. The drain takes
longer at the clamp, where the bus has only 15% (133.3 MHz) and 4%
(150 MHz) to spare. A receiver that stalls for 15 us from a drained FIFO,
which 133.3 MHz takes, loses 24 to 28 records at 150 MHz, and
``EVENTS[4]`` reports the overflow. The front end's
timing at 150 MHz is an assumption until its owners confirm it (section
Front-end macro). The first timing of the 1.2 layouts at 6.666 ns (run
grade-1) failed inside the lanes and on one register read. Release 2.0
adds a stage in each lane's binner and in its loop, so every decision and
record comes one core cycle later after its symbol than in release 1.2
(the specification, section Lane enable, gives the edges), and
``LANE_STATUS[13:8]`` reads 26. The host's own timing of ``LANE_ENABLE``
writes against symbol ends keeps its range.

Release 2.1
-----------

Release 2.1 carries release 2.0's function and both of its grades on a new
layout of smaller area and lower power, on 2.0's die, pad ring, bond-out and
package. Its RTL differs from 2.0's in ``REVISION`` alone, which reads
0x0201, so software written for 2.0 runs on 2.1 as it is and tells the two
apart by that register. The lane's outline and pins are 2.0's.

Synthesis gives each lane 69 more clock gates on its enabled words. Their
test enables are on ``scan_en``, so they are open while the chains shift
and gate as in function during capture, where the RTL's own gates, on
``test_mode``, stay open. The workload power is in the specification,
section Area and power of release 2.1. The figures in the sections below
are from release 2.1's release run, release-2.1, where they name it.

Release 3.0, the deep-FIFO derivative
-------------------------------------

Release 3.0 is the first release of the deep-FIFO derivative, a second
product beside release 2.1's chip, for receivers that stall their input
for tens of microseconds. It carries release 2.1's function at both grades
with a record FIFO of 1,024 records instead of 256. The lane is release
2.1's, and the pads, package, clocks, modes and port budgets are release
2.1's at each grade. Release 2.1's chip stays available and is still built,
signed off and handed off.

=================  ================================================================
Change             What you see
=================  ================================================================
``ID``             reads 0x50504D32 (0x50504D31 on release 2.1's chip), so software
                   tells the products apart by this register
``REVISION``       reads 0x0300
``FIFO_LEVEL``     [10:0], from 0 to 1,024
record FIFO        1,024 records, counting the one read ahead for the serializer
                   and a two-record write buffer, before a record is refused
die                2,332.80 x 2,536.38 um on the planned outline, 249.48 um taller
                   than release 2.1's, in the same package
=================  ================================================================

The record bus load is release 2.1's at each grade, and the deeper FIFO
covers about four times as long a stall of the receiver. At the loop
filter's clamp a symbol lasts 25 cycles instead of 32, so every stall
figure is about a fifth shorter there. Plan your receiver by these figures,
which the specification's section Speed grades derives.

=====================================================  ==========  ==========
Receiver stall that a drained FIFO always covers       133.3 MHz   150 MHz
=====================================================  ==========  ==========
release 2.1's chip, 63 symbols of 32 cycles            15.12 us    13.44 us
release 2.1's chip, 63 symbols at the clamp            11.81 us    10.50 us
deep-FIFO derivative, 255 symbols of 32 cycles         61.2 us     54.4 us
deep-FIFO derivative, 255 symbols at the clamp         47.81 us    42.50 us
=====================================================  ==========  ==========

After a full covered stall of nominal symbols the FIFO takes about 31 us
to drain at 133.3 MHz and 41 us at 150 MHz on release 2.1's chip, and four
times as long on the derivative. It takes longer at the clamp, where the
bus has only 15% and 4% to spare.

The derivative's memory macro (``RM_IHPSG13_2P_1024x32_c2_bm_bist``) has a
datasheet that calls its access one cycle and gives 7.48 ns from clock to
data out at the slow corner, but no cycle time, and its Liberty views check
only a 0.4 ns minimum pulse width. The derivative writes the macro at most
every second core edge through a two-record write buffer (specification,
section Write buffer), so the writes come at least 15 ns apart at 133.3 MHz
and 13.3 ns apart at 150 MHz. The design assumes that the macro's write
cycle time at the slow corner is no longer than its 7.48 ns access. That
figure is open until the macro's provider confirms it:

==============================================  ================  ================
Figure to be confirmed by the macro's provider  Assumed           Needed
==============================================  ================  ================
write cycle time of port A, slow corner         at most 7.48 ns   at most 13.3 ns
==============================================  ================  ================

Hand-off views
--------------

``make handoff`` collects every view of both products from the routed
databases under ``build/handoff/`` and lists each file with its size and
SHA-256 in ``build/handoff/MANIFEST``. It fails when an input is missing,
and it never runs the sign-off command. The drop reports come from the
whole sign-off runs, so run ``make signoff`` first: it builds the lane and
both chips from the sources, runs the six sign-off runs and every check of
the project at both grades, and prints a summary.

The table below names release 2.1's chip. The deep-FIFO derivative's views
have the same names under ``chip_deep/`` (its die is ``ppmrx_chip`` too),
its bond-out table is held equal to the document Bond-out of the deep-FIFO
derivative, and its boundary reports stand under ``reports/chip_deep/``.
The lane and the front end are the same for both.

Both grades share one layout of each level, so the GDS, netlists, SPEF,
LEF and Liberty serve both. The constraints and the boundary reports come
once for each grade, named ``_133`` for 133.3 MHz (``core_clk`` at 7.5 ns)
and ``_150`` for 150 MHz (6.666 ns):

==================================================  ==============================================  ===========================
File under ``build/handoff/``                       Contents                                        Built by
==================================================  ==============================================  ===========================
``chip/ppmrx_chip.gds``                             sealed, filled layout, merged with the lane     ``make chip-final``
                                                    and the kit's cell, pad and SRAM layouts; the
                                                    front end is an empty cell
``chip/ppmrx_chip.v``                               routed netlist, without fill cells              ``make chip-final``
``chip/ppmrx_chip_{slow,typ,fast}*.spef``           parasitics at the three corners                 ``make chip-final``
``chip/ppmrx_chip_func_133.sdc``,                   constraints of mode ``func`` at each grade,     ``make handoff``
``chip/ppmrx_chip_func_150.sdc``                    with the core period as a number
``chip/ppmrx_chip_shift_133.sdc``,                  constraints of mode ``shift``, the same at
``chip/ppmrx_chip_shift_150.sdc``                   both grades (the tester's 40 ns shift clock)
``chip/bondout.rst``                                pad to QFN pin table, written from the final    ``make handoff``
                                                    layout and held equal to the Bond-out document
``chip/ppmrx_chip.lef``                             outline and pins of the die                     ``make chip-abstract``
``chip/ppmrx_chip_{slow,typ,fast}*.lib``            timing model of the die's pins in mode          ``make chip-abstract``
                                                    ``func`` at 6.666 ns, one corner a session
``lane/ppmrx_lane.gds``                             routed, filled lane with its spare groups       ``make lane-final``
``lane/ppmrx_lane.v``                               routed netlist                                  ``make lane-final``
``lane/ppmrx_lane_{slow,typ,fast}*.spef``           parasitics at the three corners                 ``make lane-final``
``lane/ppmrx_lane.lef``                             outline, pins and obstructions                  ``make lane-views``
``lane/ppmrx_lane_{slow,typ,fast}*.lib``            timing views, one corner a session              ``make lane-views``
``lane/ppmrx_lane_{func,shift}_{133,150}.sdc``      constraints of each mode at each grade,         ``make handoff``
                                                    written from the routed lane with every
                                                    budget as a number
``photon_fe/*``                                     the front end's abstract, timing views, LVS     ``make chip-views``
                                                    stub and behavioural model
``reports/photon_fe_timing_133.rpt``,               setup and hold slack at each macro pin, both    ``make chip-macro-timing``
``reports/photon_fe_timing_150.rpt``                modes, slow and fast, at each grade
``reports/photon_fe_ir_133.rpt``,                   static drop at ``VDDA`` and ``VSSA`` at each    ``make signoff``
``reports/photon_fe_ir_150.rpt``                    grade's workload                                (``make check-ir``)
==================================================  ==============================================  ===========================

A board or tester at 133.3 MHz takes the ``_133`` constraints, and one at
150 MHz the ``_150`` constraints; ``scripts/grade_sdc.py`` writes the
chip's from the project's constraints, which take the grade from
``CORE_PERIOD``. The lane's own constraints take their port budgets from a
script of the sign-off command's installation. The hand-off's lane SDCs
are therefore written by the timer from the routed lane, with the clock
arrivals and budgets as numbers, and source nothing. The Liberty views of
both levels give arcs, which do not depend on the grade. The chip's timing
model leaves out the exceptions that name internal pins (the ``lock``
flag, the status outputs and the clock-crossing bounds), so it is
pessimistic on those paths.

Pads and bond-out
-----------------

Each pad cell has a 70 x 70 um bond pad (``bondpad_70x70``) outside it. The
pad order on each side is given in the specification, section Floorplan.
The assignment of the pads to the pins of the 72-pin QFN is in the Bond-out
document, which ``make bondout`` writes from the final layout. It follows
the usual QFN convention, with pin 1 at the top of the left side and the
pins counted counter-clockwise from the top. The six unconnected pins are
chosen by the script so that the wires fan out evenly: pin 1, pin 36,
pin 37 and pins 55, 71 and 72.

For a 10 x 10 mm body at 0.5 mm pitch the wires of release 2.1's chip are
3.5 to 5.0 mm long. The longest goes to pin 19 (``det[8]``, 4.97 mm) and
the steepest to pin 54 (``out_clk``, 44.5 degrees from the side's normal),
so check both against your assembly rules. A smaller lead frame shortens
them, and the script takes its dimensions as constants.

The corners hold ``sg13g2_Corner`` cells, and the gaps between pads are
filled with the kit's I/O fillers, so the pad ring's supply buses run
unbroken around the die. The output pads drive 16 mA into the 10 pF that
the constraints assume.

The deep-FIFO derivative goes into the same 72-pin QFN with the same pads,
each on the same side and in the same order. Its left and right sides are
249.48 um longer, and their pads are spread again between the anchored
ones. The analog pads keep their places beside the front-end macro. The
six pads above ``core_clk`` on the left side keep release 2.1's stretch
above it (specification, section Deep-FIFO floorplan). The document
Bond-out of the deep-FIFO derivative is written from the derivative's final
layout (``make bondout-deep``), with every wire's length and angle beside
release 2.1's, and the hand-off holds the layout to it.

The die grows by 124.74 um above and below its centre, while the bottom
and top pads stay near its edges, so the wires at the ends of those sides
get steeper. ``det[8]`` (pin 19) goes from 44.2 to 45.2 degrees and is the
steepest wire of the chip, and pins 35 (``IOVSS``) and 56
(``scan_out[0]``) go from 39.8 to 40.8 degrees. The longest wire is pin 54
(``out_clk``) at 4.887 mm, against 4.965 mm in release 2.1. Check these
angles against your assembly rules.

Supplies and power grid
-----------------------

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
3.6 V at the same corners. The pads are timed with the kit's pad Liberty
at those core voltages; its pad Liberty at a 1.5 V core supply is not
read. The macro draws 8 mA from ``VDDA``, and its views
take ``VDDA`` at the core voltage of each corner. The chip joins ``VDDA``
and ``VSSA`` to ``VDD`` and ``VSS`` nowhere, so the board must supply them.

The core ring is 15 um wide on TopMetal1 and TopMetal2, 4 um outside the
core, and joins the pads' TopMetal2 supply pins. Inside it, the cells' rails
on Metal1 reach upright TopMetal1 straps, 10 um wide at a 100.8 um pitch,
and horizontal TopMetal2 straps at the same pitch join those and the lanes'
TopMetal1 supply pins. Over the record FIFO, Metal5 straps cross its Metal4
supply pins. ``VDDA`` and ``VSSA`` each run as an L in the macro's keep-out,
a TopMetal1 column beside the macro's left edge and a TopMetal2 row below
it, joined to both of the net's pads.

The static drop at the workload's power, summed over the chip and the lane
(release-1.2, combined by ``make check-ir``):

=====================  ===========  ==========
Rails                  Worst drop   Limit
=====================  ===========  ==========
``VDD`` and ``VSS``    0.694%       3%
``VDDA``               0.531%       2%
``VSSA``               0.588%       2%
=====================  ===========  ==========

No strap, rail or via carries more than its DC current limit from the
technology LEF. The most loaded segment is a ``VSSA`` Metal3 landing beside
its pad at 35.8% of its limit, and the most loaded core rail a ``VDD``
Metal1 rail at 23.1%.

Clocks
------

``core_clk`` comes in on the left side and runs on a trunk of four
buffers from the core's left edge to the crossing of the channels, where the
tree to the registers, the lanes, the record FIFO and the macro starts.
``out_clk`` and ``spi_sck`` each have a tree of their own behind a test mux.
In mode ``shift`` the muxes take ``core_clk`` from the trunk's end, so that
their trees take the place of the core tree's own delay. The figures below
count from the ``core_clk`` pad, over every register that ``core_clk``
reaches in the mode and over the macro's ``clk`` pin.

====================  ======  ================  ==============
Mode                  Corner  Insertion (ns)    Skew (ns)
====================  ======  ================  ==============
``func``              slow    1.703 to 1.982    0.279
``func``              fast    0.693 to 0.778    0.085
``shift``             slow    1.660 to 1.982    0.322
``shift``             fast    0.675 to 0.796    0.121
====================  ======  ================  ==============

The limits are 3.5 ns of insertion and 0.6 ns of skew. The figures are from
the flat timing check on the routed chip with its lanes (``make
check-flat-timing``, release-1.2), which counts 5,136 sinks in mode
``func`` and 5,413 in mode ``shift``.

``out_clk_fwd`` is ``out_clk`` inverted and delayed by about 2 ns, launched
beside the record bus's registers in the right strip. The record bus's
timing at the pads is given in the interface specification, section Output
bus.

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
4. Start SPI frames only after ``rst_n`` is high. ``spi_cs_n`` must stay
   high while ``rst_n`` is released, and all accesses return busy until the
   reset configuration is written.
5. Wait for ``status[0]``, which rises once the macro's delay-locked loop
   has locked, 32 cycles after ``clk`` starts. If the loop loses its lock
   later, ``status[0]`` falls and ``EVENTS[5]`` records it.

``rst_n`` is asserted asynchronously and released through one synchronizer
each for ``core_clk`` and ``out_clk``. ``spi_sck`` has no reset
synchronizer, because the frame logic is held in reset while ``spi_cs_n``
is high. The two soft resets in ``CONTROL`` reset the core datapath and the
output domain alone, and the register file keeps its settings through them.
Keep ``out_clk`` running while ``CONTROL[0]`` is set, for at least three of
its rising edges, because the core soft reset reaches the FIFO read side
through a synchronizer on ``out_clk``.
What each reset clears and leaves running is given in the specification,
section Resets, and its effect on records in the interface specification.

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
flops into its lane's chain, and from the lane to its scan output.

=====  ===============  ==========  ===================  ==========  ======  ================
Chain  Input pad        Chip flops  Lane                 Lane flops  Length  Output pad
=====  ===============  ==========  ===================  ==========  ======  ================
0      ``scan_in[0]``   264         ``u_core.u_lane0``   1,086       1,350   ``scan_out[0]``
1      ``scan_in[1]``   264         ``u_core.u_lane1``   1,086       1,350   ``scan_out[1]``
2      ``scan_in[2]``   265         ``u_core.u_lane2``   1,086       1,351   ``scan_out[2]``
3      ``scan_in[3]``   265         ``u_core.u_lane3``   1,086       1,351   ``scan_out[3]``
=====  ===============  ==========  ===================  ==========  ======  ================

The counts are from the scan check on the routed chip (release-1.2). The
1.1 ECO put the four ``LANE_ENABLE`` registers into chains 2 and 3, two
each, and the 1.2 ECO put ``IRQ_ENABLE[5]`` into chain 0 and ``lock_prev``
and ``EVENTS[5]`` into chain 1. Each of these three is a spare flip-flop
behind a spare multiplexer that selects the scan input while ``scan_en`` is
high, so it shifts like every other register. The unused spare flip-flops
are on no chain, with every input tied low.

A chain takes its chip flops by clock domain, first those of the other
domain, then those of ``core_clk`` and then those of the third, so that it
crosses only between ``core_clk`` and one other clock. No chain ends its
chip part on the first stage of a synchronizer. ``make check-scan`` shifts
a pattern through all four chains of the routed netlists.

Lane partition
--------------

The lane (``ppmrx_lane``) is hardened once and placed four times. Its LEF
has an outline of 460.80 x 661.50 um, 190 signal pins on Metal3 along the
right edge with antenna data for each pin, ``VDD`` and ``VSS`` pins as
TopMetal1 straps 2.2 um wide at a 50.4 um pitch for each net, and an
obstruction over the whole outline on Metal1 to TopMetal1. No chip signal
may cross a lane. Each Liberty file is written in a session that loads its
corner alone, because with several corners loaded every view took the slow
corner's clock to output. The SPEF's slow and fast files scale the nominal
capacitance by 1.12 and 0.88.

All lane ports are registered inside the lane, and the chip must deliver
each signal within the lane's port budget. The budgets count from the mean
clock arrival at the lane's registers, with 0.2 ns of setup uncertainty.

The lane keeps its share at both speed grades, and the chip's share is the
rest of the period less the setup uncertainty. The lane's constraints
(``constraints/lane/func.sdc``) hold both splits and take the grade from
``CORE_PERIOD``.

=========================================================  ==============  ==============  ===============
Ports                                                      Chip, 7.5 ns    Chip, 6.666 ns  Inside the lane
=========================================================  ==============  ==============  ===============
``hit_*``, ``cfg_*``, ``dec_ready``, ``diag_req``,         5.8             4.966           1.5
``diag_addr``, ``scan_in``, ``test_mode``
``rst_n``                                                  4.5             3.666           2.8
``scan_en``                                                3.5             2.666           3.8
all outputs                                                5.8             4.966           1.5
=========================================================  ==============  ==============  ===============

At 6.666 ns the capture bank's paths into the lanes keep +3.565 ns within
the chip's 4.966 ns on the routed 1.2 layout (run grade-1). In the deep-FIFO
derivative the paths to lanes 2 and 3 are about 250 um longer and are
measured on its own layout.

Inputs must not change earlier than 0.1 ns after the mean arrival, and
the outputs change no earlier than the mean arrival.

Front-end macro
---------------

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
``photon_fe_model.sv``                 behavioural model for the testbenches, which time-tags each
                                       rising edge on ``det`` against ``clk`` as the interface
                                       specification describes
=====================================  ============================================================

The macro's views give the same timing at both speed grades. That its
hits are valid 3.0 ns after ``clk`` and held 0.5 ns, that it takes its
configuration with 2.6 ns setup and 0.3 ns hold, and that its delay-locked
TDC locks at a 6.666 ns ``clk`` are assumptions at 150 MHz. They are open
until the macro's owners confirm them, and the 150 MHz grade must not be
sold before.

The macro needs a 30 um keep-out free of core cells and of core routing on
Metal1 to Metal5. The floorplan places a 30.24 um ring with openings for the
macro's own nets, and ``make check-keepout`` checks it on the layout. The
macro's ``clk`` pin is the core clock, delayed by the clock tree to the
arrival at the core's registers, and its ``lock`` output is asynchronous.

The boundary figures for the macro's designers come from the routed 2.1
chip with its extracted parasitics, one corner and one mode a session, at
each grade (``make chip-macro-timing``, run release-2.1). The
hits and the configuration are timed on ``core_clk``, so only mode
``func``'s setup follows the grade; mode ``shift`` runs the tester's 40 ns
clock at both:

=====  ======  ==================================  ==================================  ============================
Mode   Corner  Worst setup at a pin, 133.3 MHz     Worst setup at a pin, 150 MHz       Worst hold at a pin, both
=====  ======  ==================================  ==================================  ============================
func   slow    +2.269 ns (``cfg_data[13]``)        +1.435 ns (``cfg_data[13]``)        +0.570 ns (``clk``)
func   fast    +3.832 ns                           +2.998 ns                           +0.122 ns (``cfg_data[7]``)
shift  slow    +2.247 ns                           +2.247 ns                           +0.570 ns
shift  fast    +3.077 ns                           +3.077 ns                           +0.122 ns
=====  ======  ==================================  ==================================  ============================

Every pin's slack is listed in ``reports/photon_fe_timing_133.rpt`` and
``reports/photon_fe_timing_150.rpt``, and the supply drop at the macro in
``reports/photon_fe_ir_133.rpt`` and ``reports/photon_fe_ir_150.rpt``:
0.530% (133.3 MHz) and 0.531% (150 MHz) on ``VDDA``, and 0.588% on ``VSSA``
at both grades, against 2% (run release-2.1).
