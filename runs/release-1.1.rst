release-1.1
===========

The release run of Bankswallow-PPMRX 1.1. A clean checkout of commit
7c4394f, with an empty ``build/``, ran ``make signoff
SIGNOFF_FLAGS=--record`` once, from 00:11 to 00:39 UTC (28.0 minutes). It
rebuilt release 1.0's layouts from the committed 1.0 netlists, applied the
ECO stages of release 1.1 (the lane's spare groups, then the chip's patch
and spare groups), and ran the whole sign-off of both 1.1 levels, both
equivalence proofs and every own check. Every step passed. ``make handoff``
and ``make bondout`` then ran in the same checkout.

.. code-block:: text

   signoff summary
     lane: SIGNOFF PASS lane_1_1: 30 passed; not applicable: rebuilt, levels, faults, record
     chip: SIGNOFF PASS chip_1_1: 31 passed; not applicable: rebuilt, faults, record
     PASS  lane-signoff
     PASS  chip-signoff
     PASS  lane-equivalence
     PASS  chip-equivalence
     PASS  spares
     PASS  reset
     PASS  scan-shift
     PASS  flat-timing
     PASS  utilization
     PASS  keep-out
     PASS  ir-and-current
     PASS  false-paths
     PASS  lane-floorplan-and-scan
   signoff: every step passed

