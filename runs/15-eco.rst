Kit-update ECO of both levels
=============================

The ECO stages (``make eco-channel``, then ``make eco-combiner``) ran on the
frozen routed databases of commit af5706d, which match those of runs 10 and
11. Each level was then checked with ``signoff run signoff/LEVEL_eco.toml
--only timing,logic,layout``. Drc, lvs and the function group were not run
here. The partition landed at commit 63fdfa2 and the top level at 84d270c.

Partition
---------

The first ECO run of the partition failed one sign-off item::

   FAIL  frozen       5 of 6 items passed, 34 s
           fail placement: 1 changes: rebuffer2575 (was 1229.28 351.54 R0, is 1216.32 355.32 MX)

The setup repair had upsized a buffer of the frozen layout, and the larger
cell no longer fitted between its locked neighbours, so legalization moved
it. Every cell of the frozen layout is now held as dont-touch while the
repairs run, so they add buffers and size only new cells. The second run
passed all 21 checks of the three groups::

   PASS  frozen       6 of 6 items passed, 47 s
   PASS  rtl          7 of 7 items passed, 177 s
   SIGNOFF PARTIAL channel_eco (not signed off): 21 passed; not run: lock, design, bench, coverage, mutants, gatesim, drc, lvs, rebuilt, levels, goals, faults, record

In the table, "frozen" is the partition of run 10 with the kit's rules,
"frozen, new RC" is the same layout timed by sign-off with the derived rules
(run 14), and "ECO" is the second run above. Slack is in ns.

===================================  ===========  ==============  ===========
Figure                               Frozen       Frozen, new RC  ECO
===================================  ===========  ==============  ===========
Banned instances                     359          359             0
Setup WNS, func, slow                0.910        0.757           0.805
Setup WNS, func, fast                2.030        2.026           2.026
Setup WNS, shift, slow               30.910       30.757          30.805
Hold WNS, func and shift, slow       0.169        0.171           0.162
Hold WNS, func and shift, fast       0.048        0.049           0.046
Setup and hold TNS                   0.000        0.000           0.000
Hold cells (``hold*``)               239          239             729
Cells added, removed                 n/a          n/a             804, 0
Cells resized, moved                 n/a          n/a             359, 0
Nets rerouted                        n/a          n/a             2,312
Placed cells                         14,872       14,872          15,676
Router violations                    0            n/a             0
Static IR drop                       0.034%       n/a             0.034%
ECO stage run time                   n/a          n/a             9 s
===================================  ===========  ==============  ===========

The 359 banned instances were 227 ``sg13g2_a221oi_1`` and 132 delay gates
(8, 21 and 103 of ``sg13g2_dlygate4sd1_1``, ``sd2_1`` and ``sd3_1``). The
ECO added 227 NOR cells, 490 hold buffers (279 for scan shift, 211 for the
functional mode, most ahead of SRAM inputs) and 87 buffers for the design
rules. The resized cells are the 227 split AOIs and the 132 swapped delay
gates. Equivalence of the ECO netlist with the frozen routed netlist passed
(6 of 6 items).

Top level
---------

The top level's first run passed all 21 checks of the three groups::

   PASS  routing      6 of 6 items passed, 180 s
   PASS  rtl          7 of 7 items passed, 189 s
   PASS  ir           2 of 2 items passed, 203 s
   SIGNOFF PARTIAL combiner_eco (not signed off): 21 passed; not run: lock, design, bench, coverage, mutants, gatesim, drc, lvs, rebuilt, levels, goals, faults, record

"Frozen" is run 11. Its per-corner figures were not kept, so only the
worst slacks are given.

===================================  ===========  ===========
Figure                               Frozen       ECO
===================================  ===========  ===========
Banned instances                     682          0
Setup WNS, func, slow                1.088        1.041
Setup WNS, func, fast                n/a          1.456
Setup WNS, shift, slow               n/a          16.867
Hold WNS, func and shift, slow       n/a          0.281
Hold WNS, func and shift, fast       0.077        0.081
Setup and hold TNS                   0.000        0.000
Hold cells (``hold*``)               696          2,040
Cells added, removed                 n/a          1,577, 0
Cells resized, moved                 n/a          682, 0
Nets rerouted                        n/a          3,666
Router violations                    0            0
Static IR drop                       0.388%       0.404%
ECO stage run time                   n/a          17 s
===================================  ===========  ===========

The 682 banned instances were 151 ``sg13g2_a221oi_1`` and 531 delay gates
(22, 80 and 429). The ECO added 151 NOR cells, 1,344 hold buffers and 82
buffers for the design rules. No partition, SRAM or other cell of the
frozen layout moved, and the clock tree is unchanged.

Not checked
-----------

DRC, LVS, the bench on the ECO netlists, gate simulation, coverage,
mutants and the levels check were not run. The top's power figure
(13.6 mW against 88.5 mW in run 11) leaves out the partitions' own power,
because no partition run under build/signoff/channel_eco was present. The
project's own checks on the ECO netlists (scan shift, four-state run, flat
timing) were not run here.
