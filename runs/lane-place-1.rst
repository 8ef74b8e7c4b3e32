lane-place-1
============

:Level: lane
:Commit: aaef0bb
:Command: ``make lane-place``, then ``make lane-equiv``, ``make lane-check`` and
          ``make lane-early``
:Reports: ``build/lane/2_floorplan.log``, ``4_stitch.log``, ``5_place.log``,
          ``5_place.congestion.rpt``, ``build/lane/early/report.json``, and the
          excerpts in ``tools/logs/lane_synthesis.txt``,
          ``lane_placement.txt`` and ``lane_equivalence.txt``

This run took the lane from its first synthesis through placement and fixed
its floorplan. The outline became 460.80 x 661.50 um, a whole number of
tracks and rows, so that the copies in the chip's four orientations land on
the chip's tracks. The two banks went along the bottom and top edges against
the left edge, ``g_bank[0]`` in MX and ``g_bank[1]`` in R0, so both face the
logic band with their pins. The 190 signal pins went on Metal3 on the right
edge, clock first from the top.

Synthesis counted 5,872 cells, 1,086 of them registers, with an area of
196,859 um2 of which 98,977 um2 are the banks. Placement added a buffer at
each of the 50 inputs other than ``clk`` and at each of the 139 outputs, and its timing-driven passes and
repair brought the standard cells to 121,030 um2.

::

   logic band from 130.12 to 531.38 um
   190 pins on Metal3, 4 tracks apart
   scan swap: 1086 flops now scan flops on scan_en
   scan stitch: one chain of 1086 flops from scan_in to scan_out
   constraints cover every endpoint
   5_place_repair setup at slow: WNS 0.526 TNS 0.000
   hold at fast: WNS -0.131 TNS -4.234
   5_place setup at slow: WNS 0.496 TNS 0.000
   hold at fast: WNS -0.130 TNS -4.223
   5_place trial route: 27.58% of tracks used, overflow 0 (0 horizontal, 0 vertical)

Setup met with 0.496 ns to spare at the slow corner on placement
parasitics. The hold misses at the fast corner are expected before the
clock tree, and lane-route-1 repairs them. The trial global route kept 65%
of Metal2 and 50% of Metal3 free for the cells' pins and the banks' pin
escapes and still found no overflow.

========================================  ==================  ==================
Figure                                    After repair        After legalizing
========================================  ==================  ==================
setup WNS at slow                         +0.526 ns           +0.496 ns
hold WNS at fast, before the tree         -0.131 ns           -0.130 ns
utilization with the banks                                    73.3%
========================================  ==================  ==================

The floorplan check (``make lane-check``) on this placement passed all 26
of its items. They cover the size, utilization under 75%, fixed banks along
their edges facing the logic band, the signal pins on the right edge beside
the band, ``clk`` as the topmost pin, supply pins on TopMetal1 alone, and
one scan chain through all 1,086 flops. The
equivalence check found the placed netlist equal to the RTL with
``scan_en`` held at 0. The early sign-off run passed its lock, sdc,
constrained and exceptions checks, and the taps check does not apply to
this kit.

Nothing in this run measured the clock tree, routing, parasitics, IR drop
or the layout rules. Those start in lane-route-1.
