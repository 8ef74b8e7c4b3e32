release-3.0
===========

The release run of Bankswallow-PPMRX 3.0. A clean checkout of commit
3e7db55, with an empty ``build/``, ran ``make signoff SIGNOFF_FLAGS=--record``
and then ``make handoff``, from 06:20 to 07:32 UTC on 2026-12-24 (72
minutes), and the antenna probe of both chips after it. It synthesized the
lane and both chips from the RTL, laid the lane out once and the two chips
side by side at 6.666 ns, ran the six sign-off configurations one at a time
and every own check of both chips at both grades, and collected the views
of both products. ``--record`` renewed ``runs/signoff.csv``, which now
holds the derivative's figures too. ``signoff lock`` gave LOCK PASS in the
release checkout after the locked files were copied in. The run before it,
release-3.0-1, passed every check but left sign-off's hold under the ECO's
margin; this run differs from it only in that margin (0.12 ns).

.. image:: ../doc/images/chip_deep_3_0.png
   :width: 400
   :alt: Routed deep-FIFO chip, from make images on the release build

.. code-block:: text

   signoff summary
     lane: SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     lane_150: SIGNOFF PASS lane_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     chip: SIGNOFF PASS chip: 30 passed; not applicable: frozen, rebuilt, faults, record
     chip_150: SIGNOFF PASS chip_150: 30 passed; not applicable: frozen, rebuilt, faults, record
     chip_deep: SIGNOFF PASS chip_deep: 30 passed; not applicable: frozen, rebuilt, faults, record
     chip_deep_150: SIGNOFF PASS chip_deep_150: 30 passed; not applicable: frozen, rebuilt, faults, record
     PASS  lane-signoff ... chip_deep_150-signoff (six runs)
     PASS  lane-equivalence, chip-equivalence, spares, reset, scan-shift
     PASS  flat-timing, flat-timing-150, utilization, keep-out
     PASS  ir-and-current, ir-and-current-150, false-paths, false-paths-150
     PASS  pad-ring, lane-floorplan-and-scan
     PASS  chip_deep-equivalence, chip_deep-spares, chip_deep-reset, chip_deep-scan-shift
     PASS  chip_deep-flat-timing, chip_deep-flat-timing-150, chip_deep-utilization, chip_deep-keep-out
     PASS  chip_deep-ir-and-current, chip_deep-ir-and-current-150
     PASS  chip_deep-false-paths, chip_deep-false-paths-150, chip_deep-pad-ring
   signoff: every step passed
   handoff: 55 files in build/handoff, listed in build/handoff/MANIFEST

SHA-256 prefixes of the results:

=========================  ==========  ==================  ====================
File                       Lane        Release 2.1's chip  Deep-FIFO derivative
=========================  ==========  ==================  ====================
synthesized netlist        ee5f9d3a    c1171bb8            df294b85
final DEF                  6dc4ae15    b4cd95ad            0a8b9070
final netlist              84d34359    753fd808            6625dce7
final GDS                  5ad7d9b6    7902dd62            dd364e83
=========================  ==========  ==================  ====================

The lane's files are release-2.1's. Release 2.1's chip is synthesized from
the same logic as in release 2.1 (proved by ``make chip-equiv-2-1``), but
the record FIFO's macro now stands in a generate block of its wrapper, so
its instance and its 33 tie cells carry the block's name. Named back and
sorted, this run's routed DEF before the ECO stage (``6_3_route``) equals
release-2.1's. The ECO stage then adds hold buffers at its new margin and
routes 77 nets again, so the final DEF and GDS differ from release-2.1's
(7460560c and 7b9f6a86). Run release-3.0-1, with release 2.1's margin,
gave release 2.1's final layout but for those names.

The derivative against release 2.1's chip
-----------------------------------------

Both chips from this run. Setup and hold are the worst of both modes and
all corners at the grade's period; flat timing is the project's own check
through the lanes. The long paths come from ``chip-final-paths`` on the
release build, with the trees and extracted parasitics at the slow corner.

