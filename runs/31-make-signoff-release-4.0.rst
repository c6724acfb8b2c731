Release 4.0: whole sign-off of every level from a fresh clone, and the release
==============================================================================

``make signoff`` was run in a fresh clone of commit e6fa3ce, with build/
linked to an empty folder and an empty home folder::

    git clone REPOSITORY rel40 && cd rel40
    mkdir -p /var/cache/rel40-build && ln -s /var/cache/rel40-build build
    HOME=/tmp/rel40-home make signoff SIGNOFF_OPTIONS="--record --jobs 4"

It rebuilt all twelve levels, releases 1.0 to 1.2, the 111 MHz grade,
the rectangular derivative and both levels of the power revision, with
the hand-off views of every release, signed the five partition levels off
and then the seven top levels, four at a time, and ran every own
check and fault in turn. ``signoff run --release`` then ran at every level
on the same build, three at a time, each with its own --out.
runs/signoff.csv holds the figures that this run recorded: only the
revision's rows changed.

Result
------

Every level passed its whole sign-off and every own check and fault
passed. The run took 178 minutes and ended::

   MAKE SIGNOFF PASS: 167 steps

The sign-off of each level, from the driver's summary::

   signoff-channel            PASS   848 s  SIGNOFF PASS channel setup_slack_ns=1.0958 hold_slack_ns=0.057536
   signoff-channel_eco        PASS   826 s  SIGNOFF PASS channel_eco setup_slack_ns=0.86971 hold_slack_ns=0.062161
   signoff-channel_111        PASS   846 s  SIGNOFF PASS channel_111 setup_slack_ns=0.77536 hold_slack_ns=0.059863
   signoff-channel_rect       PASS   833 s  SIGNOFF PASS channel_rect setup_slack_ns=0.86971 hold_slack_ns=0.062161
   signoff-channel_lp         PASS   581 s  SIGNOFF PASS channel_lp setup_slack_ns=0.53706 hold_slack_ns=0.094543
   signoff-combiner           PASS  1298 s  SIGNOFF PASS combiner setup_slack_ns=0.89522 hold_slack_ns=0.056017
   signoff-combiner_eco       PASS  1301 s  SIGNOFF PASS combiner_eco setup_slack_ns=0.88548 hold_slack_ns=0.055975
   signoff-combiner_metal_eco PASS  1289 s  SIGNOFF PASS combiner_metal_eco setup_slack_ns=0.58381
   signoff-combiner_base_eco  PASS  1337 s  SIGNOFF PASS combiner_base_eco setup_slack_ns=0.88548
   signoff-combiner_111       PASS  1507 s  SIGNOFF PASS combiner_111 setup_slack_ns=0.51877 hold_slack_ns=0.046974
   signoff-combiner_rect      PASS  2464 s  SIGNOFF PASS combiner_rect setup_slack_ns=0.84289 hold_slack_ns=0.063639
   signoff-combiner_lp        PASS  1476 s  SIGNOFF PASS combiner_lp setup_slack_ns=0.92075 hold_slack_ns=0.062181

The power revision
------------------

Both levels meet their goals on ``power_mw`` (sign-off's ``goals``
check)::

   channel_lp   power_mw=16.682   goal at most 17.05   (release 1.2: 18.946)
   combiner_lp  power_mw=79.896   goal at most 80.44   (release 1.2: 89.381)

The top's figure counts each partition with the 16.682 mW of its own
whole run, so the top's own cells draw 13.170 mW (release 1.2: 13.597).
runs/31-tables.rst, written by ``make lp-table`` from this build, compares
the two releases by power class, cell class and unit, slack at every mode
and corner, flat timing, layout figures, global route overflow and run
time.

Every own check of the revision passed with its fault, among them::

   flat-timing-lp          setup WNS 0.372 ns, hold WNS 0.052 ns (func); setup 18.732 ns, hold 0.052 ns (shift)
                           recovery at phase_data 5.662 ns, removal 0.673 ns
   partition-budgets-lp    every partition pin within its budget in both modes
   clock-arrival-lp        cfg_clk 0.072 ns after core_clk (slow), 0.000 ns (fast), aim 0.100 ns
   sram-registers-lp       at most 37.3 um through one buffer in the partition
   reset-ties-lp           latest u_channel3/rst_n 1.727 ns, budget 4.0 ns
   spare-cells-lp          420 in 28 groups at the top, equal in the netlist and the GDS
   antenna-strict-*-lp     0 nets above 220 at both levels
   scan-shift-*-lp         1,333 and 7,866 scan flops on eight chains
   xcheck-lp               18 control outputs known in all 26,283 cycles after reset
   equivalence-lp          EQUIVALENT (placed and routed partition, routed top)
   equivalence-lp-rtl      EQUIVALENT, and its four planted proofs fail as they must
   bench-lp, -four-state, -netlist, bank-overlap-phase-reset, bank-overlap-lp and its fault: pass

The other releases
------------------

Every other level rebuilt byte-identical. ``scripts/compare_builds.py``
against a build of release 2.1's commit f5ede97, made in a second clone
with the same make targets, found 309 of 309 layout files of channel,
channel_eco, combiner, combiner_eco, combiner_metal_eco,
combiner_base_eco, channel_111, combiner_111 and combiner_rect equal, and
108 of 108 hand-off view files of the same levels (GDS dates cleared)::

   python3 scripts/compare_builds.py REF21_BUILD REL40_BUILD channel channel_eco combiner \
       combiner_eco combiner_metal_eco combiner_base_eco channel_111 combiner_111 combiner_rect
   PASS released outputs: 309 of 309 files equal ...
   python3 scripts/compare_builds.py REF21_BUILD/views REL40_BUILD/views (the same levels)
   PASS released outputs: 108 of 108 files equal ...

Release runs
------------

``signoff run signoff/LEVEL.toml --release --out build/signoff/release-LEVEL``
at every level::

   channel              SIGNOFF PASS channel: 30 passed, 454 s
   channel_eco          SIGNOFF PASS channel_eco: 31 passed, 462 s
   channel_111          SIGNOFF PASS channel_111: 31 passed, 461 s
   channel_rect         SIGNOFF PASS channel_rect: 31 passed, 284 s
   channel_lp           SIGNOFF PASS channel_lp: 31 passed, 278 s
   combiner             SIGNOFF PASS combiner: 31 passed, 681 s
   combiner_eco         SIGNOFF PASS combiner_eco: 32 passed, 687 s
   combiner_metal_eco   SIGNOFF PASS combiner_metal_eco: 32 passed, 681 s
   combiner_base_eco    SIGNOFF PASS combiner_base_eco: 32 passed, 728 s
   combiner_111         SIGNOFF PASS combiner_111: 32 passed, 734 s
   combiner_rect        SIGNOFF PASS combiner_rect: 31 passed, 743 s
   combiner_lp          SIGNOFF PASS combiner_lp: 32 passed, 714 s

All twelve ended SIGNOFF PASS with the release bars, nothing open.

CI (``.ci/run``) ran on a fresh clone of commit e6fa3ce with an empty home
folder while this run's top levels were being signed off: 42 steps passed
and none failed, in 16 min 19 s. On a fresh clone of commit 047fef0, which
adds the comparison table and records, it passed the same 42 steps in
11 min 50 s beside the last release run.
