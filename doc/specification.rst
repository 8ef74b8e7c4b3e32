Bankswallow-PPMRX specification
===============================

Bankswallow-PPMRX is a four-lane multipulse pulse-position modulation (PPM)
symbol synchronizer and demapper in IHP SG13G2. A photon front-end macro
time-tags photons from 16 detector pads. Each lane bins the hits of four
pixels into the 64 slots of a symbol, ranks the slots, steers its own slot
clock from the chosen slots and hands a k-of-64 decision to a shared
demapper. The demapper writes one 32-bit record per symbol through a
two-port FIFO to a source-synchronous byte bus. An SPI slave configures the
chip and reads its status and count windows.

The core clock is 7.5 ns (133.3 MHz). A slot is 3.75 ns, so each lane takes
two slots per cycle and decides one symbol every 32 cycles. At k = 4 a
symbol carries floor(log2 C(64,4)) = 19 bits, and four lanes deliver
4 x 19 bits every 240 ns, which is 316.7 Mb/s.

The ports and registers are given in the interface specification. This
document gives the behaviour behind them, exactly enough for the reference
model in ``model/`` to match the RTL bit for bit, and then the floorplan,
clocks and power grid that carry it, with the sizes and margins behind
them. Measured figures name the run that gave them, and the run records
keep the reports.

Levels
------

==========  ==================  ==============================================================
Level       Module              Contents
==========  ==================  ==============================================================
lane        ``ppmrx_lane``      slot binner and NCO, window writer, two count-window banks,
                                ranker, timing-error detector, PI loop filter, decision queue,
                                diagnostic read port
chip        ``ppmrx_chip``      pads, ``photon_fe`` macro, ``ppmrx_core``
core        ``ppmrx_core``      hit capture and distribution, four lanes, demapper, record
                                FIFO, output serializer, SPI slave, register file, macro
                                configuration writer, reset and test control
==========  ==================  ==============================================================

``RANK_DEPTH`` in ``ppmrx_pkg`` sets the ranker's list depth (5 to 12). The
usable k is 1 to ``K_MAX`` = min(6, ``RANK_DEPTH`` - 1).

Products
--------

The chip is built as two products from one RTL and one hardened lane.
Release 2.1's chip holds 256 records in its record FIFO. The deep-FIFO
derivative, first released as release 3.0, holds 1,024 records for
receivers that stall their input for tens of microseconds. Release 2.1's
chip stays in the repository beside the derivative and is still built,
signed off and handed off.

==========================  =======================================  =======================================
Item                        Release 2.1's chip                       Deep-FIFO derivative, release 3.0
==========================  =======================================  =======================================
sign-off levels             ``lane``, ``lane_150``, ``chip``,        ``lane``, ``lane_150``, ``chip_deep``,
                            ``chip_150``                             ``chip_deep_150``
record FIFO macro           ``RM_IHPSG13_2P_256x32_c2_bm_bist``      ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
macro size                  256 x 32, 702.83 x 136.97 um             1,024 x 32, 685.49 x 385.37 um
FIFO depth                  256 records                              1,024 records
write buffer                none                                     two records (section Write buffer)
``ID``                      0x50504D31                               0x50504D32
``REVISION``                0x0201                                   0x0300
``FIFO_LEVEL``              [8:0], 0 to 256                          [10:0], 0 to 1,024
die                         2,332.80 x 2,286.90 um                   2,332.80 x 2,536.38 um, planned
==========================  =======================================  =======================================

``ppmrx_chip`` takes the depth as its parameter ``FIFO_DEPTH``, which is
256 by default. The derivative's levels set it to 1,024 with the Verilog
macro ``PPMRX_FIFO_DEPTH=1024``. The depth reaches the FIFO, its write
buffer, the SRAM wrapper ``ppmrx_sram_2p`` (which chooses the memory
macro), the Gray pointers (9 bits, or 11 in the derivative),
``FIFO_LEVEL`` and the identification words.

The lane is the same hardened block in both products, with the same views
and limits, and it is not built again for the derivative. The pad list and
order, the package, the clocks, the modes, the constraints and the port
budgets are release 2.1's at each grade, and the derivative's limits are
release 2.1's chip limits at each grade except for the outline. Every
section of this document holds for both products unless it names one.

Lane timing reference
---------------------

All lane behaviour is stated in lane samples. Edge 0 is the first rising
edge of ``clk`` at which the lane's ``rst_n`` is high. The lane registers its
hit inputs at every edge, and the values registered at edge s form
sample s. A configuration input is likewise taken as the value registered
at a given edge.

NCO and slot grid
-----------------

The NCO holds three registers, reset as shown.

=========  =====  ==========  ==================================================
Register   Bits   Reset       Meaning
=========  =====  ==========  ==================================================
phase      24     0           position within the current half slot, 2^24 = one half slot
half       8      0           half-slot index within the current symbol
freq       24     0x800000    half slots per fine bin, times 2^24
=========  =====  ==========  ==================================================

A cycle holds eight fine bins (0 to 7, the macro's 3-bit fine time). For
sample s, bin b has the position

    pos(b) = half_s * 2^24 + phase_s + b * freq_s

and lies in half slot h(b) = floor(pos(b) / 2^24). Slot j of the symbol is
halves 2j (early) and 2j+1 (late). With the nominal frequency word a half
slot is two bins and a slot is four.

The end position pos(8) gives the next state. Let L = 128 + 2 * n_slip,
where n_slip is the slip in effect for this symbol end (0 normally, see
Slot slip). Then phase_{s+1} = pos(8) mod 2^24, and

- if floor(pos(8) / 2^24) >= L, the symbol ends in sample s, and
  half_{s+1} = floor(pos(8) / 2^24) - L;
- otherwise half_{s+1} = floor(pos(8) / 2^24).

Slot 63 closes in the sample in which floor(pos(8) / 2^24) first reaches
128. This sample is called s_close of the symbol. Without a slip it is also
the sample in which the symbol ends.

Binning
-------

A hit of pixel p (``hit_flag[p]`` = 1, fine time f = ``hit_fine[3p+2:3p]``)
in sample s counts in half h(f):

- h(f) < 128: in half h(f) of the current symbol;
- 128 <= h(f) < L: discarded (slip);
- h(f) >= L: in half h(f) - L of the next symbol.

Each half keeps a 4-bit count that saturates at 15. Up to four hits of one
sample can fall in one half. A slot can span two or three samples, and with
the frequency word at its limits a sample can close up to three slots. The
writer accepts a finished word in consecutive cycles.

Count window
------------

Symbol n is written to bank n[0] at location n[4:1], so the two banks hold
the last 32 symbols. Each location has 16 words. Word w holds slots 4w to
4w+3, slot 4w+j in byte j, with the early count in bits 7:4 of the byte
and the late count in bits 3:0. The SRAM address of word w of location l is
{l[3:0], w[3:0]}. Word 15 of a symbol is written in the fourth cycle after
s_close (cycle s_close + 4).

Freeze
------

``cfg_freeze`` is sampled at the edge s_close + 1 of every symbol and takes
effect for the next symbol. When it is first seen set, for symbol F, the
lane records F - 1 as the freeze symbol, and while freeze stays in effect
every symbol s >= F is written to bank s[0] at location F[4:1] if s[0] =
F[0], else at location (F+1)[4:1]. The 30 symbols F-30 to F-1 stay
unchanged in the banks. The ranker and loop run on. When freeze is sampled
clear, the next symbol returns to its own location. ``stat_frozen`` is high
while freeze is in effect. ``stat_freeze_symbol`` holds F - 1 from the
first frozen symbol until the next freeze.

Ranker
------

Each slot has the 11-bit key {total[4:0], ~slot[5:0]}, where total is the sum
of its early and late counts (0 to 30). Keys are unique, and equal totals
rank the lower slot first. After the 16 words of a symbol are read back, the
list holds the ``RANK_DEPTH`` largest keys in descending order; entry 0 is
the largest. This equals sorting all 64 slots by total (descending) and then
slot number (ascending).

Entries 0 to k-1 are the chosen slots. The tie flag is set when entries
k-1 and k have the same total. A symbol with fewer than k lit slots
therefore also sets the tie flag.

Timing-error detector and loop filter
-------------------------------------

The error of a symbol is e = sum over entries i < k of (late_i - early_i),
a signed value from -90 to 90. For a gain field g (0 to 15),
gain(g, e) = 0 when g = 0, else e * 2^(g-1). With FREQ_NOM = 2^23 and
FREQ_SPAN = 2^21, the filter computes

    integ' = clamp(integ + gain(ki, e), -FREQ_SPAN, FREQ_SPAN - 1)
    freq'  = clamp(FREQ_NOM - integ' - gain(kp, e), FREQ_NOM - FREQ_SPAN, FREQ_NOM + FREQ_SPAN - 1)

The integrator resets to 0. A positive error means that the photons arrive
late in their slots, so the slot clock slows down.

The new frequency word applies from sample s_close + 31: freq_s is the old
value for s < s_close + 31 and the new one from there on. The loop latency
is measured at the lane's ports from ``stat_window_done`` (high in cycle
s_close + 5) to ``stat_nco_load`` (high in cycle s_close + 31), so it is
26 cycles against the limit of 32. The filter uses the kp and ki that were
sampled for the symbol whose error it takes, which travel with its decision.

==================================================  ==========================
Event (lane cycle, relative to s_close)             Cycle
==================================================  ==========================
slot 63 closes                                      0
word 15 written (internal window done)              4
``stat_window_done`` at the port                    5
new frequency word loaded (internal NCO load)       30
``stat_nco_load`` at the port, first sample with    31
the new word
==================================================  ==========================

Per-symbol settings
-------------------

``cfg_k``, ``cfg_kp`` and ``cfg_ki`` are sampled together with
``cfg_freeze`` at edge s_close + 1 and apply to the next symbol. Symbol 0
uses the values sampled at edge 0. A ``cfg_k`` outside 1 to ``K_MAX`` is
refused: the lane keeps the k it had. After reset k is 4, kp is 11 and ki
is 6. The decision carries the k with which it was made.

