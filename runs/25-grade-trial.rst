Release 2.1 trial: the grade with and without the via pricing
==============================================================

Release 2.1 lays out the 111 MHz grade (``channel_111`` and
``combiner_111`` at 9.0 ns) again with release 3.0's methods. The vias are
priced in the layout's estimates as sign-off's extraction prices them, the
SRAM output registers are placed under their pins and fixed, the SRAM
clock pins move up the tree right after it is built, the top's ``cfg_clk``
chain aims 0.1 ns past ``core_clk``, the band's SRAM edge rows keep the
die's routing settings, and the top's load and slew are repaired once more
on the routes. This trial measures what the via pricing alone does. Both
layouts come from commit f5ede97. The "after" layout is the commit as it
is. The "before" layout was built in a second clone of the same commit
with the two lines under "Price the vias as the extraction for sign-off
does" removed from the grade's setup, so that its estimates take the kit
update's layer RC. That change was not committed. Release 2.0 (commit
71bfed2) stands beside them, with its released layouts and its whole
sign-off run.

The commands, in each clone::

   make grade
   make sram-registers-111 path-classes-111
   signoff run signoff/channel_111.toml --only slack,electrical --out build/signoff/channel_111
   signoff run signoff/combiner_111.toml --only slack,electrical --out build/signoff/combiner_111
   make clock-arrival-111

The sign-off runs here are quick ones. They run only the slack and
electrical checks, and both passed at both levels of both layouts. The
whole sign-off of the "after" commit is a separate run.

In the "after" clone ``make grade`` merged the partition's GDS again and
reran the top's stages, because the clone's sources are newer than the
build. The top's ``final.def`` came out identical to the earlier build of
the commit.

The "before" layout did not route as the flow stands. The partition's
route stage stopped on the flow's overflow check::

   global route overflow after the first route: 5 tracks on 4 gcell edges
   global route overflow after the repaired route: 1 tracks on 1 gcell edges
   FLOW CHECK FAIL routing: the global route ends with 1 tracks of overflow

To get the figures below, that check was also turned into a message in
the "before" clone (flow/grade/routed.tcl, not committed). Both levels then
reached GDS and the partition's views in 1 min 19 s, and the detailed
router left no violation. The top's global route also ended with one track
of overflow, which the check would have stopped too. Every "before" figure
past the partition's placement rests on that second change.

Flow and sign-off figures
-------------------------

The flow's figures come from ``final.summary.txt``, ``route.log``, the
routed DEF (instances named ``hold*``) and the final stage's spare cell
line (standard cells). Slack is in ns.

========================================  ==============  ==============  ==============
Figure, partition and top                 Release 2.0     Before          After
========================================  ==============  ==============  ==============
Flow setup WNS, slow corner               0.408, 0.303    0.150, 0.477    0.699, 0.207
Flow hold WNS, fast corner                0.064, 0.059    0.067, 0.050    0.052, 0.048
Overflow, partition: first, repaired      0, 0            5, 1            0, 0
Overflow, top: first, repaired, margin    0, 0, n/a       1, 1, 1         0, 0, 0
Hold buffers                              745, 1,562      717, 949        215, 873
Standard cells                            16,161, 22,530  16,135, 22,521  15,495, 22,404
Detailed-route violations                 0, 0            0, 0            0, 0
Sign-off setup slack                      0.449, 0.380    0.235, 0.734    0.775, 0.519
Sign-off hold slack                       0.061, 0.067    0.076, 0.055    0.060, 0.047
========================================  ==============  ==============  ==============

Release 2.0's sign-off figures are those of its whole sign-off run.
Sign-off's worst setup path is, in the partition, the SRAM read for release
2.0 (``u_sram2`` A_DOUT[6]), the path from ``u_control.next_bin[13]`` to
``u_sram0``'s A_MEN (30 cells) before, and the output ``scan_out[7]`` from
``u_access.gen_bank[2].word[1]`` after. At the top it is the SRAM read for
release 2.0 and the AXI4-Lite feed-through from ``axi_wvalid`` to
``axi_awready`` in both trial layouts.

