Runs
====

Each run that decided something has a record of the same name beside this
table. A run is named by its level, its last stage and a number, and its
commit is the one whose scripts it ran.

==============  =====  =======  ===========================  ==========  ========  ===========  =========  ==========  ==========
Run             Level  Commit   Stage reached                WNS (ns)    TNS (ns)  Hold (ns)    Overflow   Router DRC  Area (um2)
==============  =====  =======  ===========================  ==========  ========  ===========  =========  ==========  ==========
lane-place-1    lane   aaef0bb  placement, trial route       +0.496      0.000     -0.130 (1)   0          not routed  121,030
lane-route-1    lane   ebf74c2  routing, fill, GDS, views    +0.592 (2)  0.000     +0.070 (2)   0          0           125,212
chip-place-1    chip   ba12130  placement, trial route       -0.315 (3)  -0.315    -4.601 (1)   2,844      not routed  110,833
lane-signoff-1  lane   ebf74c2  whole sign-off run, PASS     +0.592      0.000     +0.070       0          0           125,212
chip-signoff-1  chip   ce89a15  whole sign-off run, FAIL     +0.773      0.000     +0.090       0          22          122,760
lane-signoff-2  lane   fec2af8  whole sign-off run, PASS     +0.592      0.000     +0.070       0          0           125,212
chip-route-2    chip   0d6f8f7  rebuilt, routing to GDS      +0.514 (5)  0.000     +0.111 (5)   1 (4)      0           123,477
chip-signoff-2  chip   6b60d93  whole sign-off run, PASS     +0.509      0.000     +0.110       1 (4)      0           123,477
chip-route-3    chip   9d59911  rebuilt at the outline goal  +0.446 (5)  0.000     +0.075 (5)   0          0           123,323
lane-signoff-3  lane   d5596fc  whole sign-off run, PASS     +0.592      0.000     +0.070       0          0           125,212
chip-signoff-3  chip   d5596fc  whole sign-off run, FAIL     +0.490      0.000     +0.078       0          0           123,323
release-1.0     both   86f1f35  make signoff, clean, PASS    +0.490      0.000     +0.078       0          0           123,323
eco-1           both   c3a459c  1.1 ECO, make signoff, FAIL  +0.490      0.000     +0.081       0          0           125,830
release-1.1     both   7c4394f  1.1 ECO, clean, PASS         +0.490      0.000     +0.081       0          0           125,849
eco-2           chip   482263f  1.2 ECO, sign-off FAIL       +0.373      0.000     +0.083       0          0           125,849
release-1.2     both   ad55832  1.2 metal ECO, clean, OPEN   +0.373      0.000     +0.083       0          0           125,849
main-signoff-1  both   63219ee  make signoff, clean, OPEN    +0.373      0.000     +0.083       0          0           125,849
grade-1         both   63219ee  timing at 6.666 ns, FAIL     -0.260 (6)  -0.260    +0.083       0          0           125,849
main-signoff-2  both   c51fe3c  make signoff, both benches   +0.373      0.000     +0.083       0          0           125,849
signoff-2.0-1   both   c07ebf8  2.0 layouts, both grades     +0.351 (7)  0.000     +0.052       0          0           126,750
chip-2.0-2      chip   e5df372  2.0 chip again, slack only   +0.159 (8)  0.000     +0.112       0          0           not run
signoff-2.0-2   both   e5df372  whole runs, 2 grades, PASS   +0.159 (9)  0.000     +0.052       0          0           132,879
release-2.0     both   f05e0eb  make signoff, clean, PASS    +0.159 (9)  0.000     +0.052       0          0           132,879
bench-2.0       both   4e81fe1  make signoff, new benches    +0.159 (9)  0.000     +0.052       0          0           132,879
recovery-0      both   e81f10d  2.0 counted by kind, power   +0.159 (9)  0.000     +0.052       0          0           132,879
recovery-1      both   4f5bb00  recovery trials, route (10)  +0.369      0.000     +0.016       0          0           128,042
release-2.1-1   both   ddcab69  make signoff, FAIL (10)      +0.449      0.000     +0.079       0          0           125,874
release-2.1-2   both   cde40da  chip sign-off FAIL (10)      +0.369      0.000     +0.016       0          1           127,315
release-2.1-3   both   bf922be  chip sign-off FAIL (10)      +0.369      0.000     +0.016       0          0           127,315
release-2.1     both   4f5bb00  make signoff, PASS (11)      +0.460      0.000     +0.007       0          0           128,042
deep-place-1    chip   12ec5e3  placement, trial route (12)  +0.889      0.000     not timed    1 (12)     not routed  130,381
bench-3.0       chip   8f3ecda  benches, coverage, mutants   not run     not run   not run      not run    not run     not run
release-3.0-1   both   0c10090  make signoff, PASS (13)      +0.460      0.000     +0.007       0          0           137,495
release-3.0     both   3e7db55  make signoff, PASS (14)      +0.460      0.000     +0.047       0          0           138,716
release-3.1-1   both   b3baef9  make signoff, FAIL (15)      +0.469      0.000     +0.047       0          0           138,295
release-3.1     both   5bc3c14  make signoff, PASS (16)      +0.393      0.000     +0.047       1 (16)     0           139,090
liberty-0       chip   abfabc6  timing only, PARTIAL (17)    +0.843      0.000     +0.150       not run    not run     not run
liberty-1       both   abfabc6  make signoff, PASS (18)      +0.393      0.000     +0.047       1 (16)     0           139,090
==============  =====  =======  ===========================  ==========  ========  ===========  =========  ==========  ==========

