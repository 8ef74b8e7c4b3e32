release-2.1
===========

The release run of Bankswallow-PPMRX 2.1. A clean checkout of commit
4f5bb00, with an empty ``build/``, ran ``make signoff
SIGNOFF_FLAGS=--record`` and then ``make handoff``, from 02:00 to 02:41 UTC
on 2026-12-24 (41 minutes), and ``make antenna-strict`` after it. It
synthesized both levels from the RTL, laid them out at 6.666 ns, wrote the
lane's views, ran the four sign-off configurations one at a time and every
own check at both grades, and collected the hand-off views. ``--record``
renewed ``runs/signoff.csv``, since area, power and slack moved. ``signoff
lock`` gave LOCK PASS in the release checkout after the locked files were
copied in.

.. image:: ../doc/images/chip_2_1.png
   :width: 400
   :alt: Routed 2.1 chip, from make images on the release build

.. code-block:: text

   signoff summary
     lane: SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     lane_150: SIGNOFF PASS lane_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     chip: SIGNOFF PASS chip: 30 passed; not applicable: frozen, rebuilt, faults, record
     chip_150: SIGNOFF PASS chip_150: 30 passed; not applicable: frozen, rebuilt, faults, record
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

SHA-256 prefixes of the results:

=========================  ==========  ==========
File                       Lane        Chip
=========================  ==========  ==========
synthesized netlist        ee5f9d3a    052c5329
final DEF                  6dc4ae15    7460560c
final netlist              84d34359    672749ce
final GDS                  5ad7d9b6    7b9f6a86
=========================  ==========  ==========

Before and after
----------------

The 2.0 figures are from the release run release-2.0 (commit f05e0eb),
with power from run bench-2.0 (commit 4e81fe1) and the stage counts from
run recovery-0. Setup is the worst of both modes and all corners, at the
grade's period.

=============================================  ==================  ==================  ==================  ==================
Figure                                         2.0, 133.3 MHz      2.0, 150 MHz        2.1, 133.3 MHz      2.1, 150 MHz
=============================================  ==================  ==================  ==================  ==================
setup / hold, lane                             +0.485 / +0.052 ns  +0.411 / +0.052 ns  +0.623 / +0.047 ns  +0.518 / +0.047 ns
setup / hold, chip                             +0.745 / +0.112 ns  +0.159 / +0.112 ns  +0.938 / +0.007 ns  +0.460 / +0.007 ns
setup / hold, flat                             +0.750 / +0.054 ns  +0.149 / +0.054 ns  +0.941 / +0.052 ns  +0.368 / +0.052 ns
insertion from the pad                         1.895 ns            1.895 ns            2.194 ns            2.194 ns
skew, func / shift, slow                       0.215 / 0.396 ns    0.215 / 0.396 ns    0.266 / 0.392 ns    0.266 / 0.392 ns
power, lane                                    10.79 mW            12.14 mW            9.49 mW             10.68 mW
power, chip                                    172.70 mW           187.08 mW           166.36 mW           179.96 mW
power, chip core (less pad cells)              63.23 mW            69.83 mW            56.89 mW            62.73 mW
utilization, flat (52%)                        53.9%               same layout         52.9%               same layout
utilization, lane after placement (75%)        76.3%               same layout         75.0%               same layout
utilization, lane after routing                77.7%               same layout         76.3%               same layout
IR, core over both levels (3%)                 0.723%              0.813%              0.637%              0.716%
IR, analog (2%)                                0.588%              0.589%              0.588%              0.588%
cells at synthesis, sign-off's count           29,206              same netlists       27,664              same netlists
throughput, k = 4                              316.79 Mb/s         356.4 Mb/s          316.79 Mb/s         356.4 Mb/s
loop latency                                   26                  26                  26                  26
=============================================  ==================  ==================  ==================  ==================

The chip's setup at 133.3 MHz is the record bus at the fast corner
(``out_data[1]`` against ``out_clk_fwd``, +0.938 ns), which does not
depend on the core clock; its worst core path is the demapper's lookup into
``term[9]``, +1.294 ns. At 150 MHz that path is the worst, +0.460 ns (2.0:
+0.159 ns). The chip's hold is the record FIFO's write address
(``write_ptr[2]`` into ``A_ADDR[2]``) at the fast corner, +0.007 ns: the
ECO stage repaired it to its 0.05 ns margin, and the reroutes of its later
rounds took most of that back. The lane's worst paths are ``dec_ready``
into ``u_decision.take_q`` at 133.3 MHz (+0.720 ns among registers) and
``u_loop.integral[2]`` into ``u_loop.freq_next[1]`` at 150 MHz (+0.518 ns),
and its hold is the bank's write address at the fast corner (+0.047 ns).

Standard cells after routing by kind, in um2 (count in brackets):

