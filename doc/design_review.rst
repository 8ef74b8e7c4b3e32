Design review
=============

The architecture was reviewed before design work by readers who had only
the requirements and the plan, each working concrete cases through it. The
table keeps every fault they showed, its fix in the specification, and the
test or run that covers it. Later findings are added at the end.

====== ======== =============================================== ==================================================== ===========================================
ID     Severity Failing case                                    Fix                                                  Covered by
====== ======== =============================================== ==================================================== ===========================================
DR1    high     With 8 demapper cycles a decision, one round of  At most 6 cycles a decision at k = 6, round robin   Chip runs ``ppm_plus`` and ``ppm_minus``
                four lanes took a whole symbol. A slot clock     over waiting lanes, a two-entry decision queue per  (2,500 symbols a lane at +500 and -500 ppm,
                100 ppm fast overwrote a held decision after     lane with a handshake, and a sticky lost-decision   contiguous ``seq``, every record against the
                about 10,000 symbols, silently.                  flag per lane that raises the interrupt.            model) and the bench's no-overwrite check.
DR2    medium   Off nominal a slot can last three fine bins,     The binner closes up to three slots a cycle and     Lane runs ``slow`` and ``fast`` (slot period
                so one cycle closes three slots. A binner        the writer takes words in consecutive cycles. A     times 1.001 and 0.999, 2,000 symbols), every
                sized for two drops or merges one.               symbol lasts 31 to 33 cycles.                       decision and frequency word against the model.
DR3    medium   The last count write and the NCO load were       One-cycle strobes ``stat_window_done`` and          Lane bench ``FIGURE loop_cycles``; a mutant
                internal, so extra loop registers could not be   ``stat_nco_load`` through equal output registers,   with one extra PI register raises it by one.
                seen at the lane's ports.                        and the last loop latency in ``LANE_STATUS``.
DR4    medium   A window read over SPI takes longer than one     ``cfg_freeze`` writes each new symbol to one fixed  Lane run ``freeze``; chip run ``spi`` reads a
                symbol period, so the 16 words of a symbol came  location of its bank while the other 30 symbols     frozen symbol's 16 words during traffic and
                from different symbols.                          stay, and the lane reports the freeze symbol.       checks that ``seq`` has no gap.
DR5    high     An ``spi_sck`` reset synchronizer held the       The frame logic is reset while ``spi_cs_n`` is      Chip run ``resets``: a read in the first
                slave in reset for the first two edges of a      high, with no ``spi_sck`` synchronizer; the core    ``spi_sck`` period after ``rst_n`` rises,
                frame, so every byte was off by two bits.        side takes the first synchronized request toggle    ``rst_n`` released mid-frame, a frame aborted
                                                                 as its reference.                                   after three bits, each followed by a read.
DR6    high     Shifting a pattern through the soft-reset bits   In ``shift`` every internal asynchronous reset      Scan shift simulation through every chain;
                and the configuration writer reset the lanes     comes from ``rst_n`` and ``cfg_we`` is held low;    chip run ``resets`` reads ``FE_CONFIG`` first
                and wrote random configuration to the macro.     the reset configuration is rewritten after every    after a pin reset and compares it with the
                                                                 pin reset.                                          macro model's stored word.
DR7    medium   Changing k while a decision waited gave          Each lane latches k at its symbol boundary and      Chip run ``kchange``; lane run ``kchange``
                records summed over the wrong number of terms,   carries it with the decision; k is accepted only    (out-of-range values refused).
                with no field to tell the host.                  under the core soft reset and within 1 to K_MAX.
DR8    high     Two rows of lanes did not fit above the macro.   Lanes in 2 x 2 beside and above the macro, with a   Chip floorplan and global placement in CI,
                                                                 horizontal and a vertical channel.                  the floorplan check, global-route overflow.
DR9    medium   Stacked SRAMs left the outer bank's pins facing  The two SRAMs lie along opposite lane edges with    Lane floorplan check (macro orientation),
                the inner bank.                                  their pins facing the logic between them.           lane placement timing on both DOUT paths.
R2.1   high     Nothing aligned a lane's 64-slot boundary with   A host slip command per lane (``LANE_SLIP``)        Lane run ``slip``; chip run ``slip`` with
                the received symbols. A stream that starts at    discards 1 to 63 slots once at the next symbol      streams starting at slot offsets 20, 5, 63
                lane slot 20 gives valid but wrong records       end. The host finds the offset in a frozen window.  and 0, aligned through ``LANE_SLIP``.
                forever, and a bench aligned at slot 0 passes.
