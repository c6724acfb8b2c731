Partition global route without overflow
=======================================

The partition's global route at commit f980150 ended 7 tracks over the
adjusted capacity, on 7 gcell edges. The incremental reroute after the
route stage's repair then left an overflow of 9, which its own passes cut
to 4. The detailed route was clean and the partition passed its sign-off
(:doc:`10-channel-signoff-pass`), but an ECO reroutes incrementally on this
database, so every overflow left there becomes the ECO's problem.

Each idea below was judged at the partition's first global route, after a
rebuild from the grid or the placement stage, which takes about 15 seconds.

Where the overflow was
----------------------

``make congestion-map-channel`` routes the clock-tree database once with
the route stage's layer adjustments and stops before the rounds that remove
overflow. It then draws every overflowing gcell edge over the supply grid of
the band. Before the change that route left 408 tracks on 340 edges:

.. image:: images/12-congestion-before.png
   :width: 640

Two patterns show. Of the 262 tracks of vertical overflow, 257 lay in the
gcell columns under a TopMetal1 stripe, which repeat every 30 um across the
whole band. Of the 146 tracks of horizontal overflow, 129 lay between
x = 400 and 760 um, around the rotation's multiplier, where the cells' pins
are densest.
The mouth between the SRAMs took 1 track and the pin ends of the band 5,
so neither was a cause.

Causes and fixes
----------------

Rail vias. Each rail reached every TopMetal1 stripe of its net through a
stack of ten cuts, as wide as the stripe. At 59 rails and 27 stripes of
each net, that made 1,593 stacks, whose Metal2 and Metal4 pads closed about
nine upright tracks under every stripe over the whole height of the band.
The vias are now two cuts wide, as at the top level
(:doc:`6-top-global-route`). Metal2 and Metal4 each gained 10% of their
routing resources, and the vertical overflow of the first route fell from
262 to 13 tracks.

Metal5 straps over the band. Twelve straps, 2 um wide and 18.9 um apart,
joined only the TopMetal1 stripes to each other. They touched 15 of the
band's 31 rows of gcells, and those rows held 79 of the 146 tracks of
horizontal overflow. Their overflowing edges had about 17 tracks of
horizontal capacity, against about 20 in the other rows. The straps are removed. The SRAMs keep their own
Metal5 straps, and the band's rails still reach TopMetal1 directly.

Packing after placement. Repair, the clock tree and hold buffers add about
14% to the area that global placement spreads. These cells went into the
densest bins. Away from the band's ends, 16 bins of
36 um ended above 75% (the densest at 92%), against 58.9% over the band. Global
placement now keeps one free site to the right of every cell. Afterwards
4 bins end above 75%, and the densest reaches 78%.

Each of the three was needed. With the rail vias alone the route ended at
1 track, and with the vias and either of the other two changes it still
ended at 1 track with one of three placement seeds.

========================================  ==========================  ===
Change, judged at the first global route  Overflow per pass (tracks)  End
========================================  ==========================  ===
none (f980150)                            408, 136, 59, 26, 16, 7     7
rail vias two cuts wide                   142, 26, 10, 2, 3, 1        1
rail vias and no band straps              42, 6, 2, 5, 1, 1           1
rail vias and one site of padding         80, 12, 5, 3, 1, 0          0
rail vias, no band straps and padding     35, 2, 1, 0                 0
========================================  ==========================  ===

The last line was tried with placement seeds 1, 2 and 3 and ended at 0
each time, starting from 35, 32 and 43 tracks. With the old scripts the
same seeds ended at 7, 7 and 1 tracks. The vias with padding alone ended at
1 track with seed 3, and the vias without straps at 1 with seed 1.

Ideas that were tried and not kept:

* The route stage's layer adjustments, given to global placement with and
  without its routability mode (tried with the old grid), left the route
  unchanged, because the placer's estimate of its routes stayed under its
  target (0.97).
* A target density of 0.60 instead of 0.65, and a routability target of
  0.9, each ended at 1 track with the new vias.
* Without the 15% cut on Metal4 to TopMetal1 the route ended at 0 with the
  new vias alone. That cut measures the overflow rather than causing it,
  so it stays as it was.

