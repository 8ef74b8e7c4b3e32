release-3.1
===========

The release run of Bankswallow-PPMRX 3.1, which lays both products out
again with the core soft reset brought to the FIFO read side through a
synchronizer on ``out_clk``. A clean checkout of commit 5bc3c14, with an
empty ``build/``, ran ``make signoff SIGNOFF_FLAGS=--record`` and then
``make handoff``, from 23:15 on 2026-12-24 to 00:30 UTC on 2026-12-25 (75
minutes, with CI running beside it for 19 of them), and the antenna probe
of both chips after it. ``signoff lock`` gave LOCK PASS in the release
checkout after the locked files were copied in. The run before it,
release-3.1-1, failed three own checks, whose causes commits fa0e220,
19aea6d and 5bc3c14 mend.

.. image:: ../doc/images/chip_deep_3_1.png
   :width: 400
   :alt: Routed deep-FIFO chip, from make images on the release build

.. code-block:: text

   signoff summary
     lane: SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     lane_150: SIGNOFF PASS lane_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     chip: SIGNOFF PASS chip: 30 passed; not applicable: frozen, rebuilt, faults, record
     chip_150: SIGNOFF PASS chip_150: 30 passed; not applicable: frozen, rebuilt, faults, record
     chip_deep: SIGNOFF PASS chip_deep: 30 passed; not applicable: frozen, rebuilt, faults, record
     chip_deep_150: SIGNOFF PASS chip_deep_150: 30 passed; not applicable: frozen, rebuilt, faults, record
     PASS  lane-signoff ... chip_deep_150-signoff (six runs)
     PASS  lane-equivalence, chip-equivalence, spares, reset, scan-shift
     PASS  flat-timing, flat-timing-150, utilization, keep-out
     PASS  ir-and-current, ir-and-current-150, false-paths, false-paths-150
     PASS  pad-ring, lane-floorplan-and-scan
     PASS  chip_deep-equivalence, chip_deep-spares, chip_deep-reset, chip_deep-scan-shift
     PASS  chip_deep-flat-timing, chip_deep-flat-timing-150, chip_deep-utilization, chip_deep-keep-out
     PASS  chip_deep-ir-and-current, chip_deep-ir-and-current-150
     PASS  chip_deep-false-paths, chip_deep-false-paths-150, chip_deep-pad-ring
   signoff: every step passed
   handoff: 55 files in build/handoff, listed in build/handoff/MANIFEST

SHA-256 prefixes of the results:

=========================  ==========  ==================  ====================
File                       Lane        Release 2.1's chip  Deep-FIFO derivative
=========================  ==========  ==================  ====================
synthesized netlist        ee5f9d3a    90f866ba            24d4c0c9
final DEF                  6dc4ae15    6c8fadec            9b1b0689
final netlist              84d34359    5c422d61            2f36440f
final GDS                  5ad7d9b6    e53fc91e            bc0f986a
=========================  ==========  ==================  ====================

The lane's files are release 2.1's and 3.0's. Both chips are new layouts.

The fault and its mend
----------------------

The core soft reset cleared the FIFO read side's reset synchronizer
straight from ``datapath_q``, so ``head_valid`` and ``head_data`` fell at
any phase of ``out_clk``, while the serializer, which the core soft reset
does not reset, loads 36 registers from them when it takes a record. A
two-stage synchronizer on ``out_clk`` (``u_datapath_out_sync``, behind a
test mux like every internal reset) now carries the core soft reset to the
read side, which is cleared just after the second or third ``out_clk``
edge after the ``core_clk`` edge that resets the write side. ``rst_n`` and
the output soft reset still assert at once on both sides and the
serializer.

The crossing entry of scheme ``reset`` that listed ``datapath_q`` to every
destination is split by what its reason covers. On a placement of release
3.0's RTL (commit 4c432d5, ``make chip-place``) with the narrowed entries,
the crossing check fails:

.. code-block:: text

   FAIL  crossings    9 of 11 items passed, 2 s
     fail unlisted/func: 2 crossings with no [[crossing]] entry: u_core.u_reset_control.datapath_q (core_clk)
       to u_core.u_reset_control.u_fifo_read_reset_sync.stage1 (out_clk). Mend the design, or list them

On this run's layouts it passes, 11 of 11, in all six configurations, and
CI runs it on both placed chips (``make chip-crossings-place``).

The reset checks bound into the reset control in the project's own RTL
runs (``make bench-resets``: ``resets``, ``kchange``, ``gains``,
``enable_resets`` and ``stalls`` for both products at both grades, 20
runs) pass. On release 3.0's reset control the reset run stops with
``FIFO read side: core soft reset asserted 4.880 ns after the last
out_clk edge`` (``make bench-read-reset-bad``).

The timer leaves clear-to-output arcs out by default, so the way from the
new synchronizer through the read side's clears to the serializer is not
timed by sign-off. ``make chip-final-paths`` turns those arcs on for it:

=====================================================  ==========  ==========
Core soft reset into the serializer, slow corner       2.1 chip    deep
=====================================================  ==========  ==========
setup against the next ``out_clk`` edge (10 ns)        +2.132 ns   +4.547 ns
hold at the same edge                                  +2.352 ns   +2.511 ns
=====================================================  ==========  ==========

Both products against release 3.0
---------------------------------

Setup and hold are the worst of both modes and all corners at the grade's
period; flat timing is the project's own check through the lanes. The long
paths come from ``make chip-final-paths`` on the release build, with the
trees and extracted parasitics at the slow corner. Release 3.0's figures
are from run release-3.0.

