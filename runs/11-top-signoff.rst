Whole sign-off of the top level
===============================

The top level of commit 9fda378, built by ``make all`` with the partition
of run 10, went through every sign-off check with ``--record``. Every check
that judges the design passed, among them the DRC that had failed rule
TM2.bR in run 9. The run failed only because the pending list still held
the TM2.bR row::

   PASS  mutants      2 of 2 items passed, 482 s
   PASS  lvs          11 of 11 items passed, 553 s
   FAIL  drc          3 of 4 items passed, 896 s
           fail pending/rule/TM2.bR: nothing fails under the pending row combiner:drc:rule/TM2.bR: remove the row
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL combiner (not signed off): 29 passed; failed: drc

=====================  ===================  =====================
Figure                 Run 9 (03799e1)      This run (9fda378)
=====================  ===================  =====================
Setup WNS (ns)         0.853                1.088
Hold WNS (ns)          0.070                0.077
DRC markers            13 (TM2.bR)          0
Failed checks          8                    none but the stale row
Power (mW)             88.0                 88.5
Cell area (um2)        337,140              338,700
=====================  ===================  =====================

The straps of 4.8 um from run 7 cleared TM2.bR. The figures went into
runs/signoff.csv, the row was removed, and a confirming run was started.
DRC ran the main rules without density, and LVS took the partitions and
SRAMs as black boxes checked at their own level.

The confirming run, without the row, ended in SIGNOFF PASS::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS combiner: 31 passed; not applicable: frozen, rebuilt, faults