Decision queue
--------------

The decision of symbol n holds the chosen slot numbers in rank order
(entry 0 first, entries k to 5 zero), k, the tie flag as ``dec_erased``, and
n[1:0] as ``dec_seq``. It enters a two-entry queue. A decision that finds the
queue full is dropped, and ``stat_dec_lost`` pulses for one cycle. The
handshake is given in the interface specification.

Slot slip
---------

The host aligns a lane's symbol boundary with the received symbols by a
slip. A request (``cfg_slip_req`` high with ``cfg_slip`` = n, 1 to 63)
sampled at edge r applies to the first symbol whose s_close is at least
r + 1. For that symbol end L = 128 + 2n: the n slots received after slot 63
are discarded, and the next symbol starts after them. Slot 63 closes, the
window is written and the loop runs as usual. ``stat_slip_done`` pulses in
the cycle after the sample in which the symbol ends. A request while one is
pending, or with n = 0, is ignored by the lane; the register file refuses it
first.

Diagnostic read
---------------

A window read names bank, location and word. It is served in the first cycle
in which its bank has neither a write nor a ranker read, within 24 cycles.

Demapper and record
-------------------

The demapper serves lanes with a decision waiting in round-robin order:
after lane i it tries i+1, i+2, i+3 and i (mod 4). It starts at lane 0. It
takes at most 6 cycles a decision at k = 6.

For the chosen slots sorted ascending, c_0 < c_1 < ... < c_{k-1}, the index
is the combinatorial number sum over i of C(c_i, i+1), where C(n, r) is 0
for n < r. The largest index, at k = 6, is below 2^27. The record is

    {lane[1:0], erased, seq[1:0], index[26:0]}

and an erased record has index 0. Records of one lane leave in symbol order.
Records of different lanes interleave as the demapper serves them.

Lane enable
-----------

``LANE_ENABLE[i]`` (interface specification, section Register map) decides
whether the decisions of lane i become records. A lane whose bit is clear
runs on unchanged: it bins, ranks, steers its slot clock, writes its count
windows, carries out slips and freezes, and hands every decision to the
demapper, which serves it in its round-robin turn and computes its index as
usual. The demapper then writes no record for it, so the decision makes no
FIFO entry, cannot set the overflow flag, and a decision that the lane loses
raises no lost-decision event.

The demapper registers a record, and with it the FIFO's write request, at a
``core_clk`` edge e, and the FIFO accepts it, or refuses it when full, at
edge e + 1 (the edge at which, in the section Resets, the demapper writes a
record). The record of lane i is passed on if ``LANE_ENABLE[i]`` held 1 in
the cycle before edge e, and dropped otherwise. The register file
changes ``LANE_ENABLE`` at the edge w at which it carries out the SPI write,
so the new value governs every record registered at edge w + 1 or later, and
the old value every record registered at edge w or earlier. A decision still
waiting in the lane's queue at edge w, and one that the demapper has taken
and not yet finished, therefore follows the new value.

The edge w of a write follows from its SPI frame as the interface
specification, section SPI access timing, gives for every access. It
depends on the phase of the two clocks, so a host that needs a given record
to fall on one side of the change must place w by the bounds below with
that uncertainty included.

A lane pushes each decision into its queue at edge s_close + 27 and shows
it on ``dec_valid`` from that edge. The demapper raises ``dec_ready`` for it
2 to 2k + 3 edges later, and registers its record k + 2 to 2k + 1 edges
after ``dec_ready``. The record of a symbol that closed in sample s_close is
therefore registered at an edge from s_close + 31 + k to s_close + 31 + 4k.

===  =============================  =============================
k    ``dec_ready``, edge            Record, edge
===  =============================  =============================
1    s_close + 29 to s_close + 32   s_close + 32 to s_close + 35
4    s_close + 29 to s_close + 38   s_close + 35 to s_close + 47
6    s_close + 29 to s_close + 42   s_close + 37 to s_close + 55
===  =============================  =============================

A ``SYMBOL_K`` write is carried out only while the core soft reset is set
(interface specification, section Outcome of each access), so every lane
takes the new k at its edge 0 and every decision in the demapper has the
same k, as these bounds require.

The latest edges are reached when three other lanes are served first. The
round-robin order puts a lane last when it was the last one served, the
first two of the other decisions pass into the idle job and lookup stages
at once, and each one after them waits k edges for the lookup of the one
before it. For example, with every lane at k = 6 and lane 3 served last,
lanes 0 and 3 showing a decision at edge P, lane 1 at P + 1 and lane 2 at
P + 7 give lane 3 ``dec_ready`` at P + 15 and its record at P + 28. In
normal traffic, when all four lanes close a symbol in the same sample, the
lane served last in each round has its record at s_close + 31 + 4k.

The bounds cannot be exceeded because of the symbol length. Even with the
frequency word at its upper clamp a sample advances by less than five half
slots, so a lane closes its symbols at least 25 cycles apart. Consider a run
of decisions that the lookup takes back to back. The first is taken by an
idle demapper two edges after it is shown, and every other decision of the
run was shown no earlier than the first one. The m-th decision of the run
has its record m lookups after the run starts, and no lane shows two
decisions within 25 edges, so the m-th was shown at least 25 edges later
for each full group of four decisions ahead of it. Four lookups take at
most 4 ``K_MAX`` = 24 edges, which is less than 25, so the fourth decision
of a run waits longest. The same argument shows that each decision has
left the lane's queue before the lane's next decision arrives, so the queue
never holds two decisions, every decision is shown at s_close + 27, and no
decision is lost.

To make a write govern the records of symbol n and not those of symbol
n - 1, carry it out at an edge w from the latest record edge of symbol
n - 1 up to one edge before the earliest record edge of symbol n, taking
each over the lanes whose bit changes. For lanes at one k that close their
symbols in the same sample, the range holds s_close(n) - s_close(n-1) - 3k
edges. That is 20 edges at k = 4 with 32-cycle symbols, and never fewer
than 7, since symbols last at least 25 cycles.

A loss that the lane reports with ``stat_dec_lost`` high in a cycle sets
``EVENTS[i]`` only if ``LANE_ENABLE[i]`` is 1 in the same cycle: the register
file registers both at the same edge. A loss is reported when the decision is
made (cycle s_close + 27), while the records of the up to two decisions
queued ahead of it are registered later, so around a change ``EVENTS[i]``
and the lane's records can disagree: a loss just before an enable raises no
event although later records of the lane appear, and a loss just before a
disable raises one although no record follows it.

Because the demapper still serves a lane whose bit is clear, the records of
the other lanes keep their contents and their order. The one exception is a
full FIFO: a disabled lane's decision takes no FIFO place, so a record of
another lane that would have been dropped for want of room can be written
instead, and ``EVENTS[4]`` then stays clear.

A record's ``seq`` is its symbol's number modulo 4 as before, so the first
record of a lane enabled again carries the ``seq`` of its own symbol. With m
symbols left out, ``seq`` steps by m + 1 modulo 4 across the gap, so a gap of
3, 7, 11, ... symbols repeats the last ``seq`` and cannot be told from a
repeated record by ``seq`` alone. The host that needs the symbol count reads
``LANE_SYMBOL`` around the change.

``LANE_ENABLE`` is reset to 0xF by ``rst_n`` alone. The core and output soft
resets leave it unchanged, and a write to it is carried out while either
soft reset is set. After the release of ``rst_n`` a write is answered busy,
like every access, until the reset configuration has been written to the
macro (row 1 of the outcome table). With every bit clear the chip writes no
records, ``out_valid`` stays low once the FIFO is empty, and the lanes,
their count windows and their status registers go on as before.

Front-end lock loss
-------------------

From release 1.2 on, ``EVENTS[5]`` records that the front end lost its
lock, so that a host whose polling interval is longer than a drop of
``lock`` still learns of it. ``STATUS[0]`` and the ``status[0]`` pad go on
showing the present level.

The macro's ``lock`` passes the two-stage synchronizer of the register file
(``u_core.u_regfile.u_lock_sync``) as before. A register of its own,
``lock_prev``, takes the synchronizer's output at every ``core_clk`` edge,
so that the synchronizer's first stage gains no load, and a lock loss is a
cycle in which ``lock_prev`` is 1 and the synchronizer's output is 0. Let f
be the first ``core_clk`` edge at which the synchronizer's first stage
takes ``lock`` low. Then:

=========  ===============================================================
Edge       Effect
=========  ===============================================================
f          first stage low
f + 1      synchronizer output low: ``STATUS[0]`` and ``status[0]`` fall,
           and the lock loss is high in cycle f + 1
f + 2      ``EVENTS[5]`` set
f + 3      ``spi_irq`` high, when ``IRQ_ENABLE[5]`` is set
=========  ===============================================================

A drop of ``lock`` is seen when the first stage samples it low at a rising
edge of ``core_clk``. A drop that lasts at least 8.5 ns (the core cycle of
7.5 ns plus the first stage's setup and hold window, the clock uncertainty
and margin) always covers such an edge with its timing met. A shorter drop
may be missed, and an end of a drop that meets an edge within that window
can move f by one edge. Lock rising again raises no event, and further
losses leave the bit set. A loss that follows the host's read of
``EVENTS`` and comes before its clearing write is cleared with the earlier
one, as for every write-1-to-clear bit, so a host that must count losses
clears the bit first and reads ``STATUS[0]`` after.

``EVENTS[5]`` is write-1-to-clear like the other bits of ``EVENTS``. A
clearing write carried out at the edge at which a loss sets the bit (the
loss high in the cycle before) leaves it set, as the interface
specification, section Outcome of each access, gives for every event.
``IRQ_ENABLE[5]`` is reset to 0, so software written for release 1.1 that
writes 0 to the bits that the 1.1 register map does not list sees no new
interrupt. Software that writes ones there, such as 0xFFFFFFFF to
``IRQ_ENABLE``, enables the new event, and software that polls for a
nonzero ``EVENTS`` sees bit 5 too; both must mask the register to the bits
they handle. ``spi_irq`` is high in the cycle after any bit of ``EVENTS``
and ``IRQ_ENABLE`` are both set, bit 5 included. A read of ``EVENTS``
carried out at the edge at which bit 5 is set returns the value from before
that edge.