R11.1  medium   A lane disabled for m symbols steps ``seq``     The specification gives the step as m + 1            Chip run ``enable``: every record, ``seq``
                by m + 1, not m. A gap of 3, 7, ... symbols     modulo 4, says that such a gap cannot be told        included, against the model across each gap.
                repeats the last ``seq`` and looks like a       from a repeat by ``seq`` alone, and points the
                duplicate record.                               host to ``LANE_SYMBOL``.
R11.2  medium   The edge w of a ``LANE_ENABLE`` write was not   The interface's SPI access timing gives, for         Chip runs ``enable`` and ``enable_resets``
                tied to the SPI frame, so no bench could tell   every access, the edges r + 2 and r + 3 after        place each write by these edges; run
                which record is the first to change.            the first core edge r that samples the request       ``stalls`` finds the exact edge of a disable
                                                                toggle.                                              against a full FIFO.
R11.3  low      With the FIFO full, disabling a lane changes    The specification states this exception to the       Chip run ``enable_exchange``: with lane 2
                which record of another lane is dropped.        rule that other lanes' records are unchanged.        disabled, a record of lane 0 that would have
                                                                                                                     been dropped is written and ``EVENTS[4]`` stays
                                                                                                                     clear.
R11.4  low      Losses are masked at the loss and records at    The specification states both edges and the          No decision is lost (DR1), so no pin shows it.
                their registration, so around a change the      disagreement.                                        ``make formal-lost`` proves on the RTL that the
                events and the records can disagree.                                                                 mask never acts and its mutants are equivalent.
R11.5  low      The ECO plan's ``ready`` could be read as the   The plan and the patch name the configuration        Equivalence of the routed 1.1 chip with the
                register file's ``ready``, which also falls     writer's ``reset_done``.                             1.1 RTL; run ``enable_resets`` writes under
                with the core soft reset.                                                                            each soft reset.
R11.6  medium   The four new flip-flops were outside the scan   They are scan flops, stitched into the nearest       Scan shift simulation of the routed 1.1 chip.
                chains, against full scan in four chains.       chip chain by the ECO.
R11.7  high     The change edited the frozen RTL in place,      RTL and bench stay at 1.0; ``eco/`` holds their      ``make signoff`` from a clean checkout
                against the rule that an ECO leaves the frozen  patches, which make applies to a copy, and 1.1       (release-1.1).
                design as it is.                                has its own sign-off configurations with
                                                                ``[frozen]``.
R11.8  high     The reference model and the bench did not yet   The model's lane enable (18 tests) and three         Chip runs ``enable``, ``enable_resets`` and
                know the new registers.                         chip runs.                                           ``enable_exchange``.
R11.9  low      The spare groups, and the spare tie cells that  Floorplan, section Spare cells: 11 groups in         Own spare check on both final levels, with
                the revision relies on, were not in the         the lane and 12 in the chip, each with a spare       five bad cases.
                floorplan.                                      tie cell of either value.
R11.10 low      Which edge writes a record was ambiguous        Lane enable states that the FIFO writes or           Run ``stalls`` (overflow against each soft
                between the sections Resets and Lane enable.    refuses the record one edge after the demapper       reset at the measured edge).
                                                                registers it.
R11.11 low      The duration of the reset configuration         The specification gives its end, the third           Run ``enable_resets`` (a write in the first
                write was not stated, yet the first access      core edge after the register file leaves reset.      frame after each reset).
                after ``rst_n`` depends on it.
R12.1  high     Sign-off counts the spare high tie as an added  The tie stays, as the section Revision plans. The    ECO stage ``8_eco`` (0 cells changed, fill
                cell (``cells_added`` 1), because it had no net item is open as a sign-off tool limitation, and the  included); ``make chip-compare-1.2``;
                in 1.1; placement and base layers show no       ECO stage's own comparison of every cell stands in.  ``[frozen]`` placement and base layers.
                change.
R12.2  medium   The macro's views time ``lock`` against         The false path on ``lock`` is proved by the          ``make check-exceptions`` and its bad case;
                ``clk``, so sign-off's crossing check never     project's exception check, which refuses a lock net  equivalence of the routed chip.
                sees the lock synchronizer or its first stage.  that reaches more than a synchronizer's first stage.
