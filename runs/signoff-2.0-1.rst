signoff-2.0-1
=============

The first sign-off of release 2.0's layouts, built from the 2.0 RTL
(commit 8595d56) by the flow of commit c07ebf8 at 6.666 ns, in the working
checkout. Both levels were synthesized, placed and routed anew on release
1.2's die, pad ring and lane outlines. The four configurations ran one at a
time as whole runs: ``signoff/lane.toml`` and ``signoff/chip.toml`` at
7.5 ns, ``signoff/lane_150.toml`` and ``signoff/chip_150.toml`` at
6.666 ns. The project's own checks ran on the same layouts at both grades.

A later ``make check-flat-timing`` with ``CORE_PERIOD=7.5`` on make's
command line rebuilt both levels at 7.5 ns, because a design file had
changed. The flow's period is now held at 6.666 ns and noted in
``build/flow_period``, and the checks take their grade from
``CHECK_GRADE``. The layouts were built again at 6.666 ns, and their DEF
and GDS files hash the same as those that the whole runs read, so every
figure below is of one layout of each level.

Flow
----

==========================  ==============  ==============  ==================
Stage, at 6.666 ns (slow)   Lane setup      Chip setup      Hold (lane, chip)
==========================  ==============  ==============  ==================
synthesis, by estimate      +0.03           +0.43           -
placement                   +0.358          +0.126          before repair
clock tree                  +0.484          +0.871          +0.102, +0.103
global route                +0.537          +0.751          +0.101, +0.099
extracted, before the ECO   +0.375          +0.251          +0.054, +0.087
final                       +0.375          +0.251          +0.054, +0.087
==========================  ==============  ==============  ==================

Global route left no track over its adjusted capacity at either level, and
detailed routing no rule violation. Neither ECO stage had anything to mend.
The lane has 5,959 cells at synthesis (1,193 registers) and the chip level
5,166 (1,058), so the chip holds 29,002 in all.

Whole runs
----------

==============  =========================  =======  =======  ============  ==========  ======
Configuration   Verdict, failing checks    Setup    Hold     Throughput    Power       Passed
==============  =========================  =======  =======  ============  ==========  ======
lane            FAIL: record               +0.485   +0.052   loop 26       10.79 mW    29
lane_150        FAIL: slack (a row), and   +0.411   +0.052   loop 26       12.14 mW    28
                record open
chip            FAIL: crossings, levels,   +0.879   +0.090   316.79 Mb/s   171.76 mW   28
                record
chip_150        FAIL: levels, record       +0.351   +0.090   356.4 Mb/s    186.02 mW   29
==============  =========================  =======  =======  ============  ==========  ======

Every check of timing, electrical rules, placement, routing, antennas, the
grid, IR drop, DRC, LVS, equivalence, the benches, coverage and mutants
passed at both levels and both grades. The failures, their causes and fixes:

- record (all four): ``runs/signoff.csv`` holds release 1.x's figures for
  ``lane`` and ``chip`` and has no rows for the 150 MHz configurations.
  Release 2.0 records its own in its release run, once the four pass.
- lane_150 slack: nothing failed under the row that listed the 1.2 lane's
  miss at 6.666 ns (-0.181 ns, run grade-1), so the row was removed. The
  2.0 lane meets 6.666 ns by +0.411 ns.
- chip crossings: the entry for the scan chains into the lanes named the SPI
  request registers, on which the 1.x stitch ended a chain. The 2.0 stitch
  ends three chains on other SPI registers and none on those, so the entry
  matched nothing. It now names the shift registers alone, and a run of the
  crossings check on the same layout passes (``--only crossings``). The
  chip_150 run came after the change and passed it.
- levels (chip, chip_150): each lane configuration's own verdict is not PASS
  while its record stands open.

The rows in ``signoff/pending`` follow these failures, each with its figure
and this run, and a second round of whole runs with the new rows gave the
verdicts in the section Final verdicts.

Final verdicts
--------------

With the rows of ``signoff/pending`` in place and the crossing entry
mended, a second whole run of each configuration, one at a time on the same
layouts, gave:

