release-3.1-1
=============

The first release run of the core soft reset's new way into the FIFO read
side. A clean checkout of commit b3baef9, with an empty ``build/``, ran
``make signoff SIGNOFF_FLAGS=--record`` and ``make handoff`` from 21:30 to
22:47 UTC on 2026-12-24. It built the lane once and both chips from the
RTL, and ran the six sign-off configurations and every own check of both
chips at both grades.

.. code-block:: text

     lane: SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     lane_150: SIGNOFF PASS lane_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     chip: SIGNOFF PASS chip: 30 passed; not applicable: frozen, rebuilt, faults, record
     chip_150: SIGNOFF PASS chip_150: 30 passed; not applicable: frozen, rebuilt, faults, record
     chip_deep: SIGNOFF PASS chip_deep: 30 passed; not applicable: frozen, rebuilt, faults, record
     chip_deep_150: SIGNOFF PASS chip_deep_150: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff: scan-shift FAIL
   signoff: false-paths FAIL
   signoff: false-paths-150 FAIL
   signoff: chip_deep-scan-shift FAIL
   signoff: chip_deep-flat-timing FAIL
   signoff: chip_deep-flat-timing-150 FAIL
   signoff: chip_deep-false-paths FAIL
   signoff: chip_deep-false-paths-150 FAIL

All six configurations passed, with sign-off setup and hold of +0.958 /
+0.154 ns (release 2.1's chip, 7.5 ns), +0.469 / +0.154 ns (6.666 ns),
and +0.686 / +0.148 ns for the derivative at both grades. Three of the
project's own checks failed on both chips. The lane came out as in release
3.0 (DEF 6dc4ae15, GDS 5ad7d9b6).

Causes
------

The false-path proof of ``rst_n`` in mode ``shift`` failed first:

.. code-block:: text

   not proved: rst_n reaches u_core.u_reset_control.u_datapath_out_sync.stage1$_DFF_PN0_/D, which is no asynchronous reset

The new synchronizer took the datapath reset after its test mux, which
selects ``rst_n`` while ``test_mode`` is high, so the pin reached a data
input. It now takes ``datapath_q`` itself. In mode ``func`` the two are the
same net.

The scan shift simulation lost 37 of 130 bits on chain 2 of each chip. The
new synchronizer's output cleared the read side's reset synchronizer
directly, so in mode ``shift`` every 0 that passed through the
synchronizer's flops cleared the two flops behind it, which are on the same
chain. Every internal reset of the chip passes a test mux that selects
``rst_n`` in mode ``shift``; the new one now does too
(``u_datapath_out_mux``).

The derivative's own flat timing found 0.730 ns of skew in mode ``shift``
at slow, against 0.6 ns, while sign-off's clock check passed. The earliest
registers were the SPI slave's, at 1.586 ns against 1.976 ns for the
earliest core register in mode ``func``. In mode ``shift`` the test muxes
put the SPI and output domains on the end of the core trunk, and the tree
builder balances each domain's tree alone, so the SPI domain's short tree
put its registers ahead. The flow had reported it at the clock tree
(``6_1_cts_tree.clock_shift.rpt``, skew 0.642 ns) but did not act on it. The
clock tree stage now measures each test mux's domain against the core's
registers in mode ``shift`` at slow and puts buffers ahead of the mux until
the domain is less than 0.12 ns ahead.

Results kept
------------

SHA-256 prefixes of this run's layouts, which later commits replace:
release 2.1's chip synthesis c282cee8, DEF abd72351, GDS 4a2b5945; the
derivative's synthesis cf911b03, DEF f0a40956, GDS 0b9bb161. The antenna
probe and the hand-off's review were not run on them.