R12.3  medium   A drop of one core cycle can miss every edge's  The specification guarantees drops of 8.5 ns and     Run ``resets``: drops of one cycle, 2 ns
                setup and hold window, so "a cycle or longer is longer, and says a shorter one may be missed.        and 0.4 ns across an edge.
                always seen" was wrong.
R12.4  medium   1.1 software that writes ones to unlisted bits  The specification and the interface tell software to Run ``resets``: ``IRQ_ENABLE`` reset 0x1F,
                enables the new interrupt, and a poller of a    mask both registers to the bits it handles.          writes of 0x1F and 0x3F.
                nonzero ``EVENTS`` sees bit 5.
R12.5  medium   The first placement spread the new logic over   ``lock_prev`` moved to group 8 behind the            Sign-off slack and electrical on the routed
                700 um: the loss net's slew came near its limit synchronizer's 1.1 buffer, and the read of bit 5     1.2 chip.
                and the func slack fell.                        ends beside its register.
R12.6  low      ``IRQ_ENABLE[5]`` fell back to another leaf     Each flip-flop's neighbour is chosen as the nearest  ECO stage ``8_eco``; flat timing check
                than its chain neighbour's, against the stated  core-clock register whose leaf has room, and the     (insertion and skew in both modes).
                reason.                                         stage refuses any other leaf.
R12.7  low      After 1.2, groups 4, 7 and 8 have no free flip- The specification gives the spares left. The reach   Open; own spare check with the list of used
                flop, so a later fix may find one farther than  of free cells of each kind is not checked.           cells.
                250 um; the spare check measures to group
                centres.
R12.8  low      Documents gave 1.1's chain lengths, the wrong   Integration notes, README, ECO plan and              Scan shift simulation; ``make chip-equiv``.
                group count, 47 rerouted nets against sign-     specification corrected.
                off's 55, and no equivalence proof of the
                routed chip.
R12.9  low      Register-file reset lasts two edges past the    The specification states the reset span, the read-   Run ``resets`` (drop under and across the
                rise of ``rst_n``; a loss between a read and    then-clear hazard and that the chip assumes neither  release of ``rst_n``).
                the clearing write vanishes; the lock contract  time.
                named no minimum low or relock time.
R12.10 low      The bench had 13 runs against the limit of 12.  The lock-loss checks run in run ``resets`` on its    Sign-off ``design`` and ``bench``.
                                                                segments.
R12.11 low      The 1.2 edit of the shared package left the     The release run signs the lane off again.            Sign-off ``levels``.
                lane's sign-off stale, though the lane is
                unchanged.
R12.12 medium   The demapper's service of a waiting decision    The specification, section Lane enable, gives the    Model tests of the bound; runs ``enable``
                was bounded only by a round of four lanes, so   exact bound, 2k + 3 edges to ``dec_ready`` and 4k +  and ``enable_resets`` placed from it.
                the enable runs rested on bounds derived in the 4 to the record, and how it is reached.
                verification plan.
DR10   high     At 6.666 ns a lane data port keeps 0.666 ns     The 150 MHz grade has its own split: the lane keeps  Run grade-1: the lane's sign-off timing at
                inside if the chip keeps its 5.8 ns, so         1.5, 2.8 and 3.8 ns, the chip gets 4.966, 3.666 and  6.666 ns (dec_ready +0.723 ns, diag_data
                dec_ready and diag_data fail by 0.11 and 0.24   2.666 ns. The lane's constraints hold both splits by +0.597 ns) and the chip's flat timing
                ns, and the lane's share of rst_n falls to 1.97 CORE_PERIOD, and the integration notes give them.    (capture bank to the lanes +3.565 ns, reset
                ns.                                                                                                  into the lanes +0.778 ns, +0.097 ns in
                                                                                                                     shift).
DR11   high     The chip bench held REVISION 0x0102 and a loop  Both benches take the revision, the loop latency and Every lane and chip run at 7.5 and at 6.666
                latency of 25 as constants, so release 2.0      the period from their cases (the chip's release      ns on the 1.2 RTL, in CI; make bench-bad (a
                fails its gains, enable_resets and lock checks  file, the lane's meta words) or from plusargs, and   wrong revision, loop latency and period
                at both grades.                                 derive every time from the period. The benches are   each fail).
                                                                then locked.