Both bits belong to the register file, which only ``rst_n`` resets. While
the register file is in reset, from the fall of ``rst_n`` to the second
``core_clk`` edge after its rise (section Resets), the synchronizer,
``lock_prev`` and ``EVENTS[5]`` are held at 0, so a drop during the chip
reset is not recorded. After the release a
loss is recorded only once the synchronizer has shown ``lock`` high for a
cycle: with ``lock`` low at the release, no event is raised, and the first
fall after ``lock`` has been seen high sets the bit. The core and output
soft resets leave both bits, the synchronizer and ``lock_prev`` running: a
loss during either soft reset sets ``EVENTS[5]``, and a write to
``EVENTS`` or ``IRQ_ENABLE`` is carried out while either is set. After the
release of ``rst_n`` an access is answered busy, like every access, until
the reset configuration has been written (row 1 of the outcome table).

Revision
--------

``REVISION`` reads the release, with the major number in bits 15:8 and the
minor number in bits 7:0: 0x0201 in release 2.1 (0x0101 in release 1.1,
0x0102 in release 1.2 and 0x0200 in release 2.0). ``ID`` is unchanged.
Each of the 16 bits comes from a tie cell of its own
(``u_core.u_regfile.u_revision``), set by the RTL and
kept through synthesis and placement, so that a change of the metal layers
alone can set a later release number: such a change moves a bit's wire from
its tie cell to a spare tie cell of the other value nearby, and the old tie
cell stays in place with its output unloaded. Release 2.1 is laid out from
its RTL, so bits 9 and 0 come from high ties and every other bit from a low
tie (release 2.0 had bit 9 alone high).

The deep-FIFO derivative has an ``ID`` of its own, 0x50504D32, and its
``REVISION`` reads 0x0300, with bits 9 and 8 from high ties. Software tells
the products apart by ``ID`` and the releases of one product by
``REVISION``.

Record FIFO and output bus
--------------------------

The FIFO holds 256 records in release 2.1's chip and 1,024 in the deep-FIFO
derivative, counting the one read ahead for the serializer and, in the
derivative, those in the write buffer. A record that finds it full is
dropped, and the overflow flag is set. The serializer sends each record as
four bytes, most significant first, one byte per ``out_clk`` cycle with
``out_valid`` high and ``out_last`` on the fourth byte. It sends records
back to back while the FIFO holds records and ``out_ready`` is high. ``out_ready`` passes a two-stage
synchronizer, so a byte may still be launched on each of the two
``out_clk`` edges after the one at which it is first sampled low. Because
``out_ready`` is asynchronous, the receiver must accept up to three bytes
after it deasserts ready.

The forwarded clock ``out_clk_fwd`` is ``out_clk`` inverted and delayed by
about 2 ns at the slow corner. The receiver captures on its rising edge.

Write buffer
~~~~~~~~~~~~

The deep-FIFO derivative has a two-record write buffer ahead of port A of
its memory macro. The buffer lets the macro take at most one write every
second ``core_clk`` edge, 15 ns apart at 133.3 MHz and 13.3 ns apart at
150 MHz. An assertion in the SRAM wrapper ``ppmrx_sram_2p`` checks in
simulation that the memory enable is never high on two consecutive edges.

The buffer is needed because the 1,024 x 32 macro's datasheet calls its
access one cycle and gives 7.48 ns from clock to data out at the slow
corner, but no cycle time, so an access must not follow the last one
sooner than 7.48 ns. At k = 1 all four lanes can close a symbol in the
same sample, and the demapper then registers four records on consecutive
edges. Written directly, they would reach the macro 6.666 ns apart at
150 MHz, 0.8 ns inside the access, and 7.5 ns apart at 133.3 MHz, only
0.02 ns outside it. The macro's Liberty checks only a
0.4 ns minimum pulse width, so neither timing sign-off nor the testbench
would flag such writes. The integration notes list the macro's write cycle
time as a figure that its provider must confirm.

The FIFO still accepts or refuses a record at edge e + 1 (section Lane
enable). A record in the buffer counts as accepted in the full test and in
``FIFO_LEVEL``, so the 1,024 records include the buffer's, and the
overflow point and the edge at which a record is refused follow the
256-record FIFO's rule. Records leave the buffer in the order in which they
were accepted. A burst of four records needs 8 cycles of writes, and no
lane closes two symbols less than 25 cycles apart, so a burst has been
written before the next one can begin, and the buffer never holds more than
two records.

Release 2.1's chip has no write buffer. Its macro's access of 5.3 ns at the
slow corner fits one core cycle at both grades, and the FIFO writes a
record into the macro at the edge at which it accepts it.

SPI slave
---------

The slave runs in mode 0: ``spi_mosi`` is sampled on the rising edge of
``spi_sck``. The slave launches ``spi_miso`` on the rising edge as well, and
the host samples it on the next rising edge, as in any mode 0 slave. Every
frame is 64 bits, most significant bit first.

=====  ===================  ===================================================
Bits   Write frame          Read frame
=====  ===================  ===================================================
0-15   {0, address[14:0]}   {1, address[14:0]}
16-23  data[31:24]          turnaround
24-31  data[23:16]          status byte on ``spi_miso``
32-39  data[15:8]           data[31:24] on ``spi_miso``
40-47  data[7:0]            data[23:16]
48-55  turnaround           data[15:8]
56-63  status byte          data[7:0]
=====  ===================  ===================================================

The status byte is {4'b1010, 1'b0, refused, busy, done}. Done is set when
the access completed. Busy is set when it was not carried out because its
target was in reset or busy, and the host should repeat it. Refused is set
for a value out of range or an unknown address. A frame that ends early is
dropped if it ended before its request was complete (bit 15 of a read,
bit 47 of a write); a request already passed to the core is carried out.
``spi_miso`` is low outside the status and data fields.

The frame logic is held in reset while ``spi_cs_n`` is high. The request
and acknowledge toggles that cross between ``spi_sck`` and ``core_clk`` are
reset by ``rst_n`` alone. After its reset the core side takes the first
synchronized request toggle as its reference, so a reset never creates a
request. ``rst_n`` must be high before ``spi_cs_n`` falls.

Resets
------

==================  ============================================================
Reset               Effect
==================  ============================================================
``rst_n`` (pin)     everything; released through one synchronizer each for
                    ``core_clk`` and ``out_clk``
core soft reset     lanes, demapper and FIFO write side, and the FIFO read side
                    through a synchronizer on ``out_clk``
output soft reset   serializer, FIFO read side, and the FIFO write side, which
                    leaves reset through a synchronizer on ``core_clk``
``spi_cs_n`` high   SPI frame logic
==================  ============================================================

Each soft reset leaves the other clock domains running. The output soft
reset stops the bus while the lanes and the demapper go on deciding, and
their records are dropped until the FIFO write side leaves reset. The
serializer leaves the output soft reset at the second or third rising edge
of ``out_clk`` after the ``core_clk`` edge that clears ``CONTROL[1]``. The
core soft reset stops the lanes while the serializer, the register file
and the SPI slave go on. The macro is never reset, so no reset of the chip
makes its lock fall, and its configuration word through the soft resets.

Both soft resets reach the FIFO write side asynchronously. The output soft
reset reaches it at the ``core_clk`` edge that sets ``CONTROL[1]``, and the
core soft reset one edge after the edge that sets ``CONTROL[0]``, together
with the lanes and the demapper. A record that the demapper writes at that
edge is dropped with the FIFO's contents (in the derivative, the write
buffer's records included), and when it finds the FIFO full it does not set
the overflow flag. A record refused at an earlier edge sets
the flag, and ``EVENTS[4]`` takes it at the next edge, even when that is
the edge of the reset. The write side leaves reset at the second
``core_clk`` edge after the lanes have left the core soft reset, and at the
second or third after the serializer has left the output soft reset, and
takes a record from its first cycle on.

The core soft reset reaches the FIFO read side through a two-stage
synchronizer on ``out_clk``, just after the second or third rising edge of
``out_clk`` after the ``core_clk`` edge at which it reaches the write side.
A record that the serializer takes from the FIFO at that edge or earlier is
sent whole, and the record read ahead after it is dropped. The output soft
reset and ``rst_n`` reach the read side and the serializer at once. After
the core soft reset the read side leaves reset at the fourth or fifth
rising edge of ``out_clk`` after the lanes, and records written before
then wait in the FIFO. After the output soft reset the read side leaves
reset at the fourth rising edge of ``out_clk`` after the serializer, and
records written before then wait in the FIFO.

The register file is reset only by ``rst_n``, so settings and sticky
flags survive the soft resets. A port whose logic is in reset accepts
nothing: ``out_valid`` stays low, and SPI accesses to a block in reset
return busy. After every release of ``rst_n`` the configuration writer
writes the register file's reset configuration to the macro, and every SPI
access returns busy until that is done. The write ends at the third
``core_clk`` edge after the register file leaves reset, long before the
first access of a frame that starts after the release reaches the core.

When ``rst_n`` rises between two clock edges, the lanes' edge 0 is the
fourth rising edge of ``core_clk`` after it. ``status[1]`` comes from a
``core_clk`` register. When the core soft reset is cleared while the
configuration write is done, it rises one cycle before the lanes leave
reset, so the first rising edge of ``core_clk`` at which ``status[1]`` is
sampled high is the lanes' edge 0. A lane's sample s holds the
photons that arrived in the macro's cycle [T(s-3), T(s-2)), where T(m) is
the time of the lane's edge m (negative m before edge 0), with fine time floor((t - T(s-3)) / 937.5 ps).

Test mode
---------

