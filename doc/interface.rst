Bankswallow-PPMRX interface
===========================

This is what you see at the ports and registers of the chip and of the lane
partition. The behaviour behind them is in the specification.

Chip pads
---------

===============  =====  ====================  ====================================================
Pad              Dir    Clock                 Function
===============  =====  ====================  ====================================================
``det[15:0]``    in     none                  detector inputs, analog pads straight to the macro
``core_clk``     in     ``core_clk``          133.3 MHz core clock
``out_clk``      in     ``out_clk``           100 MHz output clock
``rst_n``        in     async                 chip reset, active low
``out_data[7:0]`` out   ``out_clk_fwd``       record byte
``out_valid``    out    ``out_clk_fwd``       byte valid
``out_last``     out    ``out_clk_fwd``       last byte of a record
``out_clk_fwd``  out    generated             forwarded output clock
``out_ready``    in     async                 receiver ready
``spi_sck``      in     ``spi_sck``           SPI clock, up to 25 MHz
``spi_cs_n``     in     ``spi_sck``           SPI chip select, active low
``spi_mosi``     in     ``spi_sck``           SPI data in
``spi_miso``     out    ``spi_sck``           SPI data out
``spi_irq``      out    async                 interrupt, active high
``status[1:0]``  out    async                 bit 0 front-end lock, bit 1 ready
``test_mode``    in     static                1 selects mode ``shift``
``scan_en``      in     ``core_clk``          scan shift enable
``scan_in[3:0]`` in     ``core_clk``          scan chain inputs
``scan_out[3:0]`` out   ``core_clk``          scan chain outputs
===============  =====  ====================  ====================================================

Ready (``status[1]``) is high when the reset configuration has been written
to the macro and the core soft reset is clear.

Lane ports
----------

Every lane input and output is registered inside the lane.

======================  =====  ==================================================
Port                    Dir    Function
======================  =====  ==================================================
``clk``                 in     core clock
``rst_n``               in     asynchronous reset, active low
``hit_flag[3:0]``       in     hit of pixel p
``hit_fine[11:0]``      in     fine time of pixel p in bits 3p+2:3p
``cfg_k[2:0]``          in     k for the next symbol
``cfg_kp[3:0]``         in     proportional gain field
``cfg_ki[3:0]``         in     integral gain field
``cfg_freeze``          in     freeze the count window
``cfg_slip_req``        in     one-cycle slip request
``cfg_slip[5:0]``       in     slots to discard, with ``cfg_slip_req``
``dec_valid``           out    a decision is waiting
``dec_slots[35:0]``     out    chosen slot of entry i in bits 6i+5:6i
``dec_k[2:0]``          out    k of the decision
``dec_erased``          out    tie flag
``dec_seq[1:0]``        out    symbol number, low bits
``dec_ready``           in     one-cycle acknowledge of the decision shown
``diag_req``            in     one-cycle window read request
``diag_addr[8:0]``      in     {bank, location[3:0], word[3:0]}
``diag_ack``            out    one-cycle read acknowledge
``diag_data[31:0]``     out    read data, held until the next acknowledge
``stat_window_done``    out    one-cycle strobe, word 15 of a symbol written
``stat_nco_load``       out    one-cycle strobe, new frequency word applied
``stat_dec_lost``       out    one-cycle strobe, decision dropped
``stat_slip_done``      out    one-cycle strobe, slip carried out
``stat_slip_pending``   out    a slip waits for its symbol end
``stat_frozen``         out    freeze in effect
``stat_freeze_symbol[15:0]``  out  last symbol written before the freeze
``stat_symbol[15:0]``   out    number of the symbol being received
``stat_freq[23:0]``     out    frequency word
``test_mode``           in     mode ``shift``
``scan_en``             in     scan shift enable
``scan_in``             in     scan chain input
``scan_out``            out    scan chain output
======================  =====  ==================================================

Decision handshake
~~~~~~~~~~~~~~~~~~

The demapper takes the decision on ``dec_*`` when ``dec_valid`` is high and
pulses ``dec_ready`` for one cycle in the same cycle. The lane removes that
entry, and from the third cycle after the pulse ``dec_valid`` and ``dec_*``
show the next entry, or ``dec_valid`` is low. The demapper does not take
from the same lane in the two cycles after a pulse. A ``dec_ready`` pulse
while ``dec_valid`` is low is ignored.

