recovery-1
==========

The layout trials of the area and power recovery, from release 2.0's RTL
(and 2.1's, once ``REVISION`` was 0x0201) to the flow of commit 4f5bb00.
Each trial ran the flow's stage scripts at 6.666 ns on four threads into a
scratch build folder, from the stage that it changed, and was judged by
``scripts/cell_kinds.py`` after placement and after routing, by the
flow's own timing after the global route and after extraction, and for
power by ``signoff run ... --only power``. Run recovery-0 gives the
baseline and its causes.

Lane
----

Every fix below is put at a cause that recovery-0 shows.

- **Clock gates from synthesis.** The 298 flops with an enable drew
  1.65 mW while they held. Synthesis now gates enabled words with
  sg13g2_slgcp_1: 69 gates over 303 bits, and no enable is left as a
  multiplexer. The gates' test enables, which synthesis ties low, go on
  ``scan_en``, so that the chains shift through them and the gates act as in
  function during capture. On ``test_mode`` (as the source's own nine gates
  are) the netlist equals the RTL only with ``test_mode`` held low too, so
  that was not kept. The routed lane's equivalence with the RTL holds with
  only ``scan_en`` low, as before.
- **Shared ties at the banks.** 220 constant bank pins now sit on 30 tie
  cells, one for eight adjacent pins, under dont_touch (1,379 um2 less).
- **Reset and scan enable trees.** Full groups of eight, inverters at the
  two lowest levels, 175 cells for ``rst_n`` and 186 for ``scan_en`` (the
  placer had built 223 each), under dont_touch so that the timed placement
  keeps them.
- **Power recovery** after load repair, keeping 0.1 ns: 65 buffers removed,
  79 cells downsized. It cost the ranker's compare chain up to 0.4 ns
  between the global routes' estimate and extraction (+0.409 to +0.005 ns
  in one trial), so the ECO stage now repairs setup to 0.1 ns on the
  extracted routes.
- **Clock tree leaves of sg13g2_buf_2** instead of the builder's buf_8 and
  buf_4. Sign-off's clock slew at typical came to 86 ps against its 150 ps,
  and the lane's power fell from 10.79 to 10.37 mW in that trial alone.
- **High synthesis effort**: 0.4% less lane area. ``-goal area`` built the
  same netlist as the default.

Trials that were not kept: a hold margin of 0.05 ns after the tree and at
the global route (the ECO then added 50 hold buffers, 131,355 um2 routed),
gates only on sets of eight bits or more (125,261 um2 placed but 129,993
routed, with more clock and hold buffers), and a placer that changes no
cell (load repair then added 668 buffers).

====================================  ===================  ===================
Lane                                  release 2.0          2.1
====================================  ===================  ===================
synthesis                             103,189 (5,957)      102,345 (5,632)
placement                             129,940              126,019
utilization after placement, banks    76.3%                75.0% (74.98%)
routed                                134,335              129,880
utilization after routing, banks      77.7%                76.3%
setup at 6.666 ns, flow's extraction  +0.375 ns            +0.431 ns
====================================  ===================  ===================

The lane's routed area is 3.3% below release 2.0's, short of the 5%
target. Its scan flops are 76,268 um2, 58.7% of it, and cannot shrink;
the 5% of the whole is 12% of the rest. Three attempts above reached 129,880
(kept), 129,993 and 131,355 um2.

The outline and the pins did not move. ``scripts/compare_abstract.py`` on
the lane's outline view as release 2.0 builds it (commit e81f10d) and as
2.1 builds it::

    outline 460.8 x 661.5 um, 192 pins, 0 differences

and on a copy of the 2.1 view with one corner of one pin moved by 0.42 um::

    FAIL  pin cfg_freeze differs
    outline 460.8 x 661.5 um, 192 pins, 1 differences

Chip
----

- **Ties, trees, power recovery and clock tree leaves** as in the lane. The
  FIFO's and the blocks' 254 constant pins sit on 33 tie cells. The chip's
  ``scan_en`` tree of 250 sg13g2_buf_8, which the timed placement had taken
  out, is replaced by a tree of full groups, and the six reset domains get
  trees too. These hold through placement (316 cells). Their dont_touch is
  lifted after placement, since the antenna diodes at the lanes' pins must
  join their nets, and the repairs behind the tree then rebuilt most of
  them. Power recovery runs after
  placement and again behind the tree.
