Whole sign-off of the partition passes
======================================

The partition of commit 9fda378, built by ``make all``, went through every
sign-off check twice. The first run, with ``--record``, passed all 28 checks
that judge the design and failed only the record, because the pending list
still held a row for it. With the figures in runs/signoff.csv and the row
removed, the second run ended in SIGNOFF PASS::

   PASS  gatesim      14 of 14 items passed, 120 s
   PASS  rtl          7 of 7 items passed, 166 s
   PASS  lvs          10 of 10 items passed, 178 s
   PASS  drc          3 of 3 items passed, 392 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS channel: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

=============================  =============  ==============
Figure                         Run 9          This run
=============================  =============  ==============
Setup WNS, slow (ns)           1.212          0.910
Hold WNS, fast (ns)            0.069          0.048
Clock skew, insertion (ns)     0.100, 1.148   0.092, 1.262
Placed cells                   14,933         14,872
Static IR drop                 0.042%         0.034%
Power (mW)                     18.7           18.8
utilisation_pct                352            84.3
Failed checks                  structure,     none
                               record
=============================  =============  ==============

Setup slack fell by 0.3 ns because the link drivers are now sized for
800 fF of TopMetal2 with no repeater at the top (run 7). Equivalence of the
routed netlist with the RTL rests partly on random runs: 208 of 5,229
compare points, in the reference multiplier, were not proved and passed
20,000 random cycles. DRC ran the main rules without density, and LVS took
the SRAMs as black boxes.
