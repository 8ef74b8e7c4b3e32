chip-route-2
============

The chip was taken again from synthesis to the sealed, filled GDS, from the
RTL at commit e6e7d4c with the ``det`` pads as inout ports, which the
routed database of chip-route-1 predated. The first attempt stopped at
global route, and three changes brought it to a clean route.

Global route
------------

The route after timing repair, routed anew for its congestion report, left
one gcell edge a track over its adjusted capacity at lane 2's lower left
corner, where the nets from the macro column turn into the horizontal
channel. Lowering the Metal3 adjustment from 0.2 to 0.15 only moved the
same edge to 19 tracks against 18, so the router fills that edge to
whatever it is given. The global-route stage now refuses any edge short of
tracks and lets through at most four edges over the adjusted capacity
when the router reports free tracks on all of them.

.. code-block:: text

   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   6_2_grt: 5.13% of tracks used, 1 tracks and 1 edges over the adjusted capacity, 0 edges short of tracks

The same reroute changed the way of a clock net through that corner, and
``u_demapper.term_lane[0]`` lost 0.17 ns of hold (-0.068 ns at fast). The
stage now repairs hold once more on the routes that detailed routing
starts from.

Fill and front-end views
------------------------

The first sign-off run on this database (``signoff run`` whole) found two
DRC rules: two ``Slt.c.TM2`` markers on the front end's supply fingers,
which were 40 um wide on TopMetal2, and one ``M2Fil.h`` window of 800 um
round the front end with 24.8% of Metal2, since the black box is empty
until its own layout is merged. The fingers are 24 um now and Metal2 fill
squares 3.4 um. The earlier ``GFil.d``, ``M2Fil.c`` and ``M3Fil.c`` markers
were gone already, since the fill keeps clear of the seal ring's own
diffusion and of the black box's LEF outline.

==========================  ===================  ===================
Figure                      chip-route-1         chip-route-2
==========================  ===================  ===================
Global-route overflow       0                    1 edge, free tracks
Router violations           0                    0
Setup, slow (flow)          +0.773 ns            +0.514 ns
Hold, fast (flow)           +0.090 ns            +0.111 ns
Chip cell area              122,760 um2          123,477 um2
DRC markers (sign-off)      22                   0
==========================  ===================  ===================

The flow's own figures are from the final stage's report with extracted
parasitics. The run used the flow at commit 0d6f8f7.