Window read
~~~~~~~~~~~

A ``diag_req`` pulse starts a read of ``diag_addr``. ``diag_ack`` pulses
within 24 cycles with the data on ``diag_data``. A request while one is
outstanding is ignored. When a read and a write meet on one bank, the
write and the ranker read go first, and the diagnostic read waits. A read
of a location that is being written returns either the old or the new word,
so read only frozen symbols.

Register map
------------

Registers are 32 bits wide. Fields not listed read 0.

===========  ===================  ====  ===========  ==========================================
Address      Name                 Acc   Reset        Fields
===========  ===================  ====  ===========  ==========================================
0x0000       ``ID``               RO    0x50504D31   chip identification
0x0001       ``CONTROL``          RW    0            [0] core soft reset, [1] output soft reset
0x0002       ``SYMBOL_K``         RW    4            [2:0] k
0x0003       ``LOOP_GAIN``        RW    0x060B       [3:0] kp, [11:8] ki
0x0004       ``FREEZE``           RW    0            [3:0] freeze of lane i
0x0005       ``STATUS``           RO    -            [0] front-end lock, [1] configuration write
                                                     busy, [2] core soft reset, [3] output soft
                                                     reset, [7:4] lane i frozen
0x0006       ``EVENTS``           W1C   0            [3:0] decision lost in lane i, [4] FIFO
                                                     overflow
0x0007       ``IRQ_ENABLE``       RW    0x1F         [4:0] enables of ``EVENTS``
0x0008       ``FE_CONFIG``        RW    0x00F0       [15:0] macro configuration word
0x0009       ``FIFO_LEVEL``       RO    0            [8:0] records in the FIFO, write side
0x0010+16i   ``LANE_STATUS``      RO    -            [0] frozen, [1] slip pending,
                                                     [13:8] last loop latency in cycles
0x0011+16i   ``LANE_SYMBOL``      RO    -            [15:0] symbol being received
0x0012+16i   ``LANE_FREEZE_SYM``  RO    -            [15:0] last symbol before the freeze
0x0013+16i   ``LANE_FREQ``        RO    -            [23:0] frequency word
0x0014+16i   ``LANE_SLIP``        WO    -            [5:0] slots to discard once
0x1000+      ``WINDOW``           RO    -            address bits [10:9] lane, [8] bank,
                                                     [7:4] location, [3:0] word
===========  ===================  ====  ===========  ==========================================

``spi_irq`` is high while any bit of ``EVENTS`` and ``IRQ_ENABLE`` are both
set. Writing 1 to a bit of ``EVENTS`` clears it.

Outcome of each access
~~~~~~~~~~~~~~~~~~~~~~

=============================================  ===================================
Access                                         Status
=============================================  ===================================
any, while the reset configuration is written  busy, nothing done
``SYMBOL_K`` write, core soft reset clear      busy, k unchanged
``SYMBOL_K`` write outside 1 to ``K_MAX``      refused, k unchanged
``FE_CONFIG`` write                            done; the macro is written in the
                                               following cycles, and a second write
                                               meanwhile returns busy
lane register or ``WINDOW``, core soft reset   busy
``LANE_SLIP`` write with a slip pending        busy
``LANE_SLIP`` write of 0                       refused
unknown address                                refused, reads 0
any other                                      done
=============================================  ===================================

A register write and a hardware update of the same register in one cycle
(an ``EVENTS`` clear and a new event) leave the bit set.

Output bus
----------

=================  =====================================================
Signal             Timing at the pads
=================  =====================================================
``out_data``,      launched on the rising edge of ``out_clk``; valid 4.5 ns
``out_valid``,     before and 1.0 ns after the rising edge of
``out_last``       ``out_clk_fwd`` into 10 pF
``out_clk_fwd``    ``out_clk`` inverted and delayed by about 2 ns
=================  =====================================================

A byte is transferred on each rising edge of ``out_clk_fwd`` with
``out_valid`` high. A record's bytes may be separated by cycles with
``out_valid`` low when ``out_ready`` is low. After you deassert
``out_ready``, accept up to three more bytes.
