Release 2.1: whole sign-off of every level from a fresh clone, and the release
==============================================================================

``make signoff`` was run in a fresh clone of commit f5ede97 in the project's
work folder, with build/ linked to an empty folder and an empty home
folder::

    git clone REPOSITORY rel21 && cd rel21
    mkdir -p /var/cache/rel21-build && ln -s /var/cache/rel21-build build
    HOME=/tmp/rel21-home make signoff SIGNOFF_OPTIONS="--jobs 4 --record"

It rebuilt all ten levels, releases 1.0 to 1.2, both levels of the 111 MHz
grade in release 2.1's layout and both of the rectangular derivative, with
the hand-off views of every release, signed the four partition levels off at
once and then the six top levels four at a time, and ran every own check and
fault in turn. ``signoff run --release`` ran at every level on the same
build, three at a time, as soon as ``make signoff`` had signed that level
off, each with its own --out. runs/signoff.csv holds the figures that this
run recorded: only the grade's rows changed.

Result
------

Every level passed its whole sign-off and every own check passed. The run
took 150 minutes and ended::

   MAKE SIGNOFF PASS: 123 steps

The sign-off of each level, from the driver's summary::

   signoff-channel                PASS      881 s  SIGNOFF PASS channel setup_slack_ns=1.0958 hold_slack_ns=0.057536
   signoff-channel_eco            PASS      887 s  SIGNOFF PASS channel_eco setup_slack_ns=0.86971 hold_slack_ns=0.062
   signoff-channel_111            PASS      888 s  SIGNOFF PASS channel_111 setup_slack_ns=0.77536 hold_slack_ns=0.059
   signoff-channel_rect           PASS      876 s  SIGNOFF PASS channel_rect setup_slack_ns=0.86971 hold_slack_ns=0.06
   signoff-combiner               PASS     1314 s  SIGNOFF PASS combiner setup_slack_ns=0.89522 hold_slack_ns=0.056017
   signoff-combiner_eco           PASS     1331 s  SIGNOFF PASS combiner_eco setup_slack_ns=0.88548 hold_slack_ns=0.05
   signoff-combiner_metal_eco     PASS     1328 s  SIGNOFF PASS combiner_metal_eco setup_slack_ns=0.58381 hold_slack_n
   signoff-combiner_base_eco      PASS     1352 s  SIGNOFF PASS combiner_base_eco setup_slack_ns=0.88548 hold_slack_ns
   signoff-combiner_111           PASS     1677 s  SIGNOFF PASS combiner_111 setup_slack_ns=0.51877 hold_slack_ns=0.04
   signoff-combiner_rect          PASS     2663 s  SIGNOFF PASS combiner_rect setup_slack_ns=0.84289 hold_slack_ns=0.0

The release runs, from build/make_signoff/release.txt::

   channel: SIGNOFF PASS channel: 30 passed; not applicable: frozen, rebuilt, levels, faults (416 s)
   channel_111: SIGNOFF PASS channel_111: 31 passed; not applicable: rebuilt, levels, faults (424 s)
   channel_eco: SIGNOFF PASS channel_eco: 31 passed; not applicable: rebuilt, levels, faults (429 s)
   channel_rect: SIGNOFF PASS channel_rect: 31 passed; not applicable: rebuilt, levels, faults (410 s)
   combiner: SIGNOFF PASS combiner: 31 passed; not applicable: frozen, rebuilt, faults (873 s)
   combiner_eco: SIGNOFF PASS combiner_eco: 32 passed; not applicable: rebuilt, faults (877 s)
   combiner_metal_eco: SIGNOFF PASS combiner_metal_eco: 32 passed; not applicable: rebuilt, faults (834 s)
   combiner_111: SIGNOFF PASS combiner_111: 32 passed; not applicable: rebuilt, faults (773 s)
   combiner_base_eco: SIGNOFF PASS combiner_base_eco: 32 passed; not applicable: rebuilt, faults (773 s)
   combiner_rect: SIGNOFF PASS combiner_rect: 31 passed; not applicable: frozen, rebuilt, faults (711 s)