=============================================  ===================  ===================  ===================  ===================
Figure                                         2.1 chip, 133.3 MHz  2.1 chip, 150 MHz    deep, 133.3 MHz      deep, 150 MHz
=============================================  ===================  ===================  ===================  ===================
setup / hold, chip                             +0.843 / +0.150 ns   +0.490 / +0.150 ns   +0.826 / +0.152 ns   +0.393 / +0.152 ns
(release 3.0)                                  +0.938 / +0.140      +0.460 / +0.140      +0.919 / +0.118      +0.597 / +0.118
setup / hold, flat                             +0.851 / +0.052 ns   +0.431 / +0.052 ns   +0.820 / +0.052 ns   +0.325 / +0.052 ns
FIFO DOUT into the read-ahead, 10 ns           +2.053 ns            +2.053 ns            +0.821 ns            +0.821 ns
capture bank into lanes 2 and 3                +3.646, +4.120 ns    +2.812, +3.286 ns    +4.549, +4.319 ns    +3.715, +3.485 ns
``rst_n`` into the lanes, ``shift``, least     +2.635 ns            +2.635 ns            +1.977 ns            +1.977 ns
insertion from the pad                         2.177 ns             2.177 ns             2.229 ns             2.229 ns
skew, func / shift, slow                       0.254 / 0.426 ns     0.254 / 0.426 ns     0.262 / 0.341 ns     0.262 / 0.341 ns
static IR, core over both levels               0.638%               0.718%               0.637%               0.716%
static IR, analog                              0.588%               0.588%               0.588%               0.589%
power, chip                                    166.90 mW            180.56 mW            167.58 mW            181.33 mW
power, chip core (less pad cells)              57.43 mW             63.33 mW             58.15 mW             64.14 mW
standard cells after routing                   132,030 um2          same layout          139,090 um2          same layout
(release 3.0)                                  127,596              same layout          138,716              same layout
utilization, flat (52%)                        53.1%                same layout          51.9%                same layout
spares, farthest register (250 um)             160 cells, 222.5 um  same layout          290 cells, 210.9 um  same layout
scan chains                                    1,489 four times     same layout          1,518 / 1,517 /      same layout
                                                                                         1,517 / 1,517
cells at synthesis (chip level)                5,149                same netlist         5,629                same netlist
coverage, lines / branches                     97.0 / 94.1%         97.5 / 94.9%         97.0 / 94.1%         97.6 / 95.1%
mutants, all / control                         29 of 30, 18 of 20   29 of 30, 18 of 20   29 of 30, 18 of 20   29 of 30, 18 of 20
throughput at k = 4                            316.79 Mb/s          356.4 Mb/s           316.79 Mb/s          356.4 Mb/s
=============================================  ===================  ===================  ===================  ===================

The chip level has 13 cells more at synthesis on release 2.1's chip and 20
on the derivative, four of them the synchronizer's two flops, its test mux
and the gate ahead of the read side's reset synchronizer. The flow placed
both again, so every layout figure moves. Release 2.1's chip has 4,434 um2 more standard cells than at
release 3.0 and 4,953 um2 more than in run release-3.1-1 (127,077 um2),
whose netlist differed only in the test mux. Against release-3.1-1 it has
139 more hold buffers (1,649 um2), 1,493 um2 more rebuffering and 588 um2
more load-slew buffers, from placement alone. The same placement left the
one global-route track that the flow now allows (see below). Release 2.1's area target therefore stays open, further off
(``signoff/pending``).

Flow
----

- Clock tree: the shift balance measured each muxed domain against the
  core's 830 and 931 registers in mode ``shift`` at slow. The output
  domain's registers were 0.112 ns (release 2.1's chip) and -0.003 ns (the
  derivative) ahead, the SPI domain's -0.125 and -0.275 ns, so no buffer
  was put in. The derivative's skew in mode ``shift`` is 0.341 ns, against
  0.730 ns in run release-3.1-1.
- Global route: release 2.1's chip left 1 Metal2 track over the adjusted
  capacity at the FIFO's upper left corner, outside the core, on an edge
  that the router reports with free tracks; the derivative left none.
  Detailed routing and the ECO stage ended with 0 rule and 0 antenna
  violations on both chips.

.. code-block:: text

   6_2_grt: 6.34% of tracks used, 1 tracks and 1 edges over the adjusted capacity
   6_2_grt: 1 tracks over the adjusted capacity, on edges with free tracks, within the allowance of 1

Antenna probe
-------------

The kit's antenna deck, with drivers that only a higher metal joins
counted too:

.. code-block:: text

   make antenna-strict
   markers PASS: 0 in build/antenna/antenna.lyrdb
   make CHIP_PRODUCT=chip_deep antenna-strict
   markers PASS: 0 in build/antenna/chip_deep/antenna.lyrdb

What failed or went unchecked
-----------------------------

Nothing failed in this run. Unchecked or open:

- Release 2.1's chip needs one global-route track over the adjusted
  capacity, which the flow allows on an edge with free tracks; lower layer
  adjustments and a region adjustment of the strip gave three to 271
  tracks.
- Release 2.1's area targets stay open (``signoff/pending``): 132,030 um2,
  0.6% below release 2.0's 132,879 um2, against 5%.
- The sign-off command does not time clear-to-output arcs, so the way from
  the new synchronizer through the read side's clears rests on the path
  report above and on the bench's reset checks.
- ``REVISION`` reads as in release 3.0 on both products (0x0201 and
  0x0300); the release changes function only under the core soft reset.
- The flow's own extraction and sign-off's parasitics still differ by up to
  0.061 ns of hold (run release-3.0-1), which the ECO's 0.12 ns margin
  covers.
