Top-level clock balance
=======================

At the top level, ``cfg_clk`` reached its registers about 2 ns before
``core_clk`` reached the top's own registers at the slow corner. The two
clocks are related and timed together, so every path between them lost that
offset: setup from ``core_clk`` to ``cfg_clk``, and hold from ``cfg_clk`` to
``core_clk``, which hold repair paid with buffers.

The clock figures below come from scripts/clock_arrival.tcl (``make
clock-arrival``, one corner a session) on the routed top, with the flow's
extraction unless a row says sign-off. The sign-off parasitics are those of ``signoff run
signoff/combiner.toml --only timing`` on the same layout (max RC at the slow
corner, min RC at the fast corner). Arrival is the late arrival of the
rising edge at the clock pin, and the offset is ``core_clk`` less
``cfg_clk`` at the top's own registers, positive when ``cfg_clk`` is early.
"Before" is commit f980150 rebuilt with ``make all``, whose sign-off timing
figures equal those of run 11.

Cause
-----

The tree builder balances ``core_clk`` to the partitions' own insertion
delay. It reaches the partitions' clock pins at about 1.05 ns, and their
timing views add 1.14 to 1.64 ns at the slow corner, by input slew, so the
tree brings the top's registers to the same total latency. ``cfg_clk``
drives 52 registers and one clock gate, and nothing asks its tree to match.
The tree builder's summary of the clock tree stage gave ``core_clk`` a
latency of 1.18 to 2.61 ns, partitions included, and ``cfg_clk`` 0.47 to
0.48 ns.

The clock gates are not the cause. Both clocks reach their gates before
their registers, and the gates are left out of every figure here. The skew
bound of the clock tree stage applies to each clock alone. The tree builder
has no latency target across clocks, and its option that lets a tree wait
for setup paths from another tree left the ``cfg_clk`` tree as it was (0.47
to 0.48 ns).

Fix
---

The clock tree stage now inserts ``sg13g2_buf_2`` at the ``cfg_clk`` port,
one at a time, each between the port and the one before, until the mean
arrival at the ``cfg_clk`` registers meets that of the ``core_clk``
registers at the slow corner (``mean_clock_arrival``, the measure of the
port budgets). The chain is kept out of later repairs. Neither banned cell
of the kit update is used.

Three versions were routed:

========================================  =======  ==========  ==========
Sizing of the chain                       Buffers  Offset      Offset
                                                   slow (ns)   fast (ns)
========================================  =======  ==========  ==========
placement estimate, chain not legalized   22       -0.386      -0.074
each buffer legalized before measuring    21       -0.261      -0.023
estimates from the extraction rules       18       0.033       0.101
========================================  =======  ==========  ==========

The first two overshot because the placement estimate put the ``core_clk``
trunks late. On the routed layout of the second version, at the slow corner
and as the mean of early and late arrival, the placement estimate gave
``core_clk`` 2.556 ns against 2.297 ns from extraction, while the chain was
estimated right (2.548 against 2.545 ns). With the kit's extraction rules
read first, the estimate gave 2.299 ns for ``core_clk`` and 2.519 ns for
``cfg_clk``. The stage now reads those
rules through the hook file before the chain is sized, and they stay in
force for its repairs.

Results
-------

================================================  ============  ============
Figure                                            Before        After
================================================  ============  ============
``core_clk`` at the top's registers, slow (ns)    2.439, 0.258  2.391, 0.267
(mean, spread)
``cfg_clk`` at its registers, slow (ns)           0.485, 0.004  2.358, 0.006
``core_clk`` at the SRAMs, slow (ns)              2.339, 0.075  2.289, 0.073
``core_clk`` at the partitions' pins, slow (ns)   1.055, 0.192  1.012, 0.155
``core_clk`` at the top's registers, fast (ns)    1.129, 0.106  1.109, 0.104
``cfg_clk`` at its registers, fast (ns)           0.208, 0.006  1.008, 0.004
Offset, slow                                      1.953         0.033
Offset, fast                                      0.921         0.101
Offset, slow, sign-off parasitics                 2.134         0.211
Offset, fast, sign-off parasitics                 0.937         0.115
``core_clk`` to ``cfg_clk``, setup slow (ns)      2.134         3.848
``core_clk`` to ``cfg_clk``, hold fast (ns)       1.073         0.249
``cfg_clk`` to ``core_clk``, setup slow (ns)      2.126         2.770
``cfg_clk`` to ``core_clk``, hold fast (ns)       0.619         0.547
Hold buffers on ``core_clk`` to ``cfg_clk``       0             0
Hold buffers on ``cfg_clk`` to ``core_clk``       155           61
Hold buffers at the top                           696           577
Sign-off setup WNS, slow (ns)                     1.088         0.912
Sign-off hold WNS, fast (ns)                      0.077         0.050
================================================  ============  ============

