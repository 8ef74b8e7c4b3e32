release-2.1-2
=============

The second clean run of release 2.1, with the 16th spare group. A clean
checkout of commit cde40da, with an empty ``build/``, ran ``make signoff
SIGNOFF_FLAGS=--record`` on 2026-12-24. Both lane configurations passed,
and the chip failed three checks on what its ECO stage left beside the
record FIFO's top edge:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: net226 on Metal3 at hold2556/A (ratio 370.31, at most 200.00)
   FAIL  routing      4 of 6 items passed
           fail shorts: 1 shorts: _04750_ to net1367 on Metal5 at 953.520 1236.480 um
   FAIL  lvs          24 of 25 items passed

The ECO stage had counted one rule violation and one antenna violation and
gone on. It now routes again and repairs antennas until none are left, and
fails otherwise (run recovery-1). The run was stopped after the chip's
sign-off.
