Bankswallow-PPMRX interface
===========================

This is what you see at the ports and registers of the chip and of the lane
partition. The behaviour behind them is in the specification.

Both products, release 2.1's chip and the deep-FIFO derivative (release
3.0), have the same pads, lane ports and register map. They differ in the
record FIFO's depth and in three registers, as the section Register map
gives.

Chip pads
---------

==================  =====  ====================  ====================================================
Pad                 Dir    Clock                 Function
==================  =====  ====================  ====================================================
``det[15:0]``       in     none                  detector inputs, analog pads straight to the macro,
                                                 pixel p of lane i on ``det[4i + p]``
``core_clk``        in     ``core_clk``          133.3 MHz core clock
``out_clk``         in     ``out_clk``           100 MHz output clock
``rst_n``           in     async                 chip reset, active low
``out_data[7:0]``   out    ``out_clk_fwd``       record byte
``out_valid``       out    ``out_clk_fwd``       byte valid
``out_last``        out    ``out_clk_fwd``       last byte of a record
``out_clk_fwd``     out    generated             forwarded output clock
``out_ready``       in     async                 receiver ready
``spi_sck``         in     ``spi_sck``           SPI clock, up to 25 MHz
``spi_cs_n``        in     ``spi_sck``           SPI chip select, active low
``spi_mosi``        in     ``spi_sck``           SPI data in
``spi_miso``        out    ``spi_sck``           SPI data out
``spi_irq``         out    async                 interrupt, active high
``status[1:0]``     out    async                 bit 0 front-end lock, bit 1 ready
``test_mode``       in     static                1 selects mode ``shift``
``scan_en``         in     ``core_clk``          scan shift enable
``scan_in[3:0]``    in     ``core_clk``          scan chain inputs
``scan_out[3:0]``   out    ``core_clk``          scan chain outputs
==================  =====  ====================  ====================================================

Ready (``status[1]``) is high when the reset configuration has been written
to the macro and the core soft reset is clear. Lock (``status[0]``) is the
macro's ``lock`` flag after a two-stage synchronizer on ``core_clk``.

``scan_out[3:0]`` is defined only in mode ``shift``, and a receiver must not
sample it in mode ``func`` (``test_mode`` = 0).

Photon front end
----------------

The front-end macro (``photon_fe``) takes each detector pad straight to its
``det`` input and time-tags the pulses against its ``clk``, which is the
core clock at the macro's pin.

==================  =====  ===============================================================
Port                Dir    Function
==================  =====  ===============================================================
``det[15:0]``       in     detector pulse of pixel i, from pad ``det[i]``
``clk``             in     core clock
``hit_flag[15:0]``  out    pixel i had a rising edge on ``det[i]`` in the last cycle
``hit_fine[47:0]``  out    eighth of the last cycle in which that edge fell, pixel i in
                           bits 3i+2:3i
``cfg_data[15:0]``  in     configuration word
``cfg_we``          in     write ``cfg_data`` at this rising edge of ``clk``
``lock``            out    the delay-locked loop has locked, asynchronous
==================  =====  ===============================================================

Cycle n of the macro runs from the rising edge of ``clk`` at T(n) up to the
next one at T(n + 1). An edge that falls exactly on T(n + 1) belongs to
cycle n + 1. For a rising edge of ``det[i]`` at time t in cycle n,
``hit_flag[i]`` is high and ``hit_fine[3i+2:3i]`` holds
floor(8 (t - T(n)) / (T(n + 1) - T(n))). Only the first rising edge of a
pixel in a cycle counts, and later ones in the same cycle are lost. The
macro reacts to rising edges alone, so the width of a pulse does not
matter, but a pixel must fall before it can rise again. A pixel without an
edge shows ``hit_flag[i]`` low and a fine time of no meaning.

The outputs of cycle n are valid from 3.0 ns after T(n + 1) and held until
0.5 ns after T(n + 2), as the macro's Liberty views give. ``cfg_data`` and
``cfg_we`` need 2.6 ns setup and 0.3 ns hold at the rising edge of ``clk``,
and the last word written is kept. ``lock`` rises 32 cycles after ``clk``
starts. It falls, asynchronously, whenever the delay-locked loop loses its
lock, for any length of time from a fraction of a cycle up, and rises again
once the loop has locked again. No reset of the chip reaches the macro, so
no reset makes ``lock`` fall. The macro's behavioural model drops ``lock``
only when a testbench asks it to, by calling ``photon_fe_lock_pkg::drop``
with the time for which ``lock`` is to stay low, which can be a fraction of
a cycle, and ``lock`` then falls at once and rises again when that time has
passed.

