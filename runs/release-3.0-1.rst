release-3.0-1
=============

The first release run of release 3.0, not released. A clean checkout of
commit 0c10090, with an empty ``build/``, ran ``make signoff
SIGNOFF_FLAGS=--record`` and then ``make handoff`` from 05:08 to 06:26 UTC
on 2026-12-24, and the antenna probe of both chips after it. It built the
lane once and both chips side by side, ran the six sign-off configurations
one at a time and every own check of both chips at both grades, and
collected the views of both products. ``signoff lock`` gave LOCK PASS in the
release checkout.

.. code-block:: text

   signoff summary
     lane: SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     lane_150: SIGNOFF PASS lane_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     chip: SIGNOFF PASS chip: 30 passed; not applicable: frozen, rebuilt, faults, record
     chip_150: SIGNOFF PASS chip_150: 30 passed; not applicable: frozen, rebuilt, faults, record
     chip_deep: SIGNOFF PASS chip_deep: 30 passed; not applicable: frozen, rebuilt, faults, record
     chip_deep_150: SIGNOFF PASS chip_deep_150: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff: every step passed
   handoff: 55 files in build/handoff, listed in build/handoff/MANIFEST

Every own check of both chips passed. The run was not released for one
target of the release: hold at the fast corner kept less than the ECO's
hold margin of 0.05 ns after its last reroute.

======================  ==============================  ===================================
Chip                    Hold, flow's extraction         Hold, sign-off, fast corner
                        after the ECO's last round
======================  ==============================  ===================================
release 2.1's chip      +0.068 ns                       +0.007 ns, record FIFO's write address
deep-FIFO derivative    +0.055 ns                       +0.040 ns, front end's ``cfg_data[6]``
======================  ==============================  ===================================

The ECO stage now checks hold again after each reroute, and it read more
than the margin on both chips. Sign-off's extraction reads less, and by up
to 0.061 ns on release 2.1's worst path. Release 2.1's +0.007 ns was thus not
taken back by the reroutes, as its record supposed, but lies in the gap
between the two extractions. On the same routes, an ECO stage with a hold
margin of 0.12 ns gave +0.140 ns (release 2.1's chip) and +0.118 ns (the
derivative) at sign-off's 6.666 ns slack check, with setup unchanged. That
margin went into commit 3e7db55 and run release-3.0.

Release 2.1's chip came out of this run as release 2.1's layout. Its final
DEF (SHA-256 prefix 2ad90448) differs from release-2.1's (7460560c) only in
the names of the record FIFO's macro, which now stands in a generate block
of its wrapper (``u_core.u_record_fifo.u_sram.g_macro.u_macro``), and of its
33 tie cells, and in the order of the lines. Named back and sorted, the two
files are equal (``make compare-2-1-layout``). Every sign-off figure of
``chip`` and ``chip_150`` equals release-2.1's.

=========================  ==========  ==========  ==========
File                       Lane        Chip        Chip, deep
=========================  ==========  ==========  ==========
synthesized netlist        ee5f9d3a    c1171bb8    df294b85
final DEF                  6dc4ae15    2ad90448    1f63d22c
final netlist              84d34359    aaedc32e    5fd59aed
final GDS                  5ad7d9b6    14a07673    41442045
=========================  ==========  ==========  ==========