In mode ``shift`` (``test_mode`` = 1) two clock muxes put the output and SPI
domains on ``core_clk``, every internal asynchronous reset comes straight
from ``rst_n``, and the macro's ``cfg_we`` is held low. Scan shifts through
four chains; chain i runs from ``scan_in[i]`` through a quarter of the
core's own flops and then through lane i to ``scan_out[i]``. ``scan_en``
must be held low whenever ``test_mode`` is low, since it switches every
scan flop to its scan input, and the timing of mode ``func`` takes it as
low.

Photon front-end macro
----------------------

The macro time-tags the rising edges of its 16 ``det`` inputs against its
``clk``. In each cycle it presents each pixel's first rising edge of the
cycle before as a hit flag and a fine time in eighths of the cycle, and it
keeps the last configuration word written. A later edge of the same pixel in
the same cycle is lost. ``lock`` rises asynchronously once the delay-locked
loop has locked, and falls, at any time and for any length, when the loop
loses its lock, until it has locked again. The chip assumes no minimum low
time and no relock time. The interface specification, section Photon front end,
gives the ports, the cycle bounds and the timing.

Speed grades
------------

Release 2.0 is one layout sold at two grades of the core clock, 133.3 MHz
(7.5 ns) and 150 MHz (6.666 ns), on the same die, pads, bond-out and
package. Release 1.2 is signed off at 133.3 MHz alone. The lane works in
samples and fine bins, and every bound in this document that is given in
edges or cycles holds at both grades: the lane's pipeline and the loop
latency (26 cycles in release 2.0, 25 in release 1.2, against the limit of 32), the
demapper's service bounds, the edges of a ``LANE_ENABLE`` write, the
lock-loss edges f + 1 to f + 3 and the SPI access timing. Each product's
FIFO depth, ``out_clk`` (10 ns), ``spi_sck`` (40 ns), mode ``shift``
(40 ns), the clock tree's limits (insertion under 3.5 ns, skew under
0.6 ns) and the IR limits do not change either.

What the period scales is listed below. A fine bin is a quarter of a slot,
and a symbol is 32 cycles at the nominal frequency word and 25 at the
filter's clamp.

==============================================================  ===========  ===========
Figure                                                          133.3 MHz    150 MHz
==============================================================  ===========  ===========
core clock period                                               7.5 ns       6.666 ns
slot                                                            3.75 ns      3.333 ns
fine bin                                                        0.9375 ns    0.8333 ns
symbol of 32 cycles                                             240 ns       213.3 ns
throughput, four lanes at k = 4                                 316.7 Mb/s   356.3 Mb/s
record bus load, symbol of 32 cycles                            67%          75%
record bus load, symbol of 25 cycles                            85%          96%
receiver stall, 256 records, 63 symbols of 32 cycles            15.12 us     13.44 us
receiver stall, 256 records, 63 symbols of 25 cycles            11.81 us     10.50 us
receiver stall, 1,024 records, 255 symbols of 32 cycles         61.2 us      54.4 us
receiver stall, 1,024 records, 255 symbols of 25 cycles         47.81 us     42.50 us
drain after a covered stall, 256 records, 32-cycle symbols      31 us        41 us
drain after a covered stall, 1,024 records, 32-cycle symbols    123 us       164 us
shortest lock drop that is always seen (period + 1.0 ns)        8.5 ns       7.666 ns
latest record after the symbol end, k = 6 (55 edges)            412.5 ns     366.6 ns
core side of a window read over SPI (31 cycles)                 232.5 ns     206.6 ns
==============================================================  ===========  ===========

The record bus needs 160 ns for the four records of a symbol at either
grade, so its load is 160 ns over the symbol's length. The FIFO's 256
records are 64 symbols of four lanes. The rise of ``out_ready`` passes a
synchronizer, and the places that reads free reach the write side through
the read pointer's synchronizer, so a stall of a full 64 symbols can
overflow the FIFO, and the stall that it always covers is 63 symbols
long. The deep-FIFO derivative's 1,024 records are 256 symbols, and by the
same rule it always covers 255. Both figures hold for a stall that begins
with the FIFO drained. At the filter's clamp a symbol lasts no
less than 25 cycles, about a fifth less than the nominal 32, and the stall
that each FIFO covers shrinks in the same proportion. A 15 us stall from a
drained FIFO, which release 2.1's chip covers at 133.3 MHz, drops 24 to 28
records at 150 MHz.

After a full covered stall the FIFO holds about 252 records. It drains at
the bus's 25 records a microsecond less the record rate, which is 16.7
records a microsecond at 133.3 MHz and 18.75 at 150 MHz with nominal
symbols. It is therefore drained again only after about 31 us or 41 us, and
the derivative after four times as long. A second stall in that time can
overflow the FIFO. At the clamp the bus has only 15% (133.3 MHz) and 4%
(150 MHz) to spare, and the drain takes longer still.

The lock-loss margin of 1.0 ns beyond the period (the first stage's setup
and hold window, the clock uncertainty and margin) is the same at both
grades. The SPI window read
keeps more margin at 150 MHz, 32.2 ns against 6.3 ns of the 238.8 ns that
the slave allows (section SPI turnaround for window reads).

Workload power rises with the clock and the record rate. On the final 2.0
layouts it is 187.1 mW at the chip at 6.666 ns, against 172.7 mW at 7.5 ns,
and 12.1 mW a lane, against 10.8 mW (run signoff-2.0-2), and the IR drop
stays well under its limits (0.81% and 0.72% over both levels). Release
2.0 signs off at both grades on the same layouts (run signoff-2.0-2, and
the release run of the document Releases). The front end's
timing and its delay-locked TDC's lock at 6.666 ns are assumed, as the
integration notes say.

Release 2.0's RTL froze at commit 8595d56, with the two stages of the loop
budget (section Sizes and margins) and ``REVISION`` at 0x0200. It changed
once after that, at 82e12ca, where the register file's loop-latency
measurement failed a property check (review row R20.2). A later change
of the RTL needs a reason from a report, a review or a failing test, and the
model, this specification and the cases follow it. Release 2.1 changes
the RTL in ``REVISION`` alone, to 0x0201 (commit d66e1a3).

Floorplan
---------

Release 2.1's die is 2,332.80 x 2,286.90 um (5.335e6 um2) and its core
1,572.48 x 1,523.34 um, with its lower left corner at (380.16, 381.78) um on
the die (chip-route-3). The deep-FIFO derivative keeps the die's width, the
pad ring's depth, the pad order and the lower half of the core, and the
section Deep-FIFO floorplan gives what differs.
The core edges lie on the site and row grid (0.48 um sites, 3.78 um
rows). Coordinates below are core coordinates unless they are marked as die
coordinates.

Each side of the die gives 380 um to the pad ring, rounded up to the grid.
Of this, 70 um is the seal ring, 70 um the bond pads outside the pad cells,
180 um the pad cells and 60 um the gap between the pads and the core, which
holds the analog feeds and the core supply ring. The plan assumed about
230 um a side and a die of about 2,000 x 2,000 um. The deeper ring makes the
die larger than planned.

The outline follows from the 52% utilization target. At RTL freeze the
cells and macros of both levels took 1,244,499 um2, which asks for a core of
2,393,267 um2. With the 380 um ring on every side the die may take at most
5.335e6 um2, and the utilization check holds it to that. The lanes and the
channels fix the core's height at 1,523.34 um, so the width is taken from
the macro column, which is 449.28 um wide (936 sites). The die then takes
5,334,880 um2, and the core of 2,395,422 um2 holds 1,244,345 um2 of cells
and macros at 51.9% (chip-route-3).

Pad ring
~~~~~~~~

The 66 pads keep the plan's order, except that ``det[11]`` follows the bottom
analog pads. Only three pads fit between the end of the bottom row and the
``VDDA`` pad, which lines up with the macro's supply finger. The pad cells are 80 um wide. A filler of
at least 10 um stands beside each supply pad, and the rest of each side is
shared out evenly between the pads.

======  =====  ===================================================================
Side    Pads   Order, from the lower end of a vertical side or the left end of a
               horizontal one
======  =====  ===================================================================
left    17     ``det[0]`` to ``det[3]``, ``VDDA``, ``VSSA``, ``det[4]`` to
               ``det[7]``, ``core_clk``, ``VDD``, ``VSS``, ``rst_n``,
               ``test_mode``, ``scan_en``, ``scan_in[0]``
bottom  17     ``det[8]`` to ``det[10]``, ``VDDA``, ``VSSA``, ``det[11]`` to
               ``det[15]``, ``VDD``, ``VSS``, ``scan_in[3]``, ``scan_in[2]``,
               ``scan_in[1]``, ``IOVDD``, ``IOVSS``
right   17     ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``, ``out_data[7]`` to
               ``out_data[0]``, ``out_valid``, ``out_last``, ``out_clk_fwd``,
               ``out_ready``, ``out_clk``
top     15     ``IOVDD``, ``IOVSS``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``,
               ``spi_miso``, ``spi_irq``, ``status[1]``, ``status[0]``, ``VDD``,
               ``VSS``, ``scan_out[3]`` to ``scan_out[0]``
======  =====  ===================================================================

Four pads are anchored and the others are spread between them. The left
``VDDA`` pad and the bottom ``VDDA`` and ``VSSA`` pads line up with the
macro's supply shapes, and the left ``VSSA`` pad takes the next free place.
The ``core_clk`` pad is aimed at the middle of the horizontal channel. Its
centre lies at y = 1,197.0 um on the die, inside the channel's span from
1,043.3 to 1,243.6 um (chip-route-3), and the floorplan step stops with an
error when the pad leaves that span.

Core
~~~~

From left to right the core holds a 449.28 um column for the macro and the
chip's control logic, the lanes 0 and 2, the vertical channel, the lanes 1
and 3, and a 40.32 um strip that carries the record bus to the right pads.
From bottom to top it holds the lower lanes, the horizontal channel and the
upper lanes.

