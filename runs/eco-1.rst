eco-1
=====

The first whole run of release 1.1's ECO flow, ``make signoff`` in a
second checkout of commit c3a459c. Its build rebuilt release 1.0 from the
committed netlists, with DEFs and netlists identical to release-1.0's, and
applied the ECO stages; the chip's stage moved no 1.0 cell and left no
router violation. The sign-off then failed on three faults of the ECO and
on the record check, which only a run with ``--record`` passes.

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 2 pins over; worst u_core.u_regfile.access_addr[0]$_DFFE_PN0P_/Q 10 (at most 8), u_core.u_regfile.access_addr[2]$_DFFE_PN0P_/Q 9 (at most 8)
   FAIL  frozen       6 of 7 items passed
           fail clock_tree: 12 changes: spare_0_flop (added), spare_10_flop (added), spare_11_flop (added), ...
   ERROR equiv        0 of 1 items passed
           error run: files.synth: there is no file build/eco/chip/synth.v
   SIGNOFF FAIL chip_1_1 (not signed off): 25 passed; failed: gatesim, size, equiv, frozen, electrical, levels, record

The patch's address decode reads every bit of ``access_addr``, and bits 0
and 2 already drove eight loads in 1.0, the fanout limit of the kit's
Liberty. The ECO stage now puts a buffer between such a register and the
patch's loads, and moves the farthest 1.0 loads onto it until the register
drives eight again (three and two loads). The spare groups' flip-flops,
whose clock pins sit on their tie nets, count as new clock-tree sinks, so
the chip's ``[frozen]`` exception names them beside the four new
registers. ``make signoff`` now builds the 1.1 synthesized netlist that
sign-off's equivalence, size and gate-level checks read, and the chip's
equivalence call lost its output folder to a leading space in its
arguments, which is mended.

The second run of the same flow, after these fixes, failed only the record
and levels checks, and release-1.1 passed every check.

=====================  ==================  ==================
Chip sign-off          eco-1               release-1.1
=====================  ==================  ==================
electrical             2 pins over         pass
frozen                 12 changes          pass (16 allowed)
equiv, size, gatesim   no 1.1 netlist      pass
setup, func, slow      +0.490 ns           +0.490 ns
hold, func, fast       +0.081 ns           +0.081 ns
=====================  ==================  ==================
