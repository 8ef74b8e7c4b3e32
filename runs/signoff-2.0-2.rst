signoff-2.0-2
=============

The closure round of release 2.0 on its final layouts: the lane of run
signoff-2.0-1 and the chip of run chip-2.0-2, both unchanged (commit
e5df372's flow, built at 6.666 ns). ``make signoff-2.0
SIGNOFF_FLAGS=--record`` ran the four whole sign-off runs one at a time,
then every own check at both grades. After the fixes below, the four whole
runs ran again, one at a time, without ``--record``.

First round
-----------

.. code-block:: text

   SIGNOFF FAIL lane (not signed off): 29 passed; failed: record
   SIGNOFF FAIL lane_150 (not signed off): 29 passed; failed: record
   SIGNOFF FAIL chip (not signed off): 28 passed; failed: crossings, record; open: levels
   SIGNOFF FAIL chip_150 (not signed off): 28 passed; failed: crossings, record; open: levels

Failures by class, each with its cause and fix:

- record (all four): ``--record`` wrote each configuration's figures to
  ``runs/signoff.csv``, so nothing failed under the rows of
  ``signoff/pending`` that had held the record open (``fail pending/*:
  nothing fails under the pending row lane:record:*: remove the row``).
  Fix: the four record rows were removed, and with them the chip's two
  ``levels`` rows, which followed the lanes' verdicts. The 1.x rows of
  ``runs/signoff.csv`` (chip_1_1, chip_1_2, lane_1_1) left the main line
  with release 1.x.
- crossings (chip, chip_150): two crossings had no entry::

     u_core.u_record_fifo.head_valid (out_clk) to u_core.u_lane3.scan_in (core_clk)
     u_core.u_spi_slave.frame_addr[14] (spi_sck) to u_core.u_lane1.scan_in (core_clk)

  The stitch by location ends each chip segment on whichever register lies
  nearest the lane's ``scan_in``. Laying the chip out again in run
  chip-2.0-2 moved those ends from the SPI shift registers, which the entry
  named, to these two, so the entry matched nothing and the new ends were
  unlisted. Fix: the entry names any chip register into a lane's
  ``scan_in``, with its reason: the lane takes ``scan_in`` only with
  ``scan_en`` high in mode ``shift``, where every domain runs on
  ``core_clk``, and mode ``func`` holds ``scan_en`` low. A later stitch
  that moves the ends again no longer breaks the entry.

Before and after
----------------

==============  ===============================================  ==================================================
Configuration   First round                                      After the fixes
==============  ===============================================  ==================================================
lane            FAIL: record (29 passed)                         **SIGNOFF PASS**, 30 passed
lane_150        FAIL: record (29 passed)                         **SIGNOFF PASS**, 30 passed
chip            FAIL: crossings, record; open: levels (28)       **SIGNOFF PASS**, 31 passed
chip_150        FAIL: crossings, record; open: levels (28)       **SIGNOFF PASS**, 31 passed
==============  ===============================================  ==================================================

The figures did not move between the rounds (same layouts):

=========================  ==========  ==========  ==========  ==========
Figure                     lane        lane_150    chip        chip_150
=========================  ==========  ==========  ==========  ==========
setup slack (ns)           +0.485      +0.411      +0.745      +0.159
hold slack (ns)            +0.052      +0.052      +0.112      +0.112
power, workload (mW)       10.79       12.14       172.70      187.06
cells at synthesis         5,957       5,957       5,378       5,378
loop / throughput          26 cycles   26 cycles   316.79      356.4 Mb/s
=========================  ==========  ==========  ==========  ==========

Own checks, first round (both grades)
-------------------------------------

Every step of ``make signoff-2.0`` after the four runs passed:

.. code-block:: text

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

   flat timing PASS: setup WNS 0.750 ns, hold WNS 0.054 ns over 4 of 4 sessions; core_clk insertion 1.895 ns (limit 3.5), skew 0.396 ns (limit 0.6)
   flat timing PASS: setup WNS 0.149 ns, hold WNS 0.054 ns over 4 of 4 sessions; core_clk insertion 1.895 ns (limit 3.5), skew 0.396 ns (limit 0.6)
   utilization PASS: 53.9% against 52% +- 3 points, die 5334880 um2
   IR PASS: core rails 0.723% over both levels (limit 3.0%), analog rails 0.588% (limit 2.0%), 0 segments over the current density
   IR PASS: core rails 0.813% over both levels (limit 3.0%), analog rails 0.589% (limit 2.0%), 0 segments over the current density
   scan shift PASS: 4 chain(s) of 1481, 1480, 1480, 1480 flops, every pattern bit out after exactly the chain's length, 2 s
   PASS registers: 1105, farthest u_core.u_record_fifo.head_data[24]$_DFFE_PN0P_ at 227.7 um from group 0, bound 250 um
   keep-out PASS: 0 cells and 0 wire shapes of other nets within 30 um of u_fe

The lane floorplan step passes because its utilization, 76.3% against
75%, is listed as open in ``signoff/pending``; it is not met. The skew of
0.396 ns is mode ``shift`` at slow; mode ``func`` gives 0.215 ns.

The make command itself ended with exit 2, since the four runs failed.
