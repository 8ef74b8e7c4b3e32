Verification plan
=================

The design is verified against the Python reference model in ``model/``,
which follows the specification bit for bit. The model writes the stimulus
and the expected results of every case into ``tests/cases/``, and the
testbenches read them with ``$readmemh``. ``make cases`` rebuilds them. Every
generated file begins with a ``//`` comment line that names its generator,
which ``$readmemh`` skips.

Case files
----------

The generator is ``model/make_cases.py``. It reads ``RANK_DEPTH`` and the
reset values from ``ppmrx_pkg``, uses fixed seeds, and rewrites every case in
about 25 seconds while it prints what each case contains and how the loop
did. Run it again whenever the package or the specification changes. The
model's own tests run with ``python3 -m pytest model/tests`` (pytest from
PyPI) in a few seconds.

The chip cases under ``tests/cases/chip/`` assume a ``core_clk`` period of
exactly 7.5 ns: the lanes' edge m lies at 7500 m ps after edge 0, and a fine
bin is 937.5 ps. Those under ``tests/cases/chip_150/`` assume 6.666 ns
(section Speed grades).

Photon streams
~~~~~~~~~~~~~~

Each lane receives its own stream. Symbol q of a stream has 64 slots of
P = 3.75 ns times the case's scale, and k pulses in distinct random slots.
The photons of a pulse arrive at the centre of its slot with Gaussian
jitter. The hit path delays every photon by three cycles, so the lanes'
slot 0 of symbol 0 begins 22.5 ns before edge 0. A stream with an offset of
o slots and a sub-slot phase f starts at -22.5 ns + (o + f) P, and offset 0
with phase 0 puts the stream's symbols exactly on the lanes' symbols.
Photons that would arrive before edge 0 are left out, so symbol 0 of an
aligned stream lacks its first six slots. A stream can hold gaps of whole
slots before given symbols.

=======  ======================  ==================  ============  ==============================
Stream   Photons per pulse       Pixel               Jitter (rms)  Background
=======  ======================  ==================  ============  ==============================
nominal  Poisson, mean 4         random, of four     200 ps        Poisson, mean 0.25 per symbol,
                                                                   uniform in time
clean    exactly 1               slot number mod 4   150 ps        none
=======  ======================  ==================  ============  ==============================

The ppm cases give their clean streams 200 ps of jitter. In a clean stream
a pixel never sees two photons in one macro cycle, so every pulse is
counted. An aligned and locked lane then decides every symbol as it was
sent. Symbol 0 is the exception when one of its pulses fell before edge 0.

The chip bench drives every photon onto its pixel's ``det`` pad as a pulse
of 1 ns, which it cuts to half the gap when the pixel's next photon comes
sooner, so that every photon gives the macro a rising edge. A photon less
than 2 ps after the pixel's last one is left out, because both lie in one
macro cycle. Every chip run therefore passes through the pads and the
front end's behavioural model, which time-tags the edges as the interface
specification gives in section Photon front end. No run feeds photons to the
model any other way. The bench's package keeps the photon list for the
bench alone, and the model records there only the last configuration word
and the time of ``lock``, which the bench checks.

Lane case files
~~~~~~~~~~~~~~~

A lane case lives in ``tests/cases/lane/NAME/`` for a 7.5 ns clock and in
``tests/cases/lane_150/NAME/`` for 6.666 ns (section Speed grades). A
symbol is listed in ``decisions.hex``, ``loop.hex`` and ``window.hex`` when
its s_close lies at least 40 samples before the end of the stimulus, and
``freeze.hex`` lists one symbol more. The stimulus runs on without hits for
at least 104 samples after the last photon, so the last listed symbols are
empty.

``meta.hex``
    Ten 32-bit words on separate lines. Words 2 to 8 are cycles of the
    lane's schedule, which the model writes from its own constants
    (``model/ppmrx_model/lane.py``), so a release that adds or moves a stage
    changes the model and the cases, and the testbench stays as it is.

    ====  ============================================================  ==============
    Word  Content                                                       Release 2.0
    ====  ============================================================  ==============
    0     number of samples
    1     number of listed symbols
    2     cycle after s_close in which ``stat_window_done`` is high     5 (4 in 1.2)
    3     cycle after s_close in which ``stat_nco_load`` is high        31 (29 in 1.2)
    4     edge after s_close at which the decision is pushed, and the   27
          cycle in which ``stat_dec_lost`` is high if it is dropped
    5     cycle after s_close from which ``stat_frozen`` and            2
          ``stat_freeze_symbol`` show the settings sampled at edge
          s_close + 1
    6     cycle after a symbol's end sample from which ``stat_symbol``  2
          counts it
    7     cycle after the edge that registers a slip request from       1
          which ``stat_slip_pending`` is high
    8     cycle after the slipped symbol's end sample in which          1
          ``stat_slip_done`` is high and ``stat_slip_pending`` is low
    9     ``core_clk`` period in ps that the case is made for           7500 or 6666
    ====  ============================================================  ==============

    The model derives word 4 from its loop pipeline, as the merge of word
    15 four cycles after its read and the two detector stages, and word 3
    from word 4 and the four cycles of the filter, the bin multiples and
    the NCO load. A case whose ``meta.hex`` lacks a word fails at load, and
    so does one whose word 3 is not above word 2, whose word 4 does not lie
    between them, or whose words 5 to 8 are below 1. A run whose
    ``+period_ns`` differs from word 9 by 1 ps or more fails at time 0.

``stim.hex``
    One 40-bit word a sample, in sample order. The testbench drives the
    fields on the lane's ports so that the lane registers them at edge s.

    =======  ====================
    Bits     Port
    =======  ====================
    39       ``cfg_slip_req``
    37:32    ``cfg_slip``
    31       ``cfg_freeze``
    30:28    ``cfg_k``
    27:24    ``cfg_kp``
    23:20    ``cfg_ki``
    15:12    ``hit_flag``
    11:0     ``hit_fine``
    =======  ====================

    Bits 38 and 19:16 are 0, and so is the fine time of a pixel without a
    hit.

``decisions.hex``
    One 64-bit word a symbol, in symbol order: bits 63:48 the symbol
    number, 42:40 k, 36 the tie flag, 35:0 the chosen slots as on
    ``dec_slots``.

``loop.hex``
    One 64-bit word a symbol: bits 63:32 the sample s_close of the symbol,
    23:0 the frequency word that applies from sample s_close plus word 3 of
    ``meta.hex``.

``window.hex``
    One 64-bit word for each word written to a bank, in write order: bits
    63:48 the symbol number, 47:40 the SRAM address {location, word}, 32
    the bank, 31:0 the data. Write order is symbol order, and word order
    within a symbol.

``freeze.hex``
    One 64-bit word for each symbol end, for the listed symbols and the
    one after them: bits 63:32 s_close, 31:24 the samples from s_close to
    the sample in which the symbol ends (0 unless a slip lengthens the
    symbol), bit 16 the frozen flag in effect for the next symbol, 15:0
    the freeze symbol reported from cycle s_close + word 5 on. The extra
    symbol gives the last listed one the end of its status, and the
    generator refuses a case in which it does not end within the stimulus.

Lane cases
~~~~~~~~~~

Every lane case except ``gains``, ``boundary`` and ``clamp_gains`` runs at
the reset gains.
The bench adds its own backpressure run on the ``nominal`` files.

===========  ==================================  =======  ===================================================
Case         Stream                              Symbols  What it covers
===========  ==================================  =======  ===================================================
nominal      nominal, random phase               400      lock from a random start phase at k = 4
slow         nominal, scale 1.001, random phase  2000     a slow slot clock, with 33-cycle symbols (DR2)
fast         nominal, scale 0.999, random phase  2000     a fast slot clock, with three-bin slots and three
                                                          slots closed in one sample (DR2)
ties         hits placed in chosen halves        72       k from 1 to ``K_MAX``, twelve symbols at each k
freeze       nominal, phase 0                    240      freeze in effect for symbols 30 to 92 and 130 to
                                                          200
kchange      nominal, phase 0                    180      ``cfg_k`` stepped through every value
slip         clean, offset 37 slots, with gaps   100      slips of 37, 1, 63, 20 and 6 slots that each
                                                          realign the stream
gains        nominal, random phase               400      ``cfg_kp`` and ``cfg_ki`` stepped through values
                                                          that set and clear each of their bits
freeze_odd   nominal, phase 0                    120      freeze in effect for symbols 31 to 70
boundary     hits placed in chosen halves        102      fine bin 5 lit at NCO phases 0x800008 and
                                                          0x800000, the frequency word at both clamps,
                                                          three slots closed across a symbol end, and
                                                          k = 6 ties at list entry 6
clamp_gains  hits placed in chosen halves        256      kp and ki changed between symbols 25 cycles
                                                          apart with the frequency word inside the upper
                                                          clamp, 28 times (R20.1)
===========  ==================================  =======  ===================================================

In ``ties`` the generator places every hit in the half it wants, from the
lane's own grid. The twelve symbols at each k hold ties at the k-th place,
ties among the chosen entries, empty symbols, fewer than k lit slots, all 64
slots lit with equal totals, all halves at their largest, and plain
decisions. A half can collect at most eight hits from the ports, because
even at the lowest frequency word it covers three fine bins in at most two
samples. The saturation at 15 therefore can't be reached, and ``ties``
reaches eight.

In ``freeze`` the first change of ``cfg_freeze`` falls on the sampling edge
itself, the second one sample after it, the third in the sample before it
and the fourth in mid-symbol.

In ``kchange`` ``cfg_k`` takes 0, 1 to ``K_MAX``, ``K_MAX`` + 1 and 7, and
then a mix of valid and invalid values. Each value is held over one to eight
sampling edges and changed at a random sample, and a few three-sample
values in between are never sampled.

In ``gains`` the pairs (kp, ki) are (10, 7), (9, 8), (12, 5), (6, 5),
(13, 6), (10, 0), (0, 6) and (10, 7) again. Each pair is held over 30 to 49
sampling edges and changed at a random sample, and (1, 1) and (0, 0) last
three samples each and are never sampled. The lane locks again after
(13, 6).

``clamp_gains`` places hits as ``ties`` does. Ten symbols with early halves
only take the integrator near its lower clamp, so the frequency word stays
between 0x9F1F66 and 0x9FAA84, inside the upper clamp, and 76 of the next
symbols close 25 cycles after the one before. Over 240 symbols with errors
of 2 or 4, kp and ki change every one to four symbols. At 28 symbol ends a
symbol closes 25 cycles after the one before, with other gains, and the
filter would give another word with the new symbol's gains. The generator
refuses a draw with fewer than three such ends. A copy of the lane whose
filter takes the live gains instead of those captured with the decision
fails this case at 6.666 ns (``stat_freq`` 0x9F7E26 against 0x9F8014),
while ``gains`` and ``boundary`` pass on it.

``boundary`` places hits as ``ties`` does, with its own gains for each
symbol. It opens with eight symbols at ki 0, so that the integrator stays 0
and the frequency word is 0x800000 less the proportional term. The NCO
phase moves only in steps of 8 and stays 0 at the reset word, and in
release 2.0 no case placed a hit where a few LSB of error in 5 times the
word (``freq_times5``) would move it into another half. The generator chooses
the error and kp of the first four symbols by running copies of the model
lane with each choice, and then holds the word at 0x7FFFFF (kp 1, error +1),
where the phase falls by exactly 8 a sample. In symbol 7 the phase is
0x800008 in sample 254 and 0x800000 in sample 255, and all four pixels
light fine bin 5 in both samples. Bin 5 then lies 3 LSB past the start of
half 122 and 5 LSB short of the end of half 125. If ``freq_times5`` is
4 LSB or more too low, or 5 LSB or more too high, four hits move into a
half of another slot, which changes both the decision and the frequency
word. The generator refuses a draw that does not reach both samples inside one
symbol, and prints the phase, the word and the halves that an error of
8 LSB would give. The drive lights bin 4 in sample 255, which the model
places in the same half as bin 5, so the generator moves those hits to
bin 5 and checks that the model's run is unchanged.

Ten symbols with early halves only, at kp 4 and ki 15, take the
frequency word to its upper clamp. There the NCO moves five halves in nearly
every sample, so three slots close in one sample at many symbol ends. The
next 40 symbols light slot 1 and leave slots 0 and 61 dark, so a count
written to the wrong byte of word 0 changes the decision. Twelve symbols at
k = 6 follow. Each holds five totals of 4, a third slot below 60 at total 3
or 2, and the lowest slot of word 15 at total 3, 2 or 1, so that this slot
enters the list at entry 6 and ties, or misses a tie, with entry 5. Twenty
symbols with late halves only, at kp 15 and ki 15, take the word to its
lower clamp, and the case ends with plain and empty symbols at zero gains.

In ``slip`` the stream starts 37 slots late and has gaps of 1, 63, 20 and 6
slots before its symbols 20, 40, 60 and 80. A request of 0 and a request
made four samples after another are ignored. The request for the gap of 6
falls in the sample that closes symbol 78, so it applies to symbol 79.

Chip case files
~~~~~~~~~~~~~~~

