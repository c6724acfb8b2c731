Releases
========

Maupiti-SC is released by commit, because the repository carries no tags.
Each release was rebuilt and checked by ``make signoff`` from a fresh clone
of its commit, with ``signoff run --release`` at every level on the same
build, and the record of that run under runs/ gives what it found. The README
gives the figures of each release against the targets.

=============  =======  ============================  ==========================================
Release        Commit   Levels                        Sign-off run and record
=============  =======  ============================  ==========================================
1.0            6229585  ``channel_eco``,              run 17 at commit 501d03e,
                        ``combiner_eco``              runs/17-make-signoff-release.rst
1.1            5a21d94  ``combiner_metal_eco``        run 18, runs/18-metal-eco-release.rst
1.2            6dccfb8  ``combiner_base_eco``         run 19, runs/19-base-eco-release.rst
2.0            71bfed2  ``channel_111``,              run 22 (``MAKE SIGNOFF OPEN``),
                        ``combiner_111``              runs/22-make-signoff-release-2.0.rst
2.1            f5ede97  ``channel_111``,              run 27, runs/27-make-signoff-release-2.1.rst
                        ``combiner_111``
3.0            29ef96c  ``channel_rect``,             run 24, runs/24-make-signoff-release-3.0.rst
                        ``combiner_rect``
4.0            e6fa3ce  ``channel_lp``,               run 31, runs/31-make-signoff-release-4.0.rst
                        ``combiner_lp``
=============  =======  ============================  ==========================================

Release 4.0
-----------

Release 4.0 is commit e6fa3ce, the power revision of the 100 MHz block:
``channel_lp`` and ``combiner_lp``, a new implementation of both levels on
the kit update with the 100 MHz locked limits, release 1.2's outline, pins,
partition and SRAM places, and release 1.1's function and cycle counts. It
designs in what releases 1.1, 1.2 and 2.1 added and draws 10.6% less than
release 1.2 on the sustained workload at the typical corner: 16.682 mW a
partition against 18.946 mW (aim 17.05 mW), and 79.896 mW for the block
against 89.381 mW (aim 80.44 mW). Run 28 broke release 1.2's power down
and chose the changes, run 29 measured each on routed layouts, and run 31
rebuilt and signed off every level from a fresh clone of the commit, with
``signoff run --release`` at every level. The specification's section
"Power revision of release 4.0" gives the aim and how it was reached.