DR12   medium   The 1.2 worst func path, scan_en to the FIFO    scan_en is held low in the sign-off's func sessions, Run grade-1: the worst func path (the
                head's scan enable under the core_clk to        as the specification's section Test mode requires of register file's read of bit 5, -0.260 ns at
                out_clk bound, was counted as both a scan_en    it, and the crossing bounds are measured again with  sign-off) and each class's worst path;
                path and a crossing bound, and misjudged: its   it low.                                              crossing bounds +4.978 ns.
                input delay is a quarter period.
DR13   medium   At the filter's clamp the record bus is 96%     The specification's section Speed grades and the     Chip run stalls at 6.666 ns: a 63-symbol
                loaded at 150 MHz, and the FIFO covers a stall  integration notes give both grades' bus load and     stall (13.44 us) keeps every record, the
                of 13.65 us against 15.4 us, so a 15 us stall   covered stall. The stall always covered is 63        FIFO at 252; the 150 MHz cases.
                drops records.                                  symbols (15.12 and 13.44 us), one less than the
                                                                plan's figure.
R20.1  medium   At the filter's clamp two symbols can close 25  kp and ki are captured with the decision at          Lane run clamp_gains at both grades: 28
                cycles apart. With the 2.0 stages the filter of ``ranked``, as k is, and the filter takes that copy. gain changes between symbols 25 cycles
                symbol n takes kp and ki at edge s_close + 28,  The specification's section Timing-error detector    apart inside the clamp; a lane whose filter
                one edge after symbol n+1's settings load, so   says so.                                             takes the live gains fails it, and gains
                it would use the next symbol's gains.                                                                and boundary pass on that lane.
R20.2  medium   ``LANE_STATUS[13:8]`` restarted at every window The register file keeps two measurements a lane,     The register-file check of make formal-lost
                done. At the clamp the next window done         each NCO load ends the older one, and a core soft    (regfile_loop, to 82 cycles) with window
                (s_close + 30) comes before the NCO load        reset drops both. The first 2.0 fix, which let a     dones 25 and 26 cycles apart; 1.2's restart
                (s_close + 31), so the register would read 1.   window done pass while one was open, failed that     and an end of the newer measurement fail it.
                                                                check at two 25-cycle symbols in a row (read 1).     Chip run gains at both grades, segments 3
                                                                                                                     and 4: 22 reads placed at 25-cycle symbols
                                                                                                                     of two lanes at the clamp (both measurements
                                                                                                                     open, and just before and after each NCO
                                                                                                                     load), where 1.2's measurement reads 1 at 21;
                                                                                                                     a core soft reset inside a measurement and a
                                                                                                                     read after the restart's first NCO load,
                                                                                                                     where the first fix reads 63 at 7.5 ns
                                                                                                                     (make bench-loop-bad). No lane closes two
                                                                                                                     25-cycle symbols in a row.
R20.3  medium   The proofs of make formal-lost fixed the 1.2    Every age moves by one cycle, a second close counter make formal-lost in CI: 20 of 20 runs as
                pipeline ages. On the 2.0 RTL lane_push_spacing covers a push that lands after the next close, and   expected.
                fails, core ends undecided and two bad cases    core_queue_loses searches one step deeper.
                fail for the wrong reason.
R20.4  medium   The model showed each decision at s_close + 26  The model shows decisions at s_close + 27 and the    Chip runs enable, enable_resets,
                and placed the chip cases' ``LANE_ENABLE``      cases of both grades are made again. The exchange    enable_exchange and stalls at 7.5 and 6.666
                writes from it, so a write placed at the latest case takes the first seed from 33 that serves both   ns; the model's lane-enable tests.
                record of symbol n-1 would govern that record.  windows in one order.
R20.5  medium   The stages add 107 flops a lane. On the same    Closed in release 2.1. The lane's area is cut after  make lane-check fails at 76.3% (run
                outline the placed lane's utilization, banks    synthesis (clock gates, shared ties, full reset and  signoff-2.0-1) and passes at 75.0% (run
                included, rises to 76.3% against the floorplan  scan enable trees, power recovery), and the placed   release-2.1); the lane's sign-off routing
                check's 75%.                                    lane is at 75.0% on the same outline.                and drc pass.
R20.6  low      The plan gave the new registers a reset of 0,   The offsets reset to floor(b / 2), the strobe to 0   The four-state reset simulation; lane runs
                but offsets 1 to 7 reset to 0, 1, 1, 2, 2, 3,   and the low halves of the multiples to those of      and chip run resets.
                3, and the multiply strobe's reset was not      FREQ_NOM. Every new register is reset by the lane's
                stated.                                         ``rst_n``.