Lane ports
----------

Every lane input and output is registered inside the lane. Cycle n is the
clock period that begins at the lane's edge n, as the specification's lane
timing reference defines it, and a strobe that is high in cycle n is high
from edge n to edge n + 1. Times below are given relative to s_close, the
sample in which slot 63 of a symbol closes.

============================  =====  ==================================================
Port                          Dir    Function
============================  =====  ==================================================
``clk``                       in     core clock
``rst_n``                     in     asynchronous reset, active low
``hit_flag[3:0]``             in     hit of pixel p
``hit_fine[11:0]``            in     fine time of pixel p in bits 3p+2:3p
``cfg_k[2:0]``                in     k for the next symbol
``cfg_kp[3:0]``               in     proportional gain field
``cfg_ki[3:0]``               in     integral gain field
``cfg_freeze``                in     freeze the count window
``cfg_slip_req``              in     one-cycle slip request
``cfg_slip[5:0]``             in     slots to discard, with ``cfg_slip_req``
``dec_valid``                 out    a decision is waiting
``dec_slots[35:0]``           out    chosen slot of entry i in bits 6i+5:6i
``dec_k[2:0]``                out    k of the decision
``dec_erased``                out    tie flag
``dec_seq[1:0]``              out    symbol number, low bits
``dec_ready``                 in     one-cycle acknowledge of the decision shown
``diag_req``                  in     one-cycle window read request
``diag_addr[8:0]``            in     {bank, location[3:0], word[3:0]}
``diag_ack``                  out    one-cycle read acknowledge
``diag_data[31:0]``           out    read data, held until the next acknowledge
``stat_window_done``          out    one-cycle strobe, word 15 of a symbol written
``stat_nco_load``             out    one-cycle strobe, new frequency word applied
``stat_dec_lost``             out    one-cycle strobe, decision dropped
``stat_slip_done``            out    one-cycle strobe, slip carried out
``stat_slip_pending``         out    a slip waits for its symbol end
``stat_frozen``               out    freeze in effect
``stat_freeze_symbol[15:0]``  out    last symbol written before the freeze
``stat_symbol[15:0]``         out    number of the symbol being received
``stat_freq[23:0]``           out    frequency word
``test_mode``                 in     mode ``shift``
``scan_en``                   in     scan shift enable
``scan_in``                   in     scan chain input
``scan_out``                  out    scan chain output
============================  =====  ==================================================

Decision handshake
~~~~~~~~~~~~~~~~~~

The demapper takes the decision on ``dec_*`` when ``dec_valid`` is high and
pulses ``dec_ready`` for one cycle in the same cycle, here cycle c. A pulse
counts only when ``dec_valid`` is high in that cycle, and a pulse while
``dec_valid`` is low is ignored. The lane removes the entry at edge c + 3.
In cycles c + 1 and c + 2 the ports still show the entry just taken, and
from cycle c + 3 they show the next entry, or ``dec_valid`` is low.

You must not pulse ``dec_ready`` in cycle c + 1 or c + 2. Such a pulse
counts as well and removes the entry shown from cycle c + 3 before anyone
has seen it. The chip's demapper waits four cycles after each pulse before
it serves the same lane again.

A decision is pushed into the two-entry queue at edge s_close + 27, and
``dec_valid`` rises in cycle s_close + 27 when the queue was empty. The
decision finds the queue full only when the queue holds two entries and
none leaves at that same edge. The new decision is then dropped, and
``stat_dec_lost`` is high in cycle s_close + 27.

Window read
~~~~~~~~~~~

A ``diag_req`` pulse in cycle c starts a read of the ``diag_addr`` given in
the same cycle. ``diag_ack`` pulses for one cycle in a cycle from c + 5 to
c + 24, and ``diag_data`` holds the word from that cycle until the next
acknowledge. A ``diag_req`` pulse from cycle c up to and including the
cycle before ``diag_ack`` is ignored, and a pulse in the cycle of
``diag_ack`` starts the next read.

Reads of 23 cycles occur while their bank is written most often, as with
the frequency word at the loop filter's upper clamp. Your logic must
therefore allow for the whole range, as the register file's SPI turnaround
does (specification, section SPI turnaround for window reads).

When a read and a write meet on one bank, the write and the ranker read go
first, and the diagnostic read waits. A read of a location that is being
written returns either the old or the new word, so read only frozen
symbols.

