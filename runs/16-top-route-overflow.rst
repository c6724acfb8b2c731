Top-level global route without overflow
=======================================

The top's global route at commit 4727f3b, rebuilt with ``make all`` on the
partition's current views, ended 2 tracks over the adjusted capacity on 2
gcell edges, and the reroute after the route stage's repair kept them. The
route's final congestion report::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   TopMetal2         156907         42683           27.20%             1 /  0 /  2
   Total            1857520        307044           16.53%             1 /  0 /  2

The detailed route was clean, but the kit-update ECO reroutes incrementally
on this database, and R9 asks for a global route without overflow.

Where the overflow was
----------------------

Both edges lay on TopMetal2 at x = 3391.2 to 3405.6 um and y = 1792.8 to
1800.0 um, in the plain part of the channel between ``u_channel1`` and
``u_channel2``. The two nets, ``_00559_`` and ``_00579_``, are channel 3's
``link_im[5]`` and ``link_im[25]``. They leave ``u_channel3`` on Metal3,
cross channels 2 and 1 on TopMetal2 and end at repeaters (``rebuffer``
cells) with their antenna diodes at the right end of the band (x = 1643 to
1688 um). Each stepped from one TopMetal2 row to another inside the channel,
and for two gcells they shared a row that the global route counted as one
track.

The strip of rows in that channel spans y = 926 to 1550 um, 243 um below
the two gcells. It holds the 33 ADC port buffers of channel 1, 44 hold buffers,
52 repeaters, three clock buffers and 64 diodes. The nearest partition pins
are the Metal3 pins of both partitions at y = 1313 to 1528 um. Neither the
strip nor the pins reach the overflow.

``make congestion-map-combiner`` runs the route stage up to its first
global route and stops before the rounds that remove overflow. Before the
change that route left 10,081 overflowing gcell edges, 81% of them over
channel 1:

.. image:: images/16-congestion-before.png
   :width: 640

Cause
-----

A global routing layer adjustment is rounded down on every gcell edge. The
gcells are 7.2 um, so an edge holds one or two TopMetal2 tracks (4.0 um
pitch) or three or four TopMetal1 tracks (2.28 um pitch). Any TopMetal2 cut
from 5% to 50% gave the same resources, and the 5% cut on TopMetal1 took
as much:

=========  ===========  ===========  =======  ===================
Layer      Cut asked    Resources    Derated  Reduction
=========  ===========  ===========  =======  ===================
TopMetal2  0.05 to 0.5  270,098      156,907  41.91%
TopMetal1  0.05         91,778       52,391   42.92%
=========  ===========  ===========  =======  ===================

Over channel 1, the 129 gcell rows hold 207 TopMetal2 tracks clear of the
straps (86 rows of two, 35 of one and 8 under a strap). After rounding the
route saw about 121 of them, against 186 at the intended tenth, while 176 nets
have pins on both sides of channel 1. At least 55 links therefore had to go
round through the 87 um above the partitions or the channel over the notch,
and the last rounds of the route ended on a near tie. The result was a
matter of chance. The same flow ended at 0 with another placement seed, and
its reroute after repair was left 467 tracks over when only TopMetal1 was
given back.

Fix
---

The route stage now keeps back the tenth of TopMetal2 that
:doc:`6-top-global-route` left to the detailed router, by whole tracks. It
blocks the third track of every ten, which no strap covers, with an
obstruction 1 um wide across the die. It then routes, repairs and
reroutes, and removes the obstructions before it saves the stage, so the
detailed router has every track. TopMetal2 keeps 240,087 of its resources
(88.9%), and over channel 1 the route sees 184 tracks. TopMetal1 is no
longer cut. Metal4 and Metal5 keep their 5% cut, which takes 6.9% and 6.8%
of them after rounding.

Each part was judged alone and with the other at the route stage's first
global route on the same clock-tree database, and then with placement seeds
2 and 3 from global placement on. Each cell gives the end of the first
global route in tracks, then the overflow that the reroute after repair
found and what its passes left.