A hold buffer counts for the two clocks of the worst hold path through it.
Of the 61 that remain on ``cfg_clk`` to ``core_clk``, 28 are on the sticky
flags (``u_flags.status``), 26 on ``scan_out`` in functional mode, 3 on
``u_flags.clear_seen`` and 4 on the partitions' ``cfg_enable``. The
design area fell by 207 um2 (``report_design_area``, 7,479,140 to 7,478,933
um2).

The sign-off timing run of the new layout (commit f39baa5, build/signoff/
clk-combiner) passed every timing group, the clocks check with its
port-register windows included::

   PASS  slack        45 of 45 items passed, 34 s
   PASS  clocks       16 of 16 items passed, 68 s
   figures: period_ns=10 setup_slack_ns=0.91164 hold_slack_ns=0.050468 timed_endpoints=11528 exceptions=4 excepted_endpoints=218 max_delays_ns=50
   SIGNOFF PARTIAL combiner (not signed off): 8 passed; not run: lock, design, bench, ...

Both modes met setup and hold at every corner, and ``make flat-timing`` on
the same layout passed (setup 0.695 ns at slow, hold 0.051 ns at fast).

The sign-off parasitics leave out the 31 AXI4-Lite inputs that the register
map ignores, which drive nothing. The script passes over such ports and
fails on any other driver without parasitics.

After the moved floorplan
-------------------------

The top's floorplan then moved by one site (commit 0828d94), and the chain
was sized again by the same stage at commit 1e398ca. It took 16 buffers:

=================================================  ==============
Figure                                             1e398ca
=================================================  ==============
Offset, slow and fast (ns)                         0.029, 0.100
Offset, slow and fast, sign-off parasitics (ns)    0.223, 0.147
Hold buffers on ``cfg_clk`` to ``core_clk``        79
Hold buffers at the top                            465
Sign-off setup WNS, slow (ns)                      0.913
Sign-off hold WNS, fast (ns)                       0.060
=================================================  ==============

Sign-off timing passed every group again (build/signoff/clk-combiner-main).

What the balance costs
----------------------

The worst setup path is now the AXI4-Lite feed-through from ``axi_wvalid``
to ``axi_awready``, at sign-off as in the flow. Its budgets count from a
``cfg_clk`` register, whose latency is now 2.36 ns late and 2.13 ns early
with the 5% derates, and no reconvergence credit is given between the two
ends::

                            2.357    2.357   clock network delay (propagated)
                            9.000   11.357 ^ input external delay
                            2.132   22.132   clock network delay (propagated)
                                     0.695   slack (MET)

At sign-off this path went from 1.106 to 0.912 ns. In the flow it went from
1.063 to 0.695 ns, because hold repair also made the path's output buffer a
delay gate (0.353 ns at the slow corner against 0.197 ns). The derates cost
the same path's hold check at the fast corner, where 0.088 ns is left. The worst hold path at sign-off is an AXI4-Lite
input (``axi_wdata[6]`` to ``u_registers.status_clear[6]``, 0.050 ns at the
fast corner) for the same reason.

Not done
--------

The whole sign-off was not run. The offset left at the fast corner and on
the sign-off parasitics at the slow corner (0.10 to 0.22 ns, ``cfg_clk``
early) was not trimmed further. The chain is sized at the flow's nominal
extraction, and one more buffer would move it by about 0.1 ns at slow.
Hold repair still uses the delay gates that the kit update bans.