After the change the same map shows 35 tracks on 33 edges:

.. image:: images/12-congestion-after.png
   :width: 640

The stage's own route then ends without overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2           42181         14136           33.51%             0 /  0 /  0
   Metal3           69189         30135           43.55%             0 /  0 /  0
   Metal4          100581         19738           19.62%             0 /  0 /  0
   Metal5          330959         47638           14.39%             0 /  0 /  0
   TopMetal1          27305            37            0.14%             0 /  0 /  0

The incremental reroute after the repair reported no overflow and wrote no
congestion report, where the old flow's reported 9 tracks. The route stage
now deletes the last report before it routes, because a route without
overflow writes none and would leave the old one in place.

Results
-------

The flow figures are the partition's own, setup at the slow corner and hold
at the fast corner. The sign-off figures are from ``signoff run
signoff/channel.toml --only timing,layout`` on the layout of this change,
which passed all 15 groups that it ran, and from run 10 for the layout
before.

=======================================  =======================  ===============
Figure                                   Before (f980150)         After (ac71c7c)
=======================================  =======================  ===============
Global route overflow per pass (tracks)  408, 136, 59, 26, 16, 7  35, 2, 1, 0
Incremental reroute overflow (tracks)    9, then 4                0
Setup WNS after global route (ns)        0.968                    1.119
Hold WNS after global route (ns)         0.055                    0.052
Setup WNS routed, flow (ns)              0.991                    1.114
Hold WNS routed, flow (ns)               0.044                    0.059
Setup WNS, sign-off (ns)                 0.910                    1.096
Hold WNS, sign-off (ns)                  0.048                    0.058
Router violations by round               149, 6, 2, 0             115, 6, 0
Placed cells                             14,872                   14,941
Cell area (um2)                          212,176                  212,530
Band utilization, placed                 58.9%                    58.9%
utilisation_pct, sign-off                84.3                     84.3
Wire length, global route (um)           1,052,223                1,066,880
Wire length, routed (um)                 788,147                  803,887
Static IR drop, sign-off                 0.034%                   0.115%
Clock skew, sign-off (ns)                0.092                    0.149
=======================================  =======================  ===============

The static drop rose with the two changes to the grid, whose shares were
not measured apart. At 1.38 mV it is still far under the partition's share
of 1.5%.

The ECO
-------

The kit-update ECO (``make eco-channel``, :doc:`15-eco`) reroutes
incrementally on this database. On the old one its reroute of 1,843 nets
reported an overflow of 86 tracks and left 5 gcell edges over the adjusted
capacity. On the new one its reroute of 1,798 nets reported 9 tracks, and
its own passes left no edge over. ``signoff run signoff/channel_eco.toml
--only timing,logic,layout`` passed all 21 checks on the new ECO layout,
the frozen check included.

=================================  ==============  ===============
Figure, partition ECO              Run 15          This layout
=================================  ==============  ===============
Incremental reroute (tracks)       86, then 5      9, then 0
Setup WNS, sign-off (ns)           0.805           0.931
Hold WNS, sign-off (ns)            0.046           0.062
Placed cells                       15,676          15,700
Static IR drop, sign-off           0.034%          0.120%
=================================  ==============  ===============

``make eco-combiner`` then ran on the new partition views, and ``signoff
run signoff/combiner_eco.toml --only timing,layout`` passed all 15 checks
(setup 0.883 ns, hold 0.057 ns). The top's ECO reroute reported an
overflow of 1 track, which its passes removed.

Top level
---------

``make all`` at commit 1e398ca rebuilt the top level with the partition's
new views. With them the top's first global route ends 2 tracks over on 2
gcell edges and its route after repair keeps those 2. With the old views
it ends at 0, but its route after repair is left 696 tracks over, on the
same commit. The detailed route of the top is clean in both cases. The
top's route was not part of this change and is left open.

``make check-floorplan``, ``make check-floorplan-fault``, ``make
flow-faults``, ``make early-channel`` and ``make equivalence-channel``
pass on the new partition.

Not run: the partition's DRC, LVS and the other sign-off groups, the
sign-off of the frozen top level, and the top ECO's logic, DRC and LVS.
