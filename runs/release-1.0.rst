release-1.0
===========

The release run of Bankswallow-PPMRX 1.0. A clean checkout of commit
86f1f35, with an empty ``build/``, ran ``make signoff
SIGNOFF_FLAGS=--record`` once, from 20:51 to 21:08 UTC (17.5 minutes). It
built both levels from the sources, the lane from synthesis to its routed,
filled GDS and views and the chip from synthesis to its sealed, filled,
merged GDS, then ran the whole sign-off on the lane and on the chip and
every own check on the routed chip. Every step passed. ``make handoff`` and
``make bondout`` then ran in the same checkout.

.. code-block:: text

   signoff summary
     lane: SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     chip: SIGNOFF PASS chip: 30 passed; not applicable: frozen, rebuilt, faults, record
     PASS  lane-signoff
     PASS  chip-signoff
     PASS  reset
     PASS  scan-shift
     PASS  flat-timing
     PASS  utilization
     PASS  keep-out
     PASS  ir-and-current
     PASS  false-paths
     PASS  lane-floorplan-and-scan
   signoff: every step passed

.. image:: ../doc/images/chip_final.png
   :alt: Routed chip of release-1.0
   :width: 400

.. image:: ../doc/images/lane_final.png
   :alt: Routed lane of release-1.0
   :width: 250

The rebuilt layouts and netlists are the same as those of chip-route-3 and
of the lane in the build cache: the DEF and netlists of both levels hash
alike once their date lines are taken out. So the pictures, the worst paths
in chip-signoff-3 and lane-signoff-3, and the bond-out stand for this run.

Sign-off
--------

.. code-block:: text

   figures: bench_loop_cycles=25 synth_cells=5870 die_area_um2=3.0482e+05 core_area_um2=3.0008e+05 cell_area_um2=1.2521e+05 wire_length_um=3.3564e+05 power_mw=10.398 period_ns=7.5 setup_slack_ns=0.59174 hold_slack_ns=0.070035 timed_endpoints=6968 exceptions=4 excepted_endpoints=0
   figures: bench_throughput_mbps=316.79 synth_cells=5026 die_area_um2=5.3349e+06 core_area_um2=2.3954e+06 cell_area_um2=1.2332e+05 wire_length_um=7.8487e+05 power_mw=169.91 period_ns=7.5 setup_slack_ns=0.48959 hold_slack_ns=0.078049 timed_endpoints=7919 exceptions=17 excepted_endpoints=3612 max_delays_ns=7.5
   PASS  goals        2 of 2 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 477 s
           note: survivor 2 (all): rtl/chip/ppmrx_regfile.sv:139: u_core.u_regfile.dec_lost_q is never reset
           note: survivor 97 (control): rtl/lane/ppmrx_lane_window.sv:34: u_core.u_lane3.u_window.diag_request_q is never reset
           note: survivor 107 (control): rtl/lane/ppmrx_lane_window.sv:146: u_core.u_lane2.u_window.diag_ack is never reset

The chip's workload power rose from 122.0 mW in chip-signoff-3 to
169.9 mW, of which 109.7 mW is in the pads (61.8 mW before). The bench now
drives every photon onto its ``det`` pad as a pulse, and the analog pads
carry that activity. The specification sets no power limit, and the drop
stays at 0.714%.

Own checks
----------

.. code-block:: text

   reset simulation PASS: 4 runs, no unknown control output after reset
   scan shift PASS: 4 chain(s) of 1349, 1348, 1349, 1349 flops, every pattern bit out after exactly the chain's length, 2 s
   flat timing PASS: setup WNS 0.449 ns, hold WNS 0.072 ns over 4 of 4 sessions; core_clk insertion 1.980 ns (limit 3.5), skew 0.322 ns (limit 0.6)
   utilization PASS: 51.9% against 52% +- 3 points, die 5334880 um2
   keep-out PASS: 0 cells and 0 wire shapes of other nets within 30 um of u_fe
   IR PASS: core rails 0.693% over both levels (limit 3.0%), analog rails 0.588% (limit 2.0%), 0 segments over the current density
   exceptions PASS: 6 false paths inside one clock proved on build/chip/6_final.v
   26 passed, 0 failed

The last line is the lane's floorplan and scan check.

Hand-off
--------

``make handoff`` took 2.9 s and collected 30 files under
``build/handoff/``, each listed in its ``MANIFEST`` with size and SHA-256.

.. code-block:: text

   chip/ppmrx_chip.gds                      163473500
   chip/ppmrx_chip.lef                      25891
   chip/ppmrx_chip_slow_1p08V_125C.lib      81243
   lane/ppmrx_lane.gds                      9286674
   reports/photon_fe_timing.rpt             18524
   reports/photon_fe_ir.rpt                 110

.. code-block:: text

   worst at the macro's pins, mode func at slow: setup 2.474 ns, hold 0.695 ns
   worst at the macro's pins, mode func at fast: setup 3.861 ns, hold 0.075 ns
   worst at the macro's pins, mode shift at slow: setup 3.732 ns, hold 0.695 ns
   worst at the macro's pins, mode shift at fast: setup 4.112 ns, hold 0.134 ns
   VDDA: ok, 0.531% at worst, 0.531% at u_fe (limit 2.0%)
   VSSA: ok, 0.588% at worst, 0.588% at u_fe (limit 2.0%)

``make bondout`` wrote the same Bond-out table as the one committed.

Against the README
------------------

The README's table of targets was written from this run, so every figure
in it matches. The figures that changed from chip-signoff-3 are the power
above and the chip mutants, 29 of 30 (27 before), from the new bench
steps.

A stricter copy of the kit's antenna deck, which gives no credit to a
driver that only a higher metal joins, ran once afterwards on this run's
chip GDS as a probe (7.8 minutes) and reported no marker. Not run here: any
run of the lane RTL from a two-state random start, which the verification
plan lists as a weakness.
