Release 3.0: whole sign-off of every level from a fresh clone, and the release
==============================================================================

``make signoff`` was run in a fresh clone of commit 29ef96c in the project's
work folder, with build/ linked to an empty folder and an empty home
folder::

    git clone REPOSITORY rel3 && cd rel3
    mkdir -p /var/cache/rel3-build && ln -s /var/cache/rel3-build build
    HOME=/tmp/rel3-home make signoff SIGNOFF_OPTIONS="--jobs 4 --record"

It rebuilt all ten levels, releases 1.0 to 1.2, both levels of the 111 MHz
grade and both of the rectangular derivative, with the hand-off views of
every release. With ``--jobs 4`` it signed off the four partition levels
at once, then the six top levels four at a time, and then ran every own
check and fault in turn. ``signoff run --release`` ran at every level on
the same build, three at a time, as soon as ``make signoff`` had signed
that level off, each with its own --out. runs/signoff.csv holds the
figures that this run recorded, the derivative's rows among them.

Result
------

Every level passed its whole sign-off, and the lock check compared the
project with the locked limits and testbench at each::

   signoff-channel                PASS      600 s  SIGNOFF PASS channel setup_slack_ns=1.0958 hold_slack_ns=0.057536
   signoff-channel_eco            PASS      614 s  SIGNOFF PASS channel_eco setup_slack_ns=0.86971 hold_slack_ns=0.062161
   signoff-channel_111            PASS      607 s  SIGNOFF PASS channel_111 setup_slack_ns=0.44935 hold_slack_ns=0.061211
   signoff-channel_rect           PASS      624 s  SIGNOFF PASS channel_rect setup_slack_ns=0.86971 hold_slack_ns=0.062161
   signoff-combiner               PASS     1176 s  SIGNOFF PASS combiner setup_slack_ns=0.89522 hold_slack_ns=0.056017
   signoff-combiner_eco           PASS     1178 s  SIGNOFF PASS combiner_eco setup_slack_ns=0.88548 hold_slack_ns=0.055975
   signoff-combiner_metal_eco     PASS     1169 s  SIGNOFF PASS combiner_metal_eco setup_slack_ns=0.58381 hold_slack_ns=0.055975
   signoff-combiner_base_eco      PASS     1181 s  SIGNOFF PASS combiner_base_eco setup_slack_ns=0.88548 hold_slack_ns=0.055923
   signoff-combiner_111           PASS     1112 s  SIGNOFF PASS combiner_111 setup_slack_ns=0.37977 hold_slack_ns=0.067087
   signoff-combiner_rect          PASS     2158 s  SIGNOFF PASS combiner_rect setup_slack_ns=0.84289 hold_slack_ns=0.063639

The figures of releases 1.0 to 2.0 equal those of run 22, and the
released levels' layouts and views equal a build of commit e5ea674 in
every file, 265 layout and 96 view files (``scripts/compare_builds.py``,
GDS dates cleared). The release runs, from build/make_signoff/release.txt::

   channel: SIGNOFF PASS channel: 30 passed; not applicable: frozen, rebuilt, levels, faults (338 s)
   channel_111: SIGNOFF PASS channel_111: 31 passed; not applicable: rebuilt, levels, faults (345 s)
   channel_eco: SIGNOFF PASS channel_eco: 31 passed; not applicable: rebuilt, levels, faults (352 s)
   channel_rect: SIGNOFF PASS channel_rect: 31 passed; not applicable: rebuilt, levels, faults (265 s)
   combiner: SIGNOFF PASS combiner: 31 passed; not applicable: frozen, rebuilt, faults (728 s)
   combiner_eco: SIGNOFF PASS combiner_eco: 32 passed; not applicable: rebuilt, faults (744 s)
   combiner_metal_eco: SIGNOFF PASS combiner_metal_eco: 32 passed; not applicable: rebuilt, faults (824 s)
   combiner_base_eco: SIGNOFF PASS combiner_base_eco: 32 passed; not applicable: rebuilt, faults (798 s)
   combiner_111: SIGNOFF PASS combiner_111: 32 passed; not applicable: rebuilt, faults (790 s)
   combiner_rect: SIGNOFF PASS combiner_rect: 31 passed; not applicable: frozen, rebuilt, faults (755 s)

The derivative's own steps, from the driver's summary:

::

   build-channel_rect             PASS        2 s
   build-combiner_rect            PASS       34 s  setup_wns_ns 0.560 hold_wns_ns 0.053
   partition-views-rect           PASS        2 s
   partition-views-rect-fault     PASS        2 s  caught FAIL partition views: 6 of 7 files ... equal commit 6dccfb8
   scan-shift-combiner-rect       PASS        4 s  7866 scan flops on eight chains of combiner
   xcheck-rect                    PASS        7 s  XCHECK PASS: 18 control outputs known in all 26283 cycles after reset
   flat-timing-rect               PASS       10 s  setup WNS 0.558 ns hold WNS 0.053 ns (func), 17.285 / 0.053 ns (shift)
   partition-budgets-rect         PASS        3 s  PARTITION BUDGETS PASS in func and in shift mode
   clock-arrival-rect             PASS        4 s  offset 0.060 ns (slow), 0.079 ns (fast), within the aim of 0.100 ns
   targets-rect                   PASS        2 s  TARGETS PASS: 9 targets met
   banned-rect                    PASS        2 s  none in either netlist
   spare-cells-rect               PASS        5 s  420 in 28 groups, equal in the netlist and the GDS
   spare-connections-rect         PASS        3 s  every spare input on its group's ties
   sram-registers-rect            PASS        3 s  largest 30.1 um from u_prior3.u_macro/A_DOUT[17], bound 100.0 um
   macro-places-rect              PASS        3 s  the die and macro places of the floorplan rules
   antenna-strict-combiner-rect   PASS      691 s  0 nets above 220, 0 between 200 and 220, 0 other markers
   equivalence-rect               PASS       12 s  Verdict: EQUIVALENT