A chip case lives in ``tests/cases/chip/NAME/``
(``tests/cases/chip_deep/NAME/`` for the deep-FIFO derivative) and has one
or more segments, numbered from 0. Segment 0 starts at the lanes' edge 0
after the pin reset, which is the fourth rising edge of ``core_clk`` after
``rst_n`` rises. A later segment starts at the lanes' edge 0 after a reset
in mid-traffic. After a pin reset that is again the fourth edge. After a
core soft reset it is the first rising edge of ``core_clk`` at which
``status[1]`` is sampled high. The photon times of a segment count from its
own edge 0, and the bench must stop the previous segment's photons at the
reset. Segment N has five files.

``meta_N.hex``
    Three 32-bit words on separate lines: the number of photons, the
    number of expected records, and the segment's k.

``photons_N.hex``
    One 48-bit word a photon, sorted by time: bits 47:44 the pixel (0 to
    15), 43:0 the arrival time in ps after the segment's edge 0. No photon
    lies exactly on a ``core_clk`` edge.

``records_N.hex``
    The expected records, 32 bits each, grouped by lane (lane 0 first) and
    in symbol order within a lane. Records of different lanes are compared
    lane by lane, since their interleaving is free. Each lane's list runs
    from symbol 0 to the last symbol that closes within 64 samples after
    the sample holding the segment's last photon, so it ends with erased
    records of empty symbols.

``windows_N.hex``
    One 64-bit word for each nonzero count word of a listed symbol: bits
    57:56 the lane, 55:40 the symbol, 35:32 the word, 31:0 the data. A word
    that is not listed is zero. In ``workload``, ``ppm_plus`` and
    ``ppm_minus`` only the last 32 symbols of each lane are covered, and in
    segment 1 of ``gains`` only symbols 0 to 399.

``sent_N.hex``
    One 64-bit word a transmitted symbol: bits 57:56 the lane, 55:40 the
    stream's symbol number, 26:0 the index of the pattern sent, at the
    segment's k.

``enables_N.hex``
    Only in the ``enable`` cases. One 64-bit word for each value of
    ``LANE_ENABLE`` in the segment, in order, the first being the value at
    edge 0: bits 15:0 the first symbol whose records the value governs,
    19:16 the value, 39:20 the smallest s_close of that symbol and 59:40 the
    largest s_close of the symbol before, both over the lanes whose bit
    changes, and bit 60 set for a write that the bench places in traffic.
    ``records_N.hex`` leaves out the records of disabled lanes.

``exchange_N.hex``
    Only in ``enable_exchange``. One 64-bit word for each record of the two
    windows, in the order in which the demapper registers them: bits 63:60
    the window (1 or 2), bit 59 set when the record is written, 31:0 the
    record. A last word with 3 in bits 63:60 holds in bits 31:0 the edge
    after which the bench raises ``out_ready``.

``status_N.hex``
    Only in segments 3 and 4 of ``gains``. One 64-bit word for each step
    of the loop-latency run, in order (section Loop latency runs): bits
    63:60 the kind, bit 59 set when ``LANE_STATUS[13:8]`` holds a
    measurement by then, 57:56 the lane, 55:40 the symbol, 39:20 its
    s_close and 19:0 the edge of the segment at which the register file
    carries the access out.

``overflow_N.hex``
    Only in segments 1 and 2 of the derivative's ``stalls``. Eight 32-bit
    words from the model, which runs a FIFO that nothing reads over the
    segment's records in the order in which the demapper registers them.
    Words 0 to 3 give each lane's first refused record, as an index into
    that lane's records of the segment. Word 4 is the first refused record
    itself, word 5 the edge of the segment at which the bench reads
    ``FIFO_LEVEL`` in the quiet edges before the burst that overflows, word
    6 the level that the read returns, and word 7 the records taken before
    the first refusal, which must equal ``release.hex`` word 6.

Chip cases
~~~~~~~~~~

Every chip case except ``gains`` runs at the reset gains, and its streams
are aligned with the lanes except in ``slip`` and in segment 2 of ``gains``. The lengths follow the bench's runs, which cut
a segment short with their own resets where they need to. Segments 3 and 4
of ``gains`` hold crafted photons instead of streams (section Loop latency
runs).

===============  ==========================================  =========  =============================================
Case             Segments (symbols per lane, k)              Stream     Purpose
===============  ==========================================  =========  =============================================
workload         0: 1000, k = 4                              nominal    throughput at the pins and activity for power
ppm_plus         0: 2500, k = 4                              clean,     slot clock 500 ppm fast (DR1)
                                                             1/1.0005
ppm_minus        0: 2500, k = 4                              clean,     slot clock 500 ppm slow (DR1)
                                                             1/0.9995
resets           0: 1300, 1: 100, 2: 60, all k = 4           clean      output soft resets and SPI frame resets in
                                                                        segment 0, segment 1 after the core soft
                                                                        reset and ending in mode ``shift``, first
                                                                        with ``scan_en`` low, segment 2 after a
                                                                        pin reset
stalls           0: 800, k = 4                               clean      ``out_ready`` stalls and FIFO overflow, then
                                                                        a full FIFO that meets a disable of every
                                                                        lane and each soft reset
spi              0: 950, 1: 100, both k = 4                  clean      SPI accesses and frozen window reads in
                                                                        segment 0, segment 1 after a pin reset
kchange          0: 260 at k = 4, 1: 100 at ``K_MAX``,       clean      k writes in traffic and under the core soft
                 2: 40 at k = 1                                         reset
slip             0: 1500, k = 4                              clean      lanes 0 to 3 offset by 20, 5, 63 and 0 slots
gains            0: 40, 1: 1600, 2: 1500, 3: 384, 4: 40,     clean,     ``LOOP_GAIN`` 0x070A set under the core soft
                 all k = 4                                   nominal,   reset for segments 1 and 2, a freeze of all
                                                             clean,     lanes from an odd symbol in segment 1, and
                                                             crafted,   lanes 1 and 3 offset by 44 and 22 slots in
                                                             crafted    segment 2; 0x0F04 for segments 3 and 4,
                                                                        lanes 1 and 2 at the upper clamp in segment
                                                                        3 with loop-latency reads, a core soft
                                                                        reset in a measurement before segment 4,
                                                                        and segment 0 again at 0x0600 (kp 0)
enable           0: 200, k = 4                               clean      eight single-lane ``LANE_ENABLE`` writes in
                                                                        traffic, down to every lane disabled, then
                                                                        ``REVISION``
enable_resets    0: 60 at k = 4, 1: 220 at ``K_MAX``,        clean      ``LANE_ENABLE`` written in traffic, under
                 2: 40 at k = 4                                         each soft reset and in the first frame after
                                                                        each reset
enable_exchange  0: 460, k = 4                               clean      a full FIFO with every lane disabled, then
                                                                        with two places left, met by three lanes,
                                                                        and by two with the third disabled (R11.3)
===============  ==========================================  =========  =============================================

The derivative's cases are release 2.1's, from the same seeds, except
``resets``, ``stalls`` and ``enable_exchange``, which are longer to fit the
deeper FIFO (section Deep-FIFO derivative).

The model's records of ``workload`` imply 316.8 Mb/s at 19 bits a record,
taken from the first byte of the first record to the last byte of the last,
when four records leave back to back after each symbol.

In ``slip`` the files hold the lanes as they run without any slip. Before
its slip, lane symbol m holds the tail of stream symbol m - 1 in its first
o slots and the head of stream symbol m after them, where o is the lane's
offset. A slip of o slots in lane symbol M then makes every lane symbol
m > M equal to stream symbol m, so from there on you compare the records
with ``sent_0.hex``.

Lane enable runs
~~~~~~~~~~~~~~~~

The ``enable`` runs compare every record with the model, lane by lane and
with no gap allowed, except around the output soft reset of
``enable_resets`` and the full FIFO of ``enable_exchange``. A lane whose
last value in the list is disabled must deliver no record beyond its list,
and while every lane is disabled no byte may leave at all.

Each write in traffic is placed so that the specification's edge rule puts
the records on a known side of it. The bench puts ``spi_sck`` edge 47 of the
write 2 ns after ``core_clk`` edge E, so the write is carried out at E + 4
or E + 5, by the phase. The specification's section Lane enable registers
the records of a symbol closed at s from edge s + 30 + k to s + 30 + 4k when
every lane runs at one k, as in every ``enable`` segment. For a write that
governs symbol n on, every E from the last record edge of symbol n - 1 less
4 up to the first record edge of symbol n less 6 separates the two, over the
lanes whose bit changes, and the bench takes the middle of that range. With
the lanes closing together and 32-cycle symbols the range is 19 edges wide
at k = 4 and 13 at ``K_MAX``, and it stays open down to the shortest symbol
of 25 cycles. The generator still refuses a write whose range is empty,
which only lanes whose symbol ends lie far apart can give. Release 1.1
placed the writes by a looser bound of its own, under which the range was
three edges wide at k = 4 and one at ``K_MAX``, and 13 of the 222 symbols of
``enable_resets`` segment 1 could take no single-lane write.

The first write after a reset starts its frame in the first ``spi_sck``
period after the release of ``rst_n``, or right after the frame that clears
a soft reset. The host holds ``spi_sck`` low before edge 47 until the next
placed edge, at most 44 cycles, which is the longest symbol.
``enable_resets`` needs 217.5, 240.0 and 178.2 ns for its three.

=========================  ========================================================
Run                        Steps
=========================  ========================================================
``enable``                 lanes 1 and 0 disabled, enabled again in the same order,
                           then lanes 2, 1, 0 and 3 disabled; with every lane
                           disabled, ``LANE_SYMBOL`` of each lane advances by the
                           symbols elapsed, ``EVENTS`` and ``FIFO_LEVEL`` read 0,
                           ``REVISION`` reads the release file's value (0x0201,
                           or 0x0300 in the derivative), a write to it returns
                           done and changes nothing, and the loop latency is the
                           release file's (26)
``enable_resets``          lane 2 disabled in segment 0; the core soft reset keeps
                           0xB, a write of 0x5 under it governs segment 1 from
                           symbol 0 at ``K_MAX``; lane 1 enabled in the first frame
                           after the release, lane 0 disabled and enabled, lane 1
                           disabled; the output soft reset keeps 0x5 and a write of
                           0xF under it is done; lane 0 disabled in the first frame
                           after its release; the pin reset sets 0xF, so lane 0
                           delivers its records from symbol 0 of segment 2, and
                           lane 1 is disabled in the first frame after the release
``enable_exchange``        ``out_ready`` held low until the FIFO overflows, every
                           lane disabled and ``EVENTS`` cleared, which must stay
                           clear for 16 symbols with the FIFO full; two records
                           let out; lanes X, Y and Z enabled for the first window,
                           which drops Z's record and sets ``EVENTS[4]`` and
                           ``spi_irq``; every lane disabled, ``EVENTS`` cleared,
                           two records let out; Y and Z alone enabled for the
                           second window, whose records of both lanes must be
                           written while ``EVENTS`` and ``spi_irq`` stay clear; the
                           FIFO drains and every lane delivers its records again
=========================  ========================================================

``enable_exchange`` covers the exception of the full FIFO (review row
R11.3). X, Y, Z and W are the lanes in the order in which the demapper
registers their records of the second window, lanes 2, 3, 0 and 1 in the
case, and W stays disabled in both windows. The bench lets exactly two
records out by dropping ``out_ready`` at the first byte of the second, so
the serializer sends two more bytes of it and starts no other, and
``FIFO_LEVEL`` must then read 254 (1,022 in the derivative). In the first
window X's and Y's records take the two places. In the second, with X
disabled, Z's record takes the place that X's took. The model runs the
demapper edge by edge to find this order, and it checks that with X enabled
the second window too would drop Z's record. ``out_ready`` rises for good
one edge after the second window's last record edge by the specification's
bound, which leaves 18 edges before the first record of the next symbol can
meet the FIFO. Each record of the two windows must have left the FIFO
exactly when the model says it was written. ``spi_irq`` must stay low while
every lane is disabled and from the clear before the second window to the
end of the run. The run replaces release 1.1's ``enable_full``, whose steps
it contains, because the bench may have twelve runs at most.

Every read of ``LANE_ENABLE`` after a write must return the value written.
``EVENTS[3:0]`` stays clear in every run, since no lane loses a decision in
the chip (section Mutants).

Loop latency runs
~~~~~~~~~~~~~~~~~

``LANE_STATUS[13:8]`` must read the loop latency of 26 cycles at the
filter's upper clamp too, where a lane's symbols close 25 or 26 cycles apart
and a window done can come before the previous symbol's NCO load (review
row R20.2). Segment 3 of the ``gains`` run reads it there, and segment 4
reads it right after a core soft reset. Both run at ``LOOP_GAIN`` 0x0F04
(kp 4, ki 15), which the bench writes under the core soft reset before
segment 3.

The photons of both segments are crafted from the model lane's own grid, as
in the lane's crafted cases. The generator drives each lane model with hits
in the halves that each symbol wants and turns a hit in sample s and fine
bin f into a photon at (s - 3) P + (f + 0.5) P / 8 on the lane's pixel, P
being the period. It checks that the front end's bin formula gives back
every hit and that every designed symbol has its designed error. Lanes 0
and 3 get symbols of error 0, so their frequency word stays at
``FREQ_NOM`` and every symbol lasts 32 cycles. Lanes 1 and 2 start with 12
and 72 such symbols and then reach the clamp twice. Eight symbols of error
-16 take the integrator to -``FREQ_SPAN``, 100 symbols with errors of 0, -2
or -4 hold the word at 0x9FFFFF, eight of +16 bring it back to
``FREQ_NOM``, and 30 of error 0 follow. At the clamp the NCO advances five
halves in nearly every sample, so two symbols in five close 25 cycles after
the one before: 80 in each clamped lane at 7.5 ns and 90 at 6.666 ns. The
lengths are host symbols, so they scale with the period.

