grade-1
=======

The first timing of the routed release 1.2 layouts at the 150 MHz grade, a
core clock of 6.666 ns, with the main line's constraints at
``CORE_PERIOD`` = 6.666 (``make grade-1``, commit 63219ee, in the working
checkout on the layouts of release-1.2). Nothing was laid out again. Four
views of the same layouts were timed, each in both modes at the slow and
fast corners:

- the sign-off command's timing groups of ``signoff/lane_150.toml`` and
  ``signoff/chip_150.toml`` (``--only timing``, each with its own
  ``--out``), the chip with its lanes as their 1.1 timing views,
- the project's flat timing of the lane alone and of the chip with the
  lanes' views, with the flow's extracted parasitics,
- the project's flat timing of the chip with the lanes' netlists and
  parasitics, which holds every path inside a lane as well.

The same target in the clean build of run main-signoff-1, at 259a7f3, gave
the same table of classes to the last digit in 83 seconds on four threads.

``scripts/grade_paths.py`` sorts every endpoint's worst path into a class,
from the units at its ends and its clocks. ``scan_en`` is held low in mode
``func`` (the constraints' section on the functional mode), so the paths
that used to come from it are gone from that mode. A scan flop's ``SCD``
input is still timed there, and those paths form a class of their own.

Results
-------

============================  ============  ============  ============  ==========
View, mode func               Setup, slow   Hold, fast    Failing       TNS (ns)
============================  ============  ============  ============  ==========
lane, sign-off                -0.181        +0.070        46            -3.258
lane, flat timing             -0.269        +0.073        67            -8.499
chip, sign-off                -0.260        +0.083        1             -0.260
chip with lane views, flat    -0.304        +0.079        1             -0.304
chip flat with lanes          -0.304        +0.073        269           not summed
============================  ============  ============  ============  ==========

Mode ``shift`` passes in every view: setup +0.327 ns at the chip's sign-off
(the ``rst_n`` bound of 6.666 ns), +0.097 ns flat (the same bound into a
lane's binner), and hold +0.070 ns (lane) and +0.099 ns (chip). The sign-off
command also reports the lanes' minimum period at the chip, -0.273 ns on
each lane's ``clk``, which is the lane's own worst path carried in its
timing view. The project's timing reads the flow's extracted parasitics and
is 0.04 to 0.09 ns more pessimistic than the sign-off command's own
extraction on the same paths.

For comparison, the same layouts with the same constraints at 7.5 ns
(``signoff/lane.toml`` and ``signoff/chip.toml``, ``--only timing``) gave
+0.592 ns at the lane and +0.327 ns at the chip, the latter in mode
``shift`` on the shared 6.666 ns ``rst_n`` bound. The chip's worst ``func``
path at 7.5 ns is then the register-file read below at +0.574 ns, against
+0.373 ns from ``scan_en`` in the 1.2 sign-off.

Worst path of each class
------------------------

Setup in mode ``func`` at the slow corner, in ns, with the number of
failing endpoints in brackets where there are any: the lane alone, the chip
with its lanes' views (so without the paths inside a lane) and the chip
flat with its lanes, which holds every class. Where a lane path is named,
all four lanes give the same worst path to within 2 ps.

====================== ============= ============= =============  ==============================================================
Class                  Lane          Chip          Flat           Worst path, flat
====================== ============= ============= =============  ==============================================================
binner                 -0.269 (15)   n/a           -0.268 (60)    lane ``u_binner.phase[2]`` to ``bin_position[3][2]``
loop                   -0.234 (50)   n/a           -0.233 (200)   lane ``u_loop.freq_next[3]`` to ``freq_times3[24]``
ranker                 -0.057 (2)    n/a           -0.057 (8)     lane ``u_presort.out_entries[6]`` to ``u_ranker.list[88]``
register file          n/a           -0.304 (1)    -0.304 (1)     ``u_regfile.access_addr[5]`` to ``response_data[5]``
demapper               n/a           +0.033        +0.033         ``u_demapper.look_entry[2]`` to ``term[23]``
asynchronous bounds    n/a           +0.378        +0.378         ``u_regfile.ready`` to the pin ``status[1]``
SRAM reads             +0.475        +2.648        +0.475         lane ``g_bank[0].u_sram`` ``A_DOUT[29]`` to ``dout[29]``
reset                  +0.807        +0.778        +0.778         core reset synchronizer to ``u_regfile.slip_done_q[2]``
record path            n/a           +0.930        +0.930         read pointer synchronizer to ``u_record_fifo.level[8]``
configuration writes   n/a           +1.640        +1.640         ``u_fe_config_writer.fe_cfg_data[14]`` to the macro
scan paths             +0.818        +2.244        +2.244         ``scan_in[1]`` to ``u_regfile.slip_done_q[1]`` ``SCD``
hit bus                n/a           +2.532        +2.532         macro ``hit_fine[0]`` to ``u_hit_capture.hit_fine[0]``
count window           +2.729        n/a           +2.729         lane ``u_binner.slot_number[0]`` to ``u_writer``
decision queue         +3.253        n/a           +3.253         lane ``u_decision.dec_valid`` to ``head[4]``
lane ports             +0.597        +3.348        +3.565         ``u_hit_capture.hit_flag[15]`` to lane 3 ``u_binner.flag_q[3]``
lane settings          +4.085        n/a           +4.085         lane ``u_binner.settings_load`` to ``u_settings.k[1]``
crossing bounds        n/a           +4.978        +4.978         ``u_regfile.response_data[1]`` to ``u_spi_slave.shift_out[1]``
====================== ============= ============= =============  ==============================================================

At the lane's own ports, with the 150 MHz split, the worst are
``diag_data[10]`` to its pin at +0.597 ns and ``dec_ready`` to
``u_decision.take_q`` at +0.723 ns, the same as at 7.5 ns, since the lane
keeps its share. Every hold path passes, the least being +0.073 ns on a
lane's SRAM address at the fast corner.

Causes and fixes
----------------

Binner. The path compares the 24-bit NCO phase with each bin multiple
(``phase > ~multiple``), adds the carry to the multiple's top bits, selects
by the fine time and adds the half-slot bit. Synthesis built the compare as
a ripple of 16 ``a221oi`` cells for 7.5 ns. The fix is the plan's pipeline
stage in the binner, which registers the eight offsets before the pixel
select. It lies before the last count write, so it does not count toward
the loop bound, but the model and the cases follow it.

Loop. Three groups fail. The bin multiples (``freq_times3``, ``5`` and
``7``) are 27-bit ripple adders from ``freq_next`` into the NCO load
registers. The filter's second stage subtracts the integral and the
proportional term from ``FREQ_NOM`` and clamps the result in the same
cycle. The integrator adds the gain-shifted error to ``integral`` and clamps
it behind the barrel shift selected by ``ki``. A synthesis at 6.666 ns may
give faster adders. The RTL fix that does not rest on that is to compute
the multiples in a cycle of their own between the filter and the NCO load.
The loop then takes 26 cycles of the 32 allowed, and the specification's
loop table, the model and the lane cases change with it.

Ranker. Two endpoints of each lane fail by 57 ps, on the merge of the
presorted word into the list. Placement and sizing close this; no RTL
change is planned.

Register file. The read of bit 5 runs through the 1.1 and 1.2 ECO gates
(``eco_1_1__082_``, then ``spare_7_a21o``) and a weak ``nor3_1`` that takes
0.82 ns. Release 2.0 is synthesized afresh from the RTL, which holds that
bit in the normal read select, so the path is rebuilt. No RTL change.

Lanes' minimum period at the chip. It is the lane's binner path seen
through the timing view, and closes with the lane.

Thin paths that pass. The demapper's lookup into ``term`` (+0.033 ns), the
asynchronous ``status`` bound (+0.378 ns) and the shift-mode ``rst_n``
bound into the lanes' binner (+0.097 ns flat) have little margin. They are
to be watched in the 2.0 layout; the flat reset path is judged by the
project's flat timing, since the chip's sign-off times the lanes by their
views.

The plan's slack table
----------------------

======================================  ===========  =================  ============================================
Plan's row                              Plan         Measured           Remark
======================================  ===========  =================  ============================================
binner, NCO phase to slot position      -0.26        -0.181 / -0.268    sign-off / flat; the row holds
``dec_ready`` to ``take_q``             -0.11        +0.723             with the 150 MHz split, as the plan intends
``diag_data`` register to its port      -0.24        +0.597             the same
SRAM ``A_DOUT`` to its register         about +0.6   +0.475             the table was 0.13 ns optimistic
``scan_en`` to the FIFO head            about -0.25  not timed          held low in ``func``, as DR12 plans
other crossing bounds                   about -0.33  +4.978             wrong: the 1.2 figure was a ``scan_en`` path
macro hits to the capture bank          +2.53        +2.532             holds
capture bank to the lane inputs         +3.57        +3.565             holds
configuration writes at the macro       +1.64        +1.640             holds
shift, ``rst_n`` bound into the lanes   +0.13        +0.327 / +0.097    chip sign-off / flat
======================================  ===========  =================  ============================================

The table left out three classes that fail: the loop (-0.233 ns, 50
endpoints a lane), the ranker (-0.057 ns, 2 a lane) and the register
file's read of bit 5 (-0.260 ns at sign-off), whose 1.2 slack of +0.574 ns
was hidden behind the ``scan_en`` paths. A register-to-register path did
lose 0.834 ns, as the plan says. The crossing bounds with ``scan_en`` low
have over 4.9 ns of slack at 6.666 ns, so no crossing needs a shorter
path.

The flow's own sessions leave ``scan_en`` free, so that repair still sees
the shift paths, and they will therefore still time ``scan_en`` to the
FIFO head at a quarter-period input delay in mode ``func`` (about -0.25 ns
at 6.666 ns by the plan). A 2.0 layout must either repair those paths or
give the flow the same case analysis with the shift paths timed in a mode
of their own.

The project's proof of the false paths inside one clock passes on the 1.2
netlists under the main line's constraints at 6.666 ns: the same six false
paths, each proved.

Whole runs
----------

After the timing, one whole run of each 150 MHz configuration was made on
the same layouts (``signoff run signoff/lane_150.toml`` and then
``signoff/chip_150.toml``, at 1d6a7b5, in the working checkout), to see
that the configurations serve every check:

.. code-block:: text

   FAIL  slack        41 of 42 items passed
   SIGNOFF FAIL lane_150 (not signed off): 28 passed; failed: slack, record; not applicable: frozen, rebuilt, levels, faults
   FAIL  slack        43 of 45 items passed
   FAIL  levels       0 of 1 items passed
           fail ppmrx_lane: build/signoff/lane_150/report.json says FAIL
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for chip_150: run once with --record, and commit it
   SIGNOFF FAIL chip_150 (not signed off): 28 passed; failed: slack, levels, record; not applicable: frozen, rebuilt, faults

Every other check passed, the benches on both netlists, the mutants, IR,
DRC and LVS among them. ``levels`` follows the lane's slack, and ``record``
waits for release 2.0's first recorded sign-off, since no figures of a
failing layout were recorded. Workload power at 6.666 ns is 184.02 mW at
the chip, against 169.99 mW at 7.5 ns (+8.3%, the pads' share growing
less), and 11.70 mW a lane, against 10.40 mW (+12.5%). The throughput goal
(356.4 Mb/s) and the outline goal pass.

Not checked here
----------------

The front end's own timing at 150 MHz is assumed (the integration notes,
section Front-end macro). The layouts were not rebuilt at 6.666 ns.
