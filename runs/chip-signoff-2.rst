chip-signoff-2
==============

The second whole sign-off run of the chip, on the database of
chip-route-2 (RTL at commit e6e7d4c, flow at commit 0d6f8f7) with the lane
of lane-signoff-2 and the configuration at commit 6b60d93, gave SIGNOFF
PASS and was written with ``--record``.

.. image:: ../doc/images/chip_final.png
   :alt: Routed chip of chip-route-2
   :width: 400

.. code-block:: text

   signoff 1.6d: chip (block, ihp-sg13g2); logs in /var/cache/ppmrx-build/signoff/chip
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      12 of 12 items passed
   PASS  grid         15 of 15 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        14 of 14 items passed
   PASS  design       14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        5 of 5 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  ir           4 of 4 items passed
   PASS  macros       23 of 23 items passed
   PASS  lvs          25 of 25 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_throughput_mbps=316.79 synth_cells=5026 die_area_um2=5.3612e+06 core_area_um2=2.413e+06 cell_area_um2=1.2348e+05 wire_length_um=7.8148e+05 power_mw=122.49 period_ns=7.5 setup_slack_ns=0.50889 hold_slack_ns=0.11002 timed_endpoints=7920 exceptions=17 excepted_endpoints=3614 max_delays_ns=7.5
   SIGNOFF PASS chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   EXIT 0

==========================  ==============================================
Figure                      Value
==========================  ==============================================
Setup slack, worst          +0.509 ns (func, slow)
Hold slack, worst           +0.110 ns (func, fast)
Throughput at the pins      316.79 Mb/s
Power, workload             122.5 mW, of which 61.8 mW in the pads and
                            51.4 mW in the macros and lanes
Static IR drop, worst net   0.756% (9.1 mV)
Coverage, lines/branches    94.9% / 90.7%
Mutants, all/control        90.0% / 90.0%
Chip cell area              123,477 um2, without the lanes
Die                         2,344 x 2,287 um
==========================  ==============================================

Changes since chip-signoff-1
----------------------------

- The chip was rebuilt from the current RTL (chip-route-2), which closed
  the ``det`` port mismatch of the checks ``rtl`` and ``equiv``.
- The lanes' scan inputs, rewired by scan, are held at 0 in the functional
  comparison, since a lane reads them only with ``scan_en`` high.
- The SPI request registers on the raw reset are listed as a crossing of
  their own. The interface specification now asks the host to keep
  ``spi_cs_n`` high while ``rst_n`` is released.
- The analog pad has a model of its own. The kit's Liberty gives its pin the
  function of itself, which made a loop of one net at each analog supply
  pad and stopped the netlist simulations of the checks ``gatesim``,
  ``power`` and ``ir``.
- The chip's gate-level runs take the routed lane netlist as the lane's
  model. With the lanes' RTL, a register behind a closed clock gate kept
  its random start value when the lanes' reset net started low, and the
  synthesized chip failed every run from seed 1.
- The bond pad has Liberty views and a model.
- New bench steps raised the chip's mutants from 23 to 27 of 30.

The clock figure ``clock_skew_ns`` of 0.883 ns is taken over every
register in mode ``shift``, where the SPI and output domains run on
``core_clk`` through their test muxes. Over the registers that
``core_clk`` clocks in mode ``func``, the macro's ``clk`` and the lanes'
registers included, the flat timing check reads 0.288 ns.

A stricter copy of the kit's antenna deck, which gives no credit to a
driver that only a higher metal joins, was run once on the final GDS as a
probe and reported no violation.

Hand-off reports for the front end
----------------------------------

``make chip-macro-timing`` and ``make check-ir`` wrote these lines on the
same database.

.. code-block:: text

   worst at the macro's pins, mode func at slow: setup 2.480 ns, hold 0.688 ns
   worst at the macro's pins, mode func at fast: setup 3.820 ns, hold 0.142 ns
   worst at the macro's pins, mode shift at slow: setup 3.653 ns, hold 0.688 ns
   worst at the macro's pins, mode shift at fast: setup 4.090 ns, hold 0.142 ns
   VDDA: ok, 0.221% at worst, 0.221% at u_fe (limit 2.0%)
   VSSA: ok, 0.256% at worst, 0.256% at u_fe (limit 2.0%)