The register file registers a lane's strobes one edge after their cycle
and acts on them at the next edge. The measurement of a symbol closed at s
is therefore open from edge s + 7, and its NCO load sets the field at edge
s + 33. For a 25-cycle symbol n the measurement of n opens at
s(n-1) + 32, one edge before the NCO load of n - 1, so both measurements
are open for exactly one cycle. At every read of the case the symbol after
n closes 26 cycles after n, so its measurement opens at the edge of n's NCO
load.

The bench places every read as it places the enable writes. A read's
request edge is ``spi_sck`` edge 15, and the bench puts it 2 ns after
``core_clk`` edge E by holding ``spi_sck`` low before it. The first edge
that samples the request toggle is then E + 1, and the register file
registers the read data at E + 4 (the interface specification, section SPI
access timing), from the register as it stands after edge E + 3. A read at
edge e below is one whose data the register file registers at e, so it
shows the field after edge e - 1. A write carried out at edge w has its edge
47 placed 2 ns after w - 4. A read or write that the host cannot place in
time fails the run.

==========================  ====================  ============================================
Read                        Edge                  Field as it stands
==========================  ====================  ============================================
both measurements open      s(n) + 8              after s(n) + 7, the one cycle with both open,
                                                  just before the NCO load of n - 1
after the overtaken load    s(n) + 9              just after the NCO load of n - 1
before n's load             s(n) + 33             just before the NCO load of n
after n's load              s(n) + 34             just after it, with n + 1's measurement open
after the restart           94 at 7.5 ns,         after the first NCO load that follows a core
                            107 at 6.666 ns       soft reset
==========================  ====================  ============================================

The generator takes the 25-cycle symbols whose neighbours are longer, in
time order over lanes 1 and 2, and gives them the four kinds of read in
turn, one frame apart: 353 edges at 7.5 ns and 398 at 6.666 ns, from the
first frame on. It refuses a draw that gives either clamped lane fewer than
60 symbols of 25 cycles or a kind fewer than three reads. The case holds 22
reads at each grade, six of each of the first two kinds and five of the
others, twelve of lane 1 and ten of lane 2, from edge 732 to 8806 at 7.5 ns
and from 796 to 9894 at 6.666 ns. Every read must return done with bits
13:8 equal to ``release.hex`` word 1, or 0 where bit 59 of its step is
clear, which none of these steps is, since the field keeps its value through
the soft resets. The bench then waits for every record of the segment.

The last step of segment 3 sets the core soft reset with a write carried
out at s + 20 of a 32-cycle symbol of lane 1, in the middle of its
measurement (edge 12933 at 7.5 ns), so that its NCO load never comes. The
bench clears the reset with a ``CONTROL`` write whose frame it cuts right
after bit 47 and starts the read frame at once. The read's request edge then
comes at least 720 ns after the write's, and the lanes' edge 0 two edges
after the write is carried out, which the bench checks. The earliest read is
therefore edge ceil(720 ns / P) - 2 of segment 4. A restarted lane closes
symbols 0 and 1 at samples 31 and 63, so their NCO loads set the field at
edges 64 and 96. At 7.5 ns the read at edge 94 falls between them. At
6.666 ns it can come no earlier than edge 107.

The run was simulated with each register file in place of the current one
(``tests/old_regfile.py`` writes both older measurements into a copy of it),
with the bench's stop after ten errors lifted to count every failing read.

=====================================  ==========================================  ==============================
Register file                          7.5 ns                                      6.666 ns
=====================================  ==========================================  ==============================
release 2.0, two measurements a lane   passes                                      passes
first 2.0 fix (8595d56)                fails: 63 at edge 94 of segment 4           passes
release 1.2, restart at every window   fails: 1 at 21 of the 22 clamp reads, the   fails: 1 at 21 of the 22 clamp
done                                   first at edge 1117                          reads, the first at edge 1232
=====================================  ==========================================  ==============================

Release 1.2's measurement reads 1 from the first overtaken load of a
stretch on. A window done in the cycle of an NCO load restarts the count
and drops that load, and at the clamp every symbol after a 25-cycle one
brings such a window done, so the 1 stays until the lane leaves the clamp.
Only the first read, the one with both measurements open at lane 1's first
25-cycle symbol, still shows 26.

The first 2.0 fix reads 26 at every clamp read, because a lane never
closes two 25-cycle symbols in a row, and only that sequence makes it end
the wrong measurement. In ``ppmrx_lane_binner`` the NCO advances by
``freq[23:21]`` plus a carry, at most five halves a sample while the loop
clamps the word at 0x9FFFFF (proof ``loop_clamp``). A symbol ends when its
half count reaches 128, and the count left over is at most four. A symbol
of 25 samples therefore starts from a leftover of three or four and leaves
at most one, and the next one needs 26 samples or more. A slip moves the
end to 128 plus two halves a slot and only lengthens a symbol, a reset
starts from half 0 at ``FREQ_NOM`` (32 cycles), freeze and k leave the NCO
alone, and the gains move the word only within the clamp. In the model no
case closes two 25-cycle symbols in a row: ``boundary`` and ``clamp_gains``
hold 21 and 77 of them, segment 3 of ``gains`` 160 at 7.5 ns and 180 at
6.666 ns, and no other case any. A one-off random drive of the model lane,
not kept in the project, 40 runs of 30,000 samples with hits aimed at early or late halves,
14,734 slips of 1 to 63 slots, freezes and changes of k and the gains, gave
3,073 symbols of 25 cycles and none after another. The model's tests hold a
lane at the clamp to it with and without slips. The first fix fails in
another way, though. Nothing drops its open measurement at a core soft
reset, so the measurement counts on to 63 and the restart's first NCO load
ends it, and the field reads 63 until the second load. The read after the
restart sees that at 7.5 ns only, and ``make bench-loop-bad`` runs it.

Note that a read cannot see which measurements are open. The read with both
open catches only a register file whose field changes in that cycle.

Model decisions
~~~~~~~~~~~~~~~

The model settles these points, where the specification leaves a choice.

- The decision, error and filter update of symbol n use the k, kp and ki
  sampled for symbol n, at edge s_close(n-1) + 1 (edge 0 for symbol 0).
- The loop updates after every symbol, erased and empty ones included. The
  error sums over list entries 0 to k-1 whatever their totals.
- A slip request at edge r is accepted when ``cfg_slip`` is not 0 and no
  slip is pending at that edge. A slip is pending from the edge after the
  one that accepted it through the edge of the sample in which its symbol
  ends. A request on that last edge is therefore ignored, and one on the
  next edge is accepted.
- The freeze symbol reads 0 until the first freeze. A freeze sampled at
  edge 0 freezes symbol 0 and reports 0xFFFF.
- A symbol's window words are written in word order, and all words of a
  symbol before any word of the next.
- The lane ignores the fine time of a pixel whose hit flag is low.
- A record that the demapper writes at the edge at which a soft reset
  reaches the FIFO write side is dropped and sets no overflow, even with the
  FIFO full (``model/ppmrx_model/fifo.py``, tests in
  ``model/tests/test_fifo.py``). This is what the RTL does, and the
  specification states it in section Resets.
- ``LANE_ENABLE`` is given by symbol: each value governs the records of
  every lane from a given symbol on (``model/ppmrx_model/enable.py``, tests
  in ``model/tests/test_enable.py``). The lanes themselves run as before.
  The bench's placement of each write makes this equal to the
  specification's edge rule.
- The demapper's service is modelled edge by edge, with the lanes' queues,
  the round-robin choice, the four-cycle wait after ``dec_ready``, and the
  job and lookup stages (``model/ppmrx_model/service.py``). It gives the
  edge of each ``dec_ready`` and record, which the tests hold to the
  specification's bounds for every k and the case ``enable_exchange`` uses
  to order its records.

Loop results
~~~~~~~~~~~~

The model measures the lane's slot grid against the stream at every
s_close. The lane's slot centres settle 0.4 to 0.8 ns before the stream's,
because the fine time truncates and the first photon of a pixel wins. A
lane counts as locked from the first symbol after which its grid stays
within one fine bin of that settled position for 100 symbols. The table
gives the figures after lock at the reset gains (kp 11, ki 6), with the
worst lane of a chip case, for the cases of each grade as ``make cases``
prints them.

=========  =============  ==============  ============  ============
Case       Lock (symbol)  Phase rms       Erased        Wrong
           7.5 / 6.666    7.5 / 6.666     7.5 / 6.666   7.5 / 6.666
=========  =============  ==============  ============  ============
nominal    5 / 5          360 / 322 ps    13.9 / 13.9%  2.5 / 2.3%
slow       96 / 65        311 / 267 ps    14.4 / 14.5%  1.5 / 1.5%
fast       0 / 0          303 / 263 ps    16.4 / 16.5%  1.8 / 1.8%
workload   0 / 0          268 / 245 ps    18.1 / 18.1%  2.1 / 2.1%
ppm_plus   13 / 17        152 / 134 ps    0 / 0         0 / 0
ppm_minus  0 / 0          155 / 136 ps    0 / 0         0 / 0
=========  =============  ==============  ============  ============

The nominal stream loses symbols to its photon statistics, not to the loop.
A pulse is erased when all its photons are missed or share a pixel with an
earlier photon of the same cycle, and a background photon in another slot
then turns the erasure into a wrong decision.

Speed grades
------------

Both testbenches serve both grades of the core clock, and a change to them
within release 2.0 keeps every check at least as strict, so that no speed
gain can come from a weaker bench. Sign-off appends ``+period_ns`` with the
design's core period to every run. The 150 MHz design files
(``designs/lane_150.json`` and ``designs/chip_150.json``) give 6.666 ns and
add ``+case_root=tests/cases/lane_150/`` and
``+case_root=tests/cases/chip_150/`` to their runs. CI runs every run of
both benches at both grades.

Every case is made for one period. ``make cases`` writes the lane and chip
cases at 7500 ps under ``tests/cases/lane/`` and ``tests/cases/chip/``, and
at 6666 ps under ``tests/cases/lane_150/`` and ``tests/cases/chip_150/``
(``make_cases.py --period-ps 6666 --chip-root chip_150 --lane-root
lane_150``). Without ``--lane-root`` the generator writes lane cases at
7500 ps alone, so that a run at another period can't overwrite them. The
eight photon-driven lane cases are drawn from photon times at the case's
period, with a slot of half the period and the jitter in ps of the stream
table, so the faster grade's lane sees 200 ps of rms jitter in a nominal
stream and 150 ps in a clean one, as the slower grade's does. Release 2.0
was signed off with one set for both grades, whose samples stood for
178 ps instead of 200 ps at 6.666 ns. ``ties``, ``boundary`` and
``clamp_gains`` place their hits by sample and bin, so they come out the
same at both periods and differ only in ``meta.hex`` word 9. The generator
gives these figures for the photon-driven cases at 6666 ps.

==========  =============  ============  =========  ======  ======
Case        Lock (symbol)  Slot offset   Phase rms  Erased  Wrong
==========  =============  ============  =========  ======  ======
nominal     5              0             322 ps     13.9%   2.3%
slow        65             0             267 ps     14.5%   1.5%
fast        0              0             263 ps     16.5%   1.8%
freeze      0              0             242 ps     22.1%   1.3%
kchange     0              0             249 ps     36.7%   11.1%
slip        0              +37           245 ps     1.0%    0
gains       254            -3            217 ps     26.7%   15.8%
freeze_odd  0              0             255 ps     15.8%   0.8%
==========  =============  ============  =========  ======  ======

A fine bin is floor(8 x offset / period) in whole picoseconds, the
front-end model's own formula, so the 833.25 ps bins of the faster grade
hold 833 or 834 ps. An SPI frame takes 2.64 us at both grades, so the chip
cases that the host paces (``resets``, ``stalls``, ``spi``, ``kchange``,
``slip``, ``gains`` and the three enable cases) are stretched by
7500 / period and last as long in time. ``workload``, ``ppm_plus`` and
``ppm_minus`` keep their symbol counts.

Each chip case root holds ``release.hex``, from which the bench takes the
product and the grade that the cases are made for. The model writes four
words for release 2.1's chip and seven for the deep-FIFO derivative, one to
a line.

====  ===============================================  ===================  ============  ==================
Word  Content                                          Release 2.1's chip   Derivative    Plusarg
====  ===============================================  ===================  ============  ==================
0     expected ``REVISION``                            0x0201               0x0300        ``+revision=``
1     loop latency in cycles                           26                   26            ``+loop_latency=``
2     ``core_clk`` period in ps                        7500 or 6666         7500 or 6666  checked against
                                                                                          ``+period_ns``
3     lock-loss edge f                                 262 or 294           262 or 294    ``+loss_edge=``
4     expected ``ID``                                  absent (0x50504D31)  0x50504D32    ``+id=``
5     FIFO depth in records                            absent (256)         1024          none
6     records that an empty FIFO, with nothing read,   absent (256)         1024          none
      takes before it refuses one