Path classes at placement
-------------------------

Worst setup slack of each class in ns, with the cells between start and
end point in parentheses, from ``make path-classes-111``
(build/checks/paths_111/\*_placed.rpt). Release 2.0's column is the same
script at f5ede97 run on release 2.0's ``detail.odb`` and ``resize.odb``,
with that build's partition views. Every column is timed with the kit
update's layer RC and ideal clocks, so the columns compare placements, not
the pricing itself.

======================  ===========  ===========  ===========
Partition               Release 2.0  Before       After
======================  ===========  ===========  ===========
SRAM read               0.423 (3)    0.583 (1)    0.585 (1)
SRAM address and data   1.890 (17)   2.112 (11)   1.869 (12)
Estimate update         0.631 (45)   0.826 (48)   0.638 (45)
Window accumulator      0.800 (39)   0.993 (35)   0.874 (42)
Conjugate multiply      0.460 (34)   0.539 (36)   0.590 (38)
Link                    0.873 (2)    0.868 (2)    0.975 (1)
ADC inputs              1.449 (1)    1.450 (1)    1.436 (1)
Every path              0.423        0.539        0.585
======================  ===========  ===========  ===========

======================  ===========  ===========  ===========
Top                     Release 2.0  Before       After
======================  ===========  ===========  ===========
SRAM read               0.221 (1)    0.583 (1)    0.584 (1)
SRAM address and data   6.067 (3)    6.226 (3)    6.202 (3)
Link                    -0.344 (2)   1.711 (6)    1.627 (3)
Partition resets        -0.789 (3)   -0.043 (3)   -0.096 (3)
Normalizer              4.687 (13)   4.656 (14)   4.562 (15)
Conjugate multiply      0.627 (29)   0.522 (29)   0.355 (31)
CORDIC                  0.158 (36)   0.059 (36)   0.095 (35)
Unwrap                  0.566 (35)   0.387 (30)   0.123 (36)
AXI4-Lite feed-through  0.774 (4)    0.753 (4)    0.749 (4)
ADC inputs              3.651 (1)    4.191 (1)    4.094 (1)
Phase outputs           1.215 (2)    1.217 (2)    1.208 (2)
Every path              -0.789       -0.043       -0.096
======================  ===========  ===========  ===========

The partition resets read negative at placement in every column because
the trunk is not yet routed on the top metals. After routing they read
3.539 ns (before) and 3.525 ns (after).

SRAM output registers
---------------------

``make sram-registers-111`` on the routed DEFs, against the bound of
100 um and one buffer. Release 2.0's figures are the same check run on its
released DEFs.

==============================  ==============  ==============  ==============
Figure, partition and top       Release 2.0     Before          After
==============================  ==============  ==============  ==============
Largest distance (um)           197.7, 632.1    31.1, 34.0      31.6, 30.8
Outputs beyond 100 um           7, 3            0, 0            0, 0
Outputs behind two buffers      0, 6            0, 0            0, 0
Check                           FAIL, FAIL      PASS, PASS      PASS, PASS
==============================  ==============  ==============  ==============

At release 2.0's top, two outputs (``u_prior3`` A_DOUT[28] and [29]) are
both too far and behind two buffers, so its 9 faults fall on 7 of the 256
outputs. In both trial layouts every one of the 512 outputs reaches its
register through one buffer.

SRAM read on the flow's and sign-off's parasitics
-------------------------------------------------

The flow's estimate is the SRAM read class of ``make path-classes-111`` on
the routed layout with the flow's slow extraction (``final_slow.spef``).
Sign-off's figure is the same class on sign-off's slow parasitics, from
``scripts/path_classes.tcl`` run as the make rule runs it, with
``PATHS_SPEF`` set to build/signoff/LEVEL/parasitics/slow_1p08V_125C.spef.
Release 2.0's were run the same way on its layouts and on the parasitics
of its whole sign-off run. At the top, sign-off's own ``setup`` item at the
slow corner names the same path and slack in each layout (0.879 ns after,
1.050 ns before, 0.380 ns for release 2.0).

