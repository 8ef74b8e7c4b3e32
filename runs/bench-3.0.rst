bench-3.0
=========

The chip testbench, the reference model and the cases for the deep-FIFO
release 3.0, whose chip is ``ppmrx_chip`` built with the define
``PPMRX_FIFO_DEPTH=1024``: a 1,024-record FIFO in one
``RM_IHPSG13_2P_1024x32_c2_bm_bist``, with a two-record write buffer ahead of
port A, ``ID`` 0x50504D32, ``REVISION`` 0x0300 and ``FIFO_LEVEL`` [10:0]. The
runs below are on commit 8f3ecda, which merges the derivative's RTL (7f97ebf)
into the bench work. Release 2.1's chip is the same top without the define,
and its cases and bench runs were run again on the same commit.

How the bench tells the products apart
--------------------------------------

The model writes ``release.hex`` into each case root, and the bench takes
the product from it. Release 2.1's files keep their four words, byte for
byte. A release after 2.1 adds three.

====  ==========================================================  ===================  =============
Word  Meaning                                                     Release 2.1's file   chip_deep
====  ==========================================================  ===================  =============
0     expected ``REVISION``                                       0x0201               0x0300
1     loop latency in cycles                                      26                   26
2     ``core_clk`` period in ps                                   7500 or 6666         7500 or 6666
3     lock-loss edge                                              262 or 294           262 or 294
4     expected ``ID``                                             (absent)             0x50504D32
5     FIFO depth in records                                       (absent)             1024
6     records that an empty, stalled FIFO takes before a refusal  (absent)             1024
====  ==========================================================  ===================  =============

A file that ends after word 3 is read as release 2.1's chip: ``ID``
0x50504D31, 256 records, an overflow point of 256, ``FIFO_LEVEL`` [8:0], and
release 2.1's steps alone, so its runs are those that were signed off. A
file with only some of words 4 to 6, or a depth that is not a power of two
from 256, fails at time 0::

   ERROR 0.0 ns: release file in build/bench/seen/ has FIFO words 50504d32 ffffffff ffffffff, expected an ID, a depth of a power of two from 256 and an overflow point

``+id=`` overrides word 4, as ``+revision=`` does word 0.

What ran
--------

.. code-block:: text

   make cases
   python3 -m pytest -q model/tests
   signoff run signoff/chip_deep.toml --only lock,design,bench,coverage,mutants --out build/bench/chip_deep -j 4
   signoff run signoff/chip_deep_150.toml --only lock,design,bench --out build/bench/chip_deep_150 -j 4
   signoff run signoff/chip.toml --only lock,design,bench,coverage,mutants --out build/bench/chip -j 4
   signoff run signoff/chip_150.toml --only lock,design,bench --out build/bench/chip_150 -j 4
   make bench-bad
   make formal-lost formal-window FORMAL_BUILD=build/bench/formal

``make cases`` left ``tests/cases/chip``, ``chip_150``, ``lane`` and
``lane_150`` unchanged (``git status`` clean) and wrote
``tests/cases/chip_deep`` and ``chip_deep_150``. The model's tests passed
(170). The four sign-off runs came out as follows.

==============  ========  ========  ========  ===========  ===============  ===========  ===========  ==========
Configuration   Verdict   Lines     Branches  All mutants  Control mutants  Survivors    Throughput   Simulation
==============  ========  ========  ========  ===========  ===============  ===========  ===========  ==========
chip_deep       PARTIAL   97.05%    94.13%    29 of 30     18 of 20         2, 99, 109   316.79 Mb/s  19.4 s
chip_deep_150   PARTIAL   not run   not run   not run      not run          not run      356.40 Mb/s  23.8 s
chip            PARTIAL   97.01%    94.05%    29 of 30     18 of 20         2, 99, 109   316.79 Mb/s  16.7 s
chip_150        PARTIAL   not run   not run   not run      not run          not run      356.40 Mb/s  19.8 s
==============  ========  ========  ========  ===========  ===============  ===========  ===========  ==========

