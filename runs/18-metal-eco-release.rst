Release 1.1: metal-only ECO of the released top, whole sign-off and release
============================================================================

Release 1.1 clears ``phase_data`` with the core reset, as a metal-only ECO
of release 1.0's routed top level (``make metal-eco``). The 48 output flops
already had an asynchronous reset pin on a tie-high net, so the ECO moves
those pins to the core reset tree and adds no cell. ``make signoff`` was then
run in a fresh clone of commit 5a21d94, with build/ linked to an empty
folder and an empty home folder::

    git clone REPOSITORY maupiti && cd maupiti
    mkdir -p /var/cache/maupiti-build && ln -s /var/cache/maupiti-build build
    make signoff SIGNOFF_OPTIONS=--record

It rebuilt every level, release 1.1's top included, signed each off in turn
and ran every own check. ``signoff run --release`` then ran at all five
levels on the same build. runs/signoff.csv holds the figures that this run
recorded.

Loads on the reset tree
-----------------------

The top's part of the core reset is one chain of buffers, from the
synchronizer's bypass mux along the band to the four partitions'
``rst_n``. Its 13 nets had 44 free loads under the fanout limit of 8, four
fewer than the 48 pins. Three tie-high buffers drove nothing but these
flops (one ``buf_1`` with eight of them, one ``buf_1`` with two and one
``buf_2`` with one). Their inputs now hang on the tree, so those 11 flops
keep their reset wiring, and their output nets add 13 free loads. The other
37 pins and the three buffer inputs went to 12 tree nets, nearest pairs
first, each net's load held within three quarters of its driver's limit at
the slow corner. The plan is written to
build/combiner_metal_eco/reset_plan.txt.

Twelve of the tree's 15 buffered nets now drive eight loads. The ten free
loads left are on the nets that lead to partitions 0, 1 and 3, away from the
output register. The tree's nets are the chain that feeds the partitions, so the added
load delays their reset. Four
other assignments were tried and dropped:

=====================================================  =============================================
Assignment                                             Result
=====================================================  =============================================
Load within half of each driver's limit                3 pins found no net
Added delay within each partition's 4.0 ns input       16 pins found no net
budget (driver resistance times 1.5 per load)
Added delay within each partition's setup slack, less  3 to 7 pins found no net
a guard of 1.0, 0.6, 0.3 or 0.2 ns
Farthest pin first, no delay bound                     flow setup -0.320 ns at ``u_channel3/rst_n``
Nearest pair first, load within three quarters (kept)  flow setup 0.572 ns at ``u_channel3/rst_n``
=====================================================  =============================================

With the kept assignment the partitions' reset inputs arrive later than the
4.0 ns that the specification's port budgets give them, counted from the
synchronizer's clock at the slow corner in the flow's extraction. The
partitions' timing views, and flat timing through their registers, still
pass:

==================  ==============  ==============  ==============  ==============
Reset input         1.0 arrival     1.1 arrival     1.0 slack       1.1 slack
==================  ==============  ==============  ==============  ==============
``u_channel0``      2.163 ns        4.461 ns        3.473 ns        1.077 ns
``u_channel1``      2.799 ns        4.638 ns        3.296 ns        1.453 ns
``u_channel2``      3.471 ns        5.311 ns        2.520 ns        0.677 ns
``u_channel3``      3.486 ns        5.327 ns        2.414 ns        0.572 ns
==================  ==============  ==============  ==============  ==============

A new buffer at the head of the branch to the output register would keep
the budget, but a metal-only ECO cannot add one. This is open item M1 of
the design review.

Holding the upper masks
-----------------------

The released top routes the long core reset nets, and 18 of the 31
tie-high nets that lose a pin, partly on Metal5 and TopMetal1. Each way of
routing the changes in the released database moved some of that metal:

* The router's incremental route alone kept the old wires but laid the new
  connections on Metal5, TopMetal1 and TopMetal2, and moved six neighbouring
  nets on Metal5 to make way (42 nets changed).
* Nets held to Metal2 to Metal4 by a layer range were routed again whole:
  six reset nets and 13 tie-high nets lost their Metal5.
* A routing layer range on the whole design left the 48 ``phase_data``
  ports without an access point (DRT-0073).
* A layer adjustment of 1.0 on the upper layers during global route, or a
  layer range held only through global route, still let the detailed router
  lay Metal5 on 11 nets.