::

   1523 +-----------+-------------+------+-------------+--+
        | control   | lane 2 (MX) |      | lane 3      |  |
        | logic     |             |      | (R180)      |  |
    862 +-----------+-------------+      +-------------+  |
        | record FIFO SRAM        |    horizontal channel |
    662 +-----------+-------------+      +-------------+  |
        | capture   | lane 0 (R0) |      | lane 1 (MY) |  |
    380 | bank      |             |      |             |  |
        | photon_fe |             |      |             |  |
      0 +-----------+-------------+------+-------------+--+
        0          449           910    1071         1532 1572

The vertical channel lies between x = 910.08 and 1,071.36 um and the right
strip between x = 1,532.16 and 1,572.48 um.

==============================  ======================  ===========  ====================
Instance                        Lower left corner (um)  Orientation  Size (um)
==============================  ======================  ===========  ====================
``u_fe`` (``photon_fe``)        18.72, 30.24            R0           400.00 x 320.00
``u_core.u_lane0``              449.28, 0.00            R0           460.80 x 661.50
``u_core.u_lane1``              1,071.36, 0.00          MY           460.80 x 661.50
``u_core.u_lane2``              449.28, 861.84          MX           460.80 x 661.50
``u_core.u_lane3``              1,071.36, 861.84        R180         460.80 x 661.50
record FIFO SRAM                0.00, 718.20            R0           702.83 x 136.97
==============================  ======================  ===========  ====================

The four lanes are one layout. Each orientation puts the lane's pin edge on
the vertical channel (x = 910.08 um for lanes 0 and 2, x = 1,071.36 um for
lanes 1 and 3) and its clock pin at the end of that edge nearest the
crossing of the channels. The record FIFO sits at the left end of the
horizontal channel with its pins facing down, 15 rows above the lower lanes,
which the nets to its pins need. The 6.67 um strip between its top and
lane 2's bottom edge is closed to routing on Metal2 to Metal5. It lies on
the shortest way from the column above the FIFO into the channel, and global
routing crowded it: one Metal5 edge stayed a track over its capacity at
lane 2's corner (chip-route-2), and with the strip widened to 10.5 um,
106 edges were over (chip-route-3).

The macro fills the lower left corner inside a keep-out of 30.24 um (63
sites). It stands 18.72 um from the core's left edge, so the keep-out's left
side reaches 11.52 um past that edge, where only the top metals of the core
ring run. The routing obstructions cover the whole keep-out, and the
placement blockage and the cut rows stop at the core's edge. Over the keep-out there is a placement blockage, the rows are cut
back to its right edge so that no rail runs inside it, and routing is
obstructed on Metal1 to Metal5. Seventeen openings let the macro's own nets
through: one above the group of top-edge pins, 4 um wider than the group at
each end, and one beside each of the 16 detector pins, 4 um wider than the
pin on each side.

The 64 registers that the macro's hit outputs drive form the capture bank.
They are fenced above the keep-out, from the core's left edge to the
keep-out's right edge and from y = 380.48 um up to the horizontal channel.
The record bus's last cells are fenced in the right strip beside their pads:
the ten output registers of ``out_data``, ``out_valid`` and ``out_last``,
the forwarding inverter and the four stages of the delay element. Their
wires to the pads are then short, so the data and the forwarded clock differ
by the delay element alone. The demapper, the FIFO control, the serializer,
the SPI slave, the register file and the reset and test control are placed
by the placer without fences.

Lane floorplan
~~~~~~~~~~~~~~

The lane is 460.80 x 661.50 um (960 sites by 175 rows), so that its copies
in MX, MY and R180 land on the chip's tracks. Its core is 458.88 x
653.94 um.

The two count-window banks (416.64 x 118.78 um each) lie along the bottom
and top edges against the left edge. ``g_bank[0]`` is at the bottom in MX
and ``g_bank[1]`` at the top in R0, so the pins of both face the logic band
between them. Rows keep a halo of 7.56 um on the banks' pin side and
3.84 um at their ends. The logic band runs from y = 130.12 to 531.38 um, and
the strip to the right of the banks joins it near the pins (lane-place-1).

The 190 signal pins are on Metal3 along the right edge, within the logic
band and four tracks (1.68 um) apart. From the top down they are ordered
as follows.

======  ============================================================================
Order   Pins
======  ============================================================================
1       ``clk``, nearest the channel crossing
2       ``scan_out``, which continues towards the chip's scan pads
3       ``dec_*``, for the demapper at the crossing
4       ``hit_*``, which have the longest wires outside the lane
5       ``cfg_*``, ``diag_*``, ``stat_*``
6       ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``
======  ============================================================================

Signals route on Metal2 to Metal5 and reach cell pins on Metal1. The
supply pins are the lane's TopMetal1 straps (see Power).

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, so that a later fix can be made in
the metal layers alone. Release 2.0 places them in its base layout, ahead
of the logic. Every group holds the same ten cells, named
``spare_<group>_<kind>``.

=========  ===================  ==================================================
Kind       Cell                 Use
=========  ===================  ==================================================
``nand2``  ``sg13g2_nand2_1``   NAND
``nor2``   ``sg13g2_nor2_1``    NOR
``inv0``   ``sg13g2_inv_1``     inverter
``inv1``   ``sg13g2_inv_1``     inverter
``mux2``   ``sg13g2_mux2_1``    multiplexer
``a21o``   ``sg13g2_a21o_1``    AND-OR
``buf``    ``sg13g2_buf_1``     buffer
``flop``   ``sg13g2_sdfrbp_1``  scan flip-flop with reset, on a leaf of the core
                                clock tree, the level's reset and scan enable, and
                                in a scan chain
``tielo``  ``sg13g2_tielo``     drives every gate input of the group and the
                                flip-flop's ``D`` on the net ``spare_<group>_tie``
``tiehi``  ``sg13g2_tiehi``     spare tie of the other value, output unloaded
=========  ===================  ==================================================

Every gate output is left unloaded, and the flip-flop's ``Q`` drives only
the next register of its chain. A fix takes a spare gate by moving its
inputs from the tie net to the nets it needs, and a spare flip-flop by
moving its ``D`` from the tie to its next state and its ``Q`` to its loads.
The flip-flop already shifts in its chain and is clocked by the tree, so the
fix keeps full scan with no multiplexer and no change of the clock tree.
The high tie is there for the revision number (section Revision): a bit
that comes from a low tie is changed by moving its wire to a group's high
tie, and a bit from a high tie by moving it to a group's low tie.

Each level gets about 1.5% of its standard cells as spares. The groups
stand on two rows each around their points and are fixed there before
placement, so placement and repair work round them. The gates and ties are
kept from repair, while the flip-flops stay free for the clock tree. The
points are spread over the areas that hold registers, so that a spare
flip-flop or gate is near any register that a fix may touch. Distances are
Manhattan distances from the centre of a register to the centre of the
group's bounding box. The counts and distances in the table are those of the
2.1 final layouts (run release-2.1).

=============================================  ============  ============
Item                                           Lane          Chip
=============================================  ============  ============
standard cells, without fill                   6,913         7,716
registers, spare flip-flops included           1,212         1,106
spare groups                                   11            16
spare cells                                    110 (1.6%)    160 (2.1%)
spare cell area (um2)                          1,617         2,351
farthest register from its group (um)          140.6         228.6
distance bound (um)                            160           250
=============================================  ============  ============

In the lane, nine groups stand on a grid of three by three over the logic
band, which puts every point of the band within 76.8 um across and 66.9 um
up or down of a point, 143.7 um in all. Two more stand in the strip beside
the banks, below and above the band. Points are in lane coordinates.

=====  ========  ========  ==========================
Group  x (um)    y (um)    Area
=====  ========  ========  ==========================
0         76.80    197.00  logic band, lower third
1        230.40    197.00  logic band, lower third
2        384.00    197.00  logic band, lower third
3         76.80    330.75  logic band, middle third
4        230.40    330.75  logic band, middle third
5        384.00    330.75  logic band, middle third
6         76.80    464.50  logic band, upper third
7        230.40    464.50  logic band, upper third
8        384.00    464.50  logic band, upper third
9        440.00     65.00  strip beside ``g_bank[0]``
10       440.00    596.50  strip beside ``g_bank[1]``
=====  ========  ========  ==========================

The chip's registers lie in the control column, in the 15 rows below the
record FIFO, in the channels and in the right strip. The vertical channel
gets a group every 250 um, with the middle one at the crossing, and each
other area gets its own groups. Group 12 reaches the interrupt and status
registers, which placement puts beside their pads below the top edge of the
control column (without it, ``spi_irq`` lay 563 um from group 0), and
groups 13 and 14 the record bus registers beside their pads in the right
strip. Group 0 stands midway across the column, where the demapper's
registers can lie at either side, and group 15 at the column's side next to
the upper left lane, where the 2.1 placement put the record FIFO's read
pointer 255 um from group 0. Points are in core coordinates of release
2.1's chip, and the section Deep-FIFO floorplan gives the derivative's rule.

=====  ========  ========  ============================================
Group  x (um)    y (um)    Area
=====  ========  ========  ============================================
0        224.64    920.00  control column above the record FIFO
1        336.96    520.00  control column, capture bank
2        150.00    689.85  rows below the record FIFO
3        450.00    689.85  rows below the record FIFO
4        806.46    761.67  horizontal channel, FIFO to vertical channel
5        990.72    261.67  vertical channel
6        990.72    511.67  vertical channel
7        990.72    761.67  vertical channel, crossing
8        990.72  1,011.67  vertical channel
9        990.72  1,261.67  vertical channel
10     1,301.76    761.67  horizontal channel, between lanes 1 and 3
11     1,552.32    761.67  right strip
12       336.96  1,380.00  control column, below the top pads
13     1,552.32    511.67  right strip
14     1,552.32  1,261.67  right strip
15       381.89  1,060.00  control column, beside the upper left lane
=====  ========  ========  ============================================

The spares raise the lane's utilization, banks included, by 0.5 points. The
lane's flops sit in one chain of 1,212 and the chip's four chains hold
1,489, 1,489, 1,488 and 1,488 flip-flops, the lanes' included (run
release-2.1).