R20.7  low      The plan's schedule left out figures that move: The specification and the interface document give    Lane runs (``stat_freq`` from meta word 3);
                ``stat_freq`` from s_close + 32, the latest     each once. k changes only under the core soft reset, the model's tests of the record bounds.
                record at k = 6 (55 edges), the mixed-k bound   so every decision in the demapper has the same k and
                s_close + 49 + k, word 15 at s_close + 4 and 6  no mixed-k bound applies.
                cycles left of 32.
R20.8  low      The sections Revision and Spare cells described Both are written for 2.0: bit 9 comes from a high    Chip runs' ``REVISION`` check; make check-
                release 1.2's metal change, with bits on spare  tie of the RTL, and the spare groups are designed    spares on both final layouts.
                ties and 18 spares taken.                       into the base layout with every cell free.
R20.9  high     The multiples stage as planned registers the    The low 13 bits of each multiple are summed in the   Equivalence of the routed lane with the
                same 27-bit sums from ``freq_next``, so the     stage's own cycle and kept with their carries, and   RTL; lane runs at both grades. The lead-in
                adder path that it was meant to cut stays whole the high 14 bits finish at the NCO load, so each     of lane case ``boundary`` puts fine bin 5
                and costs a loop cycle for nothing.             cycle holds half the carry chain.                    within 8 LSB of a half boundary, which
                                                                                                                     catches the drawn mutant of bit 3 in the
                                                                                                                     low half of 5 times the word.
R20.10 low      The interface gave a lane's window read         Closed. The lane keeps its read path. The interface  Lane bench at both grades: every read
                acknowledge from c + 5 to c + 22, and the SPI   gives the specification's bound, c + 5 to c + 24,    acknowledged from c + 5 to c + 24 with the
                turnaround budget counted 22. The 2.0 lane      and the SPI turnaround counts 24 cycles: 31 core     case's word, none later, and each run's
                acknowledges some reads at c + 23 where the     cycles, 232.5 ns at 7.5 ns and 206.6 ns at 6.666 ns  longest read printed. 23 cycles in
                banks are written most often.                   against 238.8 ns, margins of 6.3 ns and 32.2 ns.     ``boundary`` and ``clamp_gains`` at both
                                                                                                                     grades, and at times in ``fast`` and
                                                                                                                     ``slow``.
DR14   high     At k = 1 the demapper can register four records In the derivative a two-record write buffer ahead of Chip run ``stalls`` of ``chip_deep_150``,
                on consecutive edges, and the FIFO would write  port A lets the macro take at most one write every   segment 2 (k = 1): the four records of
                them 6.666 ns apart at 150 MHz and 7.5 ns at    second core edge. Buffered records count as accepted symbol 259 come on consecutive edges with
                133.3 MHz. The 1,024 x 32 macro's access is     in the full test and in ``FIFO_LEVEL``, so the       1,021 held, three are taken and lane 1's
                7.48 ns (7.30 to 7.71 ns in its slow Liberty)   overflow point and the refuse edge keep the          record 259 is refused, as the model
                with no cycle time, and its Liberty checks only 256-record FIFO's rule. The integration notes list   predicts (``FIFO_LEVEL`` 1021 before, 1024
                a 0.4 ns pulse width, so neither sign-off nor   the write cycle time for the macro's provider to     after). The assertion in ``ppmrx_sram_2p``
                the bench would flag it.                        confirm.                                             that the write enable is never high on two
                                                                                                                     consecutive edges, held in every run of
                                                                                                                     ``chip_deep`` and ``chip_deep_150`` (run
                                                                                                                     bench-3.0), and
                                                                                                                     ``make bench-write-cycle-bad``, in which it
                                                                                                                     fails with the buffer bypassed. Segment 1
                                                                                                                     (k = 4): ``FIFO_LEVEL`` 1024 at edge 8248
                                                                                                                     and record 1024 refused first, at the
                                                                                                                     model's overflow point, and
                                                                                                                     ``make bench-refusal-bad``, in which a
                                                                                                                     wrong prediction fails that check.
