release-2.1-3
=============

The third clean run of release 2.1. A clean checkout of commit bf922be,
with an empty ``build/``, ran ``make signoff SIGNOFF_FLAGS=--record`` on
2026-12-24. The ECO's third round cured the short and the antenna, and both
lane configurations passed, but the router's detour took two nets past the
300 fF load limit:

.. code-block:: text

   FAIL  electrical   11 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst hold2556/A 2.591 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer226/Y 390.1 fF (at most 300), rebuffer1367/X 369.9 fF (at most 300)
   SIGNOFF FAIL chip (not signed off): 29 passed; failed: electrical

The ECO stage now extracts after each route and repairs the load limits as
well (run recovery-1). The run was stopped after the chip's sign-off.