Status outputs
~~~~~~~~~~~~~~

=============================  ===============================================================
Output                         When it changes
=============================  ===============================================================
``stat_window_done``           high in cycle s_close + 5
``stat_nco_load``              high in cycle s_close + 31, the first sample with the new word
``stat_freq``                  shows the new word from cycle s_close + 32, and 0x800000 after
                               reset
``stat_symbol``                increments in cycle e + 2, where e is the sample in which the
                               symbol ends
``stat_frozen``,               change at edge s_close + 2 of the symbol whose freeze setting
``stat_freeze_symbol``         was sampled at edge s_close + 1. ``stat_freeze_symbol`` is 0
                               after reset.
``stat_dec_lost``              high in cycle s_close + 27 of the symbol whose decision was
                               dropped
``stat_slip_pending``          high from cycle r + 1, where edge r registered the request,
                               through the sample in which the slipped symbol ends
``stat_slip_done``             high in the cycle after that sample
=============================  ===============================================================

A slip request registered in the last sample of a pending slip is ignored,
and one registered at the next edge is accepted.

Register map
------------

Registers are 32 bits wide. Fields not listed read 0. Lane i, from 0 to 3,
has its registers at 0x0010 + 16i to 0x0014 + 16i.

===========  ===================  ====  ===========  ==========================================
Address      Name                 Acc   Reset        Fields
===========  ===================  ====  ===========  ==========================================
0x0000       ``ID``               RO    by product   chip identification
0x0001       ``CONTROL``          RW    0            [0] core soft reset, [1] output soft reset
0x0002       ``SYMBOL_K``         RW    4            [2:0] k
0x0003       ``LOOP_GAIN``        RW    0x060B       [3:0] kp, [11:8] ki
0x0004       ``FREEZE``           RW    0            [3:0] freeze of lane i
0x0005       ``STATUS``           RO    -            [0] front-end lock, [1] configuration write
                                                     busy, [2] core soft reset, [3] output soft
                                                     reset, [7:4] lane i frozen
0x0006       ``EVENTS``           W1C   0            [3:0] decision lost in lane i, [4] FIFO
                                                     overflow, [5] front-end lock lost
0x0007       ``IRQ_ENABLE``       RW    0x1F         [5:0] enables of ``EVENTS``
0x0008       ``FE_CONFIG``        RW    0x00F0       [15:0] macro configuration word
0x0009       ``FIFO_LEVEL``       RO    0            [8:0], or [10:0] in the derivative, records
                                                     in the FIFO, write side
0x000A       ``LANE_ENABLE``      RW    0xF          [3:0] records of lane i enabled
0x000B       ``REVISION``         RO    by product   [15:8] major, [7:0] minor release number
0x0010+16i   ``LANE_STATUS``      RO    -            [0] frozen, [1] slip pending,
                                                     [13:8] last loop latency in cycles
0x0011+16i   ``LANE_SYMBOL``      RO    -            [15:0] symbol being received
0x0012+16i   ``LANE_FREEZE_SYM``  RO    -            [15:0] last symbol before the freeze
0x0013+16i   ``LANE_FREQ``        RO    -            [23:0] frequency word
0x0014+16i   ``LANE_SLIP``        WO    -            [5:0] slots to discard once
0x1000+      ``WINDOW``           RO    -            address bits [10:9] lane, [8] bank,
                                                     [7:4] location, [3:0] word
===========  ===================  ====  ===========  ==========================================

Three registers and the FIFO's overflow point differ by product:

==================  =========================  =========================
Register or figure  Release 2.1's chip         Deep-FIFO derivative
==================  =========================  =========================
``ID``              0x50504D31                 0x50504D32
``REVISION``        0x0201                     0x0300
``FIFO_LEVEL``      [8:0], 0 to 256            [10:0], 0 to 1,024
overflow point      256 records                1,024 records
==================  =========================  =========================

The overflow point is the number of records that the FIFO holds when it
refuses the next one. It counts the record read ahead for the serializer
and, in the derivative, the records in the write buffer.

``spi_irq`` is high while any bit of ``EVENTS`` and ``IRQ_ENABLE`` are both
set. Writing 1 to a bit of ``EVENTS`` clears it. ``WINDOW`` spans 0x1000 to
0x17FF. No reset clears the count windows, so after a reset a location
holds no defined symbol's counts until its symbol has been written. A write
to a read-only register, ``WINDOW`` included, returns done and changes
nothing. A read of ``LANE_SLIP`` returns done with data 0.