The kept flow therefore routes in three steps. In the released database the
router moves the pins, cuts the tie-high nets back without a layer range,
and routes the reset nets that have no upper metal, held to Metal2 to
Metal4. The new pins of the six reset
nets with upper metal go on branch nets of their own, also on Metal2 to
Metal4. A scratch layout then holds every other net as fixed special wiring
and gives each branch an anchor pin on its net's old wiring on Metal2 to
Metal4, cut clear in a window of 1 um, where the router joins it. The
branches' wiring is spliced into the layout, which a last session reads,
checks and times. The flow stops on any cell change, any change of a wire
or via above Metal4, any rule violation, open or dead end of the joined
wiring.

The joined wiring failed the last session's check twice before it held:

* six violations at the anchors (a Via3 cut short beside the net's own via,
  Metal2 spacing and overlaps), because the anchors sat on the nets' via
  stacks. Anchors now keep 1.5 um from the segment's ends and the net's
  vias, or 1.0 or 0.6 um where the wiring is shorter.
* five overlaps where a branch's last segment ran inside its net's segment.
  The splice now drops or cuts back such segments and splits the net's
  segment at each joint.

``make metal-eco-fault`` routes the six nets whole on Metal2 to Metal4 in a
copy of the flow, and the upper-layer check stops it::

    FLOW CHECK FAIL upper_layers: 6 nets changed above Metal4: net2330 net2337 net2339 net2344 net2349 net5430

Result
------

``make signoff`` took 67 minutes 15 seconds and passed all 31 steps. The
lines of the new level and its checks::

   build-combiner_metal_eco       PASS       34 s  setup_func_slow_wns_ns 0.572 hold_func_fast_wns_ns 0.063
   signoff-combiner_metal_eco     PASS      929 s  SIGNOFF PASS combiner_metal_eco setup_slack_ns=0.58381 hold_slack_ns=0.055975
   scan-shift-combiner-metal-eco  PASS        4 s  7866 scan flops on eight chains of combiner
   xcheck-metal-eco               PASS        9 s  XCHECK PASS: 18 control outputs known in all 26283 cycles after reset phase_data 0 in 16450 cycles, not 0 in 0, unknown in 0
   flat-timing-metal-eco          PASS        9 s  setup WNS 0.541 ns hold WNS 0.053 ns recovery phase_data 4.488 other 0.541 removal phase_data 0.256 other 0.451
   targets-metal-eco              PASS        3 s  TARGETS PASS: 7 targets met
   banned-metal-eco               PASS        3 s  none in build/combiner_metal_eco/final.v
   xcheck-metal-eco-fault         PASS        7 s  caught XCHECK FAIL: phase_data not 0 from reset to the first word, or unknown after it
   flat-timing-metal-eco-fault    PASS        7 s  caught FAIL reset: 48 of 48 phase_data flops are not on the core reset
   metal-eco-fault                PASS        8 s  caught FLOW CHECK FAIL upper_layers: 6 nets changed above Metal4
   masks-metal-eco                PASS      190 s  masks changed: Metal2, Via1, Via2, Metal3, Via3, Metal4
   MAKE SIGNOFF PASS: 31 steps

The other four levels gave the figures of run 17 again, to the last digit:
channel +1.096/+0.058 ns, combiner +0.895/+0.056 ns, channel_eco
+0.870/+0.062 ns and combiner_eco +0.885/+0.056 ns of setup and hold, and
their own checks passed as before. The sign-off's frozen check of release
1.1 found no change of ports, pins, pin order, outline, clock tree, base
layers, or Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, with
the figures ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 41. The sign-off's equivalence
compared the routed netlist with the patched RTL synthesized anew.

``make release-equivalence``, run on the same build at commit cbc88a4,
proved the release 1.1 top equal to release 1.0's with ``test_mode`` and
``rst_n`` held high, and with ``rst_n`` free the proof fails on the 48 clears
alone, as ``make release-equivalence-fault`` requires::

   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: test_mode=1, rst_n=1
   compare points: 14857 of 14857, registers paired: 2584, wall 0.5 s

``signoff run --release`` then ran at every level on the same build, each
into a folder of its own, and passed::

   SIGNOFF PASS channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS combiner: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS channel_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS combiner_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS combiner_metal_eco: 32 passed; not applicable: rebuilt, faults

The masks that differ from release 1.0, from ``make masks-metal-eco``
(layers without a difference left out)::

   layer                   number     before      after    xor um2
   Metal2                   10/0    15649582   15649662    124.722
   Via1                     19/0    13275133   13275133      0.091
   Via2                     29/0     6000501    6000548      6.192
   Metal3                   30/0     5954007    5954467    992.019
   Via3                     49/0     2891912    2892086      6.642
   Metal4                   50/0      644459     644752    479.308
   masks changed: Metal2, Via1, Via2, Metal3, Via3, Metal4