PARTIAL means that every check named with ``--only`` passed: lock, design
and all twelve bench runs in each configuration. Simulation is the sign-off
command's ``rtl_simulation_s``, the twelve runs together in the simulator,
against the 40 s bound. It moves by a few seconds with the load of the
machine.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 102 s
           pass lines: 97.05 % (at least 90), 1283 of 1322 covered
           pass branches: 94.134 % (at least 90), 674 of 716 covered
   PASS  mutants      2 of 2 items passed, 331 s
           pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
           pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   figures: bench_throughput_mbps=316.79 ... rtl_simulation_s=19.353 lines_percent=97.05 branches_percent=94.134

The survivors of both chips are release 2.1's three (``dec_lost_q`` and the
two lane window registers that are never reset), which ``make formal-lost``
and ``make formal-window`` prove equivalent, and did again on the merged RTL;
their numbers moved from 98 and 108 to 99 and 109 with the draw. No line of the record FIFO or of its SRAM
wrapper is left uncovered at either depth.

The new SRAM wrapper moved release 2.1's draw too. Mutant 21 landed on the
wrapper's ``A_WEN`` pin, was set aside as an idle RAM pin, and its
replacement, mutant 31 (lane 3's ``kp_q[2]`` stuck at 1 in the loop's test
for a zero gain), survived, since no chip run set kp to 0. That left
release 2.1's chip at 28 of 30 on commit c1cc3b1. The ``gains`` run now
restarts its clean segment 0 at ``LOOP_GAIN`` 0x0600, whose records the
model gives as those of the reset gains. A copy of the loop with the mutant
failed that step at both grades, and sign-off caught mutant 31 with it.

=================================  ================  ========================  ================
Figure                             Release 2.1's     chip on c1cc3b1,          chip_deep
                                   record            before the kp = 0 step
=================================  ================  ========================  ================
lines / branches at 7.5 ns         97.0 / 94.0%      97.01 / 94.05%            97.05 / 94.13%
all mutants / control mutants      29 / 18           28 / 18                   29 / 18
survivors                          2, 98, 108        2, 31, 99, 109            2, 99, 109
=================================  ================  ========================  ================

