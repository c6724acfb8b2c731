Release 1.2: base-layer ECO of release 1.1's top, whole sign-off and release
=============================================================================

Release 1.2 is an all-layer ECO of release 1.1's routed top level (``make
base-eco``). It gives the output register a reset branch of its own,
replaces the top's buffered tie nets with local tie cells and adds 28 spare
groups. ``make signoff`` was then run in a fresh clone of commit 6dccfb8,
with build/ linked to an empty folder and an empty home folder::

    git clone REPOSITORY maupiti && cd maupiti
    mkdir -p /var/cache/maupiti-build && ln -s /var/cache/maupiti-build build
    make signoff SIGNOFF_OPTIONS=--record

It rebuilt every level, release 1.2's top included, signed each off in turn
and ran every own check. ``signoff run --release`` then ran at all six
levels on the same build. runs/signoff.csv holds the figures that this run
recorded.

The ECO
-------

The ECO reads release 1.1's final database, holds every released cell in
place and makes its changes before a single legalization and an incremental
route. It took under a minute. Its log in this run::

   sg13g2_tiehi tree of _26909_: 490 cells, 490 nets, 2423 loads
   sg13g2_tielo tree of _26908_: 3 cells, 3 nets, 18 loads
   took 48 phase_data resets and 3 buffers off the core reset tree: rebuffer783 rebuffer1243 rebuffer1238
   split net2332: 2 flops to reset_split_0
   split net2341: 2 flops to reset_split_1
   split net2328: 3 flops to reset_split_2
   built the output register's branch: 11 nets below reset_branch
   replaced 490 cells of a sg13g2_tiehi tree with 456 tie cells for 2423 loads
   replaced 3 cells of a sg13g2_tielo tree with 5 tie cells for 18 loads
   added 28 spare groups of 420 cells
   flow check displacement: reset cells at most 17.5 um from their targets
   flow check displacement: tie cells at most 26.4 um from their targets
   flow check displacement: spare cells at most 25.7 um from their targets
   flow check placement: no released cell moved or resized, 496 removed, 895 added
   flow check ties: 1384 tie nets within 8 loads and without buffers but ports'
   flow check reset: 27 core reset nets within 6 loads

The tie-low net also fed the four buffers of the constant response ports
(``axi_bresp`` and ``axi_rresp``), which sign-off wants at every port. Those
buffers stay, each input now on a local tie cell, and only the buffer that
drove five ``rdata`` inputs went. The first runs of the ECO stopped on that
net, then on supply pins of the new cells that no rule connected, because
the released database, read from a DEF, keeps no global connection rules.
The ECO now sets the rules again before it connects the supplies.

The reset report of the flow's extraction, with release 1.1's figures from
run 18 beside it:

===============================  ==============  ==============
Figure                           Release 1.1     Release 1.2
===============================  ==============  ==============
``u_channel0/rst_n`` arrival     4.461 ns        1.995 ns
``u_channel1/rst_n`` arrival     4.638 ns        2.755 ns
``u_channel2/rst_n`` arrival     5.311 ns        3.426 ns
``u_channel3/rst_n`` arrival     5.327 ns        3.442 ns
Recovery at the 48 flops, slow   4.470 ns        7.687 ns
Removal at the 48 flops, fast    0.252 ns        0.517 ns
Loads of the bypass mux          1, 0.012 pF     2, 0.017 pF
Reset nets at eight loads        12 of 15        0 of 27
===============================  ==============  ==============

The arrivals are counted from the synchronizer's clock at the slow corner.
They are earlier than release 1.0's (2.16 to 3.49 ns), because the three
nets that had seven or eight loads in release 1.0 now carry six. Some of
the new nets, from the same report::

   net driver fanout capacitance_pf worst_slew_ns
   reset_branch_net sg13g2_buf_4 2 0.1750 0.303
   reset_branch_0_net sg13g2_buf_4 4 0.0948 0.167
   reset_branch_1_net sg13g2_buf_4 4 0.0937 0.165
   reset_branch_0_1_net sg13g2_buf_2 6 0.0713 0.234
   reset_split_2_net sg13g2_buf_2 3 0.0251 0.096

``make base-eco-fault`` runs a copy of the ECO with the budget cut to
2.0 ns and sees it stop::

   FLOW CHECK FAIL reset: u_channel1/rst_n arrives 2.755 ns after the synchronizer's clock, over 2.0 ns

