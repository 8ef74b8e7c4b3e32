lane-route-1
============

:Level: lane
:Commit: ebf74c2
:Command: ``make lane-final``, ``make lane-views`` and ``make lane-equiv-routed``,
          then two partial runs of the sign-off command on the routed lane
:Reports: ``build/lane/6_1_cts.log``, ``6_2_grt.log``, ``6_3_route.log``,
          ``6_final.log``, ``build/lane/equiv_routed/``,
          ``build/lane-signoff-partial/report.json`` and
          ``build/lane-signoff-decks/report.json``

This run took the placed lane of lane-place-1 through the clock tree,
global and detailed routing, fill, extraction at three corners, the GDS and
the views that the chip reads. It fixed four settings of the flow, each for
a reason that the run showed.

- Hold repair after the tree keeps 0.1 ns in hand. Hold into the banks lost
  0.07 ns from the placement estimate to the global routes.
- ``test_mode`` is held at 0 during repair after the tree. Left free, it
  reaches the clock gates' test enables, which the tree clocks about 0.6 ns
  ahead of the registers, and setup repair chased paths that never switch.
- Each input gets an antenna diode beside its pin (51 diodes), because the
  chip's wires to the lane are long.
- The fill leaves out decap cells, which break the kit's rule M1.b.

::

   6_1_cts_tree setup at slow: WNS 0.392 TNS 0.000
   hold at fast: WNS -0.124 TNS -3.550
   6_1_cts setup at slow: WNS 0.510 TNS 0.000
   hold at fast: WNS 0.103 TNS 0.000
   51 input diodes placed
   6_2_grt_first setup at slow: WNS 0.518 TNS 0.000
   hold at fast: WNS 0.034 TNS 0.000
   6_2_grt setup at slow: WNS 0.732 TNS 0.000
   hold at fast: WNS 0.101 TNS 0.000
   6_3_route: 0 rule violations, 0 antenna violations
   6_final setup at slow: WNS 0.571 TNS 0.000
   hold at fast: WNS 0.073 TNS 0.000
   clock tree at slow: insertion 0.680 to 0.900 ns, mean 0.816 ns, skew 0.220 ns

The tree has 183 buffers in five levels over 1,088 sinks. The global route
ended without overflow, and the detailed router cleared the violations of
its first pass in two more. The sign-off command then checked the routed
lane in two partial runs.

::

   PASS  placement    3 of 3 items passed, 7 s
   PASS  grid         7 of 7 items passed, 10 s
   PASS  antenna      1 of 1 items passed, 16 s
   PASS  electrical   19 of 19 items passed, 66 s
   PASS  slack        42 of 42 items passed, 66 s
   PASS  routing      6 of 6 items passed, 73 s
   PASS  macros       7 of 7 items passed, 73 s
   PASS  constrained  19 of 19 items passed, 91 s
   PASS  exceptions   3 of 3 items passed, 91 s
   PASS  clocks       10 of 10 items passed, 91 s
   PASS  sdc          20 of 20 items passed, 91 s
   PASS  lvs          10 of 10 items passed, 190 s
   PASS  drc          3 of 3 items passed, 343 s

========================================  ==============  ==============
Step                                      Setup at slow   Hold at fast
========================================  ==============  ==============
placement (lane-place-1)                  +0.496 ns       -0.130 ns
tree built, before repair                 +0.392 ns       -0.124 ns
after repair with 0.1 ns hold margin      +0.510 ns       +0.103 ns
first global route                        +0.518 ns       +0.034 ns
after repair on the global routes         +0.732 ns       +0.101 ns
routed, extracted, flow's report          +0.571 ns       +0.073 ns
sign-off, extracted, 5% OCV               +0.592 ns       +0.070 ns
========================================  ==============  ==============

The sign-off report gives these figures for the routed lane.

=======================================  ==================
Figure                                   Value
=======================================  ==================
placed cells                             7,146
standard-cell area                       125,212 um2
utilization with the banks               74.7%
wire                                     335,639 um, 57,501 vias
router violations                        0
clock insertion, slow, typical, fast     0.830, 0.524, 0.352 ns
clock skew                               0.087 ns
spread of port registers                 0.052 ns
setup slack at typical and fast          +0.954 ns, +1.156 ns
setup slack in mode ``shift``, slow      +32.092 ns
LVS                                      15,229 instances, 7,212 nets and
                                         192 ports compared, no opens or
                                         shorts
DRC                                      862 rules, 0 violations
=======================================  ==================

The flow's skew of 0.220 ns is the spread of arrival over all sinks, the
clock gates included. The sign-off figure of 0.087 ns is the one held
against the limit. The equivalence check found the routed netlist equal to
the RTL with ``scan_en`` held at 0.

The run left these unchecked. Sign-off ran only the checks listed above, so
IR drop, power, the bench on the netlist, coverage, mutants, clock-domain
crossings and the corner and parasitics checks did not run, and the lane is
not signed off. DRC did not check density, and DRC and LVS took the banks as
the kit's black boxes. The kit has no fast Liberty of the bank at -40 C, so
the fast corner times the banks at -55 C.