- **Synthesis at the flow's period.** The chip's clocks reach its
  registers only through pad cells, which synthesis reads as boxes, so no
  register path was timed (``worst slack 3.2710``, from the front end's
  clock alone). The demapper's sums came out as ripple chains, and
  ``term_first`` into ``sum[26]`` missed 6.666 ns by 0.74 ns after
  placement. Synthesis now times every clock at 6.666 ns.
- **Soft blockage under the FIFO.** Every global route that overflowed in
  these trials lay beside the FIFO's SRAM, most in the 57 um strip between
  its pin edge and the lower lanes. Densities of 0.45 to 0.55 left 2 to 119
  tracks over capacity, and 0.60 passed on one netlist and left 3 tracks
  over on another. A soft
  blockage over that strip gives a global route with no track over
  capacity at 0.60, and 5.64% of the tracks used.
- **Setup repair on the global routes with 0.35 ns in hand**, the distance
  by which their estimate read the demapper's lookup into ``term`` better
  than extraction (+0.327 against -0.009 ns with no margin).
- **ECO.** Hold is repaired below its 0.05 ns margin, and load repair runs
  only where a limit fails. Run where none failed, it added 24 buffers
  (826 um2) against crosstalk that no limit asks for. After each route the
  stage now extracts again and mends markers, antennas and limits, up to five
  rounds, and fails on what is left.
- **A 16th spare group.** The first clean release run of 2.1 (commit
  ddcab69) passed all four sign-off configurations, but placement had put
  the record FIFO's read pointer registers beside the upper left lane,
  255.2 um from the nearest spare group against the specification's 250 um.
  A group at 0.85 of the column's width above the FIFO brings the farthest
  register to 228.6 um.

The 16th group moved the placement again. On the new placement, the ECO's
hold buffers at the FIFO's pins were routed along its top edge, the router
left a Metal5 short and an antenna there (sign-off's routing, antenna and
lvs checks caught them in the second clean run, at commit cde40da), and its
detour in the next round took two nets past the 300 fF load limit
(sign-off's electrical check, third clean run at commit bf922be). The ECO
stage now mends all three, and its fourth round left none.

Trials that were not kept: clock gates from synthesis in the chip too (349
tracks over capacity at the global route), and a bound (an inclusive
region) for the 1,384 cells ahead of the demapper's registers, which did
not fit beside the FIFO (GPL-0301) and in the channel crossing left 45 to
80 tracks over capacity.

=================  ===================  ===================
Chip               release 2.0          2.1
=================  ===================  ===================
synthesis          91,477 (5,346)       90,130 (5,104)
placement          122,663              114,378
global route       131,497              127,269
routed, ECO        132,879              128,042
=================  ===================  ===================

The chip's routed area is 3.6% below release 2.0's, short of the 5% target.
The layouts of these trials came to 125,874 um2 (15 spare groups, failing
the spare reach), 127,315 (ECO left a short), 127,427 (0.25 ns in hand at the
global route), 127,821 (the 16th group at 0.9 of the column) and 128,042 um2
(kept). On the kept placement the global route's setup repair added 204
buffers and 115 hold buffers, most at the FIFO's pins, against 23 hold
buffers there in release 2.0. Each change of the placement moved the
result by up to 2,000 um2, so the figure rests on the placement as much as on
the fixes.

The demapper's lookup into ``term`` on the extraction before the ECO
stage, slow corner, 6.666 ns:

.. code-block:: text

   release 2.0 (commit e81f10d)
     Endpoint: u_core.u_demapper.term[15]$_DFF_PN0_
     1    0.038    0.718    0.658    6.403 v _07301_/Y (sg13g2_nand4_1)
     1    0.151    0.951    0.841    7.631 ^ load_slew2207/X (sg13g2_buf_1)
                                    -0.284   slack (VIOLATED)

   2.1 (commit 4f5bb00)
     setup at slow: WNS 0.369 TNS 0.000
     u_core.u_demapper.term[9]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.143    7.774    0.369 (MET)

In 2.0 a buf_1 drove 0.151 pF to ``term[15]`` with a 0.95 ns slew, and the
ECO stage repaired about 0.43 ns. In 2.1 the ECO stage repairs no setup:
it runs for hold (0.016 ns against its 0.05 ns margin) and then for the
markers and limits of its own reroutes.