==============  ============================================  ======
Configuration   Verdict                                       Passed
==============  ============================================  ======
lane            SIGNOFF OPEN: record                          29
lane_150        SIGNOFF OPEN: record                          29
chip            SIGNOFF OPEN: levels, record                  29
chip_150        SIGNOFF OPEN: levels, record                  29
==============  ============================================  ======

Own checks
----------

=========================================  ===============================================================  ==========
Check                                      Result                                                           Grade
=========================================  ===============================================================  ==========
equivalence, routed lane against the RTL   proved, exit 0                                                   both
equivalence, routed chip against the RTL   proved, exit 0                                                   both
flat timing, both modes, slow and fast     setup +0.796 ns, hold +0.054 ns                                  133.3 MHz
flat timing, both modes, slow and fast     setup +0.252 ns, hold +0.054 ns                                  150 MHz
clock insertion from the pad               2.011 ns (limit 3.5)                                             both
skew with the macro and the lanes          0.265 ns in func, 0.272 ns in shift (limit 0.6)                  both
utilization, flat                          53.6% (52% within 3 points)                                      both
static IR, core rails over both levels     0.717% and 0.806% (limit 3%)                                     133.3, 150
static IR, analog rails                    0.588% and 0.589% (limit 2%)                                     133.3, 150
macro keep-out                             no cell and no wire of another net                               both
scan shift simulation                      lane 1,204; chip 1,472, 1,472, 1,472, 1,471                      both
four-state reset simulation                no control output unknown                                        both
spare cells                                lane 140.1 um (bound 160), chip 214.8 um (bound 250)             both
false paths inside one clock               6 proved                                                         both
pad ring and bond-out against 1.2          261 ring cells, 66 bond pads, 72 pins equal                      both
record bus against ``out_clk_fwd``         setup / hold: slow +1.315 / +0.722 ns, fast +0.881 / +2.156 ns   both
front end's pins                           slow setup +1.553 ns, fast hold +0.136 ns                        150 MHz
lane floorplan and scan targets            FAIL: utilization 76.3% against 75%                              both
=========================================  ===============================================================  ==========

The lane's utilization, banks included, rose from 74.5% with the 1.2 RTL
and the spare groups to 76.3% with the 107 registers of the 2.0 stages. The
lane routes with no rule violation and meets both grades, so the target is
to be derived again from the 2.0 route or the lane's area cut.

Worst functional paths
----------------------

======  ==========  =====================================================================================  ==========
Level   Grade       Path (mode func, slow corner)                                                          Slack (ns)
======  ==========  =====================================================================================  ==========
lane    133.3 MHz   ``u_window.diag_data[14]`` to port ``diag_data[14]``, of which the chip keeps 5.8 ns   +0.485
lane    150 MHz     ``u_ranker.list[22]`` to ``u_ranker.list[74]``                                         +0.411
chip    133.3 MHz   ``u_demapper.look_entry[0]`` to ``u_demapper.term[2]``, the worst register path        +1.185
chip    150 MHz     ``u_demapper.look_entry[0]`` to ``u_demapper.term[2]``                                 +0.351
======  ==========  =====================================================================================  ==========

The chip run's worst setup figure at 133.3 MHz, +0.879 ns, is the record
bus (``out_data[5]`` against ``out_clk_fwd``) at the fast corner, which does
not depend on the core clock.

The demapper's lookup into ``term`` was the chip's thinnest path in run
grade-1 (+0.033 ns on the 1.2 layout) and stays its worst at 6.666 ns with
+0.351 ns. The asynchronous ``status`` bound and the shift ``rst_n`` bound
into the lanes, the other thin paths of grade-1, pass in the chip runs and
the flat timing at both grades.

Not run or open
---------------

- The hand-made mutants of the lane-enable and lock-loss logic
  (``make feature-mutants``) were not run on the 2.0 RTL.
- The lane bench's surviving mutant 26 (bit 3 of ``freq_next`` in the low
  half of 5 times the word) stays a listed weakness. The lane bench is
  locked, and no other test catches it.
- No run measured the loop latency at the clamp (row R20.2). Lane run
  ``clamp_gains`` (row R20.1) was added after this run, at 77dcd78, and
  passed under the lane bench at both grades, not yet on the routed netlist.
- The front end's timing and TDC lock at 6.666 ns remain assumptions.