=================  ===============  ===============  ===============  ===============
Kind               lane 2.0         lane 2.1         chip 2.0         chip 2.1
=================  ===============  ===============  ===============  ===============
registers          75,789 (1,193)   76,268 (1,201)   69,394 (1,090)   69,372 (1,090)
clock gates        278 (9)          2,406 (78)       0                0
clock tree         3,767 (212)      2,771 (268)      4,580 (263)      2,785 (256)
hold buffers       742 (52)         882 (65)         1,359 (131)      2,005 (205)
other buffers      12,376 (1,934)   10,113 (1,673)   17,801 (2,323)   15,537 (2,010)
spares             1,617 (110)      1,617 (110)      2,204 (150)      2,351 (160)
logic              39,489 (3,893)   35,546 (3,467)   33,367 (3,385)   31,828 (3,230)
antenna diodes     278 (51)         278 (51)         4,175 (767)      4,164 (765)
total              134,335          129,880          132,879          128,042
change                              -3.3%                             -3.6%
=================  ===============  ===============  ===============  ===============

Power by group in mW, from each run's table of instances
(``scripts/power_groups.py``, the lanes' own figure added to the chip's as
sign-off adds it):

=================  ========  ========  ========  ========  ========  ========  ========  ========
Group              lane 2.0  lane 2.0  lane 2.1  lane 2.1  chip 2.0  chip 2.0  chip 2.1  chip 2.1
                   7.5 ns    6.666 ns  7.5 ns    6.666 ns  7.5 ns    6.666 ns  7.5 ns    6.666 ns
=================  ========  ========  ========  ========  ========  ========  ========  ========
clock tree         1.812     2.038     1.267     1.426     2.959     3.267     2.146     2.372  
registers          4.722     5.312     3.759     4.229     5.583     6.225     5.500     6.133  
clock gates        0.026     0.029     0.304     0.342     0         0         0         0
logic              0.390     0.439     0.366     0.412     0.468     0.525     0.361     0.404   
buffers            0.299     0.336     0.253     0.285     1.122     1.257     0.977     1.094 
SRAMs              3.477     3.915     3.477     3.915     0.175     0.207     0.173     0.205  
spares             0.063     0.071     0.067     0.075     0.090     0.101     0.093     0.104   
lanes              0         0         0         0         43.152    48.560    37.973    42.738  
front end          0         0         0         0         9.680     9.690     9.668     9.676
pad cells          0         0         0         0         109.472   117.241   109.469   117.238
total              10.788    12.140    9.493     10.685    172.70    187.075   166.359   179.964
=================  ========  ========  ========  ========  ========  ========  ========  ========

Buffers include the hold buffers. The lane's clock gates take 0.30 mW and
save 0.96 mW at the registers' clock pins, and the leaves of sg13g2_buf_2
save 0.55 mW of the tree's.

Targets of this release
-----------------------

The specification's section Area and power of release 2.1 gives them.

- Lane utilization after placement at most 75%: met, 75.0% (74.98%).
  Review row R20.5 is closed and ``signoff/pending`` no longer lists it.
- Standard-cell area 5% below release 2.0: missed at both levels, lane
  -3.3% and chip -3.6%. Both are rows of ``signoff/pending`` (run
  recovery-1 gives the attempts and the causes).
- Workload power 5% below bench-2.0: met, lane -12.0% at both grades, chip
  core -10.0% and -10.2%.
- Flat utilization against 52%: 52.9%, within the check's 3 points.
- Every figure that release 2.0 met is met again on one layout at both
  grades: the four sign-off verdicts above and every own check, and the
  stricter antenna probe (below). Coverage and mutants equal bench-2.0's:
  lane 100.0 / 99.4% and 30 of 30, 18 of 20; chip 97.0 / 94.0% (133.3 MHz)
  and 97.5 / 94.9% (150 MHz), 29 of 30 and 18 of 20. Loop latency 26,
  throughput 316.79 and 356.4 Mb/s.
- The demapper's lookup into ``term`` meets 6.666 ns after routing before
  the ECO stage: +0.369 ns on the flow's extraction, against -0.284 ns in
  2.0 (run recovery-1).

Antenna probe
-------------

``make antenna-strict`` ran the kit's antenna deck, changed to count every
driver that only a higher metal joins, on the final chip GDS after the
release run, from 02:45 to 02:53 UTC::

    markers PASS: 0 in build/antenna/antenna.lyrdb

What failed or went unchecked
-----------------------------

- Two earlier clean runs of 2.1 failed and were not released. The first
  (commit ddcab69) passed all four configurations but failed ``make
  check-spares``: a record FIFO register lay 255.2 um from its nearest spare
  group, against 250 um (run release-2.1-1). The second (commit cde40da,
  the 16th spare group) failed the chip's routing, antenna and lvs checks on
  a Metal5 short and an antenna that the ECO stage left (run release-2.1-2).
  A third run (commit bf922be) failed the chip's electrical check on two
  nets over 300 fF after the ECO's detour (run release-2.1-3). Both were
  stopped after the chip's sign-off. Run recovery-1 gives the fixes.
- The chip's hold is +0.007 ns at the fast corner, the thinnest margin of
  the release.
- The front end's timing and its TDC's lock at 150 MHz are still
  assumptions (integration notes, section Front-end macro).