====  ===============================================  ===================  ============  ==================

Release 2.1's ``REVISION`` and the lock-loss edge come from
``model/ppmrx_model/lock.py``, the loop latency from
``model/ppmrx_model/lane.py``, and the derivative's ``REVISION``, ``ID``
and depth from ``model/ppmrx_model/release.py``, which finds word 6 by
running the model's FIFO until it refuses a record. Each lock-loss step
counts its edges from the first edge after the access before it, drops lock
at edge f, and carries out its earliest access, a write, at f + 1. That
write's frame starts 95 half periods of ``spi_sck`` (1.9 us) before its
request edge, 2 ns after edge f - 3, and the model takes the first f that
lets it start one ``spi_sck`` period after the origin: 262 at 7.5 ns and
294 at 6.666 ns.

A file that ends after word 3 is read as release 2.1's chip: ``ID``
0x50504D31, a 256-record FIFO that refuses the 257th record of a stall,
``FIFO_LEVEL`` in bits 8:0, and release 2.1's steps alone, so that its runs
stay those that were signed off. With seven words the bench reads
``FIFO_LEVEL`` in bits 10:0 at 1,024 records and adds the derivative's
steps (section Deep-FIFO derivative). A file with only some of words 4 to
6, or with a depth that is not a power of two from 256, fails at time 0:

.. code-block:: text

   ERROR 0.0 ns: release file in build/bench/seen/ has FIFO words 50504d32 ffffffff ffffffff, expected an ID, a depth of a power of two from 256 and an overflow point

A run whose ``+period_ns`` differs from the file's period by 1 ps or more
fails at time 0 as well, and so do a missing file or word and a loss edge
before the first that leaves the write frame room at all (257 at 7.5 ns,
288 at 6.666 ns). ``make bench-bad`` shows each of these fail, apart from
the partial release file, which failed once outside the targets in run
bench-3.0: the ``enable`` run expecting ``REVISION`` 0x0101, the
``workload`` run expecting a loop latency of 33, the 7.5 ns cases run at
6.666 ns, and the ``resets`` run with a loss edge of 256 at 7.5 ns
(``bench-loss-bad``). A loss edge of 257 passes that run. The derivative's
own must-fail targets are listed in section Deep-FIFO derivative.

For the lane bench, ``make bench-bad`` runs copies of lane cases under
``build/`` (``BENCH_BAD_OUT``) at 7.5 ns, each with one field of the case
files missing or set wrong, and the 7.5 ns cases at 6.666 ns. Each run
must end in ``BENCH FAIL`` with the first message given.

===========================  =================================  ==================================================
Target                       Case and change                    First message
===========================  =================================  ==================================================
``bench-schedule-bad``       ``ties``, ``meta.hex`` cut after   ``meta.hex has no loop schedule in words 2 and 3``
                             word 1
``bench-meta-short-bad``     ``ties``, ``meta.hex`` cut after   ``meta.hex has no core_clk period in word 9``
                             word 8
``bench-push-bad``           ``nominal`` with backpressure,     ``stat_dec_lost in a cycle without a decision push
                             word 4 set to 28                   (s_close + 28)``
``bench-freeze-status-bad``  ``freeze_odd``, word 5 set to 3    ``after symbol 29: stat_frozen 1 freeze symbol 30,
                                                                expected 0 and 0``
``bench-symbol-count-bad``   ``ties``, word 6 set to 3          ``stat_symbol 1, expected 0``
``bench-symbol-end-bad``     ``slip``, every end in             ``no stat_slip_done after symbol 0, which ends at
                             ``freeze.hex`` set to s_close      31``
``bench-slip-pending-bad``   ``slip``, word 7 set to 2          ``stat_slip_pending high with no slip waiting``
``bench-slip-done-bad``      ``slip``, word 8 set to 2          ``stat_slip_done for symbol 0, which ends at 50``
``bench-lane-period-bad``    ``nominal`` of                     ``clock 6.666 ns, but the case in
                             ``tests/cases/lane/`` at 6.666 ns  tests/cases/lane/nominal/ is made for 7500 ps``
===========================  =================================  ==================================================

The values that assumed one grade or release were replaced as follows.

================================================  ================================================================
Chip bench, before                                Now
================================================  ================================================================
``RELEASE`` = 0x0102                              ``release.hex`` word 0, or ``+revision=``
``LOOP_LATENCY`` = 25                             ``release.hex`` word 1, or ``+loop_latency=``
``CHIP_ID`` = 0x50504D31 and ``FIFO_DEPTH`` =     ``release.hex`` words 4 to 6, or ``+id=`` for the ``ID``, and
256                                               release 2.1's values from a four-word file
default ``core_clk`` of 7.5 ns, and 7.5 ns        ``release.hex`` word 2, checked against ``+period_ns``
restored after the scan shift in run ``resets``
write of 0x0202 to the read-only ``REVISION``     the expected value XOR 0x300
throughput at least 316.0 Mb/s                    99.8% of one record a lane every 32 cycles: 316.03 and
                                                  355.57 Mb/s
busy register retried 40 frames                   14,080 core cycles of frames (40 or 35 frames)
watchdog of 5 ms and 400 us after the last        1,600 symbols
photon
overflow search within 1 ms                       the depth x 125 / 8 symbols (4,000 at 256 records, 16,000 at
                                                  1,024)
40 us for the FIFO to empty after an overflow     ``FIFO_LEVEL`` read until at most 4, within the drain time,
                                                  two symbols and a frame
none                                              run ``stalls``: a stall of 63 symbols (255 in the derivative)
                                                  from a drained FIFO loses no record, sets no overflow, and
                                                  ``FIFO_LEVEL`` reads 248 to 256 (1,016 to 1,024) half a
                                                  symbol before ready rises
lock-loss access frame started at a negative      fails instead
delay if late
lock losses at edge 300 of each step, which       ``release.hex`` word 3 (262 and 294), checked at time 0
failed below 6.35 ns
``LANE_ENABLE`` request "late" at any picosecond  late only by 0.5 ps or more, which the 1 ps precision
before its edge                                   gives at 6.666 ns
================================================  ================================================================

================================================  ================================================================
Lane bench, before                                Now
================================================  ================================================================
default clock of 7.5 ns                           none: a run without ``+period_ns`` fails
``rst_n`` pulse of 2 ns, 1 ns after the call      a quarter period, an eighth of a period after the call
0.5 ns waits after an edge                        a sixteenth of a period
one set of lane cases, drawn at 7.5 ns, for both  ``tests/cases/lane_150/`` at 6.666 ns, and ``meta.hex`` word 9
grades                                            checked against ``+period_ns`` at time 0
strobes at s_close + 4 and s_close + 29           ``meta.hex`` words 2 and 3 from the model; a case without them
                                                  fails
end of the ``stat_freq`` check at s_close + 59    the NCO load cycle + 30
lost decision placed by s_close + 4, later by     exactly the decision push, ``meta.hex`` word 4; a lost strobe in
the window-done cycle                             any other cycle fails
``stat_frozen``, ``stat_freeze_symbol`` and       every cycle of every listed symbol: the freeze status from
``stat_symbol`` once a symbol, at s_close + 8     s_close + word 5 and the count from the end sample + word 6,
(at the next s_close in a case with slips)        with the end from ``freeze.hex``
``stat_slip_done`` after s_close and by           exactly in cycle e + word 8, where e is the end sample from
s_close + 36                                      ``freeze.hex``
``stat_slip_pending`` high from the request + 3   high exactly from the request + word 7 up to the done strobe and
to s_close, low from 3 cycles after the done      low in every other cycle; a request up to the end sample is
strobe; nothing checked after a request at a      ignored and a later one taken, as the lane does
symbol end
window read acknowledged within 24 cycles         from c + 5 to c + 24 after the request in cycle c, fixed in the
                                                  bench
================================================  ================================================================

The window read bounds are not points of the pipeline but bounds that
software relies on. A host reads a window word within one SPI frame, and
the specification's SPI turnaround (section SPI turnaround for window
reads) counts the lane's read in that frame at its bound. The bench
therefore keeps them fixed and takes them from no case. The interface
specification (section Window read) gives the acknowledge from cycle c + 5
to c + 24, within the specification's 24 cycles (section Diagnostic read).
The bench checks c + 5 to c + 24 and prints each run's longest read.

On the 2.0 RTL the longest read of a lane run is 22 or 23 cycles. Reads
of 23 cycles come in ``boundary`` and ``clamp_gains`` at both grades (3 and
8 of them in runs through ``tools/simulate.sh``), where the frequency word
sits at the upper clamp and the banks are written most often. They also
come now and then in other runs, whose reads the bench times at random:
``fast`` at 6.666 ns through ``tools/simulate.sh``, and ``slow`` at 7.5 ns
in sign-off's runs. Every one lies within c + 24, which the SPI budget
counts, so the runs pass and review row R20.10 is closed. On the RTL of
commit d66e1a3 (release 2.1) the lane runs of both grades, run one by one
in the simulator with their default seeds, gave the same longest reads:
23 cycles in ``boundary`` and ``clamp_gains`` at both grades and in
``fast`` at 6.666 ns, and 22 in every other run.

The old ``rst_n`` pulse ran past the falling edge at 6.666 ns, so the count
of acknowledges after a reset started a cycle late there. A hand-made
mutant in which ``diag_ack`` survives the reset showed it: the old bench
missed one of its two errors at 6.666 ns, and the new one catches both at
both periods.

====================================  ==============  ==============
Result on the 1.2 RTL                 7.5 ns          6.666 ns
====================================  ==============  ==============
lane runs                             11 of 11 pass   11 of 11 pass
lane ``FIGURE loop_cycles``           25              25
chip runs                             12 of 12 pass   12 of 12 pass
chip ``FIGURE throughput_mbps``       316.79          356.40
stall covered in run ``stalls``       15.12 us        13.44 us
lock-loss mutants caught              26 of 26        26 of 26
lane enable mutants caught            17 of 19        17 of 19
====================================  ==============  ==============

The lane's drawn mutants stay at 30 of 30 and 18 of 20. The runs on the
synthesized and routed netlists pass at both periods, 22 of 22 items at the
lane and 24 of 24 at the chip (sign-off's ``gatesim`` of ``lane_1_1``,
``lane_150`` and ``chip_150``). Coverage and the drawn mutants are judged at
7.5 ns alone, in CI.

Some parts of the benches still follow release 1.2 or one grade:

- A four-word ``release.hex`` still stands for release 2.1's chip, with
  its ``ID`` and 256-record FIFO, so that release 2.1's cases need no new
  words.
- At 6.666 ns the half periods of ``core_clk`` and ``out_clk`` in ps share
  no factor, so their edges now and then meet exactly, where at 7.5 ns they
  never do. Both simulators agree on every run.
- ``tb/lane/files.f`` and ``tb/chip/files.f`` name every RTL file, so a
  stage added as a new module needs a line there.
- ``designs/lane.json`` and ``designs/lane_150.json`` claim the loop of 26
  cycles, which a further loop stage changes.
- The simulator wrapper exits 0 on a failed run, since the benches print
  their verdict. Sign-off and the project's scripts read the last line.
  An assertion in the RTL is the exception. The bench does not see it and
  still prints ``BENCH PASS``, but the simulator exits with an error and
  sign-off fails the run (``make bench-write-cycle-bad``).

Reset tests
-----------

Each reset is applied alone in mid-traffic, and each is followed by an
access in the first cycle in which the logic behind it can take one. The
first cycle of the lanes is their edge 0, and a detector pulse in it is
counted in sample 3. An SPI access needs a whole frame after the ``CONTROL``
write that ends a soft reset, so for the soft resets the first-cycle access
is a detector pulse or a record write, and the register access follows in
the next frame.

==================  ==========================  =======================  ========================  ===========================
Reset               Resets                      Leaves running           Mid-traffic run           First-cycle access
==================  ==========================  =======================  ========================  ===========================
``rst_n``           everything but the macro:   the macro, with its      ``spi``: asserted in      ``spi`` and ``resets``: a
                    register file, SPI request  lock                     segment 0 and released    read frame starts 5 ns
                    and acknowledge registers,                           in mid-frame;             after the release.
                    lanes, demapper, FIFO,                               ``enable_resets``; in     ``enable_resets``: a
                    serializer, configuration                            the derivative also       ``LANE_ENABLE`` write frame
                    writer                                               ``resets``, with the      starts 5 ns after it.
                                                                         FIFO half full            ``kchange`` and ``gains``:
                                                                                                   a pulse in the lanes'
                                                                                                   first cycle of segment 0
core soft reset     lanes, demapper, FIFO       register file, SPI,      ``resets``, ``kchange``,  ``kchange`` segments 1 and
                    write side from one edge    serializer (a record     ``gains``,                2 and ``gains`` segment 1:
                    after the ``CONTROL``       taken completes),        ``enable_resets``;        a pulse in the lanes'
                    write, FIFO read side at    macro                    ``stalls`` against a      first cycle.
                    an ``out_clk`` edge
                                                                         full FIFO; in the         ``enable_resets``: a
                                                                         derivative ``resets``     ``LANE_ENABLE`` write in
                                                                         with the FIFO half full   the frame after the release
