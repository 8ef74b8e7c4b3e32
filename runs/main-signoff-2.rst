main-signoff-2
==============

``make signoff SIGNOFF_FLAGS=--record`` in the build of run main-signoff-1,
brought to c51fe3c, from 07:01 to 07:14 UTC. Every layout was up to date,
so make built nothing, and the run repeated the sign-off runs and the own
checks with both testbenches as they now stand: the chip bench with its
release file and the lane bench with its loop schedule from the cases.

.. code-block:: text

   SIGNOFF PASS lane_1_1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN chip_1_2 (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record
   signoff: every step passed

==================================  ================  ================
Figure                              release-1.2       main-signoff-2
==================================  ================  ================
chip setup / hold (ns)              +0.373 / +0.083   +0.373 / +0.083
lane setup / hold (ns)              +0.592 / +0.070   +0.592 / +0.070
throughput (Mb/s)                   316.79            316.79
chip power (mW)                     169.99            169.99
chip coverage, lines / branches     96.6 / 93.8%      96.6 / 93.8%
chip mutants, drawn / control       29 / 18           29 / 18
lane mutants, drawn / control       30 / 18           30 / 18
lane loop (cycles)                  25                25
==================================  ================  ================

The chip stays OPEN on the goal ``cells_added`` alone, as before.
