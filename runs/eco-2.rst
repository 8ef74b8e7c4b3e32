eco-2
=====

The runs that built release 1.2's metal-only stage (``8_eco``) on the
rebuilt 1.1 chip, in the working checkout, and the two whole sign-off runs
of ``signoff/chip_1_2.toml`` that judged them (``build/so12``). Each stage
run took about a minute: the router touched 47 nets and left no violation
and no antenna, and no cell of 1.1 changed.

The first layout took the group nearest each 1.1 cell: ``lock_prev`` in
group 3 beside the synchronizer, the event's next state in group 6 and the
read of bit 5 in group 7. Its sign-off failed on three counts.

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail bench/runs: 13 runs (at most 12)
   FAIL  levels       0 of 1 items passed
           fail ppmrx_lane: build/signoff/lane_1_1/report.json says PASS, but changed since: rtl/common/ppmrx_pkg.sv
   FAIL  goals        5 of 6 items passed
           fail cells_added: 1 (at most 0)
   SIGNOFF FAIL chip_1_2 (not signed off): 28 passed; failed: design, levels, goals, record

The lock-loss checks now run at the end of run ``resets``, so the bench
keeps twelve runs. The lane, whose package file holds the revision number,
was signed off again (SIGNOFF PASS, 31 checks). The added cell is the spare
high tie of group 8, which drives ``REVISION[1]`` in 1.2. Its output had no
net in 1.1, and the frozen comparison counts only cells with a connected
pin, although the cell is in the 1.1 DEF's components at the same place.
The same 1.2 DEF with that one pin taken off its net gives
``cells_added`` 0, and ``placement`` and ``base_layers`` report no change
either way. The tie stays, as the specification's section Revision plans,
and the item is open in ``signoff/pending`` as a limit of the sign-off
command, with the stage's own comparison of every cell, fill included, and
the GDS comparison standing in.

The review of the change then found the loss net 700 um long with a slew of
2.23 ns (limit 2.51 ns). ``lock_prev`` and the loss moved to group 8, fed
from the synchronizer's 1.1 buffer, which already carries its output to the
register file. A first try that also put the read's last gate in group 8,
190 um from ``response_data[5]``, cost that register's path its margin, so
the gate went back beside the register.

=================================  ===========  =============  ===========
Chip, slow corner, mode func       first        read gate in   final
                                   layout       group 8
=================================  ===========  =============  ===========
``8_eco`` setup (estimated)        +0.454 ns    +0.022 ns      +0.457 ns
``8_final`` setup (extracted)      +0.377 ns    not run        +0.369 ns
sign-off setup / hold              +0.383 /     not run        +0.373 /
                                   +0.082 ns                   +0.083 ns
=================================  ===========  =============  ===========

The worst path of 1.2 is the one of 1.1, ``scan_en`` to the scan enables
of the FIFO's head register under the 7.5 ns delay of mode ``func``. It
lost 0.077 ns because ``IRQ_ENABLE[5]``'s multiplexer adds a load to one
branch of the scan enable tree. The final sign-off passed every check but
three: ``frozen``, whose exception still named the first layout's flip-flop
(mended), ``goals`` on ``cells_added`` as above, and ``record``, which only
a run with ``--record`` passes. The release run release-1.2 is the one that
counts.