=============================  ==============  ==============  ==============
SRAM read slack (ns)           Release 2.0     Before          After
=============================  ==============  ==============  ==============
Partition, flow's extraction   0.465           1.336           1.011
Partition, sign-off's          0.449           1.353           1.006
Top, flow's extraction         0.370           1.060           0.885
Top, sign-off's                0.380           1.050           0.879
=============================  ==============  ==============  ==============

``cfg_clk`` at the top
----------------------

How early ``cfg_clk``'s registers are clocked against ``core_clk``'s, in
ns. The flow's figures are the final stage's log lines
("cfg_clk registers ... extracted"). Sign-off's are ``make
clock-arrival-111`` on the quick sign-off's parasitics of each layout
(release 2.0: the script with the same settings on its whole sign-off's
parasitics), judged against the aim of 0.1 ns.

==============================  ==============  ==============  ==============
Corner and parasitics           Release 2.0     Before          After
==============================  ==============  ==============  ==============
Slow, flow's extraction         0.087           0.027           0.043
Slow, sign-off's                0.179 (FAIL)    0.129 (FAIL)    0.070
Fast, flow's extraction         0.066           0.011           0.041
Fast, sign-off's                0.137 (FAIL)    0.099           0.051
==============================  ==============  ==============  ==============

Cause and effect
----------------

The SRAM output registers meet the bound in both trial layouts, so the
placement steps do that, not the via pricing. With every read path down
to one buffer and about 30 um of wire, the flow's SRAM read estimate
lands within 0.006 ns of sign-off's with the pricing and within 0.017 ns
without. The read slack itself is lower after (1.006 and 0.879 ns against
1.353 and 1.050 ns), because the trees differ. On sign-off's parasitics at
the slow corner the top's SRAM clocks lead its registers by 0.54 ns after
and by 0.70 ns before, which accounts for most of the 0.17 ns at the top.

The via pricing shows in the clock trees. Without it the flow's
``cfg_clk`` figure fell short of sign-off's by 0.102 and 0.088 ns at the
slow and fast corners, and with it by 0.027 and 0.010 ns (release 2.0:
0.092 and 0.071 ns). So the chain
that aims 0.1 ns past zero lands within the aim at both corners only with
the pricing, and misses it by 0.029 ns at the slow corner without. The
partition without the pricing also ends its repaired global route with one
track of overflow, carries 717 hold buffers against 215, and signs off at
0.235 ns setup on an SRAM enable path, below release 2.0's 0.449 ns. With
the pricing both levels sign off above release 2.0 (0.775 and 0.519 ns).

The top's worst path in both trial layouts is the AXI4-Lite feed-through,
which the flow reads about 0.3 ns lower than sign-off (0.207 against 0.519
ns after, 0.477 against 0.734 ns before). The gap is the same with and
without the pricing, and this trial did not look into it.

Not run or not obtained: the whole sign-off of either trial layout, the
partition budgets, flat timing and the path-class and clock-arrival fault
runs. The "before" layout could not be completed without waiving the
overflow check, as described above. The standard-cell area was not
counted.

Pictures
--------

The routed partition and top of the "after" layout, drawn by
flow/channel/image.tcl and flow/combiner/image.tcl as ``make images-111``
draws them, with the picture written under runs/images. The top's picture
was reduced to a 64-colour palette to keep it small.

.. image:: images/25-channel-routed.png
   :width: 100%

The partition: the four SRAMs and the band of logic between them.

.. image:: images/25-combiner-routed.png
   :width: 100%

The top: the prior SRAMs in pairs above channel 0, the logic in the band
between the pairs, and channels 1 to 3 along the upper edge.
