release-1.2
===========

The release run of Bankswallow-PPMRX 1.2. A clean checkout of commit
ad55832, with an empty ``build/``, ran ``make signoff
SIGNOFF_FLAGS=--record`` once, from 03:33 to 04:01 UTC (27.4 minutes). It
rebuilt release 1.0's layouts from the committed 1.0 netlists, release
1.1's ECO stages with the committed 1.1 patch netlist, and then release
1.2's metal-only stage, and ran the whole sign-off of the lane and of the
1.2 chip, both equivalence proofs and every own check. ``make handoff`` and
``make bondout`` then ran in the same checkout.

.. code-block:: text

   signoff summary
     lane: SIGNOFF PASS lane_1_1: 30 passed; not applicable: rebuilt, levels, faults, record
     chip: SIGNOFF OPEN chip_1_2 (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record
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

The chip is **open, not signed off**, on one item: the goal of 0 cells added.
Sign-off's frozen comparison counts the spare high tie of group 8 as added,
because its output had no net in 1.1, although the cell stands in the 1.1
layout at the same place with the same master (run eco-2). ``placement``
and ``base_layers`` found no change, the ECO stage's own comparison of all
62,883 cells, fill included, found none, and the GDS comparison below found
no change outside Metal1 to Metal5 and their vias. The item stands in
``signoff/pending`` as a limit of the sign-off command. Every other chip
check passed, ``[frozen]`` with ``base_layers``, ``placement``, ``ports``,
``pins``, ``pin_order``, ``outline``, ``clock_tree`` and TopMetal1,
TopMetal2, TopVia1 and TopVia2 among them, as did the goals of 0 cells
removed, resized and moved.

The rebuilt 1.0 and 1.1 layouts are those of release-1.1: the DEFs and
netlists of ``6_final`` and ``7_final`` at both levels hash alike with that
run's. The 1.2 DEF, netlist and GDS hash alike with those of the working
build on which the strict antenna probe and the last eco-2 sign-off ran. A
first release run of commit cd88f02 failed only its false-path proof, which
did not know the spare flip-flops' ``RESET_B`` as a reset pin; commit
ad55832 mends the check, and nothing of the layout changed.

.. image:: ../doc/images/chip_eco_1_2.png
   :alt: The 1.2 chip, with the spare cells it took in red, the 1.1 patch in cyan and the other spares in yellow
   :width: 500

.. image:: ../doc/images/chip_eco_1_2_zoom.png
   :alt: The spare cells of groups 4, 6, 7, 8 and 9 beside the register file
   :width: 600

Release 1.1 against release 1.2
-------------------------------

Each figure is from the whole sign-off run of the level (release-1.1's and
this run's), or from the own check named. The lane is the same layout in
both.

==========================================  ======================  ======================
Figure                                      1.1 (release-1.1)       1.2 (release-1.2)
==========================================  ======================  ======================
chip setup, func, slow / fast               +0.490 / +0.961 ns      +0.373 / +0.961 ns
chip hold, func, slow / fast                +0.256 / +0.081 ns      +0.256 / +0.083 ns
chip setup, shift, slow / fast              +1.161 / +4.111 ns      +1.161 / +4.111 ns
chip hold, shift, slow / fast               +0.256 / +0.099 ns      +0.256 / +0.099 ns
lane setup, func, slow / fast               +0.592 / +1.156 ns      +0.592 / +1.156 ns
lane hold, func, slow / fast                +0.241 / +0.070 ns      +0.241 / +0.070 ns
flat timing, setup / hold (own check)       +0.449 / +0.073 ns      +0.373 / +0.073 ns
core clock insertion / skew (own check)     1.982 / 0.322 ns        1.982 / 0.322 ns
core clock sinks, func / shift              5,133 / 5,410           5,136 / 5,413
chip power, workload                        169.95 mW               169.99 mW
chip cells placed / cell area               7,688 / 125,849 um2     7,688 / 125,849 um2
chip synthesis cells / registers            5,098 / 1,055           5,128 / 1,058
utilization, flat (own check)               52.3%                   52.3%
die                                         5,334,880 um2           5,334,880 um2
IR drop, chip sign-off / summed core        0.715% / 0.694%         0.715% / 0.694%
IR drop, ``VDDA`` / ``VSSA``                0.531% / 0.588%         0.531% / 0.588%
chip coverage, lines / branches             96.6% / 93.8%           96.6% / 93.8%
chip mutants, all / control                 29 of 30 / 18 of 20     29 of 30 / 18 of 20
lane coverage, lines / branches             100.0% / 99.4%          100.0% / 99.4%
lane mutants, all / control                 30 of 30 / 18 of 20     30 of 30 / 18 of 20
throughput at the pins, every lane enabled  316.79 Mb/s             316.79 Mb/s
scan chains                                 1,349 / 1,348 /         1,350 / 1,350 /
                                            1,351 / 1,351           1,351 / 1,351
==========================================  ======================  ======================

The chip's worst paths in both releases run from ``scan_en`` to the scan
enables of the FIFO's head register, under the 7.5 ns delay of mode
``func``. In 1.1 the worst, to ``head_data[6]``, had +0.490 ns, and it has
the same in 1.2. The one to ``head_data[30]`` fell to +0.373 ns, because
``IRQ_ENABLE[5]``'s multiplexer takes its select from the scan enable net
of its chain neighbour, which is that register's branch of the tree. The
lock-loss logic has more margin: ``response_data[5]``, the tightest
register that the change feeds, has +0.532 ns in the flow's report of the
extracted chip.

ECO figures
-----------

=================  ======  =====================================================
Figure             Chip    Note
=================  ======  =====================================================
cells_added        1       the spare high tie, as above; 0 by the stage's count
cells_removed      0
cells_resized      0
cells_moved        0
nets_rerouted      56      47 nets whose pins changed, and neighbours' wires
=================  ======  =====================================================

The stage took 18 spare cells of groups 4, 6, 7, 8 and 9
(``eco/spares_used_1_2.txt``) and left 102 of the chip's 120. Among those
left are nine flip-flops, nine multiplexers and seven AND-OR gates; groups
4, 7 and 8 have no flip-flop left. The lane's 110 spare cells are all left.
The router left no violation and no antenna.

``make chip-compare-1.2`` compared the 1.2 chip's GDS with 1.1's, layer by
layer (area of the exclusive or, in um2), and passed: no layer below
Metal1 changed, and neither did Metal1, the two top metals or their vias.
Only layers with a change are listed.

==========  ====================  ==============
Layer       Use                   Changed (um2)
==========  ====================  ==============
10/0        Metal2                441.6
10/22       Metal2 fill           237.5
19/0        Via1                  1.6
29/0        Via2                  11.7
30/0        Metal3                411.8
30/22       Metal3 fill           500.2
49/0        Via3                  5.8
50/0        Metal4                1,053.5
50/22       Metal4 fill           1,454.3
66/0        Via4                  3.9
67/0        Metal5                218.4
67/22       Metal5 fill           740.2
==========  ====================  ==============

The Activ and GatPoly fill is 1.1's, copied from the 1.1 GDS, so no
base layer differs.

Own checks
----------

.. code-block:: text

   reset simulation PASS: 4 runs, no unknown control output after reset
   scan shift PASS: 4 chain(s) of 1350, 1350, 1351, 1351 flops, every pattern bit out after exactly the chain's length, 2 s
   flat timing PASS: setup WNS 0.373 ns, hold WNS 0.073 ns over 4 of 4 sessions; core_clk insertion 1.982 ns (limit 3.5), skew 0.322 ns (limit 0.6)
   utilization PASS: 52.3% against 52% +- 3 points, die 5334880 um2
   keep-out PASS: 0 cells and 0 wire shapes of other nets within 30 um of u_fe
   IR PASS: core rails 0.694% over both levels (limit 3.0%), analog rails 0.588% (limit 2.0%), 0 segments over the current density
   exceptions PASS: 6 false paths inside one clock proved on build/chip/8_final.v
   PASS registers: 1067, farthest u_core.u_demapper.term[3]$_DFF_PN0_ at 230.2 um from group 3, bound 250 um
   spares: 133 checks, 0 failed

Insertion and skew by mode, from the flat timing check:

=======  ======  ================  ==========
Mode     Corner  Insertion (ns)    Skew (ns)
=======  ======  ================  ==========
func     slow    1.703 to 1.982    0.279
func     fast    0.693 to 0.778    0.085
shift    slow    1.660 to 1.982    0.322
shift    fast    0.675 to 0.796    0.121
=======  ======  ================  ==========

Equivalence: the routed chip was proved equal to the 1.2 RTL (exit 0), with
scan held off, its pads modelled and the lanes and front end compared at
their pins, and the routed lane to its RTL. The spare check read the list
of used spares and found each of the 18 with every input off the ties and
its output loaded, and every other spare tied and unloaded.

Hand-off
--------

``make handoff`` collected 30 files under ``build/handoff/``, listed in its
``MANIFEST``.

.. code-block:: text

   worst at the macro's pins, mode func at slow: setup 2.474 ns, hold 0.695 ns
   worst at the macro's pins, mode func at fast: setup 3.861 ns, hold 0.078 ns
   worst at the macro's pins, mode shift at slow: setup 3.732 ns, hold 0.695 ns
   worst at the macro's pins, mode shift at fast: setup 4.112 ns, hold 0.134 ns
   record bus at slow: setup 1.473 ns, hold 0.750 ns; delay element 1.963 ns
   record bus at fast: setup 0.963 ns, hold 2.164 ns; delay element 0.813 ns

``make bondout`` wrote the same Bond-out table, since the change moves no
pad; only the comment that names its source DEF changed.

Outside this run
----------------

These ran on the same sources or the same layout, but not in this run:

- The strict antenna probe (the kit's antenna deck without credit for a
  driver that only a higher metal joins) on the 1.2 chip GDS, byte for byte
  this run's, in 7.7 minutes: no marker.
- ``make eco-mutants``: 17 of 19 of the 1.1 logic's hand-made mutants and
  26 of 26 of the lock-loss logic's.
- ``make formal-lost``: 20 of 20 proof runs as expected, so the surviving
  mutants of the lost-decision mask are proved equivalent.
- The model's tests: 99 pass.

Not run: any run of the lane RTL from a two-state random start.
