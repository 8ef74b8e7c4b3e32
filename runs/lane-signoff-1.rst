lane-signoff-1
==============

The first whole sign-off run of the lane partition, on the routed database
of lane-route-1 (RTL at commit c696254, flow at commit ebf74c2), gave
SIGNOFF PASS. It ran every check at the three corners in both modes, with
the lane bench's eight runs for function, gate simulation, coverage and
mutants. A first run the same way failed only the check ``record``, since
``runs/signoff.csv`` had no row yet, and this run wrote it with
``--record``.

.. code-block:: text

   signoff 1.6d: lane (block, ihp-sg13g2); logs in /var/cache/ppmrx-build/signoff/lane
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    6 of 6 items passed, 7 s
   PASS  equiv        6 of 6 items passed, 22 s
   PASS  crossings    2 of 2 items passed, 29 s
   PASS  antenna      1 of 1 items passed, 44 s
   PASS  grid         7 of 7 items passed, 126 s
   PASS  routing      6 of 6 items passed, 146 s
   PASS  bench        11 of 11 items passed, 163 s
   PASS  lvs          10 of 10 items passed, 163 s
   PASS  placement    3 of 3 items passed, 175 s
   PASS  macros       7 of 7 items passed, 176 s
   PASS  coverage     3 of 3 items passed, 177 s
   PASS  power        3 of 3 items passed, 254 s
   PASS  parasitics   3 of 3 items passed, 266 s
   PASS  corners      12 of 12 items passed, 267 s
   PASS  electrical   19 of 19 items passed, 267 s
   PASS  slack        42 of 42 items passed, 267 s
   PASS  ir           2 of 2 items passed, 298 s
   PASS  constrained  19 of 19 items passed, 311 s
   PASS  clocks       10 of 10 items passed, 311 s
   PASS  exceptions   3 of 3 items passed, 311 s
   PASS  sdc          20 of 20 items passed, 311 s
   PASS  rtl          6 of 6 items passed, 313 s
   PASS  gatesim      16 of 16 items passed, 395 s
   PASS  drc          3 of 3 items passed, 430 s
   PASS  mutants      2 of 2 items passed, 476 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================  ==========
Figure                            Value
================================  ==========
Setup slack, slow, func           +0.592 ns
Hold slack, fast, func            +0.070 ns
Clock insertion, slow             0.830 ns
Clock skew                        0.087 ns
Power, typical workload           10.14 mW
Static IR drop                    0.05 %
Lines covered                     98.6 %
Branches covered                  96.8 %
Mutants caught, all               93.3 %
Mutants caught, control           85.0 %
Utilization                       74.7 %
================================  ==========

The IR figure is with ideal supplies at the lane's TopMetal1 pins. The
chip's own drop to those pins is not in it and must be added to it against
the 3% core limit, which the summed IR check does once the chip has a whole
run. Five mutants survived within the bars (a merge bit of list entry 6, the
third slot closed in a cycle, the binner's start flag, the ranker's fetch
flag and the settings' slip request). Each still needs a better test.
DRC ran without the density rules, which the lane does not lock.
