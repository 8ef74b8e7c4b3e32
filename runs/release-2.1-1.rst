release-2.1-1
=============

The first clean run of release 2.1. A clean checkout of commit ddcab69,
with an empty ``build/``, ran ``make signoff SIGNOFF_FLAGS=--record`` and
``make handoff`` on 2026-12-23. All four configurations gave SIGNOFF PASS,
and every own check passed but one:

.. code-block:: text

   FAIL register u_core.u_record_fifo.read_ptr[0]$_DFFE_PN0P_ at (789.8, 1374.0) um: 255.2 um from group 0
   FAIL registers: 1105, farthest u_core.u_record_fifo.read_ptr[0]$_DFFE_PN0P_ at 255.2 um from group 0, bound 250 um
   spares: 167 checks, 2 failed

The layout was not released. Its chip had 125,874 um2 of standard cells
after routing, 5.3% below release 2.0's, and sign-off's timing gave
+0.914 ns and +0.079 ns at 7.5 ns. The 16th spare group that cures the
reach, and the two later runs that it led to, are in run recovery-1.
