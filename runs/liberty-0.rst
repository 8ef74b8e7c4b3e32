liberty-0
=========

Two timing-only sign-off runs of release 2.1's chip at 133.3 MHz
(``signoff run signoff/chip.toml --only timing -j 4``), one with the chip
sign-off configuration of commit 63634b5 and one with that of commit
abfabc6, which reads the kit's pad Liberty once at each corner, on
2026-12-25 between 23:30 and 23:40 UTC. Both judged the same layout:
``make chip-final`` on a new checkout of commit 63634b5, whose synthesized
netlist, final DEF and final GDS have release 3.1's SHA-256 prefixes
(90f866ba, 6c8fadec, e53fc91e; run release-3.1).

The Liberty files of the slow corner, in the order that the timer script of
each mode reads them, with the configuration of 63634b5:

.. code-block:: text

   sg13g2_stdcell_slow_1p08V_125C.lib
   sg13g2_io_slow_1p08V_3p0V_125C.lib          (the corner's extra_lib)
   RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
   RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
   bondpad_70x70_slow_1p08V_125C.lib
   sg13g2_io_slow_1p35V_3p0V_125C.lib          (the I/O library's entry, found by name)
   sg13g2_io_slow_1p08V_3p0V_125C.lib          (the analog pad's entry)
   photon_fe_slow_1p08V_125C.lib
   ppmrx_lane_slow_1p08V_125C.lib

With abfabc6's configuration the two lines of the pad Liberty at a 1.5 V
core supply and the corner's extra_lib are gone, and each corner reads 7
files. ``scripts/check_liberty.py`` on each run's folder:

.. code-block:: text

   63634b5:
   FAIL  chip shadowed/slow_1p08V_125C (func): 15 faults in 9 Liberty files
           /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib is read 2 times
           sg13g2_IOPadIOVdd is defined in sg13g2_io_slow_1p08V_3p0V_125C.lib, sg13g2_io_slow_1p35V_3p0V_125C.lib
           ... (14 pads, at each corner of both modes)
   abfabc6:
   PASS  chip shadowed/slow_1p08V_125C (func): 104 cells, each defined once in 7 Liberty files
   ... (each of the three corners in both modes)
   PASS

Both runs ended SIGNOFF PARTIAL with parasitics, slack, corners,
electrical, constrained, clocks, sdc and exceptions passing, and the 41
figures of their reports are equal, among them setup +0.843 ns and hold
+0.150 ns over both modes and every corner, and 7,175 timed endpoints. The
last file to define a pad is the 1.08 V one in both cases, which is why
the figures did not move.
