lane-signoff-3
==============

A whole sign-off run of the lane on the routed lane of lane-signoff-2,
unchanged since, from a second working tree of the repository at
commit d5596fc. It gave SIGNOFF PASS with the same figures as
lane-signoff-2. The check ``lock`` was not applicable there, because the
locked limits are compared only from the main checkout, so the release run
repeats this run from there.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 123 s
           note: survivor 99 (control): rtl/lane/ppmrx_lane_binner.sv:80: u_binner.started stuck at 1 ...
           note: survivor 108 (control): rtl/lane/ppmrx_lane_ranker.sv:60: u_ranker.fetch_valid stuck at 1
   figures: bench_loop_cycles=25 synth_cells=5870 ... power_mw=10.398 period_ns=7.5 setup_slack_ns=0.59174 hold_slack_ns=0.070035 timed_endpoints=6968
   SIGNOFF PASS lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Worst paths
-----------

``make path-report-lane`` timed the routed lane alone with its extracted
parasitics, one session for each mode and corner. Skew is the capture
clock's latency less the launch clock's.

=====  ====  =====  =======  ===================================  ===================================  ======  =====  ======
Mode   Crnr  Check  Slack    Start                                End                                  Cells   Wire   Skew
=====  ====  =====  =======  ===================================  ===================================  ======  =====  ======
func   slow  setup  +0.572   ``u_binner.phase[2]``                ``u_binner.bin_position[3][2]``      6.278   0.004  -0.112
func   slow  hold   +0.242   ``u_writer.write_data[1]``           bank 0 SRAM ``A_DIN[1]``             1.047   0.001  -0.011
func   fast  setup  +1.163   ``u_window.diag_data[10]``           port ``diag_data[10]``               0.350   0.004  +0.017
func   fast  hold   +0.072   ``u_ranker.read_location[0]``        bank 1 SRAM ``A_ADDR[4]``            0.425   0.001  -0.010
shift  slow  setup  +32.072  ``u_binner.phase[2]``                ``u_binner.bin_position[3][2]``      6.277   0.004  -0.112
shift  slow  hold   +0.242   ``u_writer.write_data[1]``           bank 0 SRAM ``A_DIN[1]``             1.047   0.001  -0.011
shift  fast  setup  +32.663  ``u_window.diag_data[10]``           port ``diag_data[10]``               0.350   0.004  +0.017
shift  fast  hold   +0.072   ``u_ranker.read_location[0]``        bank 1 SRAM ``A_ADDR[4]``            0.425   0.001  -0.010
=====  ====  =====  =======  ===================================  ===================================  ======  =====  ======

At func and slow, the worst input path is ``dec_ready`` into
``u_decision.take_q`` (+0.723 ns setup) and the worst output path
``u_window.diag_data[10]`` to its port (+0.597 ns). The lane has no
exception beyond its case analysis, which holds 1,086 ``SCE`` pins and 8
clock-gate test enables constant in both modes.
