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
R11.3  low      With the FIFO full, disabling a lane changes    The specification states this exception to the       Chip run ``enable_full`` (``EVENTS[4]`` with
                which record of another lane is dropped.        rule that other lanes' records are unchanged.        every lane disabled, then lane 2 enabled); the
                                                                                                                     exchange between two enabled lanes is not
                                                                                                                     tested.
R11.4  low      Losses are masked at the loss and records at    The specification states both edges and the          Not testable at the pins, since no decision is
                their registration, so around a change the      disagreement.                                        lost (DR1); two hand-made mutants of the mask
                events and the records can disagree.                                                                 survive for this reason.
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
                know the new registers.                         chip runs.                                           ``enable_full``.
R11.9  low      The spare groups, and the spare tie cells that  Floorplan, section Spare cells: 11 groups in         Own spare check on both final levels, with
                the revision relies on, were not in the         the lane and 12 in the chip, each with a spare       five bad cases.
                floorplan.                                      tie cell of either value.
R11.10 low      Which edge writes a record was ambiguous        Lane enable states that the FIFO writes or           Run ``stalls`` (overflow against each soft
                between the sections Resets and Lane enable.    refuses the record one edge after the demapper       reset at the measured edge).
                                                                registers it.
R11.11 low      The duration of the reset configuration         The specification gives its end, the third           Run ``enable_resets`` (a write in the first
                write was not stated, yet the first access      core edge after the register file leaves reset.      frame after each reset).
                after ``rst_n`` depends on it.
====== ======== =============================================== ==================================================== ===========================================

Rows R11.1 to R11.9 come from the review of release 1.1's change, made by a
reader who had no part in it, with the requirements, the specification's new
text and the ECO plan. Rows R11.10 and R11.11 are gaps that writing the
bench from the specification showed.