You check both final layouts with ``make check-spares``. Each spare gate's
inputs must be on a net that a tie cell alone drives and its outputs must be
unloaded. Each spare flip-flop must have its ``D`` on a tie, its clock,
reset and scan enable on nets that no tie drives, and its output on the
chain alone, through any buffers that hold repair put there. Every register
must lie within the level's bound of a group. A spare cell that a later
metal change takes is named in that change's list, and the check then asks
the opposite of it: no input left on a tie and an output that drives a
load. ``make check-spares-bad`` shows that the check refuses an untied
input, a loaded output, a register too far away, a spare flip-flop whose
output leaves the chain, and a listed cell still on its tie.

Deep-FIFO floorplan
~~~~~~~~~~~~~~~~~~~

The derivative's outline grows in height alone. The core keeps its width of
1,572.48 um (the macro column, two lane columns, the vertical channel and
the right strip), and the front-end macro, the capture bank and the lower
lanes keep their places. The horizontal channel grows
to hold the 1,024-record FIFO at its left end with its pins facing down.
The plan kept the 15 rows below the FIFO that the nets to its pins took in
release 2.1's chip, and the 6.67 um strip above it. The flow derives the
rows from the pins instead. The 1,024-record macro has 380 signal pins
along its 685.49 um edge, 4.7% denser than the 256-record macro's 372 along
702.83 um, so it gets 16 rows. The macro and its 3.84 um halo take 103 rows
above them, and the strip left above the FIFO is 3.97 um, closed to routing
as in release 2.1. The global route behind the tree confirms the rows, with
no edge over its adjusted capacity (run deep-place-1).

=============================================  ============  ==========
Item                                           Height (um)   Rows
=============================================  ============  ==========
lower lanes                                    661.50        175
rows below the FIFO                            60.48         16
FIFO                                           385.37
strip above the FIFO                           3.97
FIFO with its rows and strip                   449.82        119
lower edge of the upper lanes                  1,111.32      294
upper lanes                                    661.50        175
core                                           1,772.82      469
=============================================  ============  ==========

The plan's channel of 15 rows, the FIFO and a 6.67 um strip came to
448.74 um, and the upper lanes started at the next row boundary, 1,111.32
um. The derived channel ends on the same row. With the ring of 381.78 um
at the bottom and at the top, the die is 2,332.80 x 2,536.38 um
(5.917e6 um2). The places follow, in core coordinates.

==============================  ======================  ===========  ====================
Instance                        Lower left corner (um)  Orientation  Size (um)
==============================  ======================  ===========  ====================
``u_fe`` (``photon_fe``)        18.72, 30.24            R0           400.00 x 320.00
``u_core.u_lane0``              449.28, 0.00            R0           460.80 x 661.50
``u_core.u_lane1``              1,071.36, 0.00          MY           460.80 x 661.50
``u_core.u_lane2``              449.28, 1,111.32        MX           460.80 x 661.50
``u_core.u_lane3``              1,071.36, 1,111.32      R180         460.80 x 661.50
record FIFO SRAM                0.00, 721.98            R0           685.49 x 385.37
==============================  ======================  ===========  ====================

The outline is the one that the channel needs, and it meets the 52%
utilization target within the check's band. The cells and macros come to
1,435,637 um2, release 2.1's flat content with the larger FIFO:

=============================================  =============  ============================
Item                                           Area (um2)     Source
=============================================  =============  ============================
standard cells in four lanes                   519,520        4 x 129,880, release-2.1
standard cells at the chip level               128,042        release-2.1
eight banks                                    395,908
front-end macro                                128,000
record FIFO, 1,024 x 32                        264,167
in all                                         1,435,637
core, 1,572.48 x 1,772.82 um                   2,787,724
=============================================  =============  ============================

This puts the core at 51.5%. At exactly 52% the core would be
2,760,841 um2, 465 rows at the same width, and the die 2,332.80 x
2,521.26 um (5.882e6 um2), but that core is 4 rows short of the channel
that the FIFO and the rows under its pins need. The die-area goal of
``chip_deep`` and ``chip_deep_150`` is therefore 5.95e6 um2, the planned
outline with room for three more rows for the channel's routes (472 rows,
5.943e6 um2), and the utilization check keeps its band about 52%. The
derivative has no area target of its own beyond this outline. Release
2.1's area targets (section Area and power of release 2.1) and their open
rows stay release 2.1's.

The pad ring keeps every pad on its side and in its order (section Pad
ring). The left and right sides are 249.48 um longer, and their pads are
spread again between the anchored ones. The macro keeps the lower left
corner and its keep-out, so the analog pads keep their places. The
``core_clk`` pad is aimed at the middle of the new horizontal channel,
which spans y = 1,043.28 to 1,493.10 um on the die, and its centre stands
at 1,268 um. The floorplan step stops with an error when the pad's centre
leaves that span. The six pads above ``core_clk`` keep release 2.1's
stretch of 809.9 um above it, because spreading them over the longer side
would move ``rst_n`` from about y = 1,560 to 1,724 um on the die, about
164 um further from the reset pins of lanes 0 and 1. With the stretch kept,
``rst_n`` moves up with ``core_clk`` by 71 um (its pad's lower edge at
1,591 um, against 1,520 um). In release 2.1 the pads from the left VSSA
pad up to ``core_clk`` stood packed, so VSSA took the place right after
VDDA. In the derivative VSSA is anchored there, since the spread below the
higher ``core_clk`` would otherwise move it 11 um up. ``make
check-padring-order`` holds every pad to release 2.1's side and order, the
package pins to release 2.1's, and the four analog pads to their places.

Release 2.1's chip spare groups 0 (224.64, 920.00) and 15 (381.89,
1,060.00) lie inside the derivative's FIFO, which covers x = 0 to
685.49 um and y = 718.20 to 1,103.57 um. Group 12 at y = 1,380 um would
leave the registers below the top pads of the taller control column about
380 um from a group. The derivative's group points are therefore derived
by query from the FIFO and lane outlines, with groups in the column above
the FIFO, and its registers are held to the chip's bound of 250 um,
measured across and up. Each open area takes a grid whose cells are no
more than about 450 um round: two by three groups over the column above
the FIFO, two by two between the right lanes, two in the channel right of
the FIFO and two in the rows below it, one in the capture bank, and one
every 250 um up the vertical channel and the right strip, centred on the
horizontal channel. These are 29 groups, 290 cells.

The taller channel and the longer sides lengthen some paths. The capture
bank's hits reach lanes 2 and 3 over about 250 um more, the reset pad may
move away from the lanes, and the power grid and its IR drop change over
the larger FIFO. Each of these is measured on the placed derivative, with
both grades' timing, before its clock tree is built. The core clock's trunk
to the upper lanes grows as well, and the flat timing check measures its
insertion and skew on the routed derivative.

=================================================  ==========================  ==============================  ====================
Figure                                             Limit or bound              Earlier layouts                 Placed, deep-place-1
=================================================  ==========================  ==============================  ====================
capture bank to lanes 2 and 3, 6.666 ns            chip's share, 4.966 ns      1.40 ns, +3.565 ns (grade-1)    2.918 and 3.064 ns
``rst_n`` into the lanes, ``shift``, 6.666 ns      slack at least 0            +0.097 ns (grade-1)             +1.144 ns
FIFO DOUT into the read-ahead, 10 ns               slack at least 0            about 1.5 ns planned            +0.689 ns
farthest register from its spare group             250 um                      228.6 um (release-2.1)          210.9 um
static IR drop, core over both levels              3%                          0.716% (release-2.1, 150 MHz)   not given by the flow
flat utilization                                   52%, within 3 points        52.9% (release-2.1)             51.6%
die area                                           5.95e6 um2                  5.335e6 um2                     5.917e6 um2
=================================================  ==========================  ==============================  ====================

The placed figures are with ideal clocks at the slow corner, and the ``rst_n``
figure is the least of the four lanes. The read-ahead register did not stay
at the DOUT pins, and 0.51 ns of the read path is the wire to it. The path
has +0.952 ns after the ECO stage.

Clocks and clock tree
---------------------

==================  ===============================  ===========  ===========  ==================================
Clock               Source                           Period (ns)  Setup        Reaches
                                                                  uncertainty
                                                                  (ns)
==================  ===============================  ===========  ===========  ==================================
``core_clk``        pad ``core_clk``                 7.5          0.2          macro ``clk``, capture bank, lanes,
                                                                               demapper, FIFO write port, register
                                                                               file, SPI request synchronizer
``out_clk``         pad ``out_clk``                  10.0         0.3          FIFO read port, serializer
``out_clk_fwd``     generated on port                10.0         0.3          the receiver
                    ``out_clk_fwd``, inverted
``spi_sck``         pad ``spi_sck``                  40.0         1.2          SPI slave
==================  ===============================  ===========  ===========  ==================================

Hold uncertainty is 0.05 ns for all clocks, and on-chip variation is
derated by 5% each way (10% on the kit's analog pad, whose tables are the
same at all corners). The three input clocks are asynchronous. Each
crossing between them passes a synchronizer or carries data held until a
synchronized handshake, and is bounded to one core clock period (7.5 ns,
or 6.666 ns at the 150 MHz grade) without a hold check. The core soft reset
reaches ``out_clk`` through a two-stage synchronizer, and ``rst_n`` and the
output soft reset are asserted asynchronously and released through a
synchronizer of each domain (section Resets). In mode ``shift``
``core_clk`` runs at 40 ns with 1.2 ns uncertainty, two clock muxes put the
``out_clk`` and ``spi_sck`` domains on it, and the bounds on ``rst_n`` and
``lock`` are 6.666 ns at both grades.

Mode ``func`` is one set of constraints for the flow and for sign-off, and
holds ``scan_en`` low in every session, the flow's included. The flow builds
one layout of each level at 6.666 ns. Its placement stages time mode
``func`` alone, with the cases on ``scan_en`` and ``test_mode`` lifted only
while load repair buffers their nets. From the clock tree on, every stage
(tree, global route, the ECO on the routed layout and the final extraction)
times mode ``func`` at the slow and fast corners and mode ``shift`` in
scenes of its own at the same corners, and hold is repaired in both modes.

