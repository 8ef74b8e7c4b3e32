Release 1.1 engineering change
==============================

Release 1.1 adds the ``LANE_ENABLE`` and ``REVISION`` registers and the
spare cells of both levels. It is made as an engineering change order (ECO)
on the routed layouts of release 1.0, not by a new place and route, so the
1.0 cells keep their places and their wires except where the change needs
new ones. The specification, sections Lane enable, Revision and Spare
cells, gives the behaviour and the floorplan, and the interface
specification gives the register map.

Sources
-------

The RTL, the testbench and the reference model stay as release 1.0 froze
them, so that make rebuilds the 1.0 layouts from them. Release 1.1's
changes to them are two patches:

=====================  ==================================================================
Patch                  Contents
=====================  ==================================================================
``eco/rtl.patch``      ``LANE_ENABLE`` in the register file and the demapper, the
                       ``REVISION`` decode and its 16 tie cells (``ppmrx_revision``), and
                       the design description's file list
``eco/bench.patch``    the three chip runs ``enable``, ``enable_resets`` and
                       ``enable_full``, the ``stalls`` run's FIFO-reset step, the reference
                       model's lane enable with its tests, and the mutant script of the
                       new logic
=====================  ==================================================================

``make eco-sources`` copies the frozen sources to ``build/eco/src``,
applies both patches, has the patched model write every case file, and
points the copy's design description at the copy. Every 1.1 check reads
that copy. The 1.0 layouts are built from the synthesized netlists
committed under ``netlists/release-1.0``, so synthesis of a later version
cannot change them, and a rebuild gives DEFs and netlists identical to
those of the release-1.0 run.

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

``signoff/lane_1_1.toml`` and ``signoff/chip_1_1.toml`` sign off release
1.1 against the same limits as release 1.0. Each compares its level with
the rebuilt 1.0 layout in ``[frozen]``, keeping placement, pins, pin order
and outline, and the ECO's own goals allow no 1.0 cell to be moved,
removed or resized. The lane also keeps its logic and its top metal layers,
except for the spare flip-flops, and the chip its ports and clock tree,
except for the four new registers on it. The run record gives the cells
added, removed, resized and moved, the nets routed again, and the area that
changed on each GDS layer (``make chip-compare``).