Antennas across the partition edge
----------------------------------

The strict antenna deck ran on the merged GDS of both releases, partitions
and SRAMs inside, and found no marker of any rule in either::

   strict antenna check PASS: 0 nets above 220, 0 between 200 and 220, 0 other markers

Each run took about 8 minutes and 2 GB on four threads. Release 1.2
therefore needs no antenna fix. One run outside make, with the deck's limit
lowered to 100 on release 1.1, gave 242 nets at 100 or more. The highest
were 199.9 inside an SRAM, 199.6 at a top-level gate on an SRAM output and
133.1 at a partition port (``u_channel3/test_mode``). The ratios at the
partitions' edges therefore have room, while some top-level wires to the
SRAMs lie close to the limit. ``make antenna-strict-fault`` sees the check
fail on a planted wire of ratio 580 whose diode only Metal3 joins.

Result
------

``make signoff`` took 99 minutes and passed all 53 steps. The lines of the
new level and its checks::

   build-combiner_base_eco        PASS       13 s  setup_func_slow_wns_ns 0.641 hold_func_fast_wns_ns 0.063
   signoff-combiner_base_eco      PASS      890 s  SIGNOFF PASS combiner_base_eco setup_slack_ns=0.88548 hold_slack_ns=0.055923
   scan-shift-combiner-base-eco   PASS        6 s  7866 scan flops on eight chains of combiner
   xcheck-base-eco                PASS       11 s  XCHECK PASS: 18 control outputs known in all 26283 cycles after reset phase_data 0 in 16450 cycles, not 0 in 0, unknown in 0
   flat-timing-base-eco           PASS        6 s  setup WNS 0.639 ns hold WNS 0.045 ns recovery phase_data 7.674 other 2.399 removal phase_data 0.508 other 0.360
   targets-base-eco               PASS        2 s  TARGETS PASS: 7 targets met
   banned-base-eco                PASS        3 s  counting banned cells in build/combiner_base_eco/final.v PASS: none in build/combiner_base_eco/final.v
   spare-cells-base-eco           PASS        4 s  PASS spare cells: 420 in 28 groups, equal in the netlist and the GDS
   spare-connections-base-eco     PASS        3 s  PASS spare connections: every spare input on its group's ties, no output connected, no other cell on a spare net
   xcheck-base-eco-fault          PASS        6 s  caught XCHECK FAIL: phase_data not 0 from reset to the first word, or unknown after it
   flat-timing-base-eco-fault     PASS       10 s  caught FAIL reset: 48 of 48 phase_data flops are not on the core reset
   spare-cells-base-eco-fault     PASS        4 s  caught FAIL spare cells: sg13g2_a21oi_1 0 in the netlist and 0 in the GDS, expected 28
   spare-connections-base-eco-fault PASS        4 s  caught FAIL spare connections: spare_x0_y0_buf2_0 (sg13g2_buf_2) has pins ['A', 'X'] connected, e
   base-eco-fault                 PASS        9 s  caught FLOW CHECK FAIL reset: u_channel1/rst_n arrives 2.755 ns after the synchronizer's clock, o
   masks-base-eco                 PASS      243 s  masks changed: other, other, other, Metal1, Metal1 pin, Metal2, other, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5, other, TopVia1, TopMetal1
   base-equivalence               PASS        3 s
   base-equivalence-fault         PASS        4 s
   antenna-strict-base-eco        PASS      461 s  strict antenna check PASS: 0 nets above 220, 0 between 200 and 220, 0 other markers
   antenna-strict-fault           PASS        2 s  caught FAIL Ant.b_Metal2 to Ant.b_TopMetal2: net net_over at u_over/A, (0.715, 0.960) um, ratio 5
   antenna-strict-metal-eco       PASS      464 s  strict antenna check PASS: 0 nets above 220, 0 between 200 and 220, 0 other markers
   MAKE SIGNOFF PASS: 53 steps

The other five levels and their own checks gave the figures of run 18
again, to the last digit. The driver's summary shows no figure for the two
equivalence steps, because it looked for the verdict at the start of a line
and the checker's lines begin with a time. Their logs give the verdicts::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, ...
   compare points: 14857 of 14857, registers paired: 2584
   diagnosis: points that differ, with registers paired by name or behaviour (1): u_unwrap.phase_data[0]$_DFF_P_:clear
   Verdict: NOT-EQUIVALENT (exit 1)

