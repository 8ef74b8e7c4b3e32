Engineering changes
===================

Releases 1.1 and 1.2 are engineering change orders (ECOs) on the routed
layouts of the release before. Release 1.1 adds the ``LANE_ENABLE`` and ``REVISION`` registers and the
spare cells of both levels. It is made as an engineering change order (ECO)
on the routed layouts of release 1.0, not by a new place and route, so the
1.0 cells keep their places and their wires except where the change needs
new ones. The specification, sections Lane enable, Revision and Spare
cells, gives the behaviour and the floorplan, and the interface
specification gives the register map.

This document describes the ECO stages as they stand at release 1.2's
commit, ad55832, where ``make signoff`` rebuilds and signs off release 1.2
(document Releases). The main line holds release 2.0, a new layout of
every mask, and no longer holds these stages, their netlists or their make
targets. File names and targets below are those of that commit.

Sources
-------

The RTL, the testbench, the reference model and its cases in the
repository are those of the newest release. The layouts of each release are
built from committed netlists, so that a later change of the RTL cannot move
them: the 1.0 layouts from the synthesized netlists under
``netlists/release-1.0``, and the 1.1 chip patch from its synthesized
netlist under ``netlists/release-1.1``. A rebuild gives DEFs and netlists
identical to those of the release runs. The sources of an earlier release
are those of its commit in the list of releases.

Lane
----

The lane's logic does not change. Its ECO stage (``7_final``) adds the
spare groups to the routed 1.0 lane in free sites, where fill cells give
way, ties their inputs, routes the tie nets and fills the rows again. The
lane's views are then written again, one corner a session, into
``build/lane/views_1.1``, and the chip's ECO and sign-off take them.

Chip patch
----------

The patch is the smallest logic that turns the 1.0 netlist into one equal
to the 1.1 RTL. It is written as a module of its own
(``eco/patch/ppmrx_patch_1_1.sv``), synthesized alone, and inserted in
front of the D pins of the registers whose next state changes. Each
patched register keeps its 1.0 cone, whose output becomes an input of the
patch. In the table, EXECUTE is the register file's access state, A and B
are accesses to 0x000A and 0x000B, and ``reset_done`` is the configuration
writer's register of that name (``u_core.u_fe_config_writer.reset_done``),
not the register file's ``ready``, which also falls with the core soft
reset.

======================  =======================================================
Register                Next state in 1.1
======================  =======================================================
``lane_enable[i]``      new, reset to 1; ``access_wdata[i]`` when EXECUTE and a
                        write to A and ``reset_done``, else unchanged
``response_data[b]``    1.0's, ORed with ``lane_enable[b]`` (b < 4) on a read of
                        A, and with ``revision[b]`` (b < 16) on a read of B,
                        both in EXECUTE with ``reset_done``
``response_status[0]``  1.0's, ORed with an access to A or B in EXECUTE with
                        ``reset_done`` (done)
``response_status[2]``  1.0's, cleared by the same term (refused)
``record_valid``        1.0's, ANDed with ``lane_enable[term_lane]``
``dec_lost_q[i]``       1.0's, ANDed with ``lane_enable[i]``
======================  =======================================================

The OR terms are exact because in 1.0 an access to A or B in EXECUTE takes
row 1 (busy) or row 8 (refused, data 0) of the outcome table, so 1.0 loads
0 into ``response_data`` there and refused into ``response_status``, and
1.1 differs from it only in those cases. ``revision`` comes from 16 tie
cells, named as in the RTL (``u_core.u_regfile.u_revision``), which the
patch keeps. The four new registers are scan flip-flops like every 1.0
register. Each takes the nearest leaf of the core clock tree, register file
reset net and scan enable net that has room under the kit's fanout limit of
eight, and is stitched into the nearest chip-level chain ahead of a
flip-flop whose scan input comes from another flip-flop, so each chain it
joins grows by one.