``STATUS[1]`` is high from a write of ``FE_CONFIG`` until the macro has
taken the word, and from the release of ``rst_n`` until the reset
configuration has been written. ``STATUS[7:4]`` and ``LANE_STATUS[0]``
follow each lane's ``stat_frozen``.

``LANE_STATUS[1]`` is high from the cycle after a ``LANE_SLIP`` write is
accepted, while the request is still on its way to the lane, until the lane
has carried out the slip. ``LANE_STATUS[13:8]`` holds the number of cycles
from ``stat_window_done`` to ``stat_nco_load`` of the lane's last measured
symbol, which is 26 in normal operation (25 in release 1.x). Symbols can be
shorter than the loop, so a second window done can come before the first
one's NCO load. The register file keeps two measurements a lane, and each
NCO load ends the older one. A core soft reset drops the open measurements.
The register saturates at 63, is reset only by ``rst_n`` and keeps its value
through both soft resets.

``LANE_ENABLE[i]`` clear stops the records of lane i and its lost-decision
events, while the lane and the demapper run on and the other lanes' records
are unchanged. A write takes effect for every record that the demapper
registers from the edge after the one at which the write is carried out,
including decisions already waiting; the specification, section Lane
enable, gives the edges. The register is reset to 0xF by ``rst_n`` only,
keeps its value through both soft resets, and can be written while either
is set. ``REVISION`` reads 0x0201 in release 2.1 (0x0101 in release 1.1,
0x0102 in release 1.2 and 0x0200 in release 2.0), and ``ID`` is unchanged
in these releases. The deep-FIFO derivative reads 0x0300 and has its own
``ID``, so software tells the products apart by ``ID``.

``EVENTS[5]`` is set two ``core_clk`` edges after the synchronizer's first
stage first takes the macro's ``lock`` low, once the synchronizer has shown
it high, one edge after ``status[0]`` falls, and stays set until you write
1 to it; rising lock sets nothing. A drop of 8.5 ns or longer is always
seen. Mask ``EVENTS`` and ``IRQ_ENABLE`` to the bits you handle: a driver
written for 1.1 that writes 0xFFFFFFFF to ``IRQ_ENABLE`` enables the new
event.
``IRQ_ENABLE[5]`` is reset to 0, so the new event raises no interrupt until
you enable it. Both are reset by ``rst_n`` alone and keep their values
through both soft resets; a lock loss during a soft reset is recorded, one
during ``rst_n`` is not. The specification, section Front-end lock loss,
gives the edges and the resets. Release 1.1 reads both bits as 0.

``FIFO_LEVEL`` counts the records written and not yet taken by the
serializer, the one read ahead for the serializer included. In the
derivative it also counts the records that wait in the write buffer, up to
two, which the memory has not yet written. It follows the read side about
three core cycles late, because the read pointer passes a synchronizer.
A read registered at edge w counts the records accepted up to edge w - 2.
The serializer takes a record from the FIFO at the ``out_clk`` edge that
launches its first byte, so no record is held outside the FIFO's count
before it begins.

Outcome of each access
~~~~~~~~~~~~~~~~~~~~~~

The rows are tried in order, and the first that matches gives the outcome.
The range checks compare the whole 32-bit word that is written, so a write
of 0x104 to ``SYMBOL_K`` is refused.

====  =============================================  ===================================
Row   Access                                         Status
====  =============================================  ===================================
1     any, while the reset configuration is written  busy, nothing done
2     ``SYMBOL_K`` write, core soft reset clear      busy, k unchanged
3     ``SYMBOL_K`` write of 0 or above ``K_MAX``     refused, k unchanged
4     ``FE_CONFIG`` write while the last word is     busy
      still being written to the macro
5     lane register or ``WINDOW``, read or write,    busy
      core soft reset set
6     ``LANE_SLIP`` write, slip pending in that      busy
      lane
7     ``LANE_SLIP`` write of 0 or above 63           refused
8     unknown address                                refused, reads 0
9     any other                                      done
====  =============================================  ===================================

A ``FE_CONFIG`` write that is done is written to the macro in the following
three cycles. A register write and a hardware update of the same register
in one cycle (an ``EVENTS`` clear and a new event) leave the bit set.

SPI access timing
~~~~~~~~~~~~~~~~~