The reset tree after the ECO, from the ECO's reset report at the slow
corner of the flow's extraction (the mux output and the nets below it)::

   net driver fanout capacitance_pf worst_slew_ns
   _00686_ sg13g2_mux2_1 1 0.0122 0.094
   net2330 sg13g2_buf_8 8 0.2006 0.176
   net2339 sg13g2_buf_4 8 0.2050 0.347
   net2324 sg13g2_buf_1 8 0.1877 1.182
   net783 sg13g2_buf_1 8 0.0827 0.525
   net2332 sg13g2_buf_1 8 0.0956 0.606
   net2349 sg13g2_buf_2 8 0.1219 0.391
   net2341 sg13g2_buf_1 8 0.1778 1.121
   net2344 sg13g2_buf_2 8 0.0967 0.314
   net5430 sg13g2_buf_2 4 0.4647 1.466
   net2337 sg13g2_buf_2 8 0.2360 0.748
   net1243 sg13g2_buf_1 8 0.0658 0.421
   net1238 sg13g2_buf_2 8 0.1369 0.439
   net2328 sg13g2_buf_2 8 0.0546 0.188
   net5480 sg13g2_buf_2 7 0.2267 0.727
   net6756 sg13g2_buf_2 3 0.0513 0.180

No tie-high buffer was left without load, since the three that lost every
load were taken over. The router cut the tie-high nets back by itself, and
the trim step found no dead end to remove.

Release 1.0 against release 1.1
-------------------------------

The table compares the whole sign-off runs of release 1.0 (combiner_eco)
and release 1.1 (combiner_metal_eco) of this run, each check's worst slack
at every mode and corner, with its worst path in release 1.1.
``python3 scripts/release_table.py build/signoff/combiner_eco/report.json
build/signoff/combiner_metal_eco/report.json`` generated it.

