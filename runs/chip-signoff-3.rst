chip-signoff-3
==============

A whole sign-off run of the chip on the database of chip-route-3, with the
lane of lane-signoff-3, from a second working tree at commit d5596fc. It
gave SIGNOFF FAIL on three checks, and every physical and timing check
passed. The check ``lock`` was not applicable outside the main checkout.

.. code-block:: text

   FAIL  crossings    7 of 9 items passed, 12 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core.u_spi_slave.request_addr[6] (spi_sck) to u_core.u_lane1.scan_in (core_clk)
           fail other/u_core.u_spi_slave.shift_out*: u_core.u_spi_slave.request_wdata: matches no crossing ...
   FAIL  goals        2 of 3 items passed, 0 s
           fail pending/die_area_um2: nothing fails under the pending row chip:goals:die_area_um2: remove the row
   FAIL  record       15 of 16 items passed, 0 s
           fail excepted_endpoints: 3612, recorded as 3614 (within 0.02)
   figures: bench_throughput_mbps=316.79 synth_cells=5026 die_area_um2=5.3349e+06 core_area_um2=2.3954e+06 cell_area_um2=1.2332e+05 ... power_mw=121.97 period_ns=7.5 setup_slack_ns=0.48959 hold_slack_ns=0.078049 timed_endpoints=7919 exceptions=17 excepted_endpoints=3612
   SIGNOFF FAIL chip (not signed off): 27 passed; failed: crossings, goals, record; not applicable: lock, frozen, rebuilt, faults

Causes and fixes:

- The scan stitch follows placement, and on the new floorplan chain 1 ends
  its chip part on ``u_spi_slave.request_addr[6]`` in place of a
  ``request_wdata`` bit. The scan crossing into a lane now names
  ``request_addr*``. ``signoff run signoff/chip.toml --only crossings``
  passed with it.
- The outline goal is met (5.3349e6 um2), so its pending row is removed,
  and with it the rows of the shift-mode skew and the global-route edge.
- The stitch also moved two excepted and one timed endpoint. A run with
  ``--record`` writes the new figures, as the release run does.

=========================  ===================  ===================
Figure                     chip-signoff-2       chip-signoff-3
=========================  ===================  ===================
Die area                   5.3612e6 um2         5.3349e6 um2
Setup slack, worst         +0.509 ns            +0.490 ns
Hold slack, worst          +0.110 ns            +0.078 ns
``clock_skew_ns``          0.883 ns             0.330 ns
Static IR drop, worst net  0.756%               0.714%
Power, workload            122.5 mW             122.0 mW
Mutants, all/control       27 / 18              27 / 18
=========================  ===================  ===================

Own checks on the routed chip
-----------------------------

``make checks`` on the same database and both runs' results, each PASS:

.. code-block:: text

   reset simulation PASS: 4 runs, no unknown control output after reset
   scan shift PASS: 4 chain(s) of 1349, 1348, 1349, 1349 flops, every pattern bit out after exactly the chain's length, 2 s
   utilization PASS: 51.9% against 52% +- 3 points, die 5334880 um2
   keep-out PASS: 0 cells and 0 wire shapes of other nets within 30 um of u_fe
   core_clk in func at slow: 5129 sinks, insertion 1.702 to 1.980 ns, skew 0.278 ns; 277 registers on other clocks left out
   core_clk in func at fast: 5129 sinks, insertion 0.693 to 0.778 ns, skew 0.085 ns; 277 registers on other clocks left out
   core_clk in shift at slow: 5406 sinks, insertion 1.658 to 1.980 ns, skew 0.322 ns; 0 registers on other clocks left out
   core_clk in shift at fast: 5406 sinks, insertion 0.675 to 0.795 ns, skew 0.121 ns; 0 registers on other clocks left out
   flat timing PASS: setup WNS 0.449 ns, hold WNS 0.072 ns over 4 of 4 sessions; core_clk insertion 1.980 ns (limit 3.5), skew 0.322 ns (limit 0.6)
   IR PASS: core rails 0.693% over both levels (limit 3.0%), analog rails 0.588% (limit 2.0%), 0 segments over the current density
   exceptions PASS: 6 false paths inside one clock proved on build/chip/6_final.v

Worst paths
-----------

``make path-report-chip`` timed the routed chip flat with its four routed
lanes and every level's extracted parasitics, one session for each mode
and corner. Skew is the capture clock's latency less the launch clock's,
and reads n/a where the path starts at a port or a bound leaves the clock
out.

=====  ====  =====  =======  ========================================  ========================================  ======  =====  ======
Mode   Crnr  Check  Slack    Start                                     End                                       Cells   Wire   Skew
=====  ====  =====  =======  ========================================  ========================================  ======  =====  ======
func   slow  setup  +0.449   port ``scan_en`` (core_clk to out_clk     ``u_record_fifo.head_data[6]`` ``SCE``    4.745   0.056  n/a
                             bound)
