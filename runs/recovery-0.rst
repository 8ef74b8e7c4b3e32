recovery-0
==========

The baseline of the area and power recovery: release 2.0's layouts, counted
stage by stage. A worktree of commit e81f10d, whose ``make chip-final
lane-views`` builds the layouts of release 2.0 byte for byte (final DEF
SHA-256 prefixes ``45275d9d`` for the lane and ``1554864b`` for the chip),
gave the stage databases. ``scripts/cell_kinds.py`` sorted every standard
cell of each stage by kind, and ``signoff run ... --only power,slack`` on
each of the four configurations gave the workload power of each instance,
which ``scripts/power_groups.py`` summed by group.

Cells by kind
-------------

Area in um2 (count in brackets). Fill cells are left out, as sign-off's
``cell_area_um2`` leaves them out, and the last column equals that figure.

Lane:

=================  ===============  ===============  ===============  ===============  ===============
Kind               synthesis        scan swap        placement        clock tree       routed
=================  ===============  ===============  ===============  ===============  ===============
registers          58,445 (1,193)   75,762           75,789           75,789           75,789
clock gates        278 (9)          278              278              278              278
clock tree         0                0                0                3,767 (212)      3,767
hold buffers       0                0                0                682 (48)         742 (52)
other buffers      6,590 (1,085)    6,590            12,726 (1,982)   12,376           12,376
spares             0                0                1,617 (110)      1,617            1,617
logic              37,876 (3,670)   37,876           39,530 (3,890)   39,489           39,489
antenna diodes     0                0                0                0                278 (51)
total              103,189          120,505          129,940          133,997          134,335
=================  ===============  ===============  ===============  ===============  ===============

Chip:

=================  ===============  ===============  ===============  ===============  ===============
Kind               synthesis        scan swap        placement        clock tree       routed, ECO
=================  ===============  ===============  ===============  ===============  ===============
registers          53,398 (1,090)   69,219           69,354           69,328           69,394
clock tree         0                0                0                4,580 (263)      4,580
hold buffers       0                0                0                731 (55)         1,359 (131)
other buffers      7,044 (1,113)    7,044            18,057 (2,456)   16,451           17,801 (2,323)
spares             0                0                2,204 (150)      2,204            2,204
logic              31,035 (3,143)   31,035           33,047 (3,385)   33,202           33,367
antenna diodes     0                0                0                0                4,175 (767)
total              91,477           107,298          122,663          126,496          132,879
=================  ===============  ===============  ===============  ===============  ===============

Where the area went:

- The scan swap adds 17,317 um2 to the lane and 15,821 to the chip
  (sg13g2_sdfrbpq_1 is 63.5 um2 against 49.0 for the plain flop). Registers
  are 58% of the routed lane and 52% of the chip, and stay.
- Placement adds 7,816 um2 to the lane. The placer's timed repair made 908
  inverter pairs (``rebuffer*``, 6,320 um2), 223 of them for each of
  ``rst_n`` and ``scan_en``, which reach all 1,204 flops, in groups of four to
  five loads under a fanout limit of 8. Load repair gave 220 tie cells
  (1,597 um2, most of the rise in logic) to the banks' constant pins, about
  one a pin::

      [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 220, moved 0, removed 53 buffers behind them.

- Placement adds 13,160 um2 to the chip, 9,515 of it in ``rebuffer*``. The
  chip's own ``scan_en`` tree of 250 sg13g2_buf_8 is taken out by the timed
  placement and built again from 190 inverter pairs, and the six reset
  domains take 340 more.
- The clock trees take 3,767 and 4,580 um2. The builder puts sg13g2_buf_8
  or buf_4 at most leaves of 8 sinks.
- No stage gives area or power back on paths with slack.

Power by group
--------------

Workload power of release 2.0's layouts in mW, from the sign-off runs'
table of instances. A switching figure belongs to the instance that drives
the net, so the clock tree's group holds the clock wires and the registers'
clock pins.

=================  ==========  ==========  ==========  ==========
Group              lane 7.5    lane 6.666  chip 7.5    chip 6.666
=================  ==========  ==========  ==========  ==========
clock tree         1.812       2.038       2.959       3.267
registers          4.722       5.312       5.583       6.225
clock gates        0.026       0.029       0           0
logic              0.390       0.439       0.468       0.525
buffers            0.287       0.323       1.107       1.241
hold buffers       0.012       0.013       0.015       0.016
spares             0.063       0.071       0.090       0.101
SRAMs              3.477       3.915       0.175       0.207
front end          0           0           9.680       9.690
pad cells          0           0           109.472     117.241
four lanes         0           0           43.152      48.560
total              10.788      12.140      172.70      187.075
core (less pads)   10.788      12.140      63.23       69.83
=================  ==========  ==========  ==========  ==========

The chip's runs with ``--only`` judged the chip's own instances (129.549 and
138.513 mW). The four lanes' row is four times the lane's own figure, which
the chip's whole sign-off adds to give its ``power_mw`` (runs release-2.0
and bench-2.0). The lane's registers and clock tree draw 60% of its power,
and the 298 flops with an enable (``$_DFFE_``) draw 1.65 mW of it at 7.5 ns
while they hold their value. Logic and buffers are 6%. The front end's
9.6 mW is the black box's leakage.
