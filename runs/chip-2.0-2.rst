chip-2.0-2
==========

The chip laid out again from the RTL of commit 82e12ca, whose register file
keeps two loop-latency measurements a lane, by the flow of commit e5df372 at
6.666 ns. The lane is that of run signoff-2.0-1, unchanged.

Cause and fix
-------------

The register-file change moved the placement. The record bus registers went
beside their pads along the right edge, up to 488 um from the nearest spare
group, and a second try put the demapper's registers at the left of the
control column, 276 um from theirs. Groups 13 and 14 in the right strip and
group 0 moved midway across the column bring the farthest register to
227.7 um. A group added at the column's left instead gave one global-route
edge over its adjusted capacity, and was not kept.

The extracted chip then missed 6.666 ns by 0.284 ns on the demapper's lookup
into ``term``. A weak ``o21ai_1`` drove 0.115 pF with a 1.73 ns slew. The ECO
stage repaired to 0.000 ns on the flow's extraction, and sign-off's timing
read -0.035 ns. The ECO now aims setup 0.15 ns clear.

=====================================  ===========================  ===========================
Stage, setup at slow, 6.666 ns         ECO to 0 ns                  ECO to 0.15 ns
=====================================  ===========================  ===========================
placement                              +0.027                       +0.027
global route (no overflow)             +0.317                       +0.317
extracted, before the ECO              -0.284                       -0.284
final, flow                            -0.000                       +0.148
sign-off timing (``--only slack``)     -0.035                       +0.159 (hold +0.112)
=====================================  ===========================  ===========================

From the logs::

    6_4_eco: 0 pins over their slew, load or fanout limits, worst setup -0.284 ns, hold 0.054 ns
    6_4_eco: 192 nets routed again
    6_4_eco: 0 rule violations, 0 antenna violations
    PASS  slack        45 of 45 items passed
    figures: period_ns=6.666 setup_slack_ns=0.15889 hold_slack_ns=0.1123
    PASS registers: 1105, farthest u_core.u_record_fifo.head_data[24] at 227.7 um from group 0, bound 250 um
    record bus at slow: setup 1.087 ns, hold 0.524 ns
    record bus at fast: setup 0.751 ns, hold 2.092 ns

The chip level has 5,418 cells and 1,090 registers at synthesis. The chip
bench passed 12 of 12 at both grades on this RTL, with coverage 96.6% and
93.3% and mutants 29 of 30 and 18 of 20, and ``make formal-lost`` 24 of 24.

Not run
-------

The whole sign-off runs of ``chip`` and ``chip_150`` and the own checks at
both grades were not repeated on this layout. On the layout before the ECO
margin (same placement), chip equivalence (exit 0), scan shift (chains of
1,480, 1,480, 1,480 and 1,479), the reset simulation and the false-path
proofs passed, and flat timing at 6.666 ns gave +0.035 ns and a skew of
0.444 ns. The README's picture of the 2.0 chip is this layout.