The first pair proves release 1.2's top equal to release 1.1's with no input
held, and the second is the fault, which moves the reset of
``phase_data[0]`` to a tie-high net. The checker let off the 28 spare
diodes, which have no pin connected. Sign-off's frozen check found no
change of ports, pins, pin order, outline or clock tree, and no released
cell moved or resized, with the 496 removed cells listed under its
exceptions by name. Sign-off counts 867 added cells, the ECO's 895 less the
28 spare diodes.

``signoff run --release`` then ran at every level on the same build, each
into a folder of its own, and passed::

   SIGNOFF PASS channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS combiner: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS channel_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS combiner_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS combiner_metal_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS combiner_base_eco: 32 passed; not applicable: rebuilt, faults

The masks that differ from release 1.1, from ``make masks-base-eco``
(layers without a difference left out; the kit names 1/0 Activ, 5/0
GatPoly, 6/0 Cont, 14/0 pSD and 99/31 the diode marker)::

   layer                   number     before      after    xor um2
   other                     1/0    20701359   20701098   5483.912
   other                     5/0    17027696   17029459   5233.668
   other                     6/0    28730527   28742722    472.890
   Metal1                    8/0    35363120   35365980   2712.089
   Metal1 pin                8/2      956372     956732    510.133
   Metal2                   10/0    15649662   15650206   5457.393
   other                    14/0     3504995    3505279      0.392
   Via1                     19/0    13275133   13275304     77.885
   Via2                     29/0     6000548    6000444    238.207
   Metal3                   30/0     5954467    5953194   8838.068
   Via3                     49/0     2892086    2891603     31.948
   Metal4                   50/0      644752     643541   1960.270
   Via4                     66/0     1110879    1110608     13.393
   Metal5                   67/0      141077     140542   4397.553
   other                    99/31       1182       1238     58.223
   TopVia1                 125/0       47981      47979      0.353
   TopMetal1               126/0       20280      20277     10.266

Every mask from Activ to TopMetal1 changes. NWell, TopVia2 and TopMetal2
do not: the new cells took the place of fill cells, which draw the same
wells, and the router laid nothing on the top two layers. A base-layer release nonetheless takes a
whole new mask set.

Release 1.1 against release 1.2
-------------------------------

The table compares the whole sign-off runs of release 1.1
(combiner_metal_eco) and release 1.2 (combiner_base_eco) of this run, each
check's worst slack at every mode and corner, with its worst path in release
1.2. ``python3 scripts/release_table.py build/signoff/combiner_metal_eco/report.json
build/signoff/combiner_base_eco/report.json`` generated it.

