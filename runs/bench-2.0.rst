bench-2.0
=========

The benches of both levels after release 2.0, on the release's RTL and
layouts. A clean checkout of commit 4e81fe1, with an empty ``build/``, ran
``make signoff SIGNOFF_FLAGS=--record`` from 20:51 to 21:25 UTC on
2026-12-23 (34 minutes). Both levels came out byte for byte those of the
release run release-2.0: the synthesized netlists and the final DEFs,
netlists and GDS files of both levels have the same SHA-256.

.. code-block:: text

   962b61b9b0eba84c...  build/lane/synth.v
   45275d9d06bd916c...  build/lane/6_final.def
   1a0379807b0eca6a...  build/lane/6_final.v
   d4963df1e9cc3729...  build/lane/6_final.gds
   ac9691510dc27088...  build/chip/synth.v
   1554864bcfe033ea...  build/chip/6_final.def
   7a8b6ed9ef403f7b...  build/chip/6_final.v
   8b0ab500cd94032a...  build/chip/6_final.gds

.. code-block:: text

   signoff summary
     lane: SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     lane_150: SIGNOFF PASS lane_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     chip: SIGNOFF PASS chip: 30 passed; not applicable: frozen, rebuilt, faults, record
     chip_150: SIGNOFF PASS chip_150: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff: every step passed

The checkout lay beside the locked files' reference, so ``lock`` was judged
and passed under all four configurations. ``record`` is not applicable in
a run that records. All 19 own-check steps passed, as in release-2.0.

What changed
------------

The RTL, constraints, flow and layouts are release 2.0's. The benches and
cases changed as the verification plan describes:

- The lane cases of each grade are drawn at its own period
  (``tests/cases/lane_150``), and ``meta.hex`` carries the period and every
  cycle point that the lane bench used to hold (section Lane case files).
- Chip run ``gains`` reads ``LANE_STATUS`` at 25-cycle symbols of two lanes
  at the loop's upper clamp and after a core soft reset (section Loop
  latency runs), and ``release.hex`` carries the lock-loss edge.
- The lead-in of lane case ``boundary`` catches the multiples mutant, and
  ``make formal-lost`` and ``make formal-window`` prove every other
  survivor equivalent (section Mutants).

Results
-------

=============  ===========  ===============  ======  ========  ===========  ================
Configuration  All mutants  Control mutants  Lines   Branches  Survivors    Bench figure
=============  ===========  ===============  ======  ========  ===========  ================
lane           30 of 30     18 of 20         100%    99.4%     99, 108      loop 26 cycles
lane_150       30 of 30     18 of 20         100%    99.4%     99, 108      loop 26 cycles
chip           29 of 30     18 of 20         97.0%   94.0%     2, 98, 108   316.79 Mb/s
chip_150       29 of 30     18 of 20         97.5%   94.9%     2, 98, 108   356.4 Mb/s
=============  ===========  ===============  ======  ========  ===========  ================

=================================  =========================  =========================
Figure                             release-2.0                bench-2.0
=================================  =========================  =========================
lane mutants, all / control        29 of 30 / 18 of 20        30 of 30 / 18 of 20
chip coverage, lines / branches    96.6 / 93.3% (133.3 MHz)   97.0 / 94.0% (133.3 MHz),
                                                              97.5 / 94.9% (150 MHz)
power at 150 MHz, lane / chip      12.137 / 187.063 mW        12.140 / 187.075 mW
=================================  =========================  =========================

The power at 150 MHz moved because the lane's activity now comes from the
lane cases drawn at 6666 ps, and the chip counts each lane with its own
run's power. ``--record`` renewed those two rows of ``runs/signoff.csv``.
No other recorded figure moved.

The property proofs ran in the working checkout on commit 598e96b, whose
proof files are those of 4e81fe1: ``make formal-lost`` 28 of 28 runs as
expected and ``make formal-window`` 5 of 5.

Not run or still open
---------------------

``make handoff`` was not run, since no view changed. The lane's window
reads of 23 cycles against the interface's c + 22 (review row R20.10) and
lane mutant 108 in mode ``shift`` stay listed. The sign-off command still
counts the proved survivors, because its own proof does not settle them
within its limit.
