chip-route-3
============

The chip was taken again from its floorplan to the sealed, filled GDS, from
the RTL at commit e6e7d4c and the flow at commit 9d59911, to meet the
specification's outline, to route globally with no edge over capacity and
to balance the clock in mode ``shift``. Synthesis and the lane were not
rerun, since their sources had not changed.

Outline
-------

The outline goal of 5.335e6 um2 follows from 52% utilization with the
380 um pad ring. chip-route-2 took 5.361e6 um2. The lanes and channels fix
the core's height, so the 11.52 um came out of the macro column's width. The
column is 449.28 um, narrower than the front end and its keep-out, so the
macro now stands 18.72 um from the core's edge and its keep-out reaches
11.52 um past it, over the gap where only the core ring's top metals run.
The keep-out's routing obstructions now cover the whole ring, not only the
part inside the core. Two knock-on changes followed:

- The ``VDDA`` and ``VSSA`` columns beside the macro are TopMetal1, 5 um wide
  and 3 um apart (8 and 5 before), which leaves 4.7 um to the macro.
- The floorplan step stopped with ``IO_SOUTH: 4 pads do not fit between
  320.0 and 640 um``, because the bottom ``VDDA`` pad lines up with the
  macro's finger, now 11.52 um further left. ``det[11]`` moved behind the
  analog pads.

The die is 2,332.80 x 2,286.90 um, 5,334,880 um2.

Global route
------------

chip-route-2 left one Metal5 edge a track over its capacity at lane 2's
lower left corner, let through by an allowance of four edges. The congestion
report named the nets on it: the out-domain clock's tree, the trunk's end,
the record FIFO's level bits and the FIFO's control. They were turning from
the column above the FIFO into the channel through the strip between the
FIFO's top and lane 2's bottom edge, 6.67 um tall and 254 um long, a gcell
row whose capacity the lane's and the FIFO's obstructions cut. The
allowance is gone, and the stage now judges the final congestion table. Its
old parser took the router's last overflow line, which is printed ahead of
an extra iteration, and so once failed a route that the last iteration had
cleared.

==========================================  =========================  ============================
Attempt, at the new outline                 Last global route          Where
==========================================  =========================  ============================
FIFO 15 rows above the lower lanes          0 edges over               parser failed on the last
                                                                       iteration's line
FIFO 12 rows up, strip 18 um                35 tracks on 25 edges      below the FIFO, beside its
                                                                       pins
FIFO 14 rows up, strip 10.5 um              163 tracks on 106 edges    in the widened strip
FIFO 15 rows up, strip closed to routing    0 edges over               tightest area 118% at lane
                                                                       0's pin edge
==========================================  =========================  ============================

A wider strip drew more nets into it, so the strip is now closed to routing
on Metal2 to Metal5 and those nets cross the FIFO on Metal5.

.. code-block:: text

   strip over the FIFO below u_core.u_lane2: 253.55 um long, 6.67 um tall, closed to routing
   6_2_grt: 5.21% of tracks used, 0 tracks and 0 edges over the adjusted capacity

Clock in mode shift
-------------------

chip-signoff-2 read a ``clock_skew_ns`` of 0.883 ns in mode ``shift``. The
test muxes of the output and SPI domains took ``core_clk`` as sinks of the
core tree, about 1.7 ns from the pad at slow, so those registers arrived at
2.36 to 2.51 ns against 1.62 to 1.88 ns for the core. The muxes now take
``core_clk`` from the trunk's end (0.84 ns at slow), and their own trees
make up the rest.

=================================  ==================  ==================
Figure (slow)                      chip-route-2        chip-route-3
=================================  ==================  ==================
Sign-off ``clock_skew_ns``         0.883 ns            0.330 ns
Flat check, skew in mode shift     not measured        0.322 ns
Flat check, skew in mode func      0.288 ns            0.278 ns
Flat check, insertion              1.855 ns            1.980 ns
=================================  ==================  ==================

Results
-------

==========================  ===================  ===================
Figure                      chip-route-2         chip-route-3
==========================  ===================  ===================
Die                         2,344.32 x 2,286.90  2,332.80 x 2,286.90
Global-route overflow       1 edge, let through  0
Router violations           0                    0
Setup, slow (flow)          +0.514 ns            +0.446 ns
Hold, fast (flow)           +0.111 ns            +0.075 ns
Chip cell area (sign-off)   123,477 um2          123,323 um2
==========================  ===================  ===================

The flow's figures are from the final stage's report with extracted
parasitics. The ``VDDA`` and ``VSSA`` drops rose from 0.221% and 0.256% to
0.531% and 0.588% with the narrower columns, against the 2% limit.
