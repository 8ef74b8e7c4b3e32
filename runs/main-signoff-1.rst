main-signoff-1
==============

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 63219ee
with an empty ``build/``, from 06:01 to 06:31 UTC. The run checks that the
main line, whose constraints now serve both speed grades, still rebuilds
and signs off release 1.2 as release-1.2 did. The 1.x chain reads the
constraints under ``constraints/release-1/``, which are byte copies of those
at ad55832, through ``CHIP_CONSTRAINTS`` and ``LANE_CONSTRAINTS``.

.. code-block:: text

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
   SIGNOFF PASS lane_1_1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN chip_1_2 (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

The step table calls a level's run a pass when its verdict is PASS or OPEN.
The chip stays OPEN on the goal ``cells_added`` alone, with the same count
of 1 for ``spare_8_tiehi`` as in release-1.2. The ``tool:`` row was tried
again with the sign-off command at version 1.6d and is unchanged.

Every layout that the run built is the same file as release-1.2's:

==============================  =============
File under ``build/``           MD5, first 12
==============================  =============
``lane/6_final.def``            754580e7a0f6
``lane/7_final.def``            fe6a47b07389
``lane/7_final.gds``            ac02e0e9b695
``chip/6_final.def``            e57a31bac150
``chip/7_final.def``            0f27d1be17c4
``chip/8_final.def``            fcf82860c443
``chip/8_final.gds``            5dab0f218336
``chip/8_final.v``              2ca2dbd1c9e1
``eco/chip/synth.v``            101ace1b9bf3
==============================  =============

The chip's figures equal release-1.2's: setup +0.373 ns, hold +0.083 ns,
316.79 Mb/s and 169.99 mW. The checkout held the lane bench's changes for
both grades but not yet the chip bench's. Run main-signoff-2 repeats the
sign-off runs at c51fe3c, with both benches as they now stand.
