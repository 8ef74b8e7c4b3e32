liberty-1
=========

The whole sign-off of both products at both grades with each corner's pad
Liberty read once. A clean checkout of commit abfabc6, with an empty
``build/``, ran ``make signoff`` from 23:43 on 2026-12-25 to 01:31 UTC on
2026-12-26 (108 minutes, with CI running beside it for 50 of them).
``signoff lock`` gave LOCK PASS in the checkout after the locked files
were copied in. Commit f82f55d, after it, changes only the order of CI's
steps.

.. image:: ../doc/images/chip_deep_3_1.png
   :width: 400
   :alt: Routed deep-FIFO chip of release 3.1, which this run rebuilt unchanged

.. code-block:: text

   signoff summary
     lane: SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
     lane_150: SIGNOFF PASS lane_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
     chip: SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults
     chip_150: SIGNOFF PASS chip_150: 31 passed; not applicable: frozen, rebuilt, faults
     chip_deep: SIGNOFF PASS chip_deep: 31 passed; not applicable: frozen, rebuilt, faults
     chip_deep_150: SIGNOFF PASS chip_deep_150: 31 passed; not applicable: frozen, rebuilt, faults
     PASS  lane-signoff ... chip_deep_150-signoff (six runs)
     PASS  liberty-once
     PASS  lane-equivalence, chip-equivalence, spares, reset, scan-shift
     PASS  flat-timing, flat-timing-150, utilization, keep-out
     PASS  ir-and-current, ir-and-current-150, false-paths, false-paths-150
     PASS  pad-ring, lane-floorplan-and-scan
     PASS  chip_deep-equivalence, chip_deep-spares, chip_deep-reset, chip_deep-scan-shift
     PASS  chip_deep-flat-timing, chip_deep-flat-timing-150, chip_deep-utilization, chip_deep-keep-out
     PASS  chip_deep-ir-and-current, chip_deep-ir-and-current-150
     PASS  chip_deep-false-paths, chip_deep-false-paths-150, chip_deep-pad-ring
   signoff: every step passed

Step ``liberty-once`` (``make check-liberty``) on the six runs' timer
scripts, 36 lists in all (two modes, three corners, six runs):

.. code-block:: text

   PASS  chip shadowed/slow_1p08V_125C (func): 104 cells, each defined once in 7 Liberty files
   PASS  chip_deep shadowed/slow_1p08V_125C (func): 105 cells, each defined once in 8 Liberty files
   PASS  lane shadowed/slow_1p08V_125C (func): 85 cells, each defined once in 2 Liberty files
   ... (the same for every corner, mode and run)
   PASS

The run rebuilt release 3.1's layouts: the SHA-256 prefixes of the lane's
final DEF (6dc4ae15), of release 2.1's chip's final DEF and GDS (6c8fadec,
e53fc91e) and of the derivative's synthesized netlist, final DEF and GDS
(24d4c0c9, 9b1b0689, bc0f986a) are those of run release-3.1. The
sign-off command's ``record`` check (the main figures within 2% of
``runs/signoff.csv``, which run release-3.1 wrote) passed in all six runs,
and each figure that the file holds is equal to the run's to the file's
six significant digits. The figures are release 3.1's:

==============  ==========  =========  ==========  =================
Configuration   Setup (ns)  Hold (ns)  Power (mW)  Cells (um2)
==============  ==========  =========  ==========  =================
lane            +0.623      +0.047     9.49        129,880
lane_150        +0.518      +0.047     10.68       129,880
chip            +0.843      +0.150     166.90      132,030
chip_150        +0.490      +0.150     180.56      132,030
chip_deep       +0.826      +0.152     167.58      139,090
chip_deep_150   +0.393      +0.152     181.33      139,090
==============  ==========  =========  ==========  =================

Not run here: ``make handoff`` and the antenna probe, whose inputs (the
layouts and the flow's own views) are those of run release-3.1.
