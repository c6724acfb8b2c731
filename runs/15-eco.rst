Kit-update ECO of both levels
=============================

The ECO stages (``make eco``: the partition, then the top level on the
partition's new views) ran three times as the frozen layouts and the ECO
scripts changed. Each result was checked with ``signoff run
signoff/LEVEL_eco.toml --only timing,logic,layout``. The figures in the
tables come from the last round, at commit 4727f3b, on the frozen layouts
that ``make all`` builds there (the partition of run 12 and the top of
run 13 rebuilt on it).

First round: a resized cell moved
---------------------------------

On the frozen partition of run 10 the first ECO failed one sign-off item::

   FAIL  frozen       5 of 6 items passed, 34 s
           fail placement: 1 changes: rebuffer2575 (was 1229.28 351.54 R0, is 1216.32 355.32 MX)

The setup repair had upsized a buffer of the frozen layout, and the larger
cell no longer fitted between its locked neighbours, so legalization moved
it. The frozen cells were then held as dont-touch during the repairs, and
the second run passed all 21 checks (setup +0.805 ns, hold +0.046 ns,
commit 63fdfa2). The top level passed all 21 checks on the same round
(setup +1.041 ns, hold +0.081 ns, commit 84d270c).

Second round: the rebuilt top
-----------------------------

After the top's floorplan moved (commit 0828d94), the same ECO failed two
checks at the top level::

   FAIL  electrical   17 of 19 items passed, 30 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer5759/Y 604.4 fF (at most 600)
   FAIL  frozen       5 of 6 items passed, 37 s
           fail placement: 17 changes: _14919_ (was 417.6 1553.58 MX, is 417.6 1549.8 R0), _14970_ (was 425.28 1546.02 MX, is 430.56 1546.02 MX), ... and 12 more

The setup repair moves cells along late paths, and dont-touch does not stop
that, so 17 frozen cells moved by a row or a few sites. The net behind
``rebuffer5759`` is a scan link of 1.7 mm to a single load, which the
global routes put at 300 fF and sign-off's extraction at 604 fF with the
new capacitance, so the repair never saw it. Two changes followed (commit
4727f3b): the frozen cells stay locked from the first repair to the end of
routing, and a second round repairs slew and load on each corner's
extraction with the new rules and routes what it changed.

Last round
----------

Both levels passed all 21 checks of the three groups::

   PASS  frozen       6 of 6 items passed, 28 s
   SIGNOFF PARTIAL channel_eco (not signed off): 21 passed; not run: lock, design, bench, coverage, mutants, gatesim, drc, lvs, rebuilt, levels, goals, faults, record
   PASS  frozen       6 of 6 items passed, 38 s
   SIGNOFF PARTIAL combiner_eco (not signed off): 21 passed; not run: lock, design, bench, coverage, mutants, gatesim, drc, lvs, rebuilt, levels, goals, faults, record

"Frozen, new RC" is the frozen layout of the same commit timed by sign-off
with the derived rules and no ECO (``--only timing``). With the kit's own
rules the frozen partition had +1.096 ns of setup and +0.058 ns of hold
(run 12). At the top level the frozen layout with the new rules already
fails the capacitance limit once (``rebuffer2273/X`` at 301 fF for 300),
which the ECO repairs. Slack is in ns.

===================================  ==============  ===========  ==============  ===========
Figure                               Partition,      Partition,   Top, frozen,    Top, ECO
                                     frozen, new RC  ECO          new RC
===================================  ==============  ===========  ==============  ===========
Banned instances                     370             0            468             0
Setup WNS, func, slow                0.942           0.870        0.883           0.883
Setup WNS, func, fast                2.059           2.059        1.370           1.370
Setup WNS, shift, slow               30.942          30.870       18.534          18.541
Hold WNS, func, slow                 0.235           0.237        0.231           0.230
Hold WNS, func and shift, fast       0.062           0.062        0.057           0.057
Setup and hold TNS                   0.000           0.000        0.000           0.000
Capacitance limit                    met             met          1 pin over      met
Hold cells (``hold*``)               226             693          475             1,287
Cells added, removed                 n/a             757, 0       n/a             1,043, 0
Cells resized, moved                 n/a             370, 0       n/a             468, 0
Nets rerouted                        n/a             2,256        n/a             2,680
Placed cells                         n/a             15,698       n/a             22,002
Router violations                    n/a             0            n/a             0
Static IR drop                       n/a             0.119%       n/a             0.311%
ECO stage run time                   n/a             6 s          n/a             13 s
===================================  ==============  ===========  ==============  ===========

The partition's 370 banned instances were 227 ``sg13g2_a221oi_1`` and 143
delay gates (7, 22 and 114 of ``sg13g2_dlygate4sd1_1``, ``sd2_1`` and
``sd3_1``). Its ECO added 227 NOR cells, 467 hold buffers (291 in scan
shift, 176 in functional mode, most ahead of SRAM inputs) and 63 buffers
for slew and load. The top's 468 were 150 AOIs and 318 delay gates (13, 76
and 229). Its ECO added 150 NOR cells, 812 hold buffers and 81 buffers for
slew and load. The resized cells are the split AOIs and the swapped delay
gates, which keep their names and places. No partition, SRAM or other cell
of the frozen layout moved, and the clock trees are unchanged. The run time
is the layout stage alone, on 4 threads.

``make banned`` counts no banned instance in either final netlist, and
``make banned-fault`` sees the same count fail on the frozen partition
(``FAIL banned cells: 370 instances``).

Not checked
-----------

DRC, LVS, the bench on the ECO netlists, gate simulation, coverage,
mutants and the levels check were not run. The top's frozen column is timed
with the frozen partition's views, which were written with the kit's rules.
The top's power figure (13.6 mW against 88.5 mW in run 11) leaves out the
partitions' own power, because no partition sign-off run was present under
build/signoff/channel_eco. The project's own checks on the ECO netlists
(scan shift, four-state run, flat timing) were not run here.