With the step, chip came back to 29 of 30 and 18 of 20. Coverage at
6.666 ns was not measured (97.5 / 94.9% in release 2.1's record).

The deep FIFO in the runs
-------------------------

=====================================================================  ====================  ====================
Figure of chip_deep                                                    7.5 ns                6.666 ns
=====================================================================  ====================  ====================
``FIFO_LEVEL`` near the end of a 255-symbol stall (at least 1016)      1020                  1020
records lost by each lane in the long stall                            32 to 33              32 to 33
first disable that counts the overflow (release 2.1's chip: 2110)      cycle 8254            cycle 8254
k = 4 stall: ``FIFO_LEVEL`` at edge 8248, before the first refusal     1024                  1024
k = 4 stall: first refused record, as the model predicts               lane 1 record 256     lane 1 record 256
k = 1 stall: ``FIFO_LEVEL`` at edge 8336, before the burst             1021                  1021
k = 1 stall: first refused record, as the model predicts               lane 1 record 259     lane 1 record 259
``FIFO_LEVEL`` and ``EVENTS`` after the first refusal                  1024, 0x10            1024, 0x10
``FIFO_LEVEL`` before the output soft, core soft and pin resets        524, 524, 523         526, 525, 524
throughput at k = 4                                                    316.79 Mb/s           356.40 Mb/s
=====================================================================  ====================  ====================

The overflow search found 8254 = 2110 + 8 x 768 cycles, so the refusal
comes at the 256-record FIFO's point scaled by the depth, with the buffered
records counted as accepted. In both stalls from an empty FIFO the first
refused record is record 1024 in the demapper's order, and every lane lost
its records from the one that the model refuses first:

.. code-block:: text

   1867613.2 ns: FIFO_LEVEL 1021 at edge 8336 before the first refusal
   1913911.4 ns: lane 2 lost records 260 to 288, as the model predicts
   1913991.4 ns: lane 3 lost records 245 to 274, as the model predicts
   1914031.4 ns: lane 0 lost records 260 to 289, as the model predicts
   1914071.4 ns: lane 1 lost records 259 to 277, as the model predicts

In the k = 1 stall lane 3 is disabled for symbols 0 to 14, so the FIFO
holds 1,021 records when the four records of symbol 259 arrive on
consecutive edges: three are taken, the model's write buffer holds two of
them at once, and lane 1's is refused. The store's assertion, that the
write enable is never high on two consecutive edges, was held in every run
of chip_deep and chip_deep_150. A build with the sign-off
command's own options and the buffer bypassed stopped the stall run with
``Assertion failed ... record FIFO store: write enable high on two
consecutive edges``, so the check is live in the sign-off runs.

Run times of the deep runs, as the simulator reported them in the sign-off
runs (wall time and simulated time):

===============  ==================  ==================
Run              7.5 ns              6.666 ns
===============  ==================  ==================
workload         1.06 s, 244 us      1.31 s, 218 us
ppm_plus         1.58 s, 627 us      2.24 s, 561 us
ppm_minus        2.23 s, 628 us      2.49 s, 561 us
resets           2.68 s, 727 us      2.42 s, 708 us
stalls           4.73 s, 2.0 ms      5.97 s, 2.0 ms
spi              0.62 s, 246 us      1.14 s, 246 us
kchange          0.43 s, 124 us      0.66 s, 123 us
slip             0.88 s, 362 us      1.42 s, 357 us
gains            3.92 s, 1.0 ms      4.09 s, 996 us
enable           0.31 s, 126 us      0.52 s, 125 us
enable_resets    0.43 s, 145 us      0.62 s, 145 us
enable_exchange  0.49 s, 210 us      0.89 s, 212 us
===============  ==================  ==================

Runs that must fail
-------------------

``make bench-bad`` passed: every earlier target still fails with its
message, and the four new ones fail as follows.

=========================  ==================================================================
Target                     Failures that it expects
=========================  ==================================================================
bench-deep-depth-bad       Deep-FIFO cases on the 256-record chip. Workload:
                           ``read of ID: 50504d31, expected 50504d32``. Enable exchange:
                           ``read of FIFO_LEVEL when full: 00000100, expected 00000400``.
bench-chip-depth-bad       Release 2.1's cases on the 1024-record chip. Workload:
                           ``read of ID: 50504d32, expected 50504d31``. Enable exchange:
                           ``read of FIFO_LEVEL when full: 0000012c, expected 00000100``.
bench-write-cycle-bad      The k = 1 bursts at 6.666 ns on a copy of the record FIFO with
                           ``store = accept``: ``record FIFO store: write enable high on two
                           consecutive edges`` and a failing exit.
bench-refusal-bad          A copy of the k = 4 prediction: ``FIFO_LEVEL 1024 with flags 001
                           at edge 8248, expected 1023``, then ``lane 0 lost records 256 to
                           286 of segment 1, the model refuses from record 257``.
=========================  ==================================================================

The bench does not see the RTL's assertion, so the write-cycle run still
ends with ``BENCH PASS``. The simulator's exit status and the sign-off
command fail it.

Bench changes since 73e77a3
---------------------------

``tb/chip/files_deep.f`` is new: the depth's define, the 1024x32 macro's
model and ``tb/chip/files.f``. ``tests/bench.mk`` gains the four targets
above. The hunks of ``tb/chip/ppmrx_chip_tb.sv`` are listed by their line in
73e77a3.

============================  ============================================  ====================================================
Lines in 73e77a3              Change                                        Reason
============================  ============================================  ====================================================
10                            ``FIFO_DEPTH`` constant removed               the depth comes from the release file
45                            ``CHIP_ID`` becomes ``RELEASE_2_1_ID``, with  defaults for a four-word release file
                              ``RELEASE_2_1_DEPTH``
63                            ``chip_id``, ``fifo_depth``,                  the product's words and its ``FIFO_LEVEL`` field
                              ``overflow_point``, ``level_mask``,
                              ``release_2_1``
495                           ``FIFO_LEVEL`` mask from the depth            [10:0] at 1024 records, [8:0] as before
764                           status[0] sampled at the falling edge of      a lock drop that ends on a rising edge raced the
                              ``core_clk``                                  check in the deep reset run (``status[0] low after
                                                                            the macro locked`` at 678291.2 ns), whichever of the
                                                                            drop count and ``lock_time_ps`` moved first
873                           gap search over four depths                   a deep FIFO loses more records at once
881                           first skip checked against the model          the predicted stalls
990                           ``ID`` from the release file                  one bench for both products
1252                          ``long_stall`` variable                       the long stall's length below
1266                          long stall 32 symbols past the FIFO's         40 us covers 166 symbols, fewer than 256; release
                              records, at least 40 us                       2.1 keeps 40 us
1311                          two stalls from an empty FIFO, with their     the model's overflow point, the level near 1,024 and
                              prediction file, refusal check and run        the k = 1 burst (DR14), for a release after 2.1 only
1318, 1335, 1344, 1355        drain time, covered stall and its level       they scale with the depth; at 256 records they are
                              bounds from the depth                         release 2.1's
1427                          overflow search window and watchdog from the  2000 to 2250 and 4000 symbols at 256 records, 8144
                              depth                                         to 8394 and 16000 at 1024
1546                          ``fill_before_reset``                         each reset with the deep FIFO half full
1557                          fill before the output soft reset             for a release after 2.1 only
1565                          ready raised in the output soft reset         ends a fill; no change for release 2.1
1597                          ``ID`` from the release file; fill before     as above; a record that the serializer began
                              the core soft reset, ready raised after it    completes once ready rises
1694, 1715, 1740              ``ID`` from the release file                  one bench for both products
2064                          ``ZERO_KP_GAINS``                             the kp = 0 step
2173                          ``FIFO_LEVEL`` mask from the depth            as at line 495
2276                          segment 0 again at kp = 0                     mutant 31 of release 2.1's new draw
2388                          ``ID`` from the release file                  one bench for both products
2404, 2422, 2528, 2598, 2609  ``FIFO_LEVEL`` mask and full level from the   as at line 495; the exchange fills and frees places
                              depth                                         of either FIFO
2957                          fill before the pin reset of the lock run     for a release after 2.1 only
2990, 3013, 3054, 3066        release file of four or seven words,          how the bench reads the product
                              ``+id=``, banner line, refusal state
============================  ============================================  ====================================================

The model gained the releases' words (``model/ppmrx_model/release.py``), a
FIFO of any depth with the write buffer's timing, and the predicted stalls
(``model/ppmrx_model/cases.py``). ``designs/chip_deep*.json`` and
``signoff/chip_deep*.toml`` are release 2.1's with the define, the
derivative's cases and the 1024x32 macro, whose ``[[macro]]`` entry stands in
the two deep configurations. In ``signoff/chip_common.toml`` it made release
2.1's design check list the macro as one of its RTL, so it was left out
there.

Failed or not checked
---------------------

- Only lock, design, bench, coverage and mutants ran. chip_deep has no
  netlist or layout yet: ``signoff/chip_deep*.toml`` point at
  ``build/chip_deep/6_final`` and ``build/chip_deep/synth.v``, which the
  flow will build, and gatesim and every later check wait for them.
- Coverage and mutants of chip_deep_150 and chip_150 were not run, as in
  CI. ``make ci-bench`` does not run the deep configurations.
- The property proofs of the survivors ran again on the merged RTL at its
  default depth (``make formal-lost`` 28 of 28 runs as expected,
  ``make formal-window`` 5 of 5), but not with the define. The survivors
  lie in the register file's lost-decision path and the lanes, where the
  depth changes nothing.
- The check of ``FIFO_LEVEL`` before each reset of the deep reset run was not
  seen to fail alone: on the 256-record chip that run fails first at the
  ``ID`` read and then at ``spi_irq raised``, when the 256 records overflow.
- The bench runs the deep FIFO's write buffer only as the RTL's behaviour
  and its assertion show it; the macro's write cycle time is not modelled.