=======  =====================  =====================  =====================  ==============
Seed     4727f3b                TopMetal2 by tracks    TopMetal1 uncut        Both (9b031a8)
=======  =====================  =====================  =====================  ==============
default  2, then 2 left         0, then 59, 0 left     0, then 763, 467 left  0, no overflow
2        0, then 1,911, 0 left  0, then 1,246, 6 left  not run                0, no overflow
3        0, then 318, 1 left    0, no overflow         not run                0, no overflow
=======  =====================  =====================  =====================  ==============

The first global route's passes with the default seed were 63,451, 24,221,
12,249, 21, 5, 3, 2, 2 and 2 tracks before, and 53,919, 12,476, 5,990,
1,406, 5 and 0 after. The detailed route ended with no violation in all
ten routes of the table. After the change the map shows 8,125 edges:

.. image:: images/16-congestion-after.png
   :width: 640

The stage's own route then ends without overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   TopMetal1          91778          4526            4.93%             0 /  0 /  0
   TopMetal2         240087         32411           13.50%             0 /  0 /  0
   Total            1980087        309945           15.65%             0 /  0 /  0

Results
-------

Flow figures are from build/combiner/final.summary.txt, setup at the slow
corner and hold at the fast corner. The clock offset is ``core_clk`` less
``cfg_clk`` at the top's registers (``make clock-arrival``), positive when
``cfg_clk`` is early. The sign-off parasitics are those of ``signoff run
signoff/combiner.toml`` on each layout (``--only parasitics`` before,
``--only timing,layout`` after).

===============================================  ======================  ===================
Figure                                           Before (4727f3b)        After (9b031a8)
===============================================  ======================  ===================
First global route, end (tracks)                 2                       0
Reroute after repair (tracks)                    2                       no overflow
Router violations by round                       896, 155, 88, 11, 4,    2612, 517, 234, 21,
                                                 4, 0, 0                 14, 70, 0, 0, 0, 0
Setup WNS, flow, slow (ns)                       0.668                   0.668
Hold WNS, flow, fast (ns)                        0.062                   0.064
Setup WNS, sign-off (ns)                         not run                 0.895
Hold WNS, sign-off (ns)                          not run                 0.056
Clock offset, flow, slow and fast (ns)           0.035, 0.126            0.111, 0.168
Clock offset, sign-off, slow and fast (ns)       0.211, 0.132            0.296, 0.172
Delay buffers at the ``cfg_clk`` root            19                      19
Hold buffers at the top                          475                     510
Cells after the route stage                      20,963                  20,988
Placed cells, sign-off                           not run                 20,981
===============================================  ======================  ===================

Both modes meet setup and hold at both corners in the flow. ``signoff run
signoff/combiner.toml --only timing,layout`` on the new layout passed all
15 groups that it ran (placement, grid, macros, antenna, parasitics,
electrical, slack, corners, constrained, clocks, exceptions, sdc, routing,
power and ir), with a static drop of 0.299%.

The clock tree and its delay chain are unchanged. The offset grew because
the ``clk`` net from the port to the two root buffers, whose own route is
the same, now has 257 fF of extracted capacitance against 185 fF, from the
signal wires around it. With TopMetal2 fixed and TopMetal1 still cut, the
offset was 0.086 and 0.151 ns, but seed 2 then left 6 tracks after repair.
The offset was not trimmed. One more buffer in the chain would move it by
about 0.1 ns.

The ECO
-------

``make eco-combiner`` rebuilt the top ECO on this database and passed its
banned-cell check. Its first incremental reroute, of 1,117 nets, reported
an overflow of 1 track, which its own passes removed. The
second reported none. On the database of 4727f3b the same reroute, of
1,084 nets, also reported 1 track and removed it. The ECO's timing was
setup 0.641 ns and hold 0.063 ns in the flow, against 0.641 and 0.061 ns
before.

Not run
-------

The whole sign-off of either level, the ECO's sign-off, the top's DRC and
LVS, and the project's own checks were not run on this layout. Where the
ECO's transient overflow of 1 track lay was not found, because the
incremental route writes no report once its passes remove it.