Equivalence, not this argument, decides: the final netlist of each level is
proved equal to its 1.1 RTL, with scan held off as for 1.0, and sign-off
compares it with the 1.1 synthesized netlist register by register.

Placement and routing
---------------------

A new cell is placed at the centre of the cells that it connects and
legalized into the nearest free sites, with every 1.0 cell locked. In the
chip the fill cells are taken out first and put back around the new cells
at the end, under the names that their sites give, so the fill of unchanged
rows comes back as it was. In the lane only the fill cells within 40 um of
a group's point are taken out, and those that no new cell covers go back
under their old names. Spare groups go to the points that the specification's
section Spare cells gives. The router then runs incrementally: global
routing of the changed nets, whose old wires are removed, and detailed
routing. The stage refuses a result in which a 1.0 cell moved, or the router
left a violation or an antenna.

Sign-off
--------

``signoff/lane_1_1.toml`` and ``signoff/chip_1_1.toml`` (at release 1.1's
commit) sign off release 1.1 against the same limits as release 1.0; the
lane's configuration signs off the same lane in release 1.2. Each compares its level with
the rebuilt 1.0 layout in ``[frozen]``, keeping placement, pins, pin order
and outline, and the ECO's own goals allow no 1.0 cell to be moved,
removed or resized. The lane also keeps its logic and its top metal layers,
except for the spare flip-flops, and the chip its ports and clock tree,
except for the four new registers on it. The run record gives the cells
added, removed, resized and moved, the nets routed again, and the area that
changed on each GDS layer (``make chip-compare``).

Release 1.2: metal-only change
------------------------------

Release 1.2 adds the front-end lock-loss event ``EVENTS[5]`` with its
enable ``IRQ_ENABLE[5]`` and sets ``REVISION`` to 0x0102 (specification,
sections Front-end lock loss and Revision). It is made as a block owner
makes a fix after the base layers have gone to the mask shop: every cell of
the routed 1.1 chip keeps its master, place and orientation, fill cells
included, and only Metal1 to Metal5 and their vias change. The lane is
unchanged and keeps its 1.1 layout and views.

The change takes 18 cells from five of the chip's spare groups (4, 6, 7, 8
and 9) and rewires them to nets that the 1.1 chip already has. The script
``eco/chip_eco_1_2.tcl`` names every connection, and
``eco/spares_used_1_2.txt`` lists the cells it takes.

==================  =====================  ==================================================
Function            Spare cells            Connections
==================  =====================  ==================================================
``lock_prev``       group 8: flop, mux2    D from the synchronizer's output behind its 1.1
                                           buffer (``rebuffer338``), through the scan
                                           multiplexer
lock loss           group 8: nor2          ``lock_prev``'s Q_N and the synchronizer's output
``EVENTS[5]``       group 7: flop, mux2,   next state (Q and not clear) or loss, from group
                    inv0, nand2; group 8:  8's a21o; the clear is the inverted events write
                    a21o                   strobe of 1.1 NANDed with ``access_wdata[5]``
``IRQ_ENABLE[5]``   group 4: flop, mux2,   ``access_wdata[5]`` on the 1.1 ``IRQ_ENABLE`` write
                    nor2, a21o             strobe, else Q (Q_N through the nor2)
``spi_irq``         group 9: a21o          ``EVENTS[5]`` and ``IRQ_ENABLE[5]``, ORed into the
                                           1.1 next state of the ``spi_irq`` register