The rebuilt 1.0 layouts are those of release-1.0: the chip's and the lane's
DEFs and netlists hash alike with that run's. The 1.1 DEFs hash alike with
those of the dress rehearsal below. The 1.1 figures below are the
same as in the second dress rehearsal, and the first, eco-1, ran the same
flow from commit c3a459c and found the three faults that the commits after it mend (a patch
that took two address registers to 10 and 9 loads against 8, the spare
flip-flops missing from the chip's clock-tree exception, and no 1.1
synthesized netlist built ahead of the chip's sign-off).

.. image:: ../doc/images/chip_eco.png
   :alt: The 1.1 chip, with the patch's cells in red and the spare groups in yellow
   :width: 500

.. image:: ../doc/images/chip_eco_zoom.png
   :alt: The patch's cells beside the register file and the demapper
   :width: 600

The patch's cells (red) lie beside the register file and the demapper, at
the crossing of the channels; the spare groups (yellow) stand at the points
of the specification's section Spare cells.

Release 1.0 against release 1.1
-------------------------------

Each figure is from the whole sign-off run of the level (release-1.0's and
this run's), or from the own check named.

==========================================  ======================  ======================
Figure                                      1.0 (release-1.0)       1.1 (release-1.1)
==========================================  ======================  ======================
chip setup, func, slow / fast               +0.490 / +0.961 ns      +0.490 / +0.961 ns
chip hold, func, slow / fast                +0.255 / +0.078 ns      +0.256 / +0.081 ns
chip setup, shift, slow / fast              +1.169 / +4.111 ns      +1.161 / +4.111 ns
chip hold, shift, slow / fast               +0.255 / +0.099 ns      +0.256 / +0.099 ns
lane setup, func, slow / fast               +0.592 / +1.156 ns      +0.592 / +1.156 ns
lane hold, func, slow / fast                +0.241 / +0.070 ns      +0.241 / +0.070 ns
lane setup, shift, slow / fast              +32.092 / +32.656 ns    +32.092 / +32.656 ns
lane hold, shift, slow / fast               +0.241 / +0.070 ns      +0.241 / +0.070 ns
flat timing, setup / hold (own check)       +0.449 / +0.072 ns      +0.449 / +0.073 ns
core clock insertion / skew (own check)     1.980 / 0.322 ns        1.982 / 0.322 ns
chip power, workload                        169.91 mW               169.95 mW
lane power, workload                        10.398 mW               10.398 mW
chip cells placed / cell area               7,491 / 123,323 um2     7,688 / 125,849 um2
lane cells placed / cell area               7,146 / 125,212 um2     7,256 / 126,649 um2
chip synthesis cells / registers            5,026 / 1,051           5,098 / 1,055
utilization, flat (own check)               51.9%                   52.3%
die                                         5,334,880 um2           5,334,880 um2
IR drop, chip sign-off / summed core        0.714% / 0.693%         0.715% / 0.694%
IR drop, ``VDDA`` / ``VSSA``                0.531% / 0.588%         0.531% / 0.588%
chip coverage, lines / branches             94.9% / 90.7%           96.6% / 93.8%
chip mutants, all / control                 29 of 30 / 18 of 20     29 of 30 / 18 of 20
lane coverage, lines / branches             100.0% / 99.4%          100.0% / 99.4%
lane mutants, all / control                 30 of 30 / 18 of 20     30 of 30 / 18 of 20
throughput at the pins                      316.79 Mb/s             316.79 Mb/s
scan chains                                 1,349 / 1,348 /         1,349 / 1,348 /
                                            1,349 / 1,349           1,351 / 1,351
==========================================  ======================  ======================

ECO figures
-----------

The ``frozen`` check of each 1.1 level against the rebuilt 1.0 layout gave
these figures, and the ECO's goals (no cell moved, removed or resized)
passed.

=================  ======  ======
Figure             Lane    Chip
=================  ======  ======
cells_added        99      185
cells_removed      0       0
cells_resized      0       0
cells_moved        0       0
nets_rerouted      35      252
=================  ======  ======

The ECO stages' own logs count 110 cells in the lane (11 groups of 10) and
197 in the chip: 75 patch cells, 2 fanout buffers and 120 spare cells. In
both levels sign-off's count is one cell a spare group lower. The chip's
stage buffered ``access_addr[0]`` and ``access_addr[2]``, which drive eight
loads in 1.0, and moved three and two of their 1.0 loads onto the buffers.
The four ``LANE_ENABLE`` registers joined chains 2 and 3 (two each) ahead
of configuration writer registers. The chip's router left no violation and
no antenna, and no 1.0 cell moved.

``make chip-compare`` compared the 1.1 chip's GDS with 1.0's, layer by
layer (area of the exclusive or, in um2). Only layers with a change are
listed; the two top metals, where the power grid is, are unchanged.

==========  ====================  ==============
Layer       Use                   Changed (um2)
==========  ====================  ==============
1/0         Activ                 3,643.8
5/0         GatPoly               3,463.5
6/0         Cont                  326.8
8/0         Metal1                2,339.9
8/2         Metal1 pins           432.6
8/22        Metal1 fill           875.0
10/0        Metal2                1,250.0
10/22       Metal2 fill           2,472.9
14/0        pSD                   102.3
19/0        Via1                  45.8
29/0        Via2                  56.6
30/0        Metal3                1,385.3
30/22       Metal3 fill           2,222.2
31/0        NWell                 108.3
49/0        Via3                  12.2
50/0        Metal4                962.0
50/22       Metal4 fill           1,328.0
66/0        Via4                  5.0
67/0        Metal5                648.7
67/22       Metal5 fill           1,526.7
==========  ====================  ==============

Own checks
----------

.. code-block:: text

   reset simulation PASS: 4 runs, no unknown control output after reset
   scan shift PASS: 4 chain(s) of 1349, 1348, 1351, 1351 flops, every pattern bit out after exactly the chain's length, 2 s
   flat timing PASS: setup WNS 0.449 ns, hold WNS 0.073 ns over 4 of 4 sessions; core_clk insertion 1.982 ns (limit 3.5), skew 0.322 ns (limit 0.6)
   utilization PASS: 52.3% against 52% +- 3 points, die 5334880 um2
   keep-out PASS: 0 cells and 0 wire shapes of other nets within 30 um of u_fe
   IR PASS: core rails 0.694% over both levels (limit 3.0%), analog rails 0.588% (limit 2.0%), 0 segments over the current density
   exceptions PASS: 6 false paths inside one clock proved on build/chip/7_final.v
   PASS registers: 1097, farthest u_ranker.u_presort.out_entries[31]$_DFF_PN0_ at 143.5 um from group 6, bound 160 um
   PASS registers: 1067, farthest u_core.u_demapper.term[3]$_DFF_PN0_ at 230.2 um from group 3, bound 250 um
   spares: 133 checks, 0 failed
   26 passed, 0 failed

Equivalence: the routed lane and the routed chip were each proved equal to
their 1.1 RTL (exit 0), the chip with scan held off, its pads modelled and
the lanes and front end compared at their pins. The two ``PASS registers``
lines are the spare check's reach on the lane and on the chip, and the last
line is the lane's floorplan and scan check.

Hand-off
--------

``make handoff`` took 4.3 s and collected 30 files under
``build/handoff/``, each listed in its ``MANIFEST`` with size and SHA-256.
The lane's two SDC files are now written from the routed lane and source
nothing.

.. code-block:: text

   chip/ppmrx_chip.gds                      163585612
   chip/ppmrx_chip.v                        992966
   lane/ppmrx_lane.gds                      9355174
   lane/ppmrx_lane_func.sdc                 77504
   lane/ppmrx_lane_shift.sdc                77507
   reports/photon_fe_timing.rpt             18524

.. code-block:: text

   worst at the macro's pins, mode func at slow: setup 2.477 ns, hold 0.695 ns
   worst at the macro's pins, mode func at fast: setup 3.861 ns, hold 0.078 ns
   worst at the macro's pins, mode shift at slow: setup 3.732 ns, hold 0.695 ns
   worst at the macro's pins, mode shift at fast: setup 4.112 ns, hold 0.133 ns
   record bus at slow: setup 1.473 ns, hold 0.750 ns; delay element 1.963 ns
   record bus at fast: setup 0.963 ns, hold 2.164 ns; delay element 0.813 ns

``make bondout`` wrote the same Bond-out table as the one committed, since
the ECO moves no pad; only the comment that names its source DEF changed.

Against the README
------------------

The README's table of targets was written from this run. Not run here: the
hand-made mutants of the new logic (``make eco-mutants``, 17 of 19 caught
on the same sources, outside this run), the strict antenna probe, and any
run of the lane RTL from a two-state random start.