Every check's fault target passed, each seeing its check fail on the
broken input (lines shortened here; the figures are in build/make_signoff).
The path classes ran at placement and after routing with no negative
slack.

The run took 137 minutes and ended ``MAKE SIGNOFF OPEN: 123 steps, 1
listed in signoff/pending``. The one open step is the 111 MHz grade's SRAM
output register check of release 2.0 (7 of 256 partition and 9 of 256 top
outputs beyond 100 um), as in run 22. Every step of releases 1.0, 1.1, 1.2
and 3.0 passed. CI ran at the same commit in a fresh clone with an empty
home folder: 33 passed, 0 failed, in 15 minutes 44 seconds on a loaded
machine, the derivative's placement, early sign-off, targets and proof
included.

Release 1.2's top against the derivative
----------------------------------------

Both tops from this run, on the same partition (release 1.2's). Sign-off
figures are sign-off's own, on its extraction. Path classes, partition
budgets and the longest nets are on the flow's extraction at the slow
corner, read by ``scripts/path_classes.tcl``, ``scripts/partition_budgets.tcl``
(against the derived budgets of ``signoff/channel_rect.toml`` for both
tops) and ``scripts/net_lengths.py``. The clock offset is read by
``scripts/clock_arrival.tcl`` on sign-off's parasitics.

=====================================  ================================  ====================================
Figure                                 Release 1.2, combiner_base_eco    Release 3.0, combiner_rect
=====================================  ================================  ====================================
Setup, functional, slow / typ / fast   +0.885 / +1.202 / +1.371 ns       +0.843 / +1.175 / +1.355 ns
Hold, functional, slow / typ / fast    +0.227 / +0.123 / +0.056 ns       +0.251 / +0.136 / +0.064 ns
Setup, scan shift, slow / typ / fast   +18.448 / +18.871 / +19.136 ns    +17.297 / +18.216 / +18.748 ns
Hold, scan shift, slow / typ / fast    +0.227 / +0.123 / +0.056 ns       +0.251 / +0.136 / +0.064 ns
Flat timing, functional                +0.639 setup, +0.045 hold      +  0.558 ns setup, +0.053 ns hold
Flat timing, scan shift                not run                           +17.285 ns setup, +0.053 ns hold
Worst path, SRAM read                  +1.395 ns                         +2.102 ns
Worst path, SRAM address and data      +6.302 ns                         +3.576 ns
Worst path, link                       +5.113 ns                         +3.075 ns
Worst path, partition reset            +2.463 ns                         +3.986 ns
Worst path, normalizer                 +5.290 ns                         +5.476 ns
Worst path, conjugate multiply         +1.557 ns                         +1.378 ns
Worst path, CORDIC                     +1.059 ns                         +1.155 ns
Worst path, unwrap                     +1.800 ns                         +1.375 ns
Worst path, AXI4-Lite feed-through     +0.641 ns                         +0.558 ns
Worst path, ADC inputs                 +3.736 ns                         +4.048 ns
Worst path, phase outputs              +2.905 ns                         +3.604 ns
Partition ADC inputs (6.0 ns)          5.013 ns, 132 pins                4.322 ns
Partition link_ready (4.0 ns)          3.385 ns                          1.780 ns
Partition configuration (4.0 ns)       3.484 ns, 20 pins                 3.691 ns
Partition rst_n (4.0 ns)               3.422 ns                          1.705 ns
Partition links (7.0 ns)               2.872 ns, 336 pins                6.004 ns
Partition status (7.0 ns)              3.268 ns, 8 pins                  4.893 ns
Partition scan inputs, shift (5.0 ns)  4.352 ns, 32 pins                 4.583 ns
Partition scan outputs, shift (38.0)   36.919 ns, 32 pins                37.677 ns
SRAM outputs to their registers        72 faults, largest 385.5 um       none, largest 30.1 um
Partitions' reset inputs (flow)        2.00 to 3.44 ns                   1.53 to 1.55 ns
cfg_clk early, slow / fast             0.306 / 0.180 ns                  0.060 / 0.079 ns
Placed cells                           22,476                            22,853
Utilization (as sign-off gives it)     55.9%                             79.9%
Standard-cell area                     346,614 um2                       354,345 um2
Die area                               13,383,591 um2 (L)                9,376,883 um2 (rectangle)
Longest ADC bus, through buffers       1,323.5 um (adc1_data[27])        597.0 um (adc1_data[30])
Longest link, through buffers          6,545.6 um                        5,462.1 um
Power, sustained workload              89.38 mW                          90.66 mW
Static IR drop                         0.312%                            0.162%
DRC                                    0                                 0
Global route overflow                  not reported (incremental         0 after each of four routes
                                       route of the ECO)
Sign-off run time                      1,181 s                           2,158 s (with three others)
=====================================  ================================  ====================================

The derivative's die is 30% smaller than the L's bounding box. Its top
gives up setup margin on the SRAM address and data paths and on the links,
which now cross up to 3 mm, and gains it on the SRAM read, where each
output register stands under its pin, on the partitions' reset, on the
trunk, and on the ADC and phase ports, which the rectangle brings closer.
The configuration reaches channel 3 with 0.31 ns of its 4.0 ns budget left,
the smallest margin of any partition pin, through the strongest buffers.
The IR drop halves because every TopMetal2 strap spans the short die. The
L's utilization figure counts the notch, which holds no rows, the
rectangle's the rows beside the SRAMs that hold only fill cells.
