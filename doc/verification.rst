Verification plan
=================

The design is verified against the Python reference model in ``model/``,
which follows the specification bit for bit. The model writes the stimulus
and the expected results of every case into ``tests/cases/``, and the
testbenches read them with ``$readmemh``. ``make cases`` rebuilds them. Every
generated file begins with a ``//`` comment line that names its generator,
which ``$readmemh`` skips.

Lane cases
----------

A lane case lives in ``tests/cases/lane/NAME/``.

``meta.hex``
    One line: the number of samples, then the number of symbols with an
    expected decision, as two 32-bit hex words on separate lines.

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

    Bits 38 and 19:16 are 0.

``decisions.hex``
    One 64-bit word a symbol, in symbol order: bits 63:48 the symbol
    number, 42:40 k, 36 the tie flag, 35:0 the chosen slots as on
    ``dec_slots``.

``loop.hex``
    One 64-bit word a symbol: bits 63:32 the sample s_close of the symbol,
    23:0 the frequency word that applies from sample s_close + 29.

``window.hex``
    One 64-bit word for each word written to a bank, in write order: bits
    63:48 the symbol number, 47:40 the SRAM address {location, word}, 32
    the bank, 31:0 the data.

``freeze.hex``
    One 64-bit word for each symbol end: bits 63:32 s_close, bit 16 the
    frozen flag in effect for the next symbol, 15:0 the freeze symbol
    reported from then on.

Chip cases
----------

A chip case lives in ``tests/cases/chip/NAME/``.

``meta.hex``
    The number of photons, then the number of expected records, as 32-bit
    hex words on separate lines.

``photons.hex``
    One 48-bit word a photon, sorted by time: bits 47:44 the pixel (0 to
    15), 43:0 the arrival time in ps after the lanes' edge 0.

``records.hex``
    The expected records, 32 bits each, grouped by lane (lane 0 first) and
    in symbol order within a lane. Records of different lanes are compared
    lane by lane, since their interleaving is free.
