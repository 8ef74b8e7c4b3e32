lane-signoff-2
==============

The lane's routed database was rebuilt in a new build folder from the same
RTL (commit c696254) and flow, and gave the same layout figures as
lane-route-1. This whole run, with the lane bench's eleven runs at
commit fec2af8, gave SIGNOFF PASS and was written with ``--record``.

.. image:: ../doc/images/lane_final.png
   :alt: Routed lane
   :width: 400

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   figures: bench_loop_cycles=25 synth_cells=5870 cell_area_um2=1.2521e+05 power_mw=10.398 setup_slack_ns=0.59174 hold_slack_ns=0.070035
   SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

========================  ==================  ==================
Figure                    lane-signoff-1      lane-signoff-2
========================  ==================  ==================
Coverage, lines/branches  98.6% / 96.8%       100.0% / 99.4%
Mutants, all/control      93.3% / 85.0%       100.0% / 90.0%
Power                     10.142 mW           10.398 mW
Setup, slow               +0.592 ns           +0.592 ns
Hold, fast                +0.070 ns           +0.070 ns
========================  ==================  ==================

Power follows the longer bench, whose activity it takes.