The revision's only RTL change holds each SRAM's data pins at zero outside
its own write (``lp/rtl/sram_data_quiet.patch``, applied to a copy of
release 1.1's sources in build/lp/src). The released RTL stays as it is.
The change is combinational, so the revision's RTL is proved equal to
release 1.1's with the macro's data read only in a write (``make
equivalence-lp-rtl``), and each netlist equal to the revision's RTL.
On sign-off's parasitics ``cfg_clk`` reaches the top's registers 0.072 ns
after ``core_clk`` at the slow corner and with it at the fast corner,
within the aim of 0.1 ns. Sign-off's setup slack is +0.537 ns in the
partition and +0.921 ns at the top, and hold slack +0.095 and +0.062 ns.
runs/31-tables.rst compares the two releases in full.

=============================  ==================================================================
Command                        Result
=============================  ==================================================================
``make lp``                    both levels of the revision, synthesis to GDS, with the
                               partition's views; ``make views-lp`` its hand-off views
``make checks-lp``             the revision's own checks; ``make checks-lp-faults`` their
                               faults, and ``make scan-shift-*-lp``, ``xcheck-lp``,
                               ``targets-lp``, ``banned-lp``, ``spare-cells-lp`` and
                               ``spare-connections-lp``, each with its ``-fault``
``make bench-lp``              the locked testbench on the revision's RTL; ``make
                               bench-lp-four-state`` in four states, ``make bench-lp-netlist``
                               on its routed netlists
``make bank-overlap-lp``       the bank overlap run on the revision's RTL;
                               ``bank-overlap-phase-reset`` on release 1.1's,
                               ``bank-overlap-lp-fault`` with the data pins keyed to the read
``make power-breakdown-NAME``  the power of a signed-off level by unit, cell class and net class
``make lp-table``              the tables of release 1.2 against release 4.0
``make images-lp``             pictures of the routed levels; ``make spare-table-lp`` the
                               tables of their spare groups
=============================  ==================================================================

Release 2.1
-----------

Release 2.1 is commit f5ede97, the 111 MHz grade laid out again. Its levels,
``channel_111`` and ``combiner_111``, keep release 2.0's names, locked
limits, RTL (release 1.1's), constraints, outline, pins, partition and SRAM
places and all that release 2.0 designed in, so its views drop into the
same chip floorplan. Only placement, the clock trees, routing and what
follows change: the flow prices vias as sign-off's extraction does, puts
every SRAM output register under its pin and fixes it, clocks the SRAMs
early right after the tree, aims the top's ``cfg_clk`` chain 0.1 ns past
zero, keeps the die's routing settings in the band's SRAM edge rows and
repairs the top's load and slew once more on the routes (runs 25 and 26).
Both aims that release 2.0 missed are met at both levels: every SRAM output
reaches its register within 100 um through one buffer at most (31.6
and 30.8 um at most), and ``cfg_clk`` reaches the top's registers
0.070 and 0.051 ns before ``core_clk`` at the slow and fast corners on
sign-off's parasitics. The worst sign-off setup slack rises from +0.449 to
+0.775 ns in the partition and from +0.380 to +0.519 ns at the
top. Run 27 rebuilt and signed off every level of releases 1.0 to 3.0 from a
fresh clone of that commit, and every level of releases 1.0 to 1.2 and 3.0
rebuilt byte-identical to run 24's build (``scripts/compare_builds.py``).
The commands are release 2.0's (below), with ``make make-lock-fault`` added,
which sees a second make in one clone refused.

Release 3.0
-----------

Release 3.0 is commit 29ef96c, the rectangular derivative of the top level
for a chip that places the ADC beside the block along one long edge:
``combiner_rect``, a new top level in a rectangle of 6,796.32 by 1,379.70 um
(9.38 mm2, against a goal of 9.4 mm2), with release 1.1's function, the
released constraints at 100 MHz and the kit update. It reads release 1.2's
partition unchanged (``make partition-views-rect``), which ``channel_rect``
times again against the budgets that this top can deliver (ADC 6.0 ns, scan
inputs 5.0 ns, scan outputs 38.0 ns in scan shift). It designs in the local
tie cells, the output register's own reset branch, the partitions' reset
trunk and spare cells of releases 1.2 and 2.0, and meets the two aims that
release 2.0 missed: ``cfg_clk`` within 0.1 ns of ``core_clk`` at both
corners on sign-off's parasitics, and every SRAM output within 100 um of
its register through one buffer at most. Run 24 rebuilt and signed off
every level of releases 1.0 to 3.0 from a fresh clone of that commit; its
record gives the result and the comparison with release 1.2's top. The
released levels rebuild byte-identical with the release 3.0 flow changes
(``scripts/compare_builds.py``, 263 layout and 96 view files against a
build of commit e5ea674).

==============================  ==================================================================
Command                         Result
==============================  ==================================================================
``make rect``                   the rectangular top, synthesis to GDS, with release 1.2's
                                partition and its views; ``make views-rect`` its hand-off views
``make checks-rect``            the derivative's own checks; ``make checks-rect-faults`` their
                                faults, with ``flat-timing-rect``, ``path-classes-rect``,
                                ``partition-budgets-rect``, ``clock-arrival-rect``,
                                ``equivalence-rect`` and ``antenna-strict-combiner-rect``, each
                                with its ``-fault``
``make partition-views-rect``   the partition's files against release 1.2's
``make image-rect``             the routed top's picture; ``make spare-table-rect`` the table of
                                its spare groups
==============================  ==================================================================

Release 2.0
-----------

Release 2.0 is commit 71bfed2, the 111 MHz speed grade: ``channel_111`` and
``combiner_111``, a new implementation of both levels at a 9.0 ns core clock
and an 18.0 ns configuration clock on the kit update, with release 1.1's
function and every cycle count of the 100 MHz levels. It keeps release 1.2's
outline, pins, SRAM and partition places, so that it drops into the same
chip floorplan, and designs in what releases 1.1 and 1.2 added by ECO:
local tie cells, the output register's own reset branch, the partitions'
resets within 4.0 ns and spare cells at both levels. Every level, releases
1.0 to 1.2 and the grade, passes its whole sign-off in one ``make signoff``
run from a fresh clone of that commit (run 22), and ``signoff run
--release`` passed at all eight levels on the same build. The run ends
``MAKE SIGNOFF OPEN``: 88 of its 89 steps pass, and one own check of the
grade is open and listed in signoff/pending, because some SRAM output
registers stand more than 100 um from their pins. The grade's ``cfg_clk``
is also 0.18 ns early on sign-off's parasitics, against an aim of 0.1 ns
(see the open items below). Until the work on release 3.0 began, the
commits after 71bfed2 changed records and documents only.

Release 2.1 replaces the grade's layout. To rebuild release 2.0 itself,
clone the repository at its commit and run the whole sign-off there::

    git clone REPOSITORY maupiti20 && cd maupiti20 && git checkout 71bfed2
    mkdir -p /var/cache/maupiti20-build && ln -s /var/cache/maupiti20-build build
    make signoff SIGNOFF_OPTIONS=--record

Its figures, from run 22 unless the source says otherwise, timed at 9.0 ns
and 18.0 ns:

===================================  ==============================================  ==============================
Figure                               Release 2.0                                     Source
===================================  ==============================================  ==============================
Setup, partition and top level       +0.449 ns, +0.380 ns                            sign-off slack
Hold, partition and top level        +0.061 ns, +0.067 ns                            sign-off slack
Recovery and removal at the          +3.650 ns, +1.032 ns                            flat timing
``phase_data`` flops
Flat timing across the levels        +0.303 ns setup, +0.059 ns hold                 ``make flat-timing-111``
Partitions' reset inputs             1.59 to 1.60 ns after the clock                 the flow's final stage
``phase_data`` after reset           0, 48 of 48 known                               ``make xcheck-111``
Throughput and latency               4,096 words a shot, 27 cycles                   sign-off bench
Static IR drop                       0.125% partition, 0.342% top level              sign-off ir
Placed cells                         16,161 a partition, 22,529 at the top, 87,173   sign-off placement
                                     in the block
Standard-cell area, top level        348,579 um2                                     sign-off placement
Leakage, top level's cells           7.60 uW                                         sign-off power (typical)
``cfg_clk`` early                    0.179 ns slow, 0.137 ns fast                    ``make clock-arrival-111``
SRAM outputs beyond 100 um or one    7 of 256 a partition (197.7 um at most), 9 of   ``make sram-registers-111``
buffer                               256 at the top (632.1 um at most)
Global route overflow                0 after the first and the repaired route, both  the flow's route stage
                                     levels
Tie nets                             886 a partition, 1,370 at the top, no buffer    the flow's final stage
                                     but the ports'
Spare cells                          192 in 16 groups a partition, 336 in 28 groups  ``make spare-cells-111``
                                     at the top
Banned cells, DRC, LVS, router       none, clean, clean, 0                           sign-off, ``make banned-111``
violations
Strict antenna deck, scan chains,    0 nets above 200, 8 of 8 each level, 18 of 18   ``make antenna-strict-111``,
control outputs after reset          known                                           ``scan-shift-*``, ``xcheck-111``
===================================  ==============================================  ==============================

============================  ==================================================================
Command                       Result
============================  ==================================================================
``make grade``                the 111 MHz grade of both levels, synthesis to GDS, with the
                              partition's views; ``make views-111`` its hand-off views
``make checks-111``           the grade's own checks; ``make checks-111-faults`` their faults,
                              and ``make flat-timing-111``, ``path-classes-111``,
                              ``clock-arrival-111``, ``equivalence-111``,
                              ``sram-registers-111``, ``macro-places-111``,
                              ``partition-budgets-111`` and ``antenna-strict-111``, each with
                              its ``-fault``
``make images-111``           pictures of the grade's routed levels; ``make spare-table-111``
                              the tables of its spare groups
``make bench-111``            the testbench's runs on the 111 MHz grade's RTL at 9 ns; ``make
                              bench-111-four-state`` in four states, ``make
                              bench-phase-reset-111`` with release 1.1's bench
``make equivalence-111``      the 111 MHz grade's netlists proved equal to its RTL and to
                              release 1.1's; ``make equivalence-111-fault`` sees each proof fail
                              on a changed gate
============================  ==================================================================

Release 1.2
-----------

Release 1.2 is commit 6dccfb8. It is a base-layer ECO of release 1.1's top
level that gives the output register a reset branch of its own, replaces the
top's buffered tie nets with 461 local tie cells and adds 28 groups of spare
cells for a later metal-only change. Every cell of release 1.1 keeps its
master and place, 496 cells of the old tie trees and reset tree are removed,
and the partitions' reset inputs arrive within their 4.0 ns budget again.
Nothing changes at the ports. It was signed off at every level in run 19.

==================================  ============================================================
Command                             Result
==================================  ============================================================
``make base-eco``                   release 1.2, the base-layer ECO of release 1.1's top level
``make views-base-eco``             its hand-off views
``make checks-base-eco``            the project's own checks on its netlist
``make antenna-strict-base-eco``    the strict antenna deck on its merged top
``make spare-table``                the table of its spare groups in the integration notes
``make spare-trial``                a trial metal-only edit with a spare buffer and diode
==================================  ============================================================

Releases 1.1 and 1.0
--------------------

Release 1.1 is commit 5a21d94, a metal-only ECO of release 1.0's top level
that clears ``phase_data`` with the core reset, signed off in run 18.
Release 1.0 is commit 6229585, the kit-update ECO of the frozen design,
signed off in run 17 at commit 501d03e, whose design files it keeps. The
commands of release 1.0 and the frozen design are in the README.

Their figures against the targets, and those of the frozen design, come
from run 18 (commit 5a21d94) unless the source says otherwise. Setup slack
is at the slow corner and hold slack at the fast corner, in both modes, on
parasitics extracted by sign-off, as in the README's table.

==============================  ====================  ====================  ====================  ====================  ==============================
Target                          Specification         Frozen                Release 1.0           Release 1.1           Source
                                                      (run 18, 5a21d94)     (run 18, 5a21d94)     (run 18, 5a21d94)
==============================  ====================  ====================  ====================  ====================  ==============================
Setup, partition                10 ns period          +1.096 ns             +0.870 ns             +0.870 ns             sign-off slack
Setup, top level                10 ns period          +0.895 ns             +0.885 ns             +0.584 ns             sign-off slack
Hold, partition                 met                   +0.058 ns             +0.062 ns             +0.062 ns             sign-off slack
Hold, top level                 met                   +0.056 ns             +0.056 ns             +0.056 ns             sign-off slack
Recovery (slow) and removal     met                   n/a (no reset)        n/a (no reset)        +4.453, +0.252 ns     sign-off slack, flat timing
(fast) at the ``phase_data``                                                                                            for 1.2
flops
Flat timing across the levels   met                   +0.651 ns setup,      +0.639 ns setup,      +0.541 ns setup,      ``make flat-timing*``
                                                      +0.058 ns hold        +0.030 ns hold        +0.053 ns hold
Partitions' reset inputs        4.0 ns after the      2.16 to 3.49 ns       2.16 to 3.49 ns       4.46 to 5.33 ns, not  ``make metal-eco``, ``make
                                clock                                                             met (M1)              base-eco``
Free loads on each core reset   two (release 1.2)     n/a                   n/a                   0 on 12 of 15 nets    ``make base-eco``
net
``phase_data`` after reset      0 (release 1.1)       unknown               unknown               0, 48 of 48 known     ``make xcheck-*``
Throughput                      4,096 words a shot    4,096                 4,096                 4,096                 sign-off bench
Latency                         at most 32 cycles     27 cycles             27 cycles             27 cycles             sign-off bench
Static IR drop, partition       1.5%                  0.115%                0.119%                0.119%                sign-off ir
Static IR drop, top level       1.5%                  0.299%                0.312%                0.312%                sign-off ir
Banned cells                    none after the ECO    370 a partition, 474  0                     0                     ``make banned*``
                                                      at the top
Placed cells, partition         about 17,000          14,941                15,698                15,698                sign-off placement
Placed cells, top level         about 16,000          20,981                22,077                22,077                sign-off placement
Placed cells, block             about 84,000          80,745                84,869                84,869                four partitions and the top
Standard-cell area, top level   recorded              n/a                   343,116 um2           343,116 um2           sign-off placement
Leakage, top level's cells      recorded              n/a                   n/a                   7.50 uW               sign-off power (typical)
Die area, partition             1,521,200 um2         1,521,164 um2         1,521,164 um2         1,521,164 um2         sign-off goals
Bounding box of the L           13,384,500 um2        13,383,591 um2        13,383,591 um2        13,383,591 um2        sign-off goals
Channels between partitions     at most 40 um         39.84, 37.80 and      unchanged             unchanged             ``make targets``
                                                      39.36 um
Notch share of the bounding     about a third         34.9%                 unchanged             unchanged             ``make targets``
box
Clock offset, cfg_clk early     balanced              0.30 ns slow, 0.17    unchanged             unchanged             run 16
                                                      ns fast
Global route overflow           none (R9)             0 at both levels      0 after reroutes      0 (branch route)      runs 12, 16, 17, 18, 19

DRC and LVS                     clean                 clean                 clean                 clean                 sign-off drc and lvs
Router violations               none                  0                     0                     0                     sign-off routing
Antenna ratio across the        220                   not run               not run               0 nets above 200      ``make antenna-strict-*``
partition edge, strict deck
Scan shift through every chain  every chain           8 of 8 each level     8 of 8 each level     8 of 8                ``make scan-shift-*``
Control outputs after reset     never unknown         18 of 18 known        18 of 18 known        18 of 18 known        ``make xcheck*``
Tie nets                        eight loads at most,  not counted           one tie-high tree of  489 buffers           ``make base-eco``
                                no buffer (release                          492 buffers
                                1.2)
Spare cells, top level          1 to 2% of the cells  none                  none                  none                  ``make spare-cells-base-eco``
                                (release 1.2)
ECO size                        recorded              n/a                   757 and 1,096 cells   0 cells added or      sign-off frozen
                                                                            added, 0 moved        removed, 41 nets
                                                                                                  rerouted
Masks changed                   metal only (1.1),     n/a                   every layer           Metal2 to Metal4,     ``make masks-*``
                                recorded (1.2)                                                    Via1 to Via3
==============================  ====================  ====================  ====================  ====================  ==============================

==================================  ============================================================
Command                             Result
==================================  ============================================================
``make metal-eco``                  release 1.1, the metal-only ECO of release 1.0's top level
``make views-metal-eco``            its hand-off views
``make checks-metal-eco``           the project's own checks on its netlist
``make antenna-strict-metal-eco``   the strict antenna deck on its merged top
``make bench-phase-reset``          the testbench's runs on release 1.1's patched RTL and bench
==================================  ============================================================

RTL of each release
-------------------

The RTL is frozen at commit 2d38bb0. Release 1.1's change to it and to the
testbench lives as patches in eco/, which make applies to a copy. Release
1.2 keeps release 1.1's RTL and testbench. The 111 MHz grade needs no RTL
change of its own (its trial and the design review, G1, are in run 20 and
:doc:`design_review`), so its RTL is release 1.1's, which ``make
grade-src`` copies to build/grade_111/src. It is frozen at its first full
pass, run 22, and runs against the locked testbench.

Open items
----------

* Release 4.0 meets its power aims by 0.368 mW a partition (2.2%) and
  0.544 mW for the block (0.7%). Two layouts of one flow differed by up to
  0.26 mW in the top's own buffers (run 29), so a flow change can move the
  block's figure by as much as its margin, and each change must be read
  again on sign-off's power check. The flow's own power estimate read 2.75
  times sign-off's figure (run 28), so changes can be judged only on routed
  layouts. The trial measured its changes one after the other, not each
  alone.
* The top's own cells draw only 3.1% less than release 1.2's (13.170
  against 13.597 mW). Its clock buffers (2.474 mW) and flip-flops
  (5.773 mW) are unchanged, and no change of the revision was found that
  moves them by a justified amount.
* The proof of the revision's RTL against release 1.1's assumes that the
  SRAM reads ``A_DIN`` only in a write, as its datasheet and the kit's
  model state. The checker reports only the first differing point, so its
  fault shows that the plain proof fails at a data pin, not that every
  difference lies there.
* The revision's partition takes the scan budgets that its top meets (5.0
  ns in, 38.0 ns outside the outputs in scan shift). Release 1.2's
  partition carries 4.0 and 7.0 ns, and its top was never checked against
  them.

* Release 3.0 leaves these weaknesses, none of which fails a check: the
  configuration reaches channel 3 with 0.31 ns of its 4.0 ns budget left,
  the smallest margin of any partition pin, and only because the flow makes
  the buffers on those routes the strongest after the route's repairs;
  the flow's reset arrival check and the partition budget check read the
  flow's extraction, not sign-off's; the outline targets bound the
  utilization from above only (17% of the open rows at the floorplan), and
  the rows right of SRAM 3, 1.67 mm of the top row, hold only fill cells;
  ``make macro-places-rect`` compares the die and the macros but not the
  supply pins; sign-off's rtl check leaves 107 multiplier points of the
  rectangular top to random runs, which the equivalence checker proves.
* The layout's own estimates price vias at a tenth of what sign-off's
  extraction takes, so only the rectangular top and release 2.1's grade,
  which correct them in their own layer RC, have estimates that match
  sign-off on long via-heavy nets. The released levels keep the kit's
  figures so that they rebuild unchanged.
* Release 2.1 leaves these weaknesses, none of which fails a check: the
  top's ``cfg_clk`` chain is aimed 0.1 ns past zero on the placement
  estimates, a figure taken from sign-off's reading of an earlier layout,
  so a layout change that moves the routes' share of ``core_clk``'s tree
  needs the aim read again; the flow reads the top's worst path, the
  AXI4-Lite feed-through, about 0.3 ns below sign-off's figure, because
  the layout's timer takes the reference register's clock late at the
  input and early at the output without reconvergence credit where
  sign-off takes one arrival (run 30, no constraint differs from the
  specification); hold slack at the top is +0.047 ns, below
  release 2.0's +0.067 ns; without the via pricing the partition's global
  route overflows by one track (run 25), so the grade's routability rests
  on it. Release 2.0's layout, in which some SRAM output registers stand
  up to 632.1 um from their pins, remains only at its commit.
* The partition of releases 1.0 to 1.2 has no spare cells. A later change
  inside it needs a base-layer release of the partition and new views. The
  111 MHz grade has 16 spare groups in each partition.
* The ECO's stop on a new cell legalized far from its target is seen to
  fail with its bound cut to 1 um, not on a planted blockage (design review
  B10). A trial metal-only edit with a spare buffer and diode (``make
  spare-trial``, commit 0ec4186) routes clean and changes only Metal2 to Metal5
  and Via1 to Via4, but it is a trial on one net, not a release.
* The incremental global route of release 1.2 reports no overflow figure.
  Its detailed route, the router's check and sign-off routing report no
  violation or open. The 111 MHz grade's flow reports the figure after the
  first and the repaired global route of both levels, and stops on any.
* Equivalence of each level with the RTL rests partly on random runs: 208
  of 5,229 compare points in the partition's two conjugate multipliers and
  108 of 9,040 in the top's multiplier were not proved, and sign-off's rtl
  check covers them with 20,000 random cycles. The same 108 points rest so
  in releases 1.1 and 1.2. Release 1.0's netlists are proved equal to the
  frozen routed netlists in full, release 1.1's top to release 1.0's with
  ``test_mode`` and ``rst_n`` held high (``make release-equivalence``), and
  release 1.2's top to release 1.1's with no input held (``make
  base-equivalence``).
* The 111 MHz grade's netlists rest on random runs in the same way. In run
  22 the sign-off's rtl check leaves 208 of 5,229 points in the
  partition's conjugate multipliers and 108 of 9,040 in the top's
  multiplier to 64 random runs of 20,000 cycles, with no difference. The
  equivalence checker proves the grade's placed and routed partition and
  its routed top equal to the grade's RTL, and to release 1.1's, in full,
  multipliers included (``make equivalence-111``, run 22). An RTL patch
  that writes the products out as Booth rows in a carry-save tree let the
  rtl check prove every point, but the partition's half made the top's
  global route overflow by one track, and the grade keeps release 1.1's
  RTL, so it was not taken.
* In test mode ``rst_n`` now clears the 48 output flops directly, as it does
  every other core-reset flop, so the tester must hold it high in capture.
  No pattern set is part of this project, and capture with ``rst_n`` free
  is not simulated.
* Four drawn mutants at the top survive (extra reads of an idle estimate
  SRAM, a clock gate's test pin, a lost reset on a register reloaded in
  reset, the link's drop path). No port sequence can catch them, as the
  specification's section on mutants that cannot be killed argues. The
  testbench checks the property that each argument rests on, and a
  deliberate fault makes each of those checks fail. The mutant bars are met.
* In releases 1.0 to 1.2 ``cfg_clk`` still reaches the top's registers up
  to 0.30 ns before ``core_clk`` at the slow corner (run 16); one more
  buffer in its chain would take off about 0.1 ns. Release 2.0's grade read
  0.179 and 0.137 ns on sign-off's parasitics (run 22), over its aim of
  0.1 ns. Release 2.1 meets the aim (0.070 and 0.051 ns, run 27).
  The block's timing includes the offset.
* The partitions of releases 1.0 to 1.2 were signed off with input budgets
  (ADC 4.5 ns, scan inputs 4.0 ns) that release 1.2's top misses by up to
  0.51 and 0.35 ns once its hold buffers are counted, as ``make
  partition-budgets-111`` read on that layout; their timing still closes
  flat. The grade's partition budgets are derived from the top's paths
  (ADC 6.0 ns, scan inputs 5.0 ns, scan outputs 38.0 ns in shift), and the
  grade's top keeps to them.
* The netlist with supplies leaves out the SRAMs' supply pins, whose names
  are not legal Verilog (:doc:`integration`).
* Only the frozen RTL runs the locked testbench at every iteration count
  from 12 to 18 (``make bench-iterations``). The patched RTL of releases
  1.1 to 4.0, whose patches leave the prior store unchanged, runs only at
  18 iterations.
