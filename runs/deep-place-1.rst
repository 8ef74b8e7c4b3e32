deep-place-1
============

:Level: chip_deep (the deep-FIFO derivative's chip)
:Commit: 12ec5e3
:Command: ``make chip-deep-place chip-deep-place-paths chip-deep-equiv-place chip-deep-early``, then
          ``make CHIP_PRODUCT=chip_deep check-floorplan-chip``
:Reports: ``build/chip_deep/2_floorplan.log``, ``5_place.log``, ``5_place.clocks.rpt``,
          ``5_place.congestion.rpt``, ``5_place.paths_{func,shift}_{7.5,6.666}.rpt``,
          ``build/chip_deep/early/``, ``build/checks/chip_deep/``

This run placed the deep-FIFO derivative for the first time with its own
outline. Synthesis at depth 1,024 gave 3,439 logic cells, 1,190 registers
and 948 buffers and inverters (97,834 um2), against 3,214, 1,090 and 800
(90,130 um2) for release 2.1's chip from the same RTL at depth 256. The
write buffer, the wider pointers and the larger ``FIFO_LEVEL`` make the
difference.

Floorplan
---------

The core keeps release 2.1's width. The channel height is derived in the
settings from the macro's LEF. The 1,024-record macro has 380 signal pins
along a 685.49 um edge, 4.7% denser than the 256-record macro's 372 along
702.83 um. Scaling release 2.1's 15 rows under the pins by that density
gives 16 rows (60.48 um). The macro and its 3.84 um halo then take 103
rows, so the channel is 119 rows and the upper lanes stand at 1,111.32 um,
the plan's row. The strip above the FIFO is 3.97 um and stays closed to
routing.

::

   deep-FIFO derivative: RM_IHPSG13_2P_1024x32_c2_bm_bist, 16 rows below its pins, horizontal channel 449.82 um
   die 2332.80 x 2536.38 um, core 1572.48 x 1772.82 um at 380.16 381.78
   record FIFO u_core.u_record_fifo.u_sram.g_macro.u_macro at 0.0 721.98 R0
   strip over the FIFO below u_core.u_lane2: 236.21 um long, 3.97 um tall, closed to routing
   capture bank: 64 registers fenced above the keep-out
   core_clk pad centre at y 1268.0, channel from 1043.3 to 1493.1
   spares: 29 groups, 290 cells added, 261 kept from repair
   soft blockage below the FIFO: 60.48 um tall

Two pad settings differ from release 2.1's chip. In release 2.1 the pads
from the left VSSA pad up to ``core_clk`` stood packed, and ``core_clk``
was pushed up to 1,157 um. With ``core_clk`` aimed at the new channel's
middle, the spread moved VSSA 11 um up. VSSA now follows VDDA with the least
gap, as in release 2.1. The six pads above ``core_clk`` keep release 2.1's
stretch of 809.9 um above it (DR19), so ``rst_n`` moves up by 71 um with
``core_clk`` (1,591 against 1,520 um) rather than by about 164 um.

Release 2.1's spare groups 0 and 15 fall inside the new FIFO (DR17). The
derivative's points are derived from the FIFO and lane outlines. The column
above the FIFO gets a grid of two by three, the channel between the right
lanes two by two, the channel right of the FIFO and the rows below it two
each, and the vertical channel and the right strip one every 250 um. A
first grid with one group between the right lanes and two by two above the
FIFO left five registers 250.5 to 252.5 um from a group, measured across
and up.

Trees of the resets and the scan enable
---------------------------------------

Release 2.1's chip builds these trees on the first placement and holds them
under ``dont_touch`` through repair. In the taller die that failed twice:

- Held from the first placement, the core reset's leaves mixed capture-bank
  registers with registers that the timed placement took 480 um up the
  column. An ``sg13g2_inv_1`` leaf drove 0.35 pF at 2.2 ns of slew, and the
  capture bank missed its recovery time by 0.572 ns at 6.666 ns.
- Rebuilt on the timed placement and still held, the datapath reset's leaves
  reached spare flops 250 um apart. An ``sg13g2_inv_1`` drove 0.48 pF, and
  the FIFO write reset synchronizer missed by 2.563 ns.

The derivative's trees are now rebuilt on the timed placement and then left
to load repair, which buffers the few long leaves. Release 2.1's chip keeps
its held trees, and its placement is unchanged by this.

Timing
------

The flow's stage report propagates ``out_clk`` before the tree exists, so
that the record bus is timed against the forwarded clock. Without a tree,
the macro's ``B_CLK`` pin sees 7.7 ns of slew, its access grows to about
10.1 ns, and the report shows ``out_clk`` at -1.108 ns. That figure only
shows the missing tree. The tree builds the ``out_clk`` net, and after the
ECO stage the same path has +0.952 ns. Placed timing is therefore judged
on the long paths with ideal clocks (``chip-place-paths``), and the record
bus with the output clocks propagated:

=========================================  ===============  ===============
Path, slow corner, placed                  133.3 MHz        150 MHz
=========================================  ===============  ===============
``core_clk`` registers (a reset recovery)  +1.723 ns        +0.889 ns
``out_clk`` registers                      +3.746 ns        +3.746 ns
lane inputs                                +5.970 ns        +5.136 ns
FIFO DOUT into the read-ahead, 10 ns       +0.689 ns        +0.689 ns
record bus, clocks propagated              +0.994 ns        +0.994 ns
=========================================  ===============  ===============

Every path meets both grades. Placement repairs mode ``func`` alone, as in
release 2.1. Mode ``shift`` is first repaired behind the tree. Its worst
placed path is -0.409 ns, from ``rst_n`` to a write-pointer synchronizer,
where release 2.1's placed chip had -0.491 ns.

The FIFO read path has +0.689 ns against the plan's 1.5 ns. The access is
7.803 ns with the 5% derate. The read-ahead register did not stay at the
DOUT pins, and two inverters drive 0.127 pF to it, which takes 0.51 ns. The
path is met at both grades, and after the ECO stage it has +0.952 ns.

=================================================  ==============  ==================  ===========================
Figure, 150 MHz unless given                       deep-place-1    Release 2.1 placed  Bound
=================================================  ==============  ==================  ===========================
capture bank to lane 2, arrival (DR18)             2.918 ns        1.724 ns            within the chip's 4.966 ns
capture bank to lane 3, arrival (DR18)             3.064 ns        1.843 ns            within the chip's 4.966 ns
``rst_n`` into lanes 0, 1, 2, 3, ``shift`` (DR19)  +2.458, +1.144  +1.329, +0.525,     slack at least 0
                                                   +1.177, +1.177  -0.037, +1.126 ns
FIFO DOUT into the read-ahead                      +0.689 ns       +2.388 ns           slack at least 0
core_clk pad to lane 2 and 3 clock pins            1,422.7 and     1,244.3 and         none
                                                   1,584.7 um      1,406.3 um
flat utilization                                   51.6%           52.9% (routed)      52% within 3 points
die area                                           5,916,867 um2   5,334,880 um2       5.95e6 um2
farthest register from its spare group             210.9 um        228.6 um (routed)   250 um
=================================================  ==============  ==================  ===========================

The capture bank's hits reach lanes 2 and 3 about 1.2 ns later than in
release 2.1, and 1.90 ns remain of the chip's share. The ``rst_n`` bound
into the lanes has at least 1.144 ns at placement. The ``core_clk`` pad
stands 178 um further from the upper lanes' clock pins. The release 2.1
column is from the same report on release 2.1's placed chip (run
release-2.1's build), and the routed figures from run release-2.1.

The flow gives no IR drop at placement. The core grid covers the larger
FIFO with the same macro grid of Metal5 straps as in release 2.1, and the
drop is first measured at sign-off.

Checks
------

::

   utilization PASS: 51.6% against 52% +- 3 points, die 5916867 um2
   keep-out PASS: 0 cells and 0 wire shapes of other nets within 30 um of u_fe, signal nets not routed yet
   compared the sides and order of the pads, 72 package pins and 4 anchored pads
   padring PASS
   PASS registers: 1219, farthest u_core.u_record_fifo.head_valid$_DFFE_PN0P_ at 210.9 um from group 3, bound 250 um
   spares: 320 checks, 0 failed
   equivalence: ppmrx_chip netlist proved equal to its sources
   SIGNOFF PARTIAL chip_deep_150 (not signed off): 4 passed; not applicable: placement

The placed netlist is proved equal to the RTL at depth 1,024 with scan held
off. The sign-off command's early run passes its lock, constrained, sdc and
exceptions checks.

Congestion
----------

The trial route after placement left 1 track over the adjusted capacity,
on one Metal2 edge in the vertical channel 60 um below the crossing, where
the demapper's logic packs (103% there). Three earlier placements of the
derivative, with other tree and spare settings, left 0 tracks over, at 113%
to 115% in the same spot, and release 2.1's placed chip reached 114% there
too. The global route after the tree, which
gates detailed routing, left 0 tracks over the adjusted capacity
(``6_2_grt``), with setup +0.542 ns and hold +0.062 ns at 6.666 ns.

What was not checked
--------------------

IR drop and current density, flat timing through the lanes, and the
derivative's hold in mode ``shift`` are judged on the routed chip. The
trial route's single track is not mended at placement.

.. image:: ../doc/images/chip_deep_place.png
   :width: 400
