chip-signoff-1
==============

The first whole sign-off run of the chip, on the routed, filled and sealed
database of chip-route-1 (flow at commit ce89a15, RTL at commit e6e7d4c),
with the lane views of lane-signoff-1, gave SIGNOFF FAIL. Timing, clocks,
routing, antennas, the grid, LVS, placement, coverage and the bench all
passed. Each failing item is now a row of ``signoff/pending``.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          25 of 25 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        13 of 13 items passed
   FAIL  rtl          4 of 6 items passed
           fail ports: only in the RTL: det[0], det[1], det[2], det[3], det[4] and 11 more
   FAIL  equiv        5 of 6 items passed
           fail macros: 4 of 578 macro inputs differ from the synthesised netlist: u_core.u_lane3/scan_in, ...
   FAIL  drc          3 of 8 items passed
           fail rule/M2Fil.c: 17 of '5.18. M2Fil.c : Min. Metal2:filler space to Metal2 is 0.42 um'
   ERROR power        0 of 1 items passed
           error run: the bench does not build: ... Wire inputs its own output, creating circular logic (wire x=x)
   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught
   figures: bench_throughput_mbps=316.79 setup_slack_ns=0.77339 hold_slack_ns=0.089847 core_area_um2=2.413e+06
   SIGNOFF FAIL chip (not signed off): 19 passed; failed: gatesim, equiv, rtl, crossings, macros, power, ir, drc, electrical, sdc, record; open: mutants

==========================  ==============================================
Figure                      Value
==========================  ==============================================
Setup slack, worst          +0.773 ns
Hold slack, worst           +0.090 ns
Throughput at the pins      316.79 Mb/s
Chip cell area              122,760 um2, without the lanes
Die                         2,344 x 2,287 um
==========================  ==============================================

The configuration faults (unlisted crossings, shift-mode port budgets, the
output pads' board load and the lanes' rewired scan inputs) were fixed in
``signoff/chip.toml`` after this run, and an early run now passes the
constraint checks, but the whole run was not repeated. The ``det`` port
mismatch needs a new chip build from the current RTL. The power, IR and
gate simulation errors come from the analog supply pads, whose pad and
``padres`` pins the layout joins on one net; the fill markers come from
the chip's fill step. Nothing of the analog rails' drop, the summed core
drop or the current density has been measured.