==============  =====  ===============  ===========  ==========  ==================================================================================================
Check           Mode   Corner           Before (ns)  After (ns)  Worst path after
==============  =====  ===============  ===========  ==========  ==================================================================================================
setup           func   fast_1p32V_m40C  4.136        4.136       scan_lockup_6/Q to u_registers.rdata[13]$_DFF_P_/SCD
setup           func   slow_1p08V_125C  0.584        1.177       u_cordic.g_stage[2].u_stage.y_out[17]$_DFF_P_/Q to u_cordic.g_stage[3].u_stage.y_out[24]$_DFF_P_/D
setup           func   typ_1p20V_25C    3.863        3.871       scan_lockup_6/Q to u_registers.rdata[13]$_DFF_P_/SCD
setup           shift  fast_1p32V_m40C  19.136       19.136      scan_lockup_6/Q to u_registers.rdata[13]$_DFF_P_/SCD
setup           shift  slow_1p08V_125C  18.411       18.448      scan_lockup_6/Q to u_registers.rdata[13]$_DFF_P_/SCD
setup           shift  typ_1p20V_25C    18.863       18.871      scan_lockup_6/Q to u_registers.rdata[13]$_DFF_P_/SCD
hold            func   fast_1p32V_m40C  0.056        0.056       axi_araddr[7] to u_registers.rdata[4]$_DFF_P_/D
hold            func   slow_1p08V_125C  0.227        0.227       axi_araddr[7] to u_registers.rdata[4]$_DFF_P_/D
hold            func   typ_1p20V_25C    0.123        0.123       axi_araddr[7] to u_registers.rdata[4]$_DFF_P_/D
hold            shift  fast_1p32V_m40C  0.056        0.056       axi_araddr[7] to u_registers.rdata[4]$_DFF_P_/D
hold            shift  slow_1p08V_125C  0.227        0.227       axi_araddr[7] to u_registers.rdata[4]$_DFF_P_/D
hold            shift  typ_1p20V_25C    0.123        0.123       axi_araddr[7] to u_registers.rdata[4]$_DFF_P_/D
recovery        func   fast_1p32V_m40C  7.925        8.577       u_core_reset.stage2_n$_DFF_PN0_/Q to u_arbiter.link_ready[2]$_DFF_PP0_/RESET_B
recovery        func   slow_1p08V_125C  4.453        6.893       u_core_reset.stage2_n$_DFF_PN0_/Q to u_arbiter.link_ready[2]$_DFF_PP0_/RESET_B
recovery        func   typ_1p20V_25C    6.649        7.966       u_core_reset.stage2_n$_DFF_PN0_/Q to u_arbiter.link_ready[2]$_DFF_PP0_/RESET_B
recovery        shift  fast_1p32V_m40C  38.287       38.966      rst_n to u_arbiter.link_ready[2]$_DFF_PP0_/RESET_B
recovery        shift  slow_1p08V_125C  34.877       37.370      rst_n to u_arbiter.link_ready[2]$_DFF_PP0_/RESET_B
recovery        shift  typ_1p20V_25C    37.031       38.380      rst_n to u_arbiter.link_ready[2]$_DFF_PP0_/RESET_B
removal         func   fast_1p32V_m40C  0.252        0.269       u_config_reset.stage2_n$_DFF_PN0_/Q to u_registers.average_shift[0]$_DFFE_PP0P_/RESET_B
removal         func   slow_1p08V_125C  0.696        0.765       u_config_reset.stage2_n$_DFF_PN0_/Q to u_registers.average_shift[0]$_DFFE_PP0P_/RESET_B
removal         func   typ_1p20V_25C    0.405        0.442       u_config_reset.stage2_n$_DFF_PN0_/Q to u_registers.average_shift[0]$_DFFE_PP0P_/RESET_B
output_setup    func   fast_1p32V_m40C  1.371        1.371       axi_wvalid to axi_awready
output_setup    func   slow_1p08V_125C  0.885        0.885       axi_wvalid to axi_awready
output_setup    func   typ_1p20V_25C    1.202        1.202       axi_wvalid to axi_awready
output_setup    shift  fast_1p32V_m40C  21.371       21.371      axi_wvalid to axi_awready
output_setup    shift  slow_1p08V_125C  20.885       20.885      axi_wvalid to axi_awready
output_setup    shift  typ_1p20V_25C    21.202       21.202      axi_wvalid to axi_awready
output_hold     func   fast_1p32V_m40C  0.156        0.156       u_registers.rdata[11]$_DFF_P_/Q to axi_rdata[11]
output_hold     func   slow_1p08V_125C  0.455        0.456       u_registers.rdata[11]$_DFF_P_/Q to axi_rdata[11]
output_hold     func   typ_1p20V_25C    0.263        0.263       u_registers.rdata[11]$_DFF_P_/Q to axi_rdata[11]
output_hold     shift  fast_1p32V_m40C  0.156        0.156       u_registers.rdata[11]$_DFF_P_/Q to axi_rdata[11]
output_hold     shift  slow_1p08V_125C  0.455        0.456       u_registers.rdata[11]$_DFF_P_/Q to axi_rdata[11]
output_hold     shift  typ_1p20V_25C    0.263        0.263       u_registers.rdata[11]$_DFF_P_/Q to axi_rdata[11]
setup_slack_ns                          0.584        0.885
hold_slack_ns                           0.056        0.056
ir_drop_pct                             0.312        0.312
cells_added                             0            867
cells_removed                           0            496
cells_resized                           0            0
cells_moved                             0            0
nets_rerouted                           41           1214
placed_cells                            22077        22476
drc_violations                          0            0
==============  =====  ===============  ===========  ==========  ==================================================================================================