DR15   low      1,435,637 um2 of cells and macros at 52% need a The specification derives 5.882e6 um2 and the 4 rows The derivative's utilization check and the
                core of 465 rows at the fixed width and a die   by which that core falls short of the FIFO's         die-area goal of ``chip_deep``.
                of 5.882e6 um2, not the 5.80e6 um2 that the     channel. The limit allows three rows more than the
                plan gave. The locked 5.95e6 um2 is not         planned outline, and the utilization check keeps its
                affected.                                       band about 52%.
DR16   low      The die grows by 124.74 um below and above its  The bond-out is written again from the derivative's  Document Bond-out of the deep-FIFO
                centre while the bottom and top pads stay near  layout with every wire's length and angle beside     derivative (make bondout-deep), held to
                its edges, so ``det[8]`` (pin 19, bottom) goes  release 2.1's, and the integration notes give the    the final layout by make handoff: 45.2,
                from 44.2 to about 45.2 degrees, the steepest   steepest wires for the package team.                 40.8 and 40.8 degrees.
                wire, and pins 35 (bottom) and 56 (top) from
                39.8 to 40.8 degrees. The plan named only the
                shorter side wires.
DR17   low      The new FIFO covers x 0 to 685.49 um and y      The derivative's group points are derived by query   The spare check on the placed derivative
                718.20 to 1,103.57 um, which holds release      from the FIFO and lane outlines, with groups in the  (run deep-place-1) and on the routed one.
                2.1's spare groups 0 and 15. Group 12 at y =    column above the FIFO.
                1,380 um would leave registers below the top
                pads about 380 um away in the taller column,
                against 250 um.
DR18   low      The plan quoted 2.53 ns at 150 MHz, the slack   The specification quotes the capture bank's paths to Capture bank to lanes 2 and 3 at 6.666 ns
                from the macro to the capture bank, which the   the lanes and has them measured on the placed        in run deep-place-1, and the flat timing
                taller channel does not lengthen. The path that derivative.                                          check at both grades.
                grows is from the capture bank to the lanes,
                with +3.57 ns within the chip's 4.966 ns.
DR19   low      Spreading the six pads above ``core_clk`` over  The pads above ``core_clk`` keep release 2.1's       The ``rst_n`` bound in ``shift`` at 6.666
                the longer left side moves ``rst_n`` from about spacing unless the bound is measured with room.      ns in run deep-place-1 and in the
                y = 1,560 to 1,724 um, 164 um further from the                                                       derivative's flat timing check.
                reset pins of lanes 0 and 1. Its ``shift``
                bound into the lanes had about +0.1 ns at 6.666
                ns (DR10). Not shown to fail.
DR20   none     Claim: release 2.1's chip limits carry the area Did not hold. The locked chip limits hold no area    Nothing to cover. The die-area goal of
                target that release 2.1 missed, so              target, and release 2.1's area targets stand in its  ``chip_deep`` is the derivative's only area
                ``chip_deep`` would start with a pending row.   specification and in two rows of                     limit.
                                                                ``signoff/pending``. The specification says that the
                                                                derivative has no area target beyond its outline.

====== ======== =============================================== ==================================================== ===========================================

Rows R11.1 to R11.9 come from the review of release 1.1's change, made by a
reader who had no part in it, with the requirements, the specification's new
text and the ECO plan. Rows R11.10 and R11.11 are gaps that writing the
bench from the specification showed. Rows R12.1 to R12.11 come from the
review of release 1.2's metal-only change by a reader who had no part in
it, with the requirements, the specification, the interface and the ECO
plan, and R12.12 from the reading of release 1.1. Rows DR10 to DR13 come
from the review of release 2.0's plan by a reader who had no part in it,
with the requirements, the plan and the limits of both grades. Rows R20.1
to R20.8 come from the review of release 2.0's pipeline change, before its
RTL was written, by a reader who had no part in it, with the requirements,
the specification, the interface and the planned change. Row R20.9 comes
from a second reading of the same plan. Row R20.10 is a gap that the lane
bench showed once it checked each window read's cycle against the
interface. Rows DR14 to DR20 come from the review of release 3.0's plan,
the deep-FIFO derivative, by a reader who had no part in it, with the
requirements and the plan, and with release 2.1's documents and the SRAM
views for figures. Row DR20 did not hold and is kept with its reason.

Row R11.7's fix held for release 1.1. For release 1.2 the main line was
asked to hold the newest release's RTL, bench and model instead of a
second patch on the first: the 1.0 and 1.1 layouts are rebuilt from their
committed synthesized netlists, and the 1.0 and 1.1 sources are those of
their commits in the list of releases.