Edge n below is the rising edge of ``spi_sck`` that samples bit n of the
frame. A read is passed to the core at edge 15 and a write at edge 47. The
slave loads the status byte at edge 23 for a read and at edge 55 for a
write. The status and the read data give the access's outcome only when the
core's acknowledge has reached the SPI side by then. Otherwise the status is
busy and the data 0, and an access that reached the core is still carried
out. At 25 MHz every access, a window read included, is acknowledged in
time.

The request toggle passes a two-stage synchronizer into the core. If r is
the first ``core_clk`` edge that samples the changed toggle, the register
file takes the access at edge r + 2 and carries it out at edge r + 3: a
write changes its register there, and a read registers its data there. A
window read asks the lane at edge r + 3 and answers when the lane has
served it (specification, section Diagnostic read).

A read of ``LANE_SYMBOL``, ``LANE_FREEZE_SYM`` or ``LANE_FREQ`` registers
at edge r + 3 the lane's ``stat_symbol``, ``stat_freeze_symbol`` or
``stat_freq`` of cycle r + 2. ``LANE_STATUS[1:0]`` and ``STATUS[7:4]``
return the lane's ``stat_frozen`` and ``stat_slip_pending`` of cycle r + 1,
because the register file registers those two first. ``LANE_STATUS[1]`` is
also high from the accepted ``LANE_SLIP`` write on (section Register map).

The register file drives the lanes' ``cfg_*`` inputs straight from its
registers. A write of ``LOOP_GAIN``, ``FREEZE`` or ``LANE_SLIP`` carried out
at edge w is therefore registered by the running lanes at edge w + 1.

The slave passes one access at a time. A frame whose request finds the
previous request not yet acknowledged is not passed to the core and returns
busy. Accesses are therefore carried out in the order of their frames.

Only ``spi_cs_n`` resets the frame logic. The request and acknowledge
registers are reset by ``rst_n`` alone, so a frame whose request edge passes
while ``rst_n`` is low returns busy. For three core cycles after ``rst_n``
is released the register file takes the request toggle as its reference,
and it answers a request seen then as busy without carrying it out.

Keep ``spi_cs_n`` high while ``rst_n`` is released. The frame counter then
stays at zero, so no request edge can meet the release, and the request
registers reload their reset value at every ``spi_sck`` edge near it.

Resets and records
~~~~~~~~~~~~~~~~~~

================================  ==============================================================
Event                             Effect on records
================================  ==============================================================
core soft reset set               The lanes and the demapper stop and lose their decisions. The
                                  FIFO drops every record, the one read ahead for the
                                  serializer included. A record that the serializer has taken
                                  before the reset reaches the FIFO's read side is sent whole.
output soft reset set             The serializer stops at once, without waiting for
                                  ``out_clk``, so a record can end between bytes and the last
                                  byte can be cut short. The FIFO drops every record.
either soft reset cleared         Both FIFO sides restart empty. After the core soft reset the
                                  lanes' edge 0 is the first rising edge of ``core_clk`` at
                                  which ``status[1]`` is sampled high.
================================  ==============================================================

After you set the output soft reset, drop any part of a record that you
hold and take the next byte with ``out_valid`` high as the first byte of a
record. A record that a soft reset drops never sets ``EVENTS[4]``, even when
it found the FIFO full. The specification, section Resets, gives the edge
at which each soft reset reaches the FIFO.

Output bus
----------

=================  ==========================================================
Signal             Timing at the pads
=================  ==========================================================
``out_data``,      launched on the rising edge of ``out_clk``, and valid from
``out_valid``,     4.5 ns before to 1.0 ns after the rising edge of
``out_last``       ``out_clk_fwd`` into 10 pF
``out_clk_fwd``    ``out_clk`` inverted and delayed by about 2 ns
=================  ==========================================================

A byte is transferred on each rising edge of ``out_clk_fwd`` with
``out_valid`` high. A record's bytes may be separated by cycles with
``out_valid`` low when ``out_ready`` is low. After you deassert
``out_ready``, accept up to three more bytes.

When the FIFO is empty, the first byte of a record is launched at the
fifth or sixth rising edge of ``out_clk`` after the ``core_clk`` edge at
which the FIFO accepts the record, provided that ``out_ready`` is high for
the last three ``out_clk`` cycles before that launch. A record accepted
while the read side is in reset is launched at the fifth rising edge of
``out_clk`` after the read side leaves it.

The record FIFO holds 256 records in release 2.1's chip and 1,024 in the
deep-FIFO derivative, counting the one that is read ahead for the serializer
and the derivative's write buffer. A record that finds it full is dropped,
and ``EVENTS[4]`` is set.