Core clock tree
~~~~~~~~~~~~~~~

The ``core_clk`` pad faces the horizontal channel. A trunk of
``sg13g2_buf_16`` buffers, spaced about 300 um apart, runs from the core's left
edge to the crossing of the channels. It lies midway between the tops of the
lower lanes and the bottom of the record FIFO, and its last buffer stands
midway between the four lane clock pins. The tree below it takes clusters
of at most 8 sinks, which is the fanout limit of the cells' Liberty, and is
built to a skew target of 0.2 ns. It balances the lanes' clock pins by the
tree delay that the lane's Liberty gives, and it delays the macro's ``clk``
pin to the arrival at the registers. The ``out_clk`` and ``spi_sck`` trees
hang behind their clock muxes, whose test inputs take the trunk's end. The
tree builder balances each of these trees alone, so in mode ``shift`` a
short one can put its registers well ahead of the core's. The flow
therefore puts ``sg13g2_buf_1`` buffers ahead of a mux's test input until
its domain's earliest register is less than 0.12 ns ahead of the core's
earliest register at the slow corner.

The lane has a separate tree on ``clk`` with clusters of 8 sinks and a skew
target of 0.15 ns. It has 183 buffers in five levels over 1,088 sinks
(1,086 registers and the two banks). Its clock gates are reached about
0.6 ns before the registers, so the flow holds ``test_mode`` at 0 while it
repairs timing after the tree, and sign-off holds it constant in each mode.
The lane's port budgets count from the mean clock arrival at its registers.

================================================  ==============  ==========================
Lane clock tree, sign-off of the routed lane       Slow corner     Fast corner
================================================  ==============  ==========================
insertion, pin to registers                       0.83 ns         0.35 ns
skew                                              0.087 ns
spread of the port registers about the mean       0.052 ns
================================================  ==============  ==========================

These figures come from lane-route-1. The insertion limit is 3.5 ns from
the ``core_clk`` pad to any register, and the skew limit is 0.6 ns over all
registers and the macro's ``clk`` pin. The budget below is the plan's, with
the lane's share measured. The chip's tree has not yet been measured in a
recorded run.

=================================================  ==========  ====================
Insertion at the slow corner                       Plan (ns)   Measured (ns)
=================================================  ==========  ====================
pad, trunk and chip tree to a lane clock pin       1.7         not yet measured
lane tree                                          0.8         0.83 (lane-route-1)
total from the ``core_clk`` pad                    2.5         not yet measured
=================================================  ==========  ====================

Skew has three parts: the chip tree's spread over its sinks, the difference
between the insertion that the lane's Liberty gives and the lane's real
arrival, and the skew inside the lane. The flat timing check
(``make check-flat-timing``) times the chip with the routed lane netlists
and measures insertion and skew from the pad to each register and to the
macro's ``clk`` pin.

Forwarded clock
~~~~~~~~~~~~~~~

``out_clk_fwd`` is ``out_clk`` inverted in the forwarding cell
(``ppmrx_clock_forward``) and then delayed by the delay element
(``ppmrx_delay``) before its pad. The element has four stages, two
``sg13g2_dlygate4sd3_1`` and two ``sg13g2_dlygate4sd1_1``, for about 2 ns at
the slow corner. Four of the slowest stages gave 2.8 ns and left the record
bus only 0.03 ns of hold at the slow corner. The forwarding inverter is a
sink of the ``out_clk`` tree, so the forwarded clock starts where the record
bus is launched. The record bus is timed against ``out_clk_fwd`` one corner
at a time, because a session with both corners mixes their latencies.

Power
-----

The core supply is 1.2 V nominal (1.08 V at the slow corner, 1.32 V at the
fast one). Power uses Metal1, Metal5 and the two top metals, and signals
keep to Metal1 to Metal5.

Lane grid
~~~~~~~~~

==========  =========================================================  ===========  =============
Layer       Use                                                        Width (um)   Pitch (um)
==========  =========================================================  ===========  =============
Metal1      rails along the rows                                       0.44         3.78
Metal5      straps over each bank, crossing its Metal4 supply pins     2.00         20.0
TopMetal1   vertical straps, which are the lane's supply pins          2.20         50.4 per net
==========  =========================================================  ===========  =============

``VDD`` and ``VSS`` straps alternate 25.2 um apart on TopMetal1. The bank
straps' pitch puts straps of both nets over the ``VDD!`` and ``VDDARRAY!``
stretches of each bank.

Chip grid
~~~~~~~~~

=====================  ==================================================  ===========  ============
Layer                  Use                                                 Width (um)   Pitch (um)
=====================  ==================================================  ===========  ============
TopMetal1, TopMetal2   core ring, 4 um outside the core, 5 um between      15.0
                       nets, joined to the pads' TopMetal2 supply pins
Metal1                 rails along the rows                                0.44         3.78
TopMetal1              vertical straps                                     10.0         100.8
TopMetal2              horizontal straps, which cross the lanes and drop   10.0         100.8
                       onto their TopMetal1 pins
Metal5                 straps over the record FIFO                         2.00         20.0
=====================  ==================================================  ===========  ============

The four core supply pairs feed the ring through the supply buses of the pad
ring. The via stacks from the rails to TopMetal1 are at most four columns
of cuts wide, because stacks across the whole strap closed Metal2 and
Metal4 under it and ran the vertical channel over its routing capacity. The core grid
stays off the macro and its keep-out on TopMetal1 and TopMetal2, and off the
stretch from there to the pads on TopMetal2, where the analog feeds run.

The macro's ``VDDA`` and ``VSSA`` come from both analog pad pairs, on the
left and the bottom side, over separate metal. Each net runs an L inside
the keep-out, a TopMetal1 column beside the macro's left edge and a
TopMetal2 row below its bottom edge, so both of its pads reach it in metal
and not only through the macro. The feeds are 8 um wide with 5 um between
them and 5 um from the macro's TopMetal2 and from the core ring, which the
kit's rule for wide TopMetal2 asks. The macro draws 8 mA.

Static IR drop
~~~~~~~~~~~~~~

=====================  ===========  ============
Rail                   Limit        At 1.2 V
=====================  ===========  ============
core, inside the lane  1%           12 mV
core, chip level       2%           24 mV
core, lane and chip    3%           36 mV
``VDDA``, ``VSSA``     2%           24 mV
=====================  ===========  ============

The drops of the two levels add, so the core rail's 3% is shared out as
1% in the lane and 2% at the chip, and each level's sign-off holds its
share. ``make check-ir`` adds the lane's drop at each lane to the chip's
drop under it and checks the straps' current density. No IR drop has been
measured yet.

Sizes and margins
-----------------

Lane area
~~~~~~~~~

=================================================  =============  ================
Lane item                                          Area (um2)     Run
=================================================  =============  ================
standard cells at the first synthesis              97,882         lane-place-1
two banks                                          98,977
standard cells after placement and repair          121,030        lane-place-1
standard cells after routing                       125,212        lane-route-1
core                                               300,080
area free for cells (core less banks and halos)    191,876        lane-place-1
=================================================  =============  ================

The banks set the lane's width, 416.64 um plus a column of about 38 um of
rows at the pin edge. The height is two banks of 118.78 um with their
7.56 um halos and the logic band of 401.26 um. At routing the standard cells
take 65% of the area free for them (125,212 of 191,876 um2), which is the
placement's density target. Counted with the banks, the 1.x lane's
utilization was 73.3% after placement (lane-place-1) and 74.7% after routing
(lane-route-1), within the floorplan check's 75%. Release 2.0's stages
(107 flip-flops a lane) and its spare groups take the 2.0 lane to 76.3%
after placement and 77.7% after routing (run signoff-2.0-1), over the
check's 75%. Release 2.1 gives area back after synthesis (run recovery-1):
its lane has 126,019 um2 of standard cells after placement, 75.0% with the
banks, within the check, and 129,880 um2 (76.3%) after routing.

Area and power of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 keeps release 2.0's die, function and grades, and has targets of
its own against release 2.0's layouts (run recovery-0) and workload power
(run bench-2.0). Core power is the chip's power less its pad cells. Every
2.1 figure is from the release run release-2.1.

=============================================  ====================  ====================  ====================
Target                                         Limit                 Release 2.0           Release 2.1
=============================================  ====================  ====================  ====================
lane utilization after placement, banks in     at most 75%           76.3%                 75.0%
lane utilization after routing, banks in       none                  77.7%                 76.3%
lane standard cells after routing              5% below 2.0          134,335 um2           129,880 um2 (-3.3%),
                                                                                           missed
chip standard cells after routing              5% below 2.0          132,879 um2           128,042 um2 (-3.6%),
                                                                                           missed
lane power, 133.3 / 150 MHz                    5% below 2.0          10.79 / 12.14 mW      9.49 / 10.68 mW
                                                                                           (-12.0%)
chip core power, 133.3 / 150 MHz               5% below 2.0          63.23 / 69.83 mW      56.89 / 62.73 mW
                                                                                           (-10.0%, -10.2%)
chip power, 133.3 / 150 MHz                    none                  172.70 / 187.08 mW    166.36 / 179.96 mW
flat utilization                               52%                   53.9%                 52.9%
=============================================  ====================  ====================  ====================

The lane's scan flip-flops are 76,268 um2, 58.7% of its routed cells, and
cannot shrink, so 5% of the lane is 12% of the rest. Three layouts of the
lane reached 129,880, 129,993 and 131,355 um2 (run recovery-1).
The chip's scan flip-flops are 69,372 um2, 54% of its routed cells. Its
routed area moved by up to 2,000 um2 with each change of the placement, and
five layouts came to 125,874 to 128,042 um2; the smallest one left a
register 255 um from its nearest spare group, against the 250 um of section
Spare cells (run recovery-1). Both area targets are open.

Utilization
~~~~~~~~~~~

The target is 52% over the chip core, counting the
standard cells and macros of both levels. The utilization check
(``make check-utilization``) counts it in this way and passes within 3
points of the target.