=============================================  ===================  ===================  ===================  ===================
Figure                                         2.1 chip, 133.3 MHz  2.1 chip, 150 MHz    deep, 133.3 MHz      deep, 150 MHz
=============================================  ===================  ===================  ===================  ===================
setup / hold, chip                             +0.938 / +0.140 ns   +0.460 / +0.140 ns   +0.919 / +0.118 ns   +0.597 / +0.118 ns
setup / hold, flat                             +0.941 / +0.052 ns   +0.368 / +0.052 ns   +0.942 / +0.052 ns   +0.431 / +0.052 ns
FIFO DOUT into the read-ahead, 10 ns           +2.276 ns            +2.276 ns            +0.952 ns            +0.952 ns
capture bank into lanes 2 and 3                +4.476, +4.433 ns    +3.642, +3.599 ns    +4.519, +4.558 ns    +3.685, +3.724 ns
``rst_n`` into the lanes, ``shift``, least     +2.529 ns            +2.529 ns            +2.590 ns            +2.590 ns
insertion from the pad                         2.194 ns             2.194 ns             2.222 ns             2.222 ns
skew, func / shift, slow                       0.266 / 0.392 ns     0.266 / 0.392 ns     0.273 / 0.395 ns     0.273 / 0.395 ns
static IR, core over both levels               0.637%               0.716%               0.632%               0.711%
static IR, analog                              0.588%               0.588%               0.588%               0.589%
power, chip                                    166.27 mW            179.86 mW            167.27 mW            180.99 mW
power, chip core (less pad cells)              56.85 mW             62.68 mW             57.85 mW             63.81 mW
standard cells after routing                   127,596 um2          same layout          138,716 um2          same layout
utilization, flat (52%)                        52.9%                same layout          51.9%                same layout
die area                                       5,334,880 um2        same die             5,916,867 um2        same die
spares, farthest register (250 um)             160 cells, 228.6 um  same layout          290 cells, 210.9 um  same layout
scan chains                                    1,489 / 1,489 /      same layout          1,517 / 1,517 /      same layout
                                               1,488 / 1,488                             1,517 / 1,516
coverage, lines / branches                     97.0 / 94.1%         97.5 / 94.9%         97.0 / 94.1%         97.6 / 95.1%
mutants, all / control                         29 of 30, 18 of 20   29 of 30, 18 of 20   29 of 30, 18 of 20   29 of 30, 18 of 20
throughput at k = 4                            316.79 Mb/s          356.4 Mb/s           316.79 Mb/s          356.4 Mb/s
loop latency                                   26 cycles            26 cycles            26 cycles            26 cycles
=============================================  ===================  ===================  ===================  ===================

``rst_n`` is bounded to 6.666 ns in mode ``shift`` at both grades. The derivative's capture bank reaches lanes 2 and 3 with
+3.685 and +3.724 ns, so the longer trip of DR18 costs nothing at this
grade, and ``rst_n`` keeps +2.590 ns into the lanes (DR19). The FIFO's read
path keeps +0.952 ns against the plan's 1.5 ns: the 1,024-record macro's
access is 7.80 ns with the 5% derate, and the read-ahead register stands
about 0.5 ns of wire from its DOUT pins.

Power by group in mW, from each run's table of instances
(``scripts/power_groups.py``, with the lanes' own figure):

=================  ========  ========  ========  ========
Group              2.1 chip  2.1 chip  deep      deep
                   7.5 ns    6.666 ns  7.5 ns    6.666 ns
=================  ========  ========  ========  ========
clock tree         2.146     2.372     2.463     2.723
registers          5.500     6.133     6.015     6.707
logic              0.361     0.404     0.378     0.423
buffers            0.931     1.043     0.881     0.988
hold buffers       0.006     0.007     0.007     0.008
spares             0.093     0.104     0.166     0.187
SRAMs              0.173     0.205     0.290     0.345
lanes              37.973    42.738    37.973    42.738
front end          9.668     9.676     9.680     9.690
pad cells          109.417   117.179   109.417   117.179
total              166.267   179.861   167.270   180.989
=================  ========  ========  ========  ========

The derivative's core draws 1.0 and 1.1 mW more than release 2.1's chip:
its 100 more registers (the write buffer, the wider pointers and
``FIFO_LEVEL``), the larger macro's 0.12 and 0.14 mW, and 130 more spare
cells. Its standard cells are 11,120 um2 more: about 7,700 um2 from
synthesis (the write buffer, the wider pointers and ``FIFO_LEVEL``), about
1,900 um2 of spare cells, and the rest in the buffers and trees of the
taller die.

Coverage and mutants are each configuration's own sign-off figures. The
survivors of both chips are release 2.1's three, proved equivalent at the
default depth (run bench-3.0).

Antenna probe
-------------

The kit's antenna deck, with drivers that only a higher metal joins
counted too, found no marker on either chip's GDS.

.. code-block:: text

   make antenna-strict
   markers PASS: 0 in build/antenna/antenna.lyrdb
   make CHIP_PRODUCT=chip_deep antenna-strict
   markers PASS: 0 in build/antenna/chip_deep/antenna.lyrdb

What failed or went unchecked
-----------------------------

Nothing failed in this run. Unchecked or open:

- The flow's own extraction reads hold at the fast corner up to 0.061 ns
  above sign-off's (run release-3.0-1). The 0.12 ns margin covers that
  gap on these layouts; the flow does not read sign-off's parasitics.
- The derivative's trial route after placement left 1 track over on one
  edge (run deep-place-1); the global route behind the tree left none.
- The bounds check on ``FIFO_LEVEL`` before each reset was never seen
  failing on its own, and the survivors' proofs ran at the default depth
  only (run bench-3.0).
- The macro's write cycle time, which the write buffer allows for, is a
  figure for its provider to confirm (integration notes).
- Release 2.1's area targets stay open (``signoff/pending``); at this
  commit release 2.1's chip has 127,596 um2 of standard cells, 4.0% below
  release 2.0's 132,879 um2 against 5%.