==============  =====  ===============  ===========  ==========  ============================================================================
Check           Mode   Corner           Before (ns)  After (ns)  Worst path after
==============  =====  ===============  ===========  ==========  ============================================================================
setup           func   fast_1p32V_m40C  4.136        4.136       scan_lockup_6/Q to u_registers.rdata[13]$_DFF_P_/SCD
setup           func   slow_1p08V_125C  1.178        0.584       u_core_reset.stage2_n$_DFF_PN0_/Q to u_channel3/rst_n
setup           func   typ_1p20V_25C    3.863        3.863       scan_lockup_7/Q to u_registers.rdata[19]$_DFF_P_/SCD
setup           shift  fast_1p32V_m40C  19.136       19.136      scan_lockup_6/Q to u_registers.rdata[13]$_DFF_P_/SCD
setup           shift  slow_1p08V_125C  18.412       18.411      scan_lockup_7/Q to u_registers.rdata[19]$_DFF_P_/SCD
setup           shift  typ_1p20V_25C    18.863       18.863      scan_lockup_7/Q to u_registers.rdata[19]$_DFF_P_/SCD
hold            func   fast_1p32V_m40C  0.056        0.056       axi_araddr[7] to u_registers.rdata[4]$_DFF_P_/D
hold            func   slow_1p08V_125C  0.227        0.227       axi_araddr[7] to u_registers.rdata[4]$_DFF_P_/D
hold            func   typ_1p20V_25C    0.123        0.123       axi_araddr[7] to u_registers.rdata[4]$_DFF_P_/D
hold            shift  fast_1p32V_m40C  0.056        0.056       axi_araddr[7] to u_registers.rdata[4]$_DFF_P_/D
hold            shift  slow_1p08V_125C  0.227        0.227       axi_araddr[7] to u_registers.rdata[4]$_DFF_P_/D
hold            shift  typ_1p20V_25C    0.123        0.123       axi_araddr[7] to u_registers.rdata[4]$_DFF_P_/D
recovery        func   fast_1p32V_m40C  8.559        7.925       u_core_reset.stage2_n$_DFF_PN0_/Q to u_unwrap.phase_data[25]$_DFF_P_/RESET_B
recovery        func   slow_1p08V_125C  6.842        4.453       u_core_reset.stage2_n$_DFF_PN0_/Q to u_unwrap.phase_data[25]$_DFF_P_/RESET_B
recovery        func   typ_1p20V_25C    7.937        6.649       u_core_reset.stage2_n$_DFF_PN0_/Q to u_unwrap.phase_data[25]$_DFF_P_/RESET_B
recovery        shift  fast_1p32V_m40C  38.949       38.287      rst_n to u_unwrap.phase_data[25]$_DFF_P_/RESET_B
recovery        shift  slow_1p08V_125C  37.323       34.877      rst_n to u_unwrap.phase_data[25]$_DFF_P_/RESET_B
recovery        shift  typ_1p20V_25C    38.354       37.031      rst_n to u_unwrap.phase_data[25]$_DFF_P_/RESET_B
removal         func   fast_1p32V_m40C  0.269        0.252       u_core_reset.stage2_n$_DFF_PN0_/Q to u_unwrap.phase_data[11]$_DFF_P_/RESET_B
removal         func   slow_1p08V_125C  0.765        0.696       u_core_reset.stage2_n$_DFF_PN0_/Q to u_unwrap.phase_data[11]$_DFF_P_/RESET_B
removal         func   typ_1p20V_25C    0.442        0.405       u_core_reset.stage2_n$_DFF_PN0_/Q to u_unwrap.phase_data[11]$_DFF_P_/RESET_B
output_setup    func   fast_1p32V_m40C  1.371        1.371       axi_wvalid to axi_awready
output_setup    func   slow_1p08V_125C  0.885        0.885       axi_wvalid to axi_awready
output_setup    func   typ_1p20V_25C    1.202        1.202       axi_wvalid to axi_awready
output_setup    shift  fast_1p32V_m40C  21.371       21.371      axi_wvalid to axi_awready
output_setup    shift  slow_1p08V_125C  20.885       20.885      axi_wvalid to axi_awready
output_setup    shift  typ_1p20V_25C    21.202       21.202      axi_wvalid to axi_awready
output_hold     func   fast_1p32V_m40C  0.156        0.156       u_registers.rdata[11]$_DFF_P_/Q to axi_rdata[11]
output_hold     func   slow_1p08V_125C  0.455        0.455       u_registers.rdata[11]$_DFF_P_/Q to axi_rdata[11]
output_hold     func   typ_1p20V_25C    0.263        0.263       u_registers.rdata[11]$_DFF_P_/Q to axi_rdata[11]
output_hold     shift  fast_1p32V_m40C  0.156        0.156       u_registers.rdata[11]$_DFF_P_/Q to axi_rdata[11]
output_hold     shift  slow_1p08V_125C  0.455        0.455       u_registers.rdata[11]$_DFF_P_/Q to axi_rdata[11]
output_hold     shift  typ_1p20V_25C    0.263        0.263       u_registers.rdata[11]$_DFF_P_/Q to axi_rdata[11]
setup_slack_ns                          0.885        0.584
hold_slack_ns                           0.056        0.056
ir_drop_pct                             0.312        0.312
cells_added                             1096         0
cells_removed                           0            0
cells_resized                           474          0
cells_moved                             0            0
nets_rerouted                           2806         41
placed_cells                            22077        22077
drc_violations                          0            0
==============  =====  ===============  ===========  ==========  ============================================================================

The reset tree's added load shows in the slow corner's setup, whose worst
path is now the core reset into ``u_channel3``, and in recovery, which keeps
over 4 ns. Removal at the 48 flops is 0.252 ns at the fast corner, against
0.269 ns at release 1.0's other core-reset flops. Hold, the AXI4-Lite
feed-through (``output_setup``) and every path outside the reset are
unchanged. Flat timing gives setup +0.541 ns and hold +0.053 ns, against
+0.639 ns and +0.030 ns for release 1.0. Static IR drop stays at 0.312%, the
DRC deck and the router report no violation and LVS matches in both, and
the sign-off of release 1.1 took 929 s, against 904 s for release 1.0.
The ECO's own three stages took 34 s.

Not run or not judged
---------------------

* The partitions' reset budget of 4.0 ns is not met (above, and design
  review M1).
* A pattern set with ``rst_n`` free in capture, and gate-level simulation
  with delays, were not run. The sign-off's gatesim runs the testbench on
  the routed netlist without delays.
* The sign-off's rtl check of release 1.1 still rests on 20,000 random
  cycles for 108 of 9,040 compare points in the top's multiplier.
* The IHP DRC deck's extra rules are left out at a release of over 10,000
  cells, as in run 17.
* CI (``.ci/run``) in a fresh clone of 5a21d94 failed one of 16 steps, the
  sign-off of release 1.1's design and bench, on the kit update's rules
  that its corners name and that CI did not build. Commit 9ae2eb5 builds
  them first, and CI in a fresh clone of 764d75d passed all 16 steps in
  4 minutes 23 seconds.