=============================================  =============  ============================
Item                                           Area (um2)     Source
=============================================  =============  ============================
standard cells in four lanes                   500,848        4 x 125,212, lane-route-1
standard cells at the chip level               123,323        chip-route-3
eight banks                                    395,908
macro and record FIFO                          224,267
core                                           2,395,422
=============================================  =============  ============================

This gives 51.9% flat, and the check also holds the die to the outline of
5.335e6 um2 that the section Floorplan derives. For the deep-FIFO
derivative the check keeps the same band and holds the die to 5.95e6 um2
(section Deep-FIFO floorplan). The plan estimated 540,000 um2 of cells and
620,000 um2 of macros, and the macros came to 620,175 um2.

Channels
~~~~~~~~

The vertical channel is 161.28 um (336 sites) wide and the horizontal
channel 200.34 um (53 rows) high in release 2.1's chip. The plan had 120
and 180 um, at which the trial route after placement ran about 6,900
tracks over the adjusted capacity, most of them along the vertical channel
between the lanes' pin edges.

Detailed routing starts from a global route with no edge over its adjusted
capacity, but for one track on an edge that the router reports with free
tracks. Release 2.1's chip needs that one track at the FIFO's upper left
corner, outside the core, where wires between the demapper's cells above
and below the macro pass.

The vertical channel carries the pins of two lanes lengthwise, up to 380
wires at the top of the lower lanes' pin band. It routes them on Metal2 and
Metal4, each with a 0.48 um pitch. With the layer adjustments of
chip-place-1, which hold back 65% of Metal2 and 15% of Metal4 for pin
access and detailed routing, 120 um gives about 300 tracks and 161.28 um
about 400. The horizontal channel holds the record FIFO (136.97 um), the
15 rows below it that carry the clock trunk and the cells along the
channel, and 6.67 um above it, which is closed to routing. The deep-FIFO
derivative's horizontal channel holds the same rows and strip around its
385.37 um FIFO and is 449.82 um (119 rows) high.

Loop budget
~~~~~~~~~~~

The limit is 32 cycles from a symbol's last count write to the NCO applying
its correction, measured at the lane's ports from ``stat_window_done`` to
``stat_nco_load``. The lane's schedule follows, in cycles after s_close.

=====================================================  =====================
Step                                                   Cycle
=====================================================  =====================
offset stage (bin offsets of the sample)               0
bin stage                                              1
counts, slot 63 closes                                 2
word packing                                           3
word 15 written                                        4
``stat_window_done`` at the port, read of word 0       5
read of word w presented to the bank                   5 + w
DOUT register holds word w                             7 + w
pre-sort registers hold word w                         8 + w and 9 + w
merge of word w into the list                          9 + w (24 for word 15)
error detector                                         25 and 26
decision pushed into the queue                         edge 27
PI filter                                              27 and 28
low halves of the bin multiples                        29
NCO load, high halves of the bin multiples             30
``stat_nco_load`` at the port, first sample with the   31
new word
=====================================================  =====================

The loop takes 26 cycles against the limit of 32, so 6 cycles remain for
stages that timing closure may add. Release 2.0 added two stages for the
150 MHz grade. The offset stage registers the bin offsets of a sample ahead
of the pixel select, and lies before the last count write, so it does not
count. The bin multiples (3, 5 and 7 times the new frequency word) take a
cycle of their own: their low 13 bits are summed in the cycle after the
filter and kept with their carries, and the high 14 bits finish at the NCO
load. The new word holds still over both cycles, because decisions come at
least 25 cycles apart. The filter's clamp allows symbols of 25 to 43
cycles, and the pipeline accepts symbol ends over that whole range. The
demapper takes at most 6 cycles a decision at k = 6, so a round of four
lanes (24 cycles) fits in the shortest symbol.

SPI turnaround for window reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read leaves the SPI slave as a request toggle at the rising edge of
``spi_sck`` that samples bit 15, and the status byte is loaded at the edge
that samples bit 23. The acknowledge passes a two-stage synchronizer on
``spi_sck``, so it must reach the first stage by the edge that samples
bit 21. At 25 MHz that leaves six periods less the 1.2 ns setup
uncertainty, 238.8 ns, at both grades. From the request toggle to the
acknowledge toggle the core side takes the lane's read and 7 core cycles
more. The budget counts the lane's read at its bound of 24 cycles (section
Diagnostic read) and not at the longest read seen, because the lane
acknowledges some reads at c + 23. The core side then takes 31 cycles:

=======================================  ===========  ===========
Figure                                   133.3 MHz    150 MHz
=======================================  ===========  ===========
slave's allowance, 6 x 40 ns - 1.2 ns    238.8 ns     238.8 ns
core side, 24 + 7 = 31 cycles            232.5 ns     206.6 ns
margin                                   6.3 ns       32.2 ns
=======================================  ===========  ===========

At 133.3 MHz the margin is less than one core cycle, so one more register
anywhere between the request toggle and the acknowledge toggle would break
the budget at that grade. The register file therefore takes the lane's
``diag_ack`` without a register.

Output skid and FIFO
~~~~~~~~~~~~~~~~~~~~

``out_ready`` passes a two-stage synchronizer, so the serializer launches at
most two bytes after it first samples ready low. Because ``out_ready`` is
asynchronous, the first sample can come one ``out_clk`` edge late, so the
receiver must accept three bytes after it deasserts ready.

Four lanes give four records a symbol. At the nominal 32 cycles (240 ns) the
output bus needs 160 ns of every 240 ns, and at the shortest symbol of 25
cycles (187.5 ns) it still needs only 160 ns. Release 2.1's 256 records
cover any stall of the receiver that begins with the FIFO drained, up to 63
nominal symbols (15.12 us), and the deep-FIFO derivative's 1,024 records
such a stall of up to 255 (61.2 us). A stall of a full 64 or 256 symbols
can overflow them, because the rise of ready and the freed places each pass
a synchronizer. After a full covered stall the FIFO takes about 31 us to
drain at 133.3 MHz with nominal symbols, and four times as long in the
derivative, so a second stall within that time can overflow it. The section
Speed grades gives the figures at 150 MHz and at the filter's clamp.

FIFO read path
~~~~~~~~~~~~~~

Port B of the record FIFO reads on ``out_clk`` (10 ns), at most once a
cycle, into the register that holds the record read ahead for the
serializer. The 1,024 x 32 macro
takes 7.41 to 7.55 ns from ``B_CLK`` to ``B_DOUT`` at the slow corner for
the clock slews and small loads of a register beside its pins (7.48 ns in
its datasheet), against 5.25 to 5.39 ns for release 2.1's macro. In the
derivative this read-ahead register therefore stands at the DOUT pins, so
that only its setup follows the access.

=================================================  ==============
Read path of the derivative, slow corner           Time (ns)
=================================================  ==============
``out_clk`` period                                 10.00
setup uncertainty                                  -0.30
access, 7.55 ns with 5% OCV                        -7.93
setup of the read-ahead register                   about -0.3
left for the wires and the clock skew              about 1.5
=================================================  ==============

In mode ``shift`` port B runs on ``core_clk`` at 40 ns, which leaves ample
room. Port A only writes, on ``core_clk``, and its setup and hold times are
those of release 2.1's macro. Its write spacing is set by the write buffer
(section Write buffer).

Cell count and list depth
-------------------------

Release 2.0 synthesizes both levels from its RTL at 6.666 ns, so that one
netlist of each level serves both grades. Counts are instances of each
level's netlist, with ``RANK_DEPTH`` at 8 (run signoff-2.0-1).

===================================  ========  =========  ================
Level                                Cells     Registers  Limit
===================================  ========  =========  ================
lane, with its two banks             5,959     1,193      under 11,000
chip level, lanes as blocks          5,166     1,058      under 16,000
in all (4 x 5,959 + 5,166)           29,002    5,830      about 30,000
===================================  ========  =========  ================

The lane's 107 new registers are the offset stage (56), the low halves of
the bin multiples and their strobe (43) and the gains carried with the
decision (8). The chip level's instances include its six macros and 66
pads.

The first synthesis of release 1.0 counted the following.

===================================  ========  =========  ===========  ================
Level                                Cells     Registers  Area (um2)   Run
===================================  ========  =========  ===========  ================
lane, with its two banks             5,872     1,086      196,859      lane-place-1
chip level, lanes as blocks          5,094     1,051      86,756       chip-place-1
in all (4 x 5,872 + 5,094)           28,582    5,395
===================================  ========  =========  ===========  ================

The chip level's 5,094 instances are 5,022 standard cells (2,931 logic
cells, 1,051 registers and 1,040 buffers and inverters), six macros (four
lanes, the front-end macro and the record FIFO) and 66 pads. Its area in
the table is that of the standard cells alone. The plan expected about
5,500 cells a lane and 8,000 for the chip's own logic. The lane came out 7%
larger and the chip's own logic smaller.

Trial syntheses of the lane with only ``RANK_DEPTH`` changed gave these
counts. The totals take the chip level's count at depth 8.

============  =======  ==========  =========  ===========  ==============
RANK_DEPTH    K_MAX    Lane cells  Registers  Area (um2)   In all
============  =======  ==========  =========  ===========  ==============
5             4        5,230       1,054      189,644      26,014
6             5        5,549       1,070      193,236      27,290
8             6        5,872       1,086      196,859      28,582
10            6        5,872       1,086      196,859      28,582
12            6        5,872       1,086      196,859      28,582
============  =======  ==========  =========  ===========  ==============

``RANK_DEPTH`` stays at 8. The detector reads entries 0 to k - 1 and the
tie test reads entry k, so only entries 0 to ``K_MAX`` feed anything, and
synthesis removes the entries beyond them. Depths 8 to 12 therefore give the
same lane. Depths 5 and 6 lower ``K_MAX`` and move the count further from
the planned 30,000. Depth 7 keeps ``K_MAX`` at 6 and was not synthesized.
The planned depth of 8 gives the full k range and the count nearest the
plan, and no logic is added to reach a size.