output soft reset   serializer, both FIFO       lanes, demapper,         ``resets``,               ``resets``: 32 releases one
                    sides, from the edge of     register file, SPI,      ``enable_resets``;        ``core_clk`` cycle apart,
                    the ``CONTROL`` write       macro                    ``stalls`` against a      some of which meet a record
                                                                         full FIFO; in the         write in the write side's
                                                                         derivative ``resets``     first cycle.
                                                                         with the FIFO half full   ``enable_resets``: a
                                                                                                   ``LANE_ENABLE`` write in
                                                                                                   the frame after the release
``spi_cs_n`` high   SPI frame logic             request and              ``resets`` and ``spi``:   every frame samples bit 0
                                                acknowledge registers,   frames cut after 3 and    at the first ``spi_sck``
                                                the core                 40 bits in traffic        edge after ``spi_cs_n``
                                                                                                   falls, and a read follows
                                                                                                   each cut frame
lane ``rst_n``      the whole lane but its      the count-window SRAM    lane bench: three         lane bench: a window read
                    SRAM contents               contents                 pulses at the end of      in the first cycle after
                                                                         every run, around window  the third pulse
                                                                         reads
==================  ==========================  =======================  ========================  ===========================

In the chip the lanes' ``rst_n`` is the core soft reset, so the chip runs
of that row apply to the lanes as well.

The serializer has no reset of its own from the core soft reset, so the
FIFO read side must take that reset in step with ``out_clk``. In the
project's own runs of the chip bench a checker is bound into the reset
control. It stops the run with ``FIFO read side: core soft reset asserted
T ns after the last out_clk edge`` when the read side's reset falls while
``rst_n`` and the output soft reset are clear, at any time but that of an
``out_clk`` edge. ``make bench-resets`` runs ``resets``, ``kchange``,
``gains``, ``enable_resets`` and ``stalls`` under it for both products at
both grades. The checker is not part of the sign-off runs, which simulate
the netlists too. ``make bench-read-reset-bad`` runs ``resets`` on a copy
of the reset control that clears the read side straight from the core soft
reset, and must fail with that message. The clock-domain crossing check
covers the same fault in the netlist: its reset entries name only the pin
reset and the output soft reset, so a path from ``datapath_q`` into the
read side's reset synchronizer is reported unlisted.

The ``resets`` run releases its 32 output soft resets with the write's
request edge at cycles 0 to 31 of a lane symbol, and moves ``out_clk`` by a
third of a ``core_clk`` period before each one. The write side leaves reset
two ``core_clk`` edges after an ``out_clk`` edge, so with the two clocks
fixed against each other one ``core_clk`` edge in four could never be its
first, and the demapper's writes at k = 4 are four cycles apart. After each
release every lane must deliver a record within four symbols, lose no more
than the symbols of the reset and three more, and then go on without a gap.