read of bit 5       group 7: nor2, a21o;   ``EVENTS[5]`` on the ``EVENTS`` decode (group 6),
                    group 6: a21o          ``IRQ_ENABLE[5]`` on the ``IRQ_ENABLE`` decode
                                           (group 7's nor2), gated by 1.1's chip-register
                                           read term and ORed into the 1.1 next state of
                                           ``response_data[5]`` by group 7's a21o
``REVISION``        group 8: tielo, tiehi  bit 0 from the low tie, bit 1 from the high tie
==================  =====================  ==================================================

The 1.1 nets that the change reads are the synchronizer's buffered output,
the events write strobe, the ``EVENTS`` and ``IRQ_ENABLE`` address decodes,
the ``IRQ_ENABLE`` write strobe, the chip-register read term of the response
register, ``access_wdata[5]``, and the next states of ``spi_irq`` and
``response_data[5]``. Each gains at most two loads and stays within the
kit's fanout limit of eight, so no spare buffer is needed. The read of bit
5 ends in the gate beside ``response_data[5]``, because that register's
next state has the least slack of the change. A first layout that put this
gate in group 8, 190 um away, left 0.022 ns at the slow corner before
extraction, against 0.457 ns with it in group 7.

Scan
~~~~

A spare flip-flop has no scan input, so each one taken joins a chain in the
metal: the group's ``mux2`` drives its D, with the functional next state on
A0, the previous register's Q on A1, and on S the scan enable net of the
register after it, or the nearest one with room. Each goes ahead of the
nearest core-clock register whose clock leaf has room for one more sink, on
the chain that keeps the four chains within one flip-flop of each other, so
the lengths go from 1,349, 1,348, 1,351 and 1,351 to 1,350, 1,350, 1,351
and 1,351.

==================  ========  ===========================================================
Flip-flop           Chain     Between
==================  ========  ===========================================================
``lock_prev``       1         ``u_regfile.access_addr[9]`` and ``u_regfile.loop_count[6]``
``EVENTS[5]``       1         ``u_demapper.lane_k[8]`` and ``u_demapper.lane_slots[84]``
``IRQ_ENABLE[5]``   0         ``u_demapper.look_lane[0]`` and ``u_demapper.look_lane[1]``
==================  ========  ===========================================================

Each takes the core clock leaf of the register after it on the chain, so
that a shift between the neighbours sees almost no skew and the
flip-flop's insertion delay matches its neighbours'. Its reset is the
nearest register-file reset net with room, because the three registers
belong to the register file, which only ``rst_n`` resets.

Routing
~~~~~~~

The stage removes the wires of every net whose pins change (47 nets, which
sign-off counts as 55 rerouted once the router's changes to neighbouring
wires are included) and routes them again incrementally, global and detailed, between Metal2 and
Metal5. It adds, removes, resizes and moves no cell: fill cells stay, no
filler is placed, and an antenna violation stops the stage, because a
diode would be a new cell. It refuses a result with a changed cell, a rule
violation, an antenna violation, a net over the fanout limit, a used spare
input left on its tie, or a set of used spares other than the committed
list.

The GDS of 1.2 keeps the base-layer fill of 1.1: the Activ and GatPoly fill
is copied from the 1.1 GDS, and only the metal fill is drawn again around
the new wires. ``make chip-compare-1.2`` compares the two GDS files layer
by layer and fails when any layer but Metal1 to Metal5 and Via1 to Via4
changed.

``signoff/chip_1_2.toml`` signs off 1.2 against the same limits, with
``[frozen]`` against the rebuilt 1.1 chip keeping ports, placement, base
layers, pins, pin order, outline and the clock tree (except for the three
flip-flops that join it), with TopMetal1, TopMetal2 and their vias frozen,
and goals of 0 cells added, removed, resized and moved.

As for 1.1, equivalence decides whether the rewiring is right: ``make
chip-equiv`` proves the routed 1.2 chip equal to the 1.2 RTL, with scan
held off, and sign-off's ``equiv`` and ``rtl`` compare it register by
register with the resynthesized 1.2 RTL and with the RTL itself. The spare
flip-flops keep their spare names, which both comparisons pair with the
RTL's ``lock_prev``, ``events[5]`` and ``irq_enable[5]`` by function. The
scan paths, which the RTL lacks, are checked by the scan shift simulation
of the routed chip, whose tracer follows a spare flip-flop through its
multiplexer and refuses one whose select is not ``scan_en``.