The grade's own steps, from the driver's summary (lines cut at 118
characters)::

   scan-shift-channel-111         PASS        4 s  1333 scan flops on eight chains of channel
   bench-111                      PASS       13 s  
   bench-phase-reset-111          PASS       15 s  
   scan-shift-combiner-111        PASS        8 s  7866 scan flops on eight chains of combiner
   scan-shift-111-fault           PASS        4 s  1333 scan flops on eight chains of channel
   xcheck-111                     PASS       11 s  XCHECK PASS: 18 control outputs known in all 26283 cycles after res
   xcheck-111-fault               PASS       11 s  caught XCHECK FAIL: phase_data not 0 from reset to the first word, 
   flat-timing-111                PASS       12 s  setup WNS 0.207 ns hold WNS 0.048 ns recovery phase_data 3.883 othe
   flat-timing-111-fault          PASS       17 s  caught FAIL parasitics: 21705 drivers have no parasitics, first adc
   path-classes-111               PASS        8 s  
   path-classes-111-fault         PASS        3 s  caught FAIL sram_read: pins u_sram*.u_macro/A_QOUT* matches nothing
   clock-arrival-111              PASS        7 s  offset cfg_clk to core_clk at the registers 0.070 ns offset within 
   clock-arrival-111-fault        PASS        7 s  caught FAIL offset: cfg_clk's registers are 0.046 ns before core_cl
   targets-111                    PASS        6 s  TARGETS PASS: 7 targets met
   targets-111-fault              PASS        7 s  caught FAIL halo: _11292_ lies in the halo of u_sram0.u_macro
   banned-111                     PASS        6 s  counting banned cells in build/channel_111/final.v PASS: none in bu
   banned-111-fault               PASS        4 s  caught FAIL banned cells: 1 instances in build/checks/fault_banned_
   spare-cells-111                PASS        9 s  PASS spare cells: 420 in 28 groups, equal in the netlist and the GD
   spare-cells-111-fault          PASS        5 s  caught FAIL spare cells: sg13g2_inv_1 31 in the netlist and 32 in t
   spare-connections-111          PASS        6 s  PASS spare connections: every spare input on its group's ties, no o
   spare-connections-111-fault    PASS        6 s  
   sram-registers-111             PASS        5 s  SRAM REGISTERS PASS: channel, largest 31.6 um from u_sram3.u_macro/
   sram-registers-111-fault       PASS        3 s  
   macro-places-111               PASS        7 s  MACRO PLACES PASS: channel, build/channel_111/final.def has the die
   macro-places-111-fault         PASS        3 s  caught FAIL sram: sram u_sram0.u_macro at (20.480 3.780) MX here, (
   partition-budgets-111          PASS        8 s  PARTITION BUDGETS PASS: every partition pin of the func mode within
   partition-budgets-111-fault    PASS        8 s  caught FAIL rst_n: u_channel0/rst_n arrives at 1.800 ns, over its b
   antenna-strict-channel-111     PASS      219 s  strict antenna check PASS: 0 nets above 220, 0 between 200 and 220,
   antenna-strict-combiner-111    PASS      577 s  strict antenna check PASS: 0 nets above 220, 0 between 200 and 220,
   antenna-strict-111-fault       PASS       12 s  caught FAIL Ant.b_Metal2 to Ant.b_TopMetal2: net net_over at u_over
   equivalence-111                PASS       56 s  Verdict: EQUIVALENT
   equivalence-111-fault          PASS       83 s  

Each fault target passed, each seeing its check fail on the fault it
plants. ``make sram-registers-111`` no longer appears in signoff/pending,
which is empty, and ``make clock-arrival-111`` now reads sign-off's
parasitics of this run and judges the offset against 0.1 ns. Its fault
sees it fail without the top's parasitics and with an aim of 0.0 ns.

Every other level rebuilt byte-identical. ``scripts/compare_builds.py``
against run 24's build (release 3.0, commit 29ef96c) found 227 of 227
layout files of channel, channel_eco, combiner, combiner_eco,
combiner_metal_eco, combiner_base_eco and combiner_rect equal, and 84 of 84
hand-off view files of the same levels (GDS dates cleared)::

   python3 scripts/compare_builds.py REL3_BUILD REL21_BUILD channel channel_eco combiner \
       combiner_eco combiner_metal_eco combiner_base_eco combiner_rect
   PASS released outputs: 227 of 227 files equal ...
   python3 scripts/compare_builds.py REL3_BUILD/views REL21_BUILD/views (the same levels)
   PASS released outputs: 84 of 84 files equal ...

CI (``.ci/run``) ran on a fresh clone of commit 36f59da, whose code equals
f5ede97's, with an empty home folder while this run's top levels were
being signed off: 34 steps passed and none failed, in 639 s.

Release 2.0 against release 2.1
-------------------------------

runs/27-tables.rst compares the grade's two layouts at both levels, from
run 24's rebuild of release 2.0 and from this run, and says where each
figure comes from. In short:

=========================================  ======================  ======================
Figure, partition and top                  Release 2.0             Release 2.1
=========================================  ======================  ======================
Sign-off setup slack (worst check)         +0.449, +0.380          +0.775, +0.519
Sign-off hold slack                        +0.061, +0.067          +0.060, +0.047
SRAM read on sign-off's parasitics         +0.449, +0.380          +1.006, +0.879
SRAM outputs beyond 100 um or one buffer   7, 9 (197.7, 632.1 um)  0, 0 (31.6, 30.8 um)
``cfg_clk`` early, slow and fast           0.179, 0.137            0.070, 0.051
Flat timing, setup and hold (flow)         +0.303, +0.059          +0.207, +0.048
Partitions' ``rst_n``                      1.59 to 1.60 ns         1.75 to 1.77 ns
Placed cells                               16,161, 22,529          15,495, 22,403
Hold buffers                               745, 1,562              215, 873
Sign-off power                             21.149, 99.778 mW       21.145, 99.673 mW
Static IR drop                             0.125%, 0.342%          0.126%, 0.315%
Sign-off run time                          607 s, 1,112 s          888 s, 1,677 s
=========================================  ======================  ======================

The SRAM read is no longer the grade's worst path. The partition is now
bound by its link outputs against their 6.0 ns budget outside (+0.775 ns),
and the top by the AXI4-Lite feed-through from ``axi_wvalid`` to
``axi_awready`` (+0.519 ns at sign-off). The flow's timing reads that
feed-through at +0.207 ns, and the path-class script on sign-off's
parasitics at +0.218 ns, so the gap does not come from the parasitics. Its
cause was not traced, and flat timing, which uses the flow's timer, shows
the lower figure. The top's hold slack falls from +0.067 to +0.047 ns, still
met. The grade's sign-off runs took longer than in run 24. This run shared
the machine with other layout and sign-off runs and with CI, and the
difference was not studied.
