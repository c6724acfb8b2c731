CI at every level: planted errors in release 4.0's files
=========================================================

Up to commit 7f48fca, CI read release 4.0's sources but none of its
sign-off configurations, constraints or layout hooks, and the early
sign-off ran at four of the twelve levels. A wrong constraint in
constraints/channel_lp or a budget in signoff/channel_lp.toml that matches
no port would have landed green and shown only in ``make signoff``.

CI now runs ``signoff run --only lock,design,bench`` and ``signoff run
--early`` at every level. Release 4.0's partition goes through placement
with the flow's checks, its placed netlist is proved equal to the
revision's RTL, and release 4.0's and release 2.0's tops are placed on
release 1.2's pins with their partitions' views. The early sign-off of an
ECO level reads the DEF that its ECO wrote, so CI also builds the top's
three ECOs (76 s). The six new function runs and the eight new early runs
each go side by side, since they run no make.

Unchanged tree
--------------

``bash .ci/run`` on a fresh clone of ce6a8c2, empty build folder and home::

    PASS place-channel-lp (10 s)
    PASS equivalence-channel-lp (10 s)
    PASS eco-layouts (76 s)
    PASS place-combiner-lp (30 s)
    PASS floorplan-lp (9 s)
    PASS place-combiner-111 (26 s)
    PASS floorplan-111 (7 s)
    PASS early-channel-lp (18 s)
    PASS early-combiner-lp (21 s)
    ci: 63 passed, 0 failed
    real    16m1.671s

The fault step of the revision's placed partition proof
(``equivalence-channel-lp-fault``, 17 s) was added after this run. It fails
on an XOR put in place of the XNOR before
``u_reference.u_multiply.real_real[20]``, as it must. CI on a fresh clone of
9a4d766, with that step, passed 64 steps in 17 min 14 s.

Planted errors
--------------

Each error was planted alone in a clone of ce6a8c2 whose build held the
placements above, the new steps that read the changed file were run, and
the file was restored. The same steps then passed again on the unchanged
tree, the partition's placement rebuilt from the floorplan.

========================================================  ======================  ================================================
Planted error                                             Step                    Result
========================================================  ======================  ================================================
``set_input_delay`` on port ``cfg_missing`` in            place-channel-lp        fails at the floorplan: ``FLOW CHECK FAIL sdc:
constraints/channel_lp/func.sdc                                                   ... port 'cfg_missing' not found``
same                                                      early-channel-lp        ``FAIL sdc 19 of 20``: ``sdc read/func``, port
                                                                                  'cfg_missing' not found
Scan shift period 80 ns in constraints/channel_lp/        early-channel-lp        ``FAIL sdc 19 of 20``: ``period/shift``,
shift.sdc                                                                         core_clk 80 ns, at most 40
Scan shift period 20 ns in the same file                  early-channel-lp        passes: a tighter period meets the limit of
                                                                                  at most 40 ns
``[[timing.port]] scan_in*`` renamed ``scan_data_in*``    early-channel-lp        ``FAIL sdc 15 of 20``: the budget matches no
in signoff/channel_lp.toml                                                        port, and scan_in has no input budget or driver
                                                                                  in either mode
The same in signoff/combiner_lp.toml                      early-combiner-lp       ``FAIL sdc 16 of 21``, the same five items
``source flow/lp/missing_step.tcl`` in                    place-channel-lp        fails at placement: couldn't read file
flow/lp/placed.tcl                                                                "flow/lp/missing_step.tcl"
========================================================  ======================  ================================================

What CI still leaves out
------------------------

The hooks of the stages after placement, flow/lp/clocked.tcl,
flow/lp/routed.tcl and flow/lp/final.tcl, are sourced only when those
stages run, so an error in them still shows only in ``make signoff``. The
same holds for the slack and for every budget that only a whole sign-off
judges against the layout's arrivals. Release 4.0's top is placed with the
views of a partition that CI routes, so its early sign-off reads real
views. No plant was tried on
the ECO levels' or release 3.0's configurations, whose files the change
did not touch.
