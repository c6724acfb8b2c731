Whole sign-off of every level from a fresh clone, and the release
=================================================================

``make signoff`` was run in a fresh clone of commit 501d03e, with build/
linked to an empty folder and an empty home folder, as a new user would run
it::

    git clone REPOSITORY maupiti && cd maupiti
    mkdir -p /var/cache/maupiti-build && ln -s /var/cache/maupiti-build build
    make signoff SIGNOFF_OPTIONS=--record

It rebuilt both frozen levels, both ECO levels and the hand-off views, ran
the whole sign-off of each level in turn, then the project's own scripts on
the frozen and the ECO netlists. ``signoff run --release`` then ran at every
level on the same build. runs/signoff.csv holds the figures that this run
recorded.

First attempt
-------------

The same command at commit f355fa0 ended with three of 20 steps failing::

   signoff-combiner_eco       FAIL      820 s  SIGNOFF FAIL combiner_eco (not signed off)
   flat-timing-eco            FAIL        6 s  setup WNS 0.654 ns hold WNS -0.029 ns
   targets-eco                FAIL        2 s  TARGETS FAIL: 1 of 7 targets missed or not measured

The top ECO's sign-off stopped on every timing check with ``there is no file
build/channel_eco/channel_typ.lib``. The driver built only the partition
ECO's layout and GDS, and nothing in that build asked for the partition
ECO's typical view. The driver now builds all of the partition ECO's views
before the top is signed off. The targets script failed only because that run gave
no IR drop figure.

Flat timing of the ECO missed hold by 29 ps, from
``u_config_reset.stage2_n`` to the reset pin of
``u_registers.average_shift[0]``. The check read each level's nominal
extraction at both corners, where sign-off times the fast corner at minimum
RC. Read with the views' maximum RC at the slow corner and minimum RC at the
fast corner, the same layouts give:

=============  ==============  ==============  ==============  ==============
Flat timing    Frozen, before  Frozen, after   ECO, before     ECO, after
=============  ==============  ==============  ==============  ==============
Setup, slow    0.669 ns        0.651 ns        0.654 ns        0.639 ns
Hold, fast     0.063 ns        0.058 ns        -0.029 ns       0.030 ns
=============  ==============  ==============  ==============  ==============

The check now reads those parasitics for both variants (commits 625d3f4
and 501d03e). Its deliberate faults (a missing partition SPEF, a top without
parasitics) still fail it.

Result
------

The run took 46 minutes 25 seconds and passed all 20 steps::

   signoff-channel            PASS      393 s  SIGNOFF PASS channel setup_slack_ns=1.0958 hold_slack_ns=0.057536
   signoff-combiner           PASS      885 s  SIGNOFF PASS combiner setup_slack_ns=0.89522 hold_slack_ns=0.056017
   signoff-channel_eco        PASS      446 s  SIGNOFF PASS channel_eco setup_slack_ns=0.86971 hold_slack_ns=0.062161
   signoff-combiner_eco       PASS      911 s  SIGNOFF PASS combiner_eco setup_slack_ns=0.88548 hold_slack_ns=0.055975
   scan-shift-channel         PASS        2 s  1333 scan flops on eight chains of channel
   scan-shift-combiner        PASS        4 s  7866 scan flops on eight chains of combiner
   xcheck                     PASS        4 s  XCHECK PASS: 18 control outputs known in all 26283 cycles after reset
   flat-timing                PASS        8 s  setup WNS 0.651 ns hold WNS 0.058 ns
   targets                    PASS        2 s  TARGETS PASS: 7 targets met
   scan-shift-channel-eco     PASS        2 s  1333 scan flops on eight chains of channel
   scan-shift-combiner-eco    PASS        5 s  7866 scan flops on eight chains of combiner
   xcheck-eco                 PASS        7 s  XCHECK PASS: 18 control outputs known in all 26283 cycles after reset
   flat-timing-eco            PASS        8 s  setup WNS 0.639 ns hold WNS 0.030 ns
   targets-eco                PASS        2 s  TARGETS PASS: 7 targets met
   banned                     PASS        3 s  none in build/channel_eco/final.v, none in build/combiner_eco/final.v
   MAKE SIGNOFF PASS: 20 steps

The five build steps before them (both levels, both ECOs and the views)
took 103 s. The release runs on the same build gave::

   SIGNOFF PASS channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS combiner: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS channel_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS combiner_eco: 32 passed; not applicable: rebuilt, faults

Frozen design and ECO
---------------------

Slack is in ns from each level's whole sign-off. The ECO is timed with the
kit update's extraction rules at every corner.

========================================  ==========  ==========  ==========  ==========
Figure                                    Partition   Partition   Top level   Top level
                                          frozen      ECO         frozen      ECO
========================================  ==========  ==========  ==========  ==========
Banned instances                          370         0           474         0
Setup WNS, func, slow                     1.096       0.870       0.895       0.885
Setup WNS, shift, slow                    31.096      30.870      18.465      18.412
Hold WNS, func and shift, fast            0.058       0.062       0.056       0.056
Hold WNS, func, slow                      0.236       0.237       0.226       0.227
Setup and hold TNS                        0.000       0.000       0.000       0.000
Hold cells (``hold*``)                    226         693         510         1,359
Cells added, removed                      n/a         757, 0      n/a         1,096, 0
Cells resized, moved                      n/a         370, 0      n/a         474, 0
Nets rerouted                             n/a         2,256       n/a         2,806
Placed cells                              14,941      15,698      20,981      22,077
Static IR drop                            0.115%      0.119%      0.299%      0.312%
DRC markers, router violations            0, 0        0, 0        0, 0        0, 0
Sign-off run time                         393 s       446 s       885 s       911 s
========================================  ==========  ==========  ==========  ==========

The ECO's own stages took 13 s for the partition and 16 s for the top level
in this run (``build-channel_eco`` and ``build-combiner_eco``, which also
stream the GDS).

Not run or not judged
---------------------

Equivalence of the frozen levels with the RTL rests in part on random
runs: 208 of 5,229 compare points at the partition and 108 of 9,040 at the
top (both in multipliers) were not proved. The ECO netlists are proved
against the frozen routed netlists without such a rest. The IHP DRC deck's
extra rules are left out at a release of over 10,000 cells.