The slow corner's setup in functional mode rose from 0.584 to 1.177 ns,
because the core reset into ``u_channel3`` is no longer the worst path.
The top's worst setup is the AXI4-Lite feed-through again, as in release
1.0. Hold is unchanged. Recovery rose by 2.4 ns at the slow corner, and the
worst removal at the fast corner is now at the configuration reset's flops
(0.269 ns), as in release 1.0.

The other figures of the change, from this run:

=====================================  ==================  ==================  ==========================
Figure                                 Release 1.1         Release 1.2         Source
=====================================  ==================  ==================  ==========================
Flat timing, setup and hold            +0.541, +0.053 ns   +0.639, +0.045 ns   ``make flat-timing-*``
Partitions' reset inputs               4.46 to 5.33 ns     2.00 to 3.44 ns     ECO reset report
Recovery (slow) at the 48 flops        +4.488 ns           +7.674 ns           flat timing
Removal (fast) at the 48 flops         +0.256 ns           +0.508 ns           flat timing
Placed cells, top level                22,077              22,476              sign-off placement
Tie cells, buffers in tie trees        841, 491            1,384, 0            ECO log
Spare cells and their ties             0                   336 and 84          ``make spare-cells-base-eco``
Standard-cell area, top level          343,116 um2         346,614 um2         sign-off placement
Leakage of the top's cells, slow       19.53 uW            19.48 uW            ECO power report
Leakage of the top's cells, fast       9.60 uW             9.73 uW             ECO power report
Leakage, sign-off (typical)            7.50 uW             7.52 uW             sign-off power
Sign-off power of the block            89.396 mW           89.381 mW           sign-off power
Static IR drop, top level              0.312%              0.312%              sign-off ir
Wire length, top level                 2,117,776 um        2,070,011 um        sign-off routing
DRC and router violations              0, 0                0, 0                sign-off drc, routing
Strict antenna markers                 0                   0                   ``make antenna-strict-*``
ECO run time                           28 s                13 s                build step of make signoff
Sign-off run time of the top           870 s               890 s               make signoff
=====================================  ==================  ==================  ==========================

The top's cell area grew by 3,498 um2 (1.0%), most of it the spares. The
leakage barely moves, because the 491 buffers that left leaked about as
much as the spares and ties that came. The buffers of the four constant
response ports stay on their tie nets, which sign-off needs at every port.

Not checked
-----------

* No trial metal-only edit with a spare cell was part of this run (design
  review B9). ``make spare-trial`` was added after it and run in a working
  build at commit 0ec4186. It puts the spare strong buffer and diode beside
  partition 1 into that partition's reset input in metal alone::

     moved u_channel1/rst_n behind spare_channel1_buf8_0 from net6756, diode spare_channel1_diode_0 on its input
     flow check base_layers: 45349 cells in their places and masters
     timed func mode: setup 0.641 ns, hold 0.063 ns
     final reset at u_channel1/rst_n: 2.914 ns after the synchronizer's clock, setup slack 3.253 ns
     masks changed: Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5
     strict antenna check PASS: 0 nets above 220, 0 between 200 and 220, 0 other markers

  The spares are ``dont_touch``, so the edit must clear that first: the
  first trial stopped with ODB-0370 on the buffer's input.
* The ECO's stop on a cell legalized far from its target was not seen to
  fail on a planted blockage (B10). After this run ``make base-eco-fault``
  gained four more faults, one for each other flow check of the ECO, and
  each stopped the flow in a working build at commit 64fc6bc::

     FLOW CHECK FAIL displacement: a reset cell is 17.526 um from its target, over 1.0 um
     FLOW CHECK FAIL ties: tie_high_101_net has 6 loads and 0 buffers
     FLOW CHECK FAIL reset: net2332 of the core reset tree has 6 loads
     FLOW CHECK FAIL placement: 1 released cells moved or resized: _13803_
* The incremental global route reports no overflow figure. The detailed
  route, the router's check and sign-off routing found no violation.
* Sign-off's DRC leaves density unchecked, as in earlier runs.
* A first whole sign-off of release 1.2 in a working build, whose partition
  had no sign-off report of its own, checked the partitions' inside in DRC
  with the extra rules and reached 38 GB before it was stopped. In make
  signoff the partition is signed off first, and the top's DRC took
  16 minutes.
