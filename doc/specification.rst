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
model in ``model/`` to match the RTL bit for bit.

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
{l[3:0], w[3:0]}. Word 15 of a symbol is written in the third cycle after
s_close (cycle s_close + 3).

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

The new frequency word applies from sample s_close + 29: freq_s is the old
value for s < s_close + 29 and the new one from there on. The loop latency
is measured at the lane's ports from ``stat_window_done`` (high in cycle
s_close + 4) to ``stat_nco_load`` (high in cycle s_close + 29), so it is
25 cycles against the limit of 32.

==================================================  ==========================
Event (lane cycle, relative to s_close)             Cycle
==================================================  ==========================
slot 63 closes                                      0
word 15 written (internal window done)              3
``stat_window_done`` at the port                    4
new frequency word loaded (internal NCO load)       28
``stat_nco_load`` at the port, first sample with    29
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

Record FIFO and output bus
--------------------------

The FIFO holds 256 records. A record that finds it full is dropped, and the
overflow flag is set. The serializer sends each record as four bytes, most
significant first, one byte per ``out_clk`` cycle with ``out_valid`` high and
``out_last`` on the fourth byte. It sends records back to back while the FIFO
holds records and ``out_ready`` is high. ``out_ready`` passes a two-stage
synchronizer, so a byte may still be launched on each of the two
``out_clk`` edges after the one at which it is first sampled low. Because
``out_ready`` is asynchronous, the receiver must accept up to three bytes
after it deasserts ready.

The forwarded clock ``out_clk_fwd`` is ``out_clk`` inverted and delayed by
about 2 ns at the slow corner. The receiver captures on its rising edge.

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
core soft reset     lanes, demapper, FIFO write side, and the FIFO read pointer
                    through a synchronizer
output soft reset   serializer, FIFO read side, and the FIFO write pointer
                    through a synchronizer
``spi_cs_n`` high   SPI frame logic
==================  ============================================================

The register file is reset only by ``rst_n``, so settings and sticky
flags survive the soft resets. A port whose logic is in reset accepts
nothing: ``out_valid`` stays low, and SPI accesses to a block in reset
return busy. After every release of ``rst_n`` the configuration writer
writes the register file's reset configuration to the macro, and every SPI
access returns busy until that is done.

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
core's own flops and then through lane i to ``scan_out[i]``.

Photon front-end macro
----------------------

On each rising edge of its ``clk`` the macro presents, 3.0 ns later and held
0.5 ns past the next edge, each pixel's first photon of the cycle that has
just ended: a hit flag and the fine time floor((t - T) / (period / 8)), where
T is the start of that cycle. A later photon of the same pixel in the same
cycle is lost. ``cfg_data`` and ``cfg_we`` are sampled on the rising edge of
``clk`` (2.6 ns setup, 0.3 ns hold), and the last word written is kept.
``lock`` rises asynchronously once the delay-locked loop has locked, 32
cycles after ``clk`` starts.