func   slow  hold   +0.242   lane 0 ``u_writer.write_data[1]``         lane 0 bank 0 SRAM ``A_DIN[1]``           1.047   0.001  +0.080
func   fast  setup  +0.964   ``u_serializer.out_valid``                port ``out_valid``, against               2.360   0.015  +3.091
                                                                       ``out_clk_fwd``
func   fast  hold   +0.072   lane 0 ``u_ranker.read_location[0]``      lane 0 bank 1 SRAM ``A_ADDR[4]``          0.425   0.001  +0.027
shift  slow  setup  +0.965   port ``rst_n`` (bound)                    lane 2 ``u_binner.phase[17]/RESET_B``     6.137   0.083  n/a
shift  slow  hold   +0.242   lane 0 ``u_writer.write_data[1]``         lane 0 bank 0 SRAM ``A_DIN[1]``           1.047   0.001  +0.080
shift  fast  setup  +4.112   ``u_fe/lock`` (bound)                     ``u_regfile.u_lock_sync.stage1``          3.250   0.003  n/a
shift  fast  hold   +0.072   lane 0 ``u_ranker.read_location[0]``      lane 0 bank 1 SRAM ``A_ADDR[4]``          0.425   0.001  +0.027
=====  ====  =====  =======  ========================================  ========================================  ======  =====  ======

=============================================  ==============  ==============  ==============  ==============
Group (mode func)                              Setup, slow     Hold, slow      Setup, fast     Hold, fast
=============================================  ==============  ==============  ==============  ==============
Record bus against ``out_clk_fwd``             +1.471          +0.750          +0.964          +2.164
Hit bus, ``u_fe`` to the capture bank          +3.366          +0.695          +3.861          +0.531
Hit bus, capture bank into the lanes           +4.403          +1.179          +6.288          +0.403
=============================================  ==============  ==============  ==============  ==============

The record bus's worst setup path at slow has 5.697 ns of cells (the
output pad among them) and +6.864 ns of skew, which is the forwarded
clock's delay element and inversion. In mode ``shift`` these groups have 21
to 35 ns of setup slack at the 40 ns period, and the same hold.

Each crossing bound, worst setup slack (ns); the hold side of every bound
is cut by its own hold false path:

==========================================================  ==========  ==========
Bound                                                       Slow        Fast
==========================================================  ==========  ==========
func, ``out_ready`` and ``rst_n`` into their synchronizers  +3.724      +5.817
func, ``u_fe/lock`` into its synchronizer                   +3.732      +4.112
func, to ``spi_irq`` and ``status[1:0]``                    +1.211      +4.940
func, ``core_clk`` to ``out_clk``                           +0.449      +3.296
func, ``out_clk`` to ``core_clk``                           +2.462      +5.446
func, ``core_clk`` to ``spi_sck``                           +0.501      +3.345
func, ``spi_sck`` to ``core_clk``                           +5.813      +6.897
shift, ``rst_n``                                            +0.965      +4.957
shift, ``u_fe/lock``                                        +3.732      +4.112
==========================================================  ==========  ==========

Excepted endpoints
------------------

Sign-off counts, for each exception call, the endpoints that its own
``-from``, ``-through`` and ``-to`` reach before the false paths apply, and
adds them over the calls and both modes: 1,490 in mode ``func`` and 2,122
in mode ``shift``, 3,612 of 7,919 timed endpoints. The path report
recounts the same figures from the audit files of the run.

=====  =========================================================  ========
Mode   Exceptions                                                 Endpoints
=====  =========================================================  ========
func   clock groups between ``core_clk``, ``out_clk``,            450
       ``spi_sck``, ``-allow_paths``
func   bound and hold false path, ``core_clk`` to ``spi_sck``     236 + 236
func   bound and hold false path, ``core_clk`` to ``out_clk``     147 + 147
func   bound and hold false path, ``out_ready`` and ``rst_n``     64 + 64
func   bound and hold false path, ``spi_sck`` to ``core_clk``     52 + 52
func   bound and hold false path, ``out_clk`` to ``core_clk``     15 + 15
func   false path to ``scan_out[3:0]``                            4
func   bound and hold false path, to ``spi_irq``, ``status``      3 + 3
func   bound and hold false path, through ``u_fe/lock``           1 + 1
shift  bound and hold false path, from ``rst_n``                  1,060 + 1,060
shift  bound and hold false path, through ``u_fe/lock``           1 + 1
=====  =========================================================  ========

Thirteen exception calls have ``core_clk`` at both ends, or at the start
with an unclocked end. The path report checked each against the false-path
proof (``make check-exceptions``): every false or multicycle path among
them is one that the proof covers, every bound sits on the same paths as a
proved hold false path, and every endpoint that case analysis takes out is
timed in the other mode. None removes a functional ``core_clk`` path that
the proof does not cover.

.. code-block:: text

   exceptions inside core_clk: 13 listed, 0 not covered, path report PASS