The ``stalls`` run ends by showing where a full FIFO's overflow meets each
soft reset, and in the derivative two stalls from an empty FIFO follow
(section Deep-FIFO derivative). Each attempt restarts the lanes with no photons under the core
soft reset, holds ``out_ready`` low and clears ``EVENTS``, so the FIFO fills
and the demapper registers the first refused record at the same edge e after
the lanes' edge 0 every time. The FIFO refuses it at edge e + 1. A write is
carried out three edges after the first ``core_clk`` edge that samples its
request toggle, so writes whose request edges fall at the same point are
carried out at the same edge w, whatever register they write. A search over
the cycle of the request edge finds the first write of 0 to ``LANE_ENABLE``
that still lets the overflow count, at cycle c (2110 in release 2.1's chip),
since the refused record follows the old value exactly when e <= w. The
output soft reset, which reaches the write side at w, counts it exactly when
e + 1 < w, so written at c + 1 it must leave ``EVENTS[4]`` clear and at
c + 2 set it. The core soft reset reaches the write side one edge later,
so it must stay clear at c and set at c + 1. The step uses writes alone,
because the specification states no timing for a read.

Mutants
-------

The sign-off command runs every bench run against each mutant that it draws
from the RTL, and a mutant is caught when a run fails or hangs. The bar is
26 of 30 mutants and 14 of 20 control mutants, and 90% of lines and of
branches. The table gives ``signoff run CONFIG --only
design,bench,coverage,mutants`` at each configuration. The lanes and
``chip_150`` are from run bench-2.0, on the 2.0 RTL. Both chips at 7.5 ns
are from run bench-3.0, on commit 8f3ecda, which holds the derivative's RTL
and the bench as it now stands. Release 2.0's own run had the lane at 29 of
30, mutant 26 surviving, and the chip at the same figures, with 96.6% and
93.3% of the chip's lines and branches.

=================  =========  ===========  ===============  ======  ========  ===================================
Configuration      Run        All mutants  Control mutants  Lines   Branches  Survivors
=================  =========  ===========  ===============  ======  ========  ===================================
``lane``           bench-2.0  30 of 30     18 of 20         100%    99.4%     99 and 108, equivalent, proved
``lane_150``       bench-2.0  30 of 30     18 of 20         100%    99.4%     99 and 108, equivalent, proved
``chip``           bench-3.0  29 of 30     18 of 20         97.01%  94.05%    2, 99 and 109, equivalent, proved
``chip_150``       bench-2.0  29 of 30     18 of 20         97.5%   94.9%     2, 98 and 108, equivalent, proved
``chip_deep``      bench-3.0  29 of 30     18 of 20         97.05%  94.13%    2, 99 and 109, equivalent, proved
``chip_deep_150``  not run
=================  =========  ===========  ===============  ======  ========  ===================================

Every survivor is proved equivalent in mode ``func`` by ``make formal-lost``
or ``make formal-window``, which the sign-off command's own proof does not
settle within its limit, so it still counts them. Lane mutant 108 shows in
mode ``shift`` alone (section Lane survivors of release 2.0). In run
bench-2.0 the proofs that the sign-off command settled itself were lane
mutants 4, 16 and 94 and chip mutants 1 and 106, and it set aside lane
mutant 23. Every line and branch of the lane enable and ``REVISION`` logic
is covered.

The new SRAM wrapper moved the draw of both chips. Their survivors in run
bench-3.0 are release 2.1's three, ``dec_lost_q`` and the two lane window
registers that are never reset, now numbered 2, 99 and 109 instead of 2, 98
and 108. ``make formal-lost`` and ``make formal-window`` proved them again
on the derivative's RTL at its default depth (section Property proofs). No
line of the record FIFO or of its SRAM wrapper is left uncovered at either
depth. Coverage and the drawn mutants at 6.666 ns were not measured for
either product, as in CI, so the ``chip_150`` row keeps release 2.0's draw.

Normal traffic leaves some logic alone, so the benches add these steps for
it.

- Every lane run ends with three pulses of ``rst_n``, 2 ns long and placed
  just after a clock edge, so that no edge falls inside them. The first
  comes just after the lane has registered a window read request, the
  second in the cycle of a read's ``diag_ack``, and the third just before a
  read in the first cycle after reset. During each pulse every output must
  show its reset value, and only the last read may be acknowledged.
- The chip's ``spi`` run ends with ``core_clk`` held low. A write of
  ``IRQ_ENABLE`` then reaches the core and stays unacknowledged, so the read
  and the ``LOOP_GAIN`` write that follow it must return busy, and after
  the clock runs again only the first write may have been carried out.
- The chip's ``slip`` run slips lane 3 six more times after its alignment,
  by 21 and 22 slots in turn. Each write is timed to reach the lane in
  sample 16 of a symbol, which is then the slipped symbol. The records from
  the lane symbol read before the write to eight symbols after the slipped
  one are compared with the stream, shifted by all slots slipped so far. A
  lane symbol that lies n slots behind the stream holds the last 64 - n
  slots of its stream symbol and the first n slots of the next one, and its
  record is erased unless exactly k of those slots are lit. A slip of 21
  slots moves the slot grid by half a cycle against the samples, so some of
  these slips end a symbol in a sample that also closes a slot to be
  discarded.
- The chip's ``resets`` run releases 32 output soft resets one cycle apart,
  and its ``stalls`` run meets a full FIFO with a disable of every lane and
  with each soft reset, as section Reset tests describes. The disable
  places the soft resets' edges against the refused record. The same step
  checks the lane enable's edge rule to the edge, which the placed writes
  of the ``enable`` runs can't, and it catches the mutant that leaves the
  FIFO write side's reset synchronizer without its reset
  (``u_fifo_write_reset_sync.rst_sync_n``).

Lane enable mutants
~~~~~~~~~~~~~~~~~~~

Of the chip's drawn mutants only one touches the release 1.1 logic, the
lost reset of ``dec_lost_q``, whose line now holds the enable mask. None
falls on the demapper's gate, the ``LANE_ENABLE`` register or the decode of
the two new registers. ``tests/enable_mutants.py`` therefore applies
mutants of that logic by hand. It changes a copy of ``ppmrx_demapper.sv``
or ``ppmrx_regfile.sv`` in its output folder, points a copy of
``tb/chip/files.f`` at it and runs ``enable``, ``enable_resets``,
``enable_exchange`` and ``stalls`` in the simulator of ``tools/tools.mk``
until one fails. It first runs them on the
design as written and stops if any fails, and it stops when a change does
not apply exactly once.

.. code-block:: sh

   make eco-mutants

On the patched sources of commit 7c4394f it caught 17 of 19, and on the
1.2 sources it catches the same 17 (``build/eco/mutants/results.csv``).

The same target runs ``tests/lock_mutants.py`` on 26 hand-made mutants of
the release 1.2 logic: ``lock_prev`` taken from the first stage or not at
all, the loss on either edge, a clear that beats a new loss, the reset and
write of ``IRQ_ENABLE[5]``, the read of bit 5, ``spi_irq`` without bit 5
or a cycle early, and the old revision. It runs the lock-loss checks
(case ``lock``, which run ``resets`` also ends with) and catches all 26
(``build/eco/lock_mutants/results.csv``).

From release 2.0 on, both scripts run by ``make feature-mutants``
(results under ``build/mutants/``). The old-revision mutant sets
``REVISION`` to the release before: 2.0's 0x0200 in place of 2.1's 0x0201
(``revision_0200``). On the 2.0 RTL it set 1.2's 0x0102 for 0x0200, and on
the 1.2 sources 0x0101 for 0x0102. On the RTL of release 2.0 the lane
enable mutants gave 17 of 19, the same two survivors as on 1.2, which
``make formal-lost`` proves equivalent, and the lock-loss and revision
mutants 26 of 26 (run signoff-2.0-2's session, RTL of commit 82e12ca). The
two scripts, run on the 7.5 ns cases and the RTL of commit d66e1a3 (release
2.1), gave the same counts: 17 of 19 with the same two survivors, and 26
of 26.

=======================  ==========================================  =================  ========
Mutant                   Change                                      First failing run  Verdict
=======================  ==========================================  =================  ========
gate_removed             record written whatever the lane's bit      ``enable``         caught
gate_inverted            record written only with the bit clear      ``enable``         caught
gate_by_lookup_lane      bit of the lane in the lookup stage         ``enable``         caught
gate_by_other_lane       bit of lane 3 - i                           ``enable``         caught
gate_one_edge_late       mask registered once more before the gate   ``stalls``         caught
enable_reset_7           ``rst_n`` resets the register to 0x7        ``enable``         caught
enable_write_ignored     write leaves the register unchanged         ``enable``         caught
enable_write_bits        write takes data bits 4:1                   ``enable``         caught
enable_core_reset        core soft reset sets 0xF                    ``enable_resets``  caught
enable_output_reset      output soft reset sets 0xF                  ``enable_resets``  caught
lost_unmasked            lost-decision event without the mask        none               survived
lost_mask_inverted       event only for disabled lanes               none               survived
enable_reads_freeze      ``LANE_ENABLE`` reads ``FREEZE``            ``enable``         caught
enable_reads_3_bits      ``LANE_ENABLE`` reads bits 2:0 only         ``enable``         caught
revision_not_decoded     ``REVISION`` reads 0                        ``enable``         caught
revision_bit_0           bit 0 of ``REVISION`` inverted (0x0200)     ``enable``         caught
revision_refused         ``REVISION`` refused as unknown             ``enable``         caught
new_registers_refused    both new registers refused                  ``enable``         caught
revision_write_refused   write to ``REVISION`` refused               ``enable``         caught
=======================  ==========================================  =================  ========

The survivors below are those of the drawn mutants. No bench run shows
them, for the reason given.

=====  =========================================  ==============================================
Level  Mutant                                     Reason
=====  =========================================  ==============================================
lane   ``u_binner.started`` stuck at 1 as the     Equivalent, proved (``binner_start``).
       condition of the ``phase`` update          ``started`` is low only at edge 0,
                                                  when ``phase`` is 0 and the frequency word
                                                  holds 0x800000, whose low 21 bits are 0, so
                                                  the new phase equals the held one.
lane   ``u_ranker.fetch_valid`` stuck at 1        Equivalent in mode ``func``, proved
                                                  (``ranker_fetch``). The list then
                                                  also takes words between symbols, but the
                                                  detector reads it only in the cycle after
                                                  word 15 is merged, and word 0 of the next
                                                  symbol restarts it. In mode ``shift`` it
                                                  shows at the decision ports (subsection Lane
                                                  survivors of release 2.0).
chip   ``u_regfile.dec_lost_q`` never reset, and  Equivalent, proved. No decision is lost in the
       by hand ``lost_unmasked`` and              chip, so the register only ever holds 0 and the
       ``lost_mask_inverted``                     mask on its input never acts. ``make
                                                  formal-lost`` proves it on the RTL by
                                                  k-induction, and each mutant equivalent
                                                  (section Property proofs).
chip   ``diag_request_q`` of lane 3 and           Equivalent, proved. Without its reset the
       ``diag_ack`` of lane 2 never reset         register takes its input at every edge. The
                                                  lane reads both only while it runs, and the
                                                  register file reads ``diag_ack`` only while it
                                                  waits for a window read. The lane leaves a pin
                                                  reset one edge after the register file, before
                                                  which no read is sent, and the core soft reset
                                                  one edge after the ``CONTROL`` write that
                                                  clears it. No read is in flight when the soft
                                                  reset is set or cleared, because the register
                                                  file takes one access at a time and answers
                                                  window reads busy under the soft reset. Every
                                                  edge in reset therefore loads the reset value,
                                                  and a lane leaves reset only at such an edge.
                                                  ``make formal-window`` proves it for every
                                                  lane (section Property proofs). In mode
                                                  ``shift`` the tester holds ``rst_n`` high. The
                                                  lane bench fails on a lane with either reset
                                                  removed.
=====  =========================================  ==============================================

Lane survivors of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's run of ``signoff run signoff/lane.toml --only
design,coverage,mutants`` left three of the lane's drawn mutants. The
sign-off command's own proof stops at its limit on 99 and 108, so it still
lists them. The proofs below run in ``make formal-lost``.

======  ===============================================  ==========================================
Mutant  Change                                           Outcome
======  ===============================================  ==========================================
26      ``u_loop.freq_next[3]`` inverted in the low      caught by ``boundary`` at both grades
        addend of ``times5_low``, so ``freq_times5``
        is 8 LSB off
99      ``u_binner.started`` stuck at 1 as the           equivalent, proved (``binner_start``)
        condition of the ``phase`` update
108     ``u_ranker.fetch_valid`` stuck at 1              equivalent while ``test_mode`` is 0,
                                                         proved (``ranker_fetch``), and visible
                                                         in mode ``shift`` only
======  ===============================================  ==========================================

Mutant 26 changes only ``multiple[5]`` of the binner, the end of fine bin 5,
and moves a hit only when the phase puts bin 5 within 8 LSB of a half
boundary. The lead-in of ``boundary`` places such hits. With the one line
changed in a copy of the lane RTL, ``boundary`` fails at 7.5 ns and at
6.666 ns in symbol 7, as it does on the drawn mutant of the sign-off
command. The unchanged RTL passes.

.. code-block:: text

   ERROR cycle 285: symbol 7: slots 000040fbc k 4 erased 1 seq 3, expected slots 000040fbd k 4 erased 1 seq 3
   ERROR cycle 288: stat_freq 7ffff8, expected 800000

Copies in which ``freq_times5`` is 4 LSB low or 5 LSB high also fail, and
copies 3 LSB low or 4 LSB high pass, as the placement of the two samples
predicts.

Mutant 99 lets ``phase`` take ``end_sum[23:0]`` also at the first edge
after reset, when ``started`` is 0. ``started`` is 0 only until that edge,
and ``u_loop.freq`` then still holds its reset value 0x800000, because
its register is clocked only through a clock gate of ``clk``. ``phase`` is
0, so ``end_sum[23:0]`` is 0 + ``{freq[20:0], 3'b000}`` = 0, and the
mutant writes the value that ``phase`` holds. ``half`` and ``symbol`` keep
their own condition. ``binner_start`` proves, for the binner and the loop
filter with every other input free and ``test_mode`` free, that
``end_sum[23:0]`` equals ``phase`` whenever ``rst_n`` is high and
``started`` is 0. A loop whose frequency word resets to 0x800001 fails it
(``binner_start_reset_word``).

Mutant 108 raises ``data_valid`` in every cycle after reset. Outside a
symbol's 16 reads ``read_word``, ``fetch_word`` and ``data_word`` are 0, so
the extra words are all word 0, which restarts the list, and ``ranked``
still rises only after word 15. Between symbols the list then holds one
word of ``read_data`` in place of the last symbol's list. The loop filter
reads the list only through ``low_sum_q``, ``high_sum_q``,
``decision_slots`` and ``decision_erased``, which are clocked by
``u_detect_gate`` with ``ranked`` as its enable and ``test_mode`` as its
test pin. ``ranker_fetch`` proves, for two rankers with the same free
inputs and ``test_mode`` free, that the read requests, ``ranked`` and
``ranked_symbol`` are always equal and that the lists are equal whenever
``ranked`` is high. Compared in every cycle, the lists differ
(``ranker_fetch_every_cycle``). Both proofs keep the gated registers by
reading a latch model of the clock-gate cell (``clock_gate_cell.sv``).

With ``test_mode`` at 1 the detector gate is open in every cycle, and a
copy of the lane with mutant 108 shows it at its ports. After a pulse of
``test_mode`` of two cycles between symbols, ``dec_slots`` and
``dec_erased`` read 0x0000C2040 and 1 against 0x0005FCB9C and 0 on the
unchanged RTL, and hold these values while ``dec_valid`` is low until the
next decision. The interface specification makes ``test_mode`` a static
input that selects mode ``shift``, and states nothing about the decision
ports in that mode, so no bench check can expect a value there. The
sign-off command sets aside a mutant that shows only through a clock
gate's test pin, which ``[[inserted]]`` holds at 0. The mutant stays a
listed weakness for mode ``shift``.

After these changes both grades give the figures below, with the
12 runs of the lane bench in 0.48 s (7.5 ns) and 0.69 s (6.666 ns) of
simulation.

=============  ============  ===============  ======  ========  ==========================
Configuration  All mutants   Control mutants  Lines   Branches  Survivors
=============  ============  ===============  ======  ========  ==========================
``lane``       30 of 30      18 of 20         100%    99.4%     99 and 108, proved above
``lane_150``   30 of 30      18 of 20         100%    99.4%     99 and 108, proved above
=============  ============  ===============  ======  ========  ==========================

Release 2.0 had 29 of 30 and 18 of 20 at the same coverage. In both runs
mutants 4, 16 and 94 are proved equivalent by the sign-off command and 23
is set aside. The branch not reached is the saturation at 15 in
``ppmrx_lane_binner.sv`` line 252 (section Lane cases).

Property proofs
---------------

``make formal-lost`` proves on the RTL, in mode ``func`` from reset, that no
lane ever reports a lost decision, so ``dec_lost_q`` and ``EVENTS[3:0]``
stay 0 and no mutant of the lost-decision mask can change an output. The
proof files are in ``tests/formal``, and each proof is also run on a bad
input that must fail. With the proofs of two lane survivors (section Lane
survivors of release 2.0) it holds 28 runs, and on the 2.0 RTL all 28 gave
the expected result in about three and a half minutes (run bench-2.0,
``build/formal/lost/results.csv``). ``make formal-window`` gave 5 of 5.
The lane checks tie the ranker's read pipeline to the age of the last slot
63 close, one cycle later than in release 1.2 because of the offset stage.
A push now comes 26 cycles after its close while closes can be 25 apart,
so the checks also keep the age of the close before the last one, and the
push must match one of the two.

Run bench-3.0 gave 28 of 28 and 5 of 5 again on the derivative's RTL, at
the default depth. Neither target has been run with the define
``PPMRX_FIFO_DEPTH=1024``. The survivors that they prove lie in the
register file's lost-decision path and in the lanes, which the depth does
not reach.

``make formal-window`` covers the lost resets of ``diag_request_q`` and
``diag_ack``, which the chip bench cannot show. The release 2.0 draw
leaves them as survivors in lanes 3 and 2, and the proof covers all four
lanes. It runs the register file, the reset control and the four count
windows, with the SPI requests, the lane strobes and the bank ports left
free. The solver's multiclock mode is used, so ``rst_n`` can fall and rise
between ``core_clk`` edges and the clock can stop for any time. The reset
mux cells are modelled by assumptions, with ``test_mode`` held at 0. Beside
each lane two registers without reset take ``diag_req`` and ``diag_return``
at every edge, as the mutated registers do. The proof shows that each
equals the lane's own register whenever the lane is out of reset, that
``diag_req`` is sent only as the register file enters its wait, and that
during the wait the core soft reset is clear and the lanes run. Since the
lane reads the two registers only while it runs and the register file reads
``diag_ack`` only in its wait, neither mutant changes any other register.
A cover run reaches a difference in each register while its lane is in
reset, and a read served after a core soft reset. A register file that
sends window reads under the core soft reset fails the proof
(``window_reset_read_in_soft_reset``), and so does mode ``shift`` with a
reset pulse that meets no clock edge (``window_reset_shift_request``,
``window_reset_shift_ack``). That pulse is outside the allowed inputs,
because the tester holds ``rst_n`` high in mode ``shift``. The five runs
take about 8 s (``build/formal/window/results.csv``).

``make formal-lost`` also checks the loop latency in ``LANE_STATUS[13:8]``
on the register file alone. Every lane takes free window dones at least 25 cycles
apart, each ``stat_nco_load`` comes exactly 26 cycles after its
``stat_window_done``, no other lane strobe is raised, and the core soft
reset, which holds the lanes in reset, stays clear. The register must
read 0 until the first NCO load has reached it and 26 from then on. The
check is bounded at 82 cycles, which hold the reset cycle and three
measurements of 26-cycle symbols. Release 1.2's measurement, in which every
window done restarts the count, fails it in its first measurement
(``regfile_loop_restart``), because a window done in the cycle of the NCO
load drops that load. A register file whose NCO load ends the newer of two
open measurements fails it too (``regfile_loop_newest``).

The first 2.0 RTL, at 8595d56, failed this check at cycle 54. A lane with
window dones in cycles 1, 26 and 51 read 26 and then 1, because the window
done of cycle 26 was let pass and its NCO load in cycle 52 ended the
measurement that cycle 51 started, so at the clamp the register did not read
26 (review row R20.2). The register file now keeps two measurements a lane
and ends the older one at each NCO load, and the check passes.

Before run ``gains`` read the register at the clamp, the chip bench did
not catch the first 2.0 measurement: with the register file of 82e12ca's
parent, all 13 chip runs (the 12 of sign-off and ``lock``) passed at both
grades, because every symbol of those cases lasts 31 cycles or more. Two
25-cycle symbols in a row, where the check fails that register file, can't
come from a real lane (section Loop latency runs), so at the clamp the chip
bench now catches release 1.2's restart. It catches the first 2.0 fix by
the stale measurement that a core soft reset leaves open, at 7.5 ns
(``make bench-loop-bad``).

==========================  ========================================================  =========
Run                         What it proves                                            Result
==========================  ========================================================  =========
``demapper_bound``          against the lane's handshake contract alone, every        proved
                            decision shown gets ``dec_ready`` within 21 edges; 20
                            fails with a trace (``demapper_bound_short``)
``loop_clamp``              the frequency word stays within 0x600000 to 0x9FFFFF      proved
``lane_push_spacing``       a lane pushes a decision at most once in 25 cycles, and   proved
                            26 fails
``lane_queue``              with such pushes and that service, the queue never        proved
                            loses a decision and its second entry is never used
``fabric``                  four real queues with the real demapper: no loss, and     proved
                            no decision waits more than 19 edges
``core``                    four full lanes, the demapper and ``dec_lost_q``, with    proved
                            settings and resets left free: ``stat_dec_lost`` is 0
``regfile_lost_*``          ``lost_unmasked``, ``lost_mask_inverted`` and the drawn   proved
                            mutant without reset leave every output unchanged
``regfile_loop``            with the lane schedule, ``LANE_STATUS[13:8]`` reads 0     no miss to
                            before the first measurement and 26 after it, to 82       82 cycles
                            cycles; 1.2's restart and an end of the newer
                            measurement fail (``regfile_loop_restart``,
                            ``regfile_loop_newest``)
``regfile_loop_cover``      two window dones 25 cycles apart are reached              covered
``window_reset``            with resets between edges and stopped clocks in mode      proved
                            ``func``, ``diag_request_q`` and ``diag_ack`` of every
                            lane equal copies without reset while the lane runs, and
                            the register file waits only for a running lane
``window_reset_cover``      a difference hidden by each lane's reset, and a window    covered
                            read after a core soft reset, are reached
``binner_start``            at the first edge after reset the binner's phase update   proved
                            writes the phase it holds; a loop whose word resets to
                            0x800001 fails (``binner_start_reset_word``)
``ranker_fetch``            a ranker with ``fetch_valid`` stuck at 1 gives the same   proved
                            reads, strobes and, while ``ranked`` is high, the same
                            list; compared in every cycle the lists differ
                            (``ranker_fetch_every_cycle``)
==========================  ========================================================  =========

The bound of 19 edges with real lanes is a proved upper bound and not
shown to be reached. The specification's exact bound, 2k + 3 edges from
the decision shown to ``dec_ready`` (15 at k = 6), comes from an exhaustive
search of a register-level model of the four queues and the demapper,
which matches the RTL edge for edge on random schedules. The proofs are of
the RTL, not of the netlists.

Deep-FIFO derivative
--------------------

The deep-FIFO derivative (release 3.0) is verified with the same chip bench,
model and twelve runs as release 2.1's chip. Its levels ``chip_deep`` and
``chip_deep_150`` build ``ppmrx_chip`` with the define
``PPMRX_FIFO_DEPTH=1024``. ``tb/chip/files_deep.f`` adds the define and the
model of ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` to ``tb/chip/files.f``, so to
run a case of the derivative in the simulator you give that list and the
case root, as ``make bench-refusal-bad`` does. ``make cases`` writes the
cases with ``make_cases.py --release 3.0`` into ``tests/cases/chip_deep/``
(7.5 ns) and ``tests/cases/chip_deep_150/`` (6.666 ns) and leaves release
2.1's cases as they are. The model keeps a FIFO of any depth with the write
buffer's timing (``model/ppmrx_model/fifo.py``) and predicts the stalls
(``model/ppmrx_model/cases.py``). CI runs the derivative's bench, coverage
and mutants at 7.5 ns and its bench at 6.666 ns.

The design descriptions ``designs/chip_deep.json`` and
``designs/chip_deep_150.json`` list the twelve runs, each with
``+case_root=`` set to the grade's cases, and ``+period_ns=6.666`` at the
faster grade. Nine of the cases are release 2.1's, drawn from the same
seeds, and only ``release.hex`` differs. The other three are longer to fit
the deeper FIFO. As in release 2.1, the cases that the host paces are
stretched at 6.666 ns to last as long in time (section Speed grades), apart
from segments 1 and 2 of ``stalls``, which keep their symbols.

===================  ===================================  =======================================================
Run                  Case, in symbols at 7.5 ns           What it covers in the derivative
===================  ===================================  =======================================================
``workload``         release 2.1's                        throughput at the pins, ``ID`` 0x50504D32 and
                                                          ``REVISION`` 0x0300
``ppm_plus``         release 2.1's                        2,500 symbols with the slot clock 500 ppm fast (DR1)
``ppm_minus``        release 2.1's                        the same 500 ppm slow
``resets``           segment 0 of 1,556 symbols, 256      each reset alone in mid-traffic, and the output soft,
                     more than release 2.1's              core soft and pin resets with the FIFO half full
``stalls``           segment 0 of 2,336 symbols,          the stall that the FIFO covers, the long stall, the
                     segment 1 of 320 at k = 4,           overflow against each soft reset, and two stalls from
                     segment 2 of 335 at k = 1            an empty FIFO against the model's refusal
``spi``              release 2.1's                        SPI accesses, frozen window reads and ``core_clk``
                                                          stopped under a write
``kchange``          release 2.1's                        k written in traffic and under the core soft reset
``slip``             release 2.1's                        lanes aligned through ``LANE_SLIP``
``gains``            release 2.1's                        the loop gains, the loop-latency reads at the clamp,
                                                          and the step at kp = 0
``enable``           release 2.1's                        single-lane ``LANE_ENABLE`` writes in traffic and
                                                          ``REVISION`` 0x0300
``enable_resets``    release 2.1's                        ``LANE_ENABLE`` around each reset
``enable_exchange``  652 symbols, every step 192          a full FIFO of 1,024 records with every lane disabled,
                     symbols later than in release 2.1    and the exchange with two places left (R11.3)
===================  ===================================  =======================================================

Every run reads ``FIFO_LEVEL`` in bits 10:0 and expects the derivative's
identification words wherever release 2.1's runs read them.

Stall run
~~~~~~~~~

The stall run keeps release 2.1's steps with their bounds taken from the
depth, and then adds two stalls from an empty FIFO. The table gives the
figures of the sign-off runs (run bench-3.0).

=================================================  ====================================  ====================  ====================
Step                                               Bound in the bench                    ``chip_deep``         ``chip_deep_150``
=================================================  ====================================  ====================  ====================
``out_ready`` low for 255 symbols from a drained   no record lost, no overflow,          1020                  1020
FIFO (61.2 us at 7.5 ns, 54.4 us at 6.666 ns),     ``FIFO_LEVEL`` 1,016 to 1,024
level half a symbol before ready rises
``out_ready`` low for 288 symbols (69.1 us and     ``FIFO_LEVEL`` 1024 and ``EVENTS``    32 or 33              32 or 33
61.4 us), records lost by each lane                0x10 after 272 symbols, every lane
                                                   loses records
first disable that counts a full FIFO's overflow   within 8,144 to 8,394 cycles          cycle 8254            cycle 8254
k = 4 stall, ``FIFO_LEVEL`` at edge 8248 and the   as ``overflow_1.hex`` predicts        1024, lane 1          1024, lane 1
first refused record                                                                     record 256            record 256
k = 1 stall, ``FIFO_LEVEL`` at edge 8336 and the   as ``overflow_2.hex`` predicts        1021, lane 1          1021, lane 1
first refused record                                                                     record 259            record 259
``FIFO_LEVEL`` and ``EVENTS`` after each first     1024 and 0x10, ``spi_irq`` high       1024, 0x10            1024, 0x10
refusal
=================================================  ====================================  ====================  ====================

The long stall lasts 32 symbols beyond the FIFO's records and at least
40 us. Release 2.1's 96 symbols fall short of 40 us, so its stall stays at
40 us. The level near the end of the covered stall depends on the short
random stalls before it and can differ by a record or two in another
simulator.

The overflow search of the reset step (section Reset tests) looks from
(depth / 4) x 32 - 48 cycles after the restart to 250 cycles later, 8,144
to 8,394 cycles in the derivative and 2,000 to 2,250 in release 2.1's chip,
and its watchdog allows the depth x 125 / 8 symbols. It finds cycle 8254 at
both grades, release 2.1's 2110 plus 8 cycles for each of the 768 added
records. The buffered records therefore count as accepted, as the
specification requires in section Write buffer.

Each stall from an empty FIFO restarts the lanes under the core soft
reset, with the segment's k and first ``LANE_ENABLE`` mask written under
the reset and ``out_ready`` held low, so that nothing leaves the FIFO. The
bench reads ``FIFO_LEVEL`` 0 in the reset and clears ``EVENTS``. It places a
read of ``FIFO_LEVEL`` at the edge in word 5 of ``overflow_N.hex``, as it
places the loop-latency reads (section Loop latency runs), and expects done
with the level in word 6. After the refusal it expects ``FIFO_LEVEL`` 1024,
``EVENTS`` 0x10 and ``spi_irq`` high. Word 4 must be the model's record at
the index that its lane's word gives. Once ready rises, every lane must
lose its records from that index on, and then deliver the rest in order.

===========================================  ============================  ============================
Word of ``overflow_N.hex``                   Segment 1, k = 4              Segment 2, k = 1
===========================================  ============================  ============================
0 to 3, first refused record of each lane    256, 256, 256, 256            260, 259, 260, 245
4, first refused record                      0x40070F6F, lane 1 record     0x58000021, lane 1 record
                                             256                           259
5, edge of the level read                    8248                          8336
6, ``FIFO_LEVEL`` at that read               1024                          1021
7, records taken before the first refusal    1024                          1024
===========================================  ============================  ============================

In segment 1 all four lanes run at k = 4. The FIFO holds 1,024 records at
edge 8248, and the next record in the demapper's order, record 1024 (lane
1's record 256), is refused first. The edges are the same at both grades,
since the model counts them in cycles.

Segment 2 drives the burst of review row DR14. Lane 3 is disabled for
symbols 0 to 14 and enabled from symbol 15 by a write in traffic, so its
records start at symbol 15 and its index 245 is symbol 260. When the four
lanes close symbol 259 in the same sample, the FIFO holds 1,021 records.
The demapper registers the four records on consecutive edges, and the model
refuses a draw in which they do not come so. Three are taken, two of them
waiting in the write buffer at once, and the fourth, lane 1's record 259, is
refused, after which ``FIFO_LEVEL`` reads 1024. In ``chip_deep_150`` the
four records come 6.666 ns apart, closer than the macro's 7.48 ns access.
The lines below are from ``chip_deep``.

.. code-block:: text

   1867613.2 ns: FIFO_LEVEL 1021 at edge 8336 before the first refusal
   1913911.4 ns: lane 2 lost records 260 to 288, as the model predicts
   1913991.4 ns: lane 3 lost records 245 to 274, as the model predicts
   1914031.4 ns: lane 0 lost records 260 to 289, as the model predicts
   1914071.4 ns: lane 1 lost records 259 to 277, as the model predicts

Write spacing of the 1,024-record macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the 1,024 x 32 macro the SRAM wrapper ``ppmrx_sram_2p`` asserts that
the write enable is never high on two consecutive ``core_clk`` edges, with
the message ``record FIFO store: write enable high on two consecutive
edges``. The assertion held in every run of ``chip_deep`` and
``chip_deep_150`` in run bench-3.0. ``make bench-write-cycle-bad`` runs the
stall run of ``chip_deep_150`` at 6.666 ns on a copy of the record FIFO
whose write buffer passes every accepted record to the macro at once
(``store = accept``). The assertion first fails in the k = 1 bursts of
segment 2, and the target expects its message and a failing exit of the
simulator. The bench does not see the assertion, so that run still ends in
``BENCH PASS``.

Resets with the FIFO half full
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the derivative's ``resets`` run the bench holds ``out_ready`` low for
128 symbols (the depth / 8) before the output soft reset, the core soft
reset and the pin reset of the lock-loss checks, so that each reset meets
read and write pointers beyond those of a 256-record FIFO. ``FIFO_LEVEL``
must read 504 to 528 before each reset. Ready stays low until the reset is
asserted and rises under it. Under the core soft reset a record that the
serializer had begun completes once ready rises. A four-word release file
skips the three fills, and segment 0 is 256 symbols longer in the
derivative to make room for them.

==================  ==========  ==========
Level before        7.5 ns      6.666 ns
==================  ==========  ==========
output soft reset   524         526
core soft reset     524         525
pin reset           523         524
==================  ==========  ==========

Changes to release 2.1's runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two changes of the bench for the derivative also reach the runs of release
2.1's chip. Apart from these, a four-word release file gives release 2.1's
steps alone.

The ``gains`` run ends with segment 0 again at ``LOOP_GAIN`` 0x0600 (kp 0,
ki 6), set under the core soft reset. At kp 0 the loop keeps its integral
path alone, and the model gives segment 0's clean streams the same records
as at the reset gains. The step is needed because the new SRAM wrapper also
moved the sign-off command's draw of mutants for release 2.1's chip.
Mutant 21 fell on the wrapper's ``A_WEN`` pin and was set aside as an idle
RAM pin. Its replacement, mutant 31, holds lane 3's ``kp_q[2]`` at 1 in the
loop's test for a zero gain, which shows only at kp = 0. No chip run set kp
to 0, so it survived and left release 2.1's chip at 28 of 30 on commit
c1cc3b1. A copy of the loop with this mutant fails the new step at both
grades, and sign-off now catches mutant 31.

The check that ``status[0]`` follows the macro's lock samples on the
falling edge of ``core_clk``. A lock drop that ends on a rising edge lowers
the model's drop count and moves its lock time in the same time step, in
either order, so a check on the rising edge raced them. It failed the
derivative's reset run once with ``status[0] low after the macro locked``
at 678291.2 ns.

Runs that must fail
~~~~~~~~~~~~~~~~~~~

``make bench-bad`` also holds four targets of the FIFO depth. Each run of
``bench-deep-depth-bad`` and ``bench-chip-depth-bad``, and the run of
``bench-refusal-bad``, must end in ``BENCH FAIL`` with the first message
given.

=========================  ========================================  ==========================================================
Target                     Runs and change                           Expected failure
=========================  ========================================  ==========================================================
``bench-deep-depth-bad``   the derivative's ``workload`` and         ``read of ID: 50504d31, expected 50504d32``, and
                           ``enable_exchange`` cases on release      ``read of FIFO_LEVEL when full: 00000100, expected
                           2.1's 256-record chip                     00000400``
``bench-chip-depth-bad``   release 2.1's ``workload`` and            ``read of ID: 50504d32, expected 50504d31``, and
                           ``enable_exchange`` cases on the          ``read of FIFO_LEVEL when full: N, expected 00000100``
                           1,024-record chip                         (N was 0000012c in run bench-3.0)
``bench-write-cycle-bad``  the derivative's ``stalls`` at 6.666 ns   ``record FIFO store: write enable high on two consecutive
                           with the write buffer bypassed            edges`` and a failing exit
``bench-refusal-bad``      the derivative's ``stalls`` at 7.5 ns     ``FIFO_LEVEL 1024 with flags 001 at edge 8248, expected
                           with segment 1's prediction changed:      1023``, then ``lane 0 lost records 256 to 286 of
                           lane 0's first refused record one later   segment 1, the model refuses from record 257``
                           and the level one lower
=========================  ========================================  ==========================================================

Results
~~~~~~~

Run bench-3.0 ran the four chip configurations with ``--only
lock,design,bench``, and with coverage and mutants at 7.5 ns, on commit
8f3ecda. Every check named passed, and so did the model's 170 tests,
``make bench-bad`` and both property targets. Coverage and the drawn
mutants are in section Mutants.

=================  ==========  ===========  ===============
Configuration      Bench runs  Throughput   Simulation time
=================  ==========  ===========  ===============
``chip_deep``      12 of 12    316.79 Mb/s  19.4 s
``chip_deep_150``  12 of 12    356.40 Mb/s  23.8 s
``chip``           12 of 12    316.79 Mb/s  16.7 s
``chip_150``       12 of 12    356.40 Mb/s  19.8 s
=================  ==========  ===========  ===============

The simulation time is the sign-off command's ``rtl_simulation_s``, all
twelve runs together, against the design descriptions' bound of 40 s. It
moves by a few seconds with the load of the machine. The stall run takes
the longest, 4.7 s at 7.5 ns and 6.0 s at 6.666 ns, for 2.0 ms of
simulated time.

These were not run or not shown:

- Coverage and the drawn mutants at 6.666 ns, for either product, as in CI.
- ``make formal-lost`` and ``make formal-window`` with the depth of 1,024.
  They ran at the default depth (section Property proofs).
- The check of ``FIFO_LEVEL`` before each reset of the derivative's reset
  run has not been seen to fail on its own. On the 256-record chip that run
  fails first at the ``ID`` read, and then at ``spi_irq raised`` when the
  256 records overflow.
- The partial release file has no must-fail target.
- Sign-off's gate-level runs and later checks of the derivative were not
  part of run bench-3.0.
- The bench sees the write buffer only as the RTL and its assertion show
  it. The macro's model has no write cycle time, so no run can show a
  record corrupted by writes closer than the 7.48 ns access.

Random starts
-------------

The gate-level simulations start every register, memory and bench variable
from random values and from all ones, and the chip must then pass each run
once its reset has acted. Two things in this differ from the silicon.

In a two-state simulator an asynchronous reset acts only on a falling edge
of its net. The lanes' reset net (``datapath_rst_n``) can start low and stay
low until its release, and the lane registers behind a closed clock gate
then keep their start values. With the lanes' RTL, the chip's ``workload``
run from seed 2 of ``+verilator+rand+reset+2`` fails on lane 0's third
record for that reason. The chip's gate-level simulation therefore takes
the routed lane netlist as the lane's model, in which every register takes
the power-on reset, and passes from every start. The four-state reset
simulation (``make check-reset``) shows that the RTL itself resets every
control output.

Every bench starts with ``rst_n`` high for six ``out_clk`` cycles and then
asserts it, so that the nets that have risen by then fall once.

Timing exceptions inside one clock
----------------------------------

Most exceptions in the chip's constraints lie between two of its three
asynchronous clocks. Six false paths lie inside one clock, and
``make check-exceptions`` proves each of them on the routed chip netlist,
with the routed lane netlist for what happens inside the lanes. Every one of
them except the first keeps a ``set_max_delay`` bound of one core period
(6.666 ns in mode ``shift``) on the same paths, and the check requires that
bound. The check reads release 1.x's constraints for the 1.2 chip. The main
line's constraints take the grade from ``CORE_PERIOD``, which the check is
given by ``--var CORE_PERIOD=6.666``; it reads their conditions on
environment variables, with ``SIGNOFF_MODE`` set to the mode as in
sign-off's sessions, and refuses them without a grade (``make
check-exceptions-bad``). ``make grade-1`` proves the same six false paths
on the 1.2 netlists under the main line's constraints at 6.666 ns.

=====  ======================================  ==================================================
Mode   False path                              Reason
=====  ======================================  ==================================================
func   to ``scan_out[*]``                      No receiver samples the scan outputs in this mode,
                                               and mode ``shift`` times them. With its 10 pF
                                               load a pad takes about 5 ns, so the ports cannot
                                               be timed at 7.5 ns.
func   hold, from ``rst_n`` and ``out_ready``  Both inputs are asynchronous and pass
                                               synchronizers.
func   hold, through ``u_fe/lock``             The macro raises ``lock`` with no relation to its
                                               clock, and a synchronizer takes it in.
func   hold, to ``status[*]`` and ``spi_irq``  The host reads these pins as levels at any time.
shift  hold, from ``rst_n``                    Every reset follows ``rst_n`` directly, and the
                                               tester holds it high while it shifts.
shift  hold, through ``u_fe/lock``             As in mode ``func``.
=====  ======================================  ==================================================

The check reads both modes' constraints and sorts out every
``set_false_path`` and ``set_multicycle_path``. One that runs from one clock
to a different clock is a crossing and is left alone. Any other exception
that is not in the table fails the check with its line, because nothing
proves it. The netlist is traced with ``test_mode``, and in mode ``shift``
also ``scan_en``, held at the constraints' case values, so a clock or reset
mux passes only its selected input. A missing file or a line that the check
cannot read fails it as well.

``out_ready`` and ``lock``
    Every register pin that the signal reaches is the data pin of the first
    stage of a ``ppmrx_sync``, and the path holds only buffers and inverters.
    The output of that stage reaches only the data pin of its own second
    stage, apart from the scan data pin of the next register on its chain,
    which is taken only while ``scan_en`` is high. A hold miss can then only
    move the capture by one cycle, which the synchronizer already allows for
    an asynchronous input.

``rst_n`` in mode ``func``
    ``rst_n`` reaches only asynchronous reset pins, and ``rst_n`` low holds
    every one of them low. Its input delay is on ``core_clk``, so the
    exception covers the ``core_clk`` registers that it reaches. These must
    be the two stages of a ``ppmrx_reset_sync`` whose first stage loads a
    constant high, so a removal miss can only move the release by one cycle.
    The registers on other clocks are the ``out_clk`` reset synchronizer and
    the SPI slave's registers, which ``rst_n`` resets directly. Those paths
    are crossings, and the check requires the hold exception of their clock
    pair.

``rst_n`` in mode ``shift``
    Every internal reset follows ``rst_n`` through its test mux, so ``rst_n``
    reaches the reset pin of every register of both levels. The check proves
    that it reaches nothing else and that it holds each of these pins low,
    so the exception removes only removal checks. These rest on the tester,
    which must hold ``rst_n`` high while it shifts, as the integration notes
    require in section Test mode and scan. The check cannot prove that part.

``scan_out[3:0]``
    Each port comes from the scan output of exactly one lane, a different
    lane for each port, through its pad and nothing but buffers and
    inverters. Inside the lane, ``scan_out`` comes from the last register of
    the chain through buffers. The false path therefore covers only the
    chains' tails. The check also requires the sentence in the interface
    specification, section Chip pads, that defines ``scan_out`` only in mode
    ``shift``.

``status[1:0]`` and ``spi_irq``
    Each port comes from one ``core_clk`` register through its pad and
    buffers alone, so it changes once per clock edge and without glitches.
    A hold miss only moves that change in time, which a host that reads the
    level at any time cannot tell.

``make check-exceptions-bad`` shows that the check fails on a copy of the
netlist in which ``lock`` also drives the data pin of the ready register,
and on constraints with an added multicycle path inside ``core_clk``.

The last run passed on the routed chip built from commit 0d6f8f7.

=============================  ================================================================
False path                     Last result
=============================  ================================================================
to ``scan_out[*]``             lanes 0 to 3 drive ``scan_out[0]`` to ``scan_out[3]`` through
                               one buffer each (two inverters for lane 1). Inside the lane
                               the tail is ``u_decision.head[39]``, behind two buffers.
hold, from ``out_ready``       ``u_serializer.u_ready_sync`` on ``out_clk``, through six
                               delay buffers
hold, through ``u_fe/lock``    ``u_regfile.u_lock_sync`` on ``core_clk``, through one buffer,
                               in both modes
hold, from ``rst_n``, func     55 reset pins. Two on ``core_clk``, both in
                               ``u_core_reset_sync``, two on ``out_clk`` and 51 on
                               ``spi_sck``.
hold, to ``status[*]`` and     ``u_lock_sync.q``, ``ready`` and ``spi_irq`` of the register
``spi_irq``                    file, each through one buffer
hold, from ``rst_n``, shift    1,051 reset pins of the chip and 1,086 in each lane
=============================  ================================================================

Liberty at each corner
----------------------

The kit's Liberty folder holds two pad libraries for each corner that
define the same pads: one at the core supply of the corner (1.08, 1.20 and
1.32 V) and one at a 1.5 V core supply (1.35, 1.50 and 1.65 V). The chip
is timed with the first alone, in the flow and at sign-off, and the
chips' sign-off configurations name it under the analog pad's entry, so
that each corner reads it once.

``make check-liberty`` reads, from each of the six whole sign-off runs,
the list of Liberty files that the timer script of each mode and corner
reads, and fails where a cell is defined in two of them, where a file is
read twice, or where a script or its list is missing. ``make signoff`` runs
it as step ``liberty-once``, after the six runs; CI runs it on the early
sign-off run of each placed chip. ``make check-liberty-bad`` shows that it
fails on a list with both pad libraries of the slow corner, on a list that
reads one pad library twice, on a timer script without its list, and on a
run folder without timer scripts.

RTL freeze
----------

The RTL is frozen at commit e6e7d4c. The whole sign-off runs
lane-signoff-2, chip-signoff-2, lane-signoff-3 and chip-signoff-3, the
release run release-1.0, the project's own checks on the routed chip and
the mutant runs called for no change to it. The reset of one domain alone
was settled in the specification from what the frozen RTL does. The one failure that
they found in simulation, a lane register that keeps its random start
value in a two-state simulator (section Random starts), comes from the
simulator's reset semantics and not from the RTL.

After the freeze, a change to anything under ``rtl/`` needs a reason from a
report, a review finding or a failing test, and its commit names that
reason.

Release 1.1 left ``rtl/``, ``tb/`` and ``model/`` as release 1.0 froze
them and carried its change as two patches in ``eco/``. From release 1.2
on, these folders hold the newest release, and the layouts of 1.0 and 1.1
are rebuilt from their committed synthesized netlists. The runs above are
those of the 1.0 sources at their commits. Release 1.2's change to
``rtl/`` is the lock-loss event and the revision (specification, section
Front-end lock loss), each line written by hand in the register file.

Release 1.1 checks
------------------

=====================================  =============================================================
Check                                  Result in release-1.1
=====================================  =============================================================
whole sign-off of the 1.1 lane and     SIGNOFF PASS for both, each with ``[frozen]`` against the
chip (``signoff/lane_1_1.toml``,       rebuilt 1.0 layout and the ECO's goals of no cell moved,
``signoff/chip_1_1.toml``)             removed or resized
equivalence of the routed 1.1 lane     proved, exit 0 (``make lane-equiv-1.1``)
and its RTL
equivalence of the routed 1.1 chip     proved, exit 0, scan held off, pads modelled, lanes and front
and the patched RTL                    end compared at their pins (``make chip-equiv-1.1``)
spare cells                            ties, unloaded outputs and reach on both levels
                                       (``make check-spares``), and five bad cases in CI
1.1 chip bench, coverage and mutants   12 runs pass; lines 96.6%, branches 93.8%; drawn mutants 29 of
                                       30 and 18 of 20; in CI on every landing
own checks on the routed 1.1 chip      reset, scan shift (chains of 1,349, 1,348, 1,351 and 1,351),
                                       flat timing, utilization, keep-out, IR, false paths
=====================================  =============================================================

Not run for 1.1: the gate-level runs of the hand-made mutants, the strict
antenna probe, and the lane RTL from a two-state random start.

Release 1.2 checks
------------------

=====================================  =============================================================
Check                                  Result in release-1.2
=====================================  =============================================================
whole sign-off of the lane             SIGNOFF PASS (``signoff/lane_1_1.toml``), the lane of 1.1
whole sign-off of the 1.2 chip         SIGNOFF OPEN (``signoff/chip_1_2.toml``): every check passes,
                                       ``[frozen]`` against the rebuilt 1.1 chip with base layers,
                                       placement and the top metals kept; the goal of 0 cells added
                                       is open, because sign-off counts the spare high tie that
                                       gains its first net (``signoff/pending``)
metal-only change                      the ECO stage's own comparison of every cell (0 changed) and
                                       ``make chip-compare-1.2`` (no layer outside Metal1 to Metal5
                                       and Via1 to Via4 changed)
equivalence of the routed 1.2 chip     proved, exit 0, scan held off (``make chip-equiv``); sign-off's
and the 1.2 RTL                        ``equiv`` against the resynthesized 1.2 RTL and ``rtl`` pass
1.2 chip bench                         12 runs pass on the RTL and in the gate-level runs of sign-off;
                                       lines 96.6%, branches 93.8%; drawn mutants 29 of 30 and 18
                                       of 20; lock-loss mutants 26 of 26 (``make eco-mutants``)
spare cells                            the 18 used spares, from ``eco/spares_used_1_2.txt``, are off
                                       their ties and loaded, the rest tied and unloaded, and a used
                                       spare left on its tie is refused in CI
own checks on the routed 1.2 chip      reset, scan shift (chains of 1,350, 1,350, 1,351 and 1,351,
                                       the three spare scan registers traced through their
                                       multiplexers), flat timing, utilization, keep-out, IR, false
                                       paths
=====================================  =============================================================

Not run for 1.2: the lane RTL from a two-state random start. The strict
antenna probe ran once on the 1.2 GDS, outside the release run, and
reported no marker.