The chip's router DRC column of chip-signoff-1 counts the deck's fill
markers, since the router's own check passed.

WNS and TNS are setup at the slow corner and hold is at the fast corner,
each over the whole level. Overflow counts the tracks over the adjusted
capacity in the last global route of the run. Area is the standard-cell
area of the level alone, without its macros and blocks.

1. Before the clock tree, with ideal clocks. Hold is repaired after the
   tree.
2. From the sign-off command's partial run on the routed lane, with
   extracted parasitics and 5% OCV. The flow's report after extraction
   gave +0.571 ns and +0.073 ns.
3. On the record bus (``out_clk_fwd``). ``core_clk`` had +0.483 ns. The
   chip's timing rests on the abstract views of the lane and of the
   front-end macro, so all chip figures here are estimates.
4. One gcell edge a track over its adjusted capacity, with free tracks,
   which the global-route stage lets through (see chip-route-2).
5. From the flow's final report, with the flow's extracted parasitics.
6. The chip's sign-off timing of the 1.2 layout at 6.666 ns. The lane's
   gave -0.181 ns (TNS -3.258 ns over 46 endpoints), and the chip flat with
   its lanes -0.304 ns.
7. The chip's sign-off timing of the 2.0 layout at 6.666 ns, the worst of
   the four configurations. The lane gave +0.411 ns at 6.666 ns and
   +0.485 ns at 7.5 ns, and the chip +0.879 ns at 7.5 ns. Area is the
   chip's standard cells from its sign-off.
8. Run chip-2.0-2, sign-off's timing of the chip alone at 6.666 ns
   (``--only slack``); no whole run was repeated on this layout.
9. Runs signoff-2.0-2 and release-2.0, the worst setup of the four configurations
   (chip_150); chip at 7.5 ns +0.745 ns, lane +0.485 and +0.411 ns. Area is
   the chip's standard cells from its sign-off.
10. The flow's extraction of the chip at 6.666 ns before the ECO stage.
    Run release-2.1-1 failed ``make check-spares`` alone (a register
    255.2 um from its spare group); runs release-2.1-2 and release-2.1-3
    failed the chip's routing, antenna, lvs and electrical checks on what
    the ECO left.
11. The worst setup of the four configurations (chip_150); chip at 7.5 ns
    +0.938 ns, lane +0.623 and +0.518 ns. Area is the chip's standard cells
    from its sign-off, the lane's 129,880 um2.
12. The deep-FIFO derivative's chip placed on its own outline, with ideal
    clocks at 6.666 ns (``chip-place-paths``); hold is judged behind the
    tree. The trial route after placement left 1 track over on one edge;
    the global route behind the tree, which gates detailed routing, left 0.
    Area is the chip's placed standard cells.
13. Both products, all six configurations. Setup and hold are the worst of
    them (release 2.1's chip at 150 MHz), area is the deep-FIFO
    derivative's standard cells. Not released: hold at sign-off kept less
    than the ECO's margin (+0.007 ns on release 2.1's chip, +0.040 ns on
    the derivative).
14. Released. Setup and hold are the worst of the six configurations
    (release 2.1's chip at 150 MHz, and the lane); the chips' own hold is
    +0.140 ns (release 2.1's chip) and +0.118 ns (the derivative). Area is
    the derivative's standard cells.
15. Both products, all six configurations passed; three own checks failed
    on both chips (false paths and scan shift) and on the derivative (skew in
    mode ``shift``). Setup is release 2.1's chip at 150 MHz, hold the lane's,
    area the derivative's standard cells.
16. Released. Setup is the derivative at 150 MHz, hold the lane's; the
    chips' own hold is +0.150 ns (release 2.1's chip) and +0.152 ns (the
    derivative). Overflow is release 2.1's chip's one track on an edge with
    free tracks, which the flow allows; the derivative had none. Area is
    the derivative's standard cells.
17. Release 2.1's chip at 7.5 ns, timing checks only, on a rebuild equal
    to release 3.1's layout, once with the configuration of commit 63634b5
    and once with that of abfabc6, which reads the kit's pad Liberty once
    at each corner; the figures are equal.
18. Both products, all six configurations, on a clean checkout with each
    corner's pad Liberty read once: release 3.1's layouts, rebuilt equal,
    with release 3.1's figures.
