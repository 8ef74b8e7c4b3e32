release-2.0
===========

The release run of Bankswallow-PPMRX 2.0. A clean checkout of commit
f05e0eb, with an empty ``build/``, ran ``make signoff`` and then ``make
handoff``, from 16:22 to 16:50 UTC on 2026-12-23 (28 minutes). It
synthesized both levels from the RTL, laid them out at 6.666 ns (the lane
to 16:23, the chip to 16:28), wrote the lane's views, ran the four sign-off
configurations one at a time and every own check at both grades, and
collected the hand-off views. The layouts came out byte for byte those of
run signoff-2.0-2: the synthesized netlists, the final DEFs, netlists and
GDS files of both levels have the same SHA-256.

.. code-block:: text

   signoff summary
     lane: SIGNOFF PASS lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
     lane_150: SIGNOFF PASS lane_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
     chip: SIGNOFF PASS chip: 30 passed; not applicable: lock, frozen, rebuilt, faults
     chip_150: SIGNOFF PASS chip_150: 30 passed; not applicable: lock, frozen, rebuilt, faults
     PASS  lane-signoff
     PASS  lane_150-signoff
     PASS  chip-signoff
     PASS  chip_150-signoff
     PASS  lane-equivalence
     PASS  chip-equivalence
     PASS  spares
     PASS  reset
     PASS  scan-shift
     PASS  flat-timing
     PASS  flat-timing-150
     PASS  utilization
     PASS  keep-out
     PASS  ir-and-current
     PASS  ir-and-current-150
     PASS  false-paths
     PASS  false-paths-150
     PASS  pad-ring
     PASS  lane-floorplan-and-scan
   signoff: every step passed
   handoff: 37 files in build/handoff, listed in build/handoff/MANIFEST

The lock comparison had nothing to judge in the release checkout, which
holds no copy of the locked files' reference; in the working checkout of
the same commit ``signoff lock`` gave LOCK PASS, and the whole runs of
signoff-2.0-2 passed it.

Targets
-------

The 1.2 column is from the release run release-1.2 (commit ad55832).

=============================================  ===================  ===================  ===================
Target (limit)                                 1.2, 133.3 MHz       2.0, 133.3 MHz       2.0, 150 MHz
=============================================  ===================  ===================  ===================
verdicts                                       lane PASS,           lane PASS,           lane PASS,
                                               chip OPEN            chip PASS            chip PASS
setup / hold, lane (no miss)                   +0.592 / +0.070 ns   +0.485 / +0.052 ns   +0.411 / +0.052 ns
setup / hold, chip (no miss)                   +0.373 / +0.083 ns   +0.745 / +0.112 ns   +0.159 / +0.112 ns
setup / hold, flat (no miss)                   +0.373 / +0.073 ns   +0.750 / +0.054 ns   +0.149 / +0.054 ns
insertion from the pad (3.5 ns)                1.982 ns             1.895 ns             1.895 ns
skew, func / shift (0.6 ns)                    0.279 / 0.322 ns     0.215 / 0.396 ns     0.215 / 0.396 ns
loop latency (32 cycles)                       25                   26                   26
throughput, k = 4 (316.0, 355.5 Mb/s)          316.79 Mb/s          316.79 Mb/s          356.4 Mb/s
outline (5.335e6 um2)                          2,332.80 x 2,286.90  same die             same die
utilization, flat (52%)                        52.3%                53.9%                53.9%
IR, core over both levels (3%)                 0.694%               0.723%               0.813%
IR, analog (2%)                                0.588%               0.588%               0.589%
power, chip / lane                             169.99 / 10.40 mW    172.70 / 10.79 mW    187.06 / 12.14 mW
cells at synthesis (about 30,000)              28,608               29,206               29,206
coverage, lane / chip (90%)                    100.0 / 99.4,        100.0 / 99.4,        100.0 / 99.4,
                                               96.6 / 93.8%         96.6 / 93.3%         96.6 / 93.3%
mutants, all / control, lane and chip          30 / 18, 29 / 18     29 / 18, 29 / 18     29 / 18, 29 / 18
scan chains                                    1,350 / 1,350 /      1,481 / 1,480 /      same layout
                                               1,351 / 1,351        1,480 / 1,480
=============================================  ===================  ===================  ===================

The chip's setup figure at 133.3 MHz is the record bus at the fast corner
(``out_data[4]`` against ``out_clk_fwd``), which does not depend on the core
clock. Cells are sign-off's count at synthesis, the lane four times: lane
5,957 and chip 5,378. Utilization counts every standard cell and macro of
both levels over the chip core.

The record bus against ``out_clk_fwd`` (4.5 ns output delay, 1.0 ns hold,
10 pF) keeps setup +1.087 ns and hold +0.524 ns at slow, and +0.751 ns and
+2.092 ns at fast, at both grades. The front end's pins keep setup
+2.638 ns at 133.3 MHz and +1.804 ns at 150 MHz (``cfg_data[6]``, slow)
and hold +0.128 ns (``cfg_data[11]``, fast).

Worst functional paths
----------------------

======  ==========  ==============================================================================  ==========
Level   Grade       Path (mode func, slow corner)                                                   Slack (ns)
======  ==========  ==============================================================================  ==========
lane    133.3 MHz   ``u_window.diag_data[14]`` to port ``diag_data[14]``                            +0.485
lane    150 MHz     ``u_ranker.list[22]`` to ``u_ranker.list[74]``                                  +0.411
chip    133.3 MHz   ``u_demapper.look_entry[0]`` to ``u_demapper.term[7]``                          +0.993
chip    150 MHz     ``u_demapper.look_entry[0]`` to ``u_demapper.term[7]``                          +0.159
======  ==========  ==============================================================================  ==========

What failed or went unchecked, and what ran after
-------------------------------------------------

- The lane floorplan step passes only because its utilization, 76.3%
  against the floorplan check's 75%, is listed as open in
  ``signoff/pending``. It is not met.
- The front end's timing and its TDC's lock at 150 MHz are assumed, as the
  integration notes say, until the macro's owners confirm them.
- No bench run measures the loop latency at the filter's clamp (review row
  R20.2); the property check does.
- The antenna rules of the kit's deck pass at sign-off. The stricter copy
  of the deck, which also counts a driver that only a higher metal joins,
  ran after the release run on its chip GDS (``ppmrx_chip``, lanes
  merged): 0 markers, in 7.5 minutes. ``make antenna-strict`` runs it on
  the same GDS and gave the same (``markers PASS: 0``).
- The hand-made mutants (``make feature-mutants``) and ``make
  formal-lost`` are not part of ``make signoff``; they ran on the same RTL
  in the working checkout (17 of 19 and 26 of 26; 24 of 24).
