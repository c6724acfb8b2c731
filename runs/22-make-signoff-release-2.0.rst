Release 2.0: whole sign-off of every level from a fresh clone, and the release
==============================================================================

``make signoff`` was run in a fresh clone of commit 71bfed2 in the project's
work folder, with build/ linked to an empty folder and an empty home
folder, as for run 19::

    git clone REPOSITORY maupiti20 && cd maupiti20
    mkdir -p /var/cache/maupiti20-build && ln -s /var/cache/maupiti20-build build
    make signoff SIGNOFF_OPTIONS=--record

It rebuilt all eight levels, releases 1.0 to 1.2 and both levels of the
111 MHz grade, with the hand-off views of every release, signed each level
off in turn and ran every own check and fault. ``signoff run --release``
ran at every level on the same build as soon as ``make signoff`` had
signed that level off, each with its own --out. runs/signoff.csv holds
the figures that this run recorded, the grade's rows among them.

Result
------

Every level passed its whole sign-off, and the lock check compared the
project with the locked limits and testbench at each::

   signoff-channel                PASS      462 s  SIGNOFF PASS channel setup_slack_ns=1.0958 hold_slack_ns=0.057536
   signoff-combiner               PASS      956 s  SIGNOFF PASS combiner setup_slack_ns=0.89522 hold_slack_ns=0.056017
   signoff-channel_eco            PASS      534 s  SIGNOFF PASS channel_eco setup_slack_ns=0.86971 hold_slack_ns=0.062161
   signoff-combiner_eco           PASS     1021 s  SIGNOFF PASS combiner_eco setup_slack_ns=0.88548 hold_slack_ns=0.055975
   signoff-combiner_metal_eco     PASS     1046 s  SIGNOFF PASS combiner_metal_eco setup_slack_ns=0.58381 hold_slack_ns=0.055975
   signoff-combiner_base_eco      PASS     1018 s  SIGNOFF PASS combiner_base_eco setup_slack_ns=0.88548 hold_slack_ns=0.055923
   signoff-channel_111            PASS      466 s  SIGNOFF PASS channel_111 setup_slack_ns=0.44935 hold_slack_ns=0.061211
   signoff-combiner_111           PASS     1091 s  SIGNOFF PASS combiner_111 setup_slack_ns=0.37977 hold_slack_ns=0.067087

The release runs, from build/make_signoff/release.txt::

   channel: SIGNOFF PASS channel: 30 passed; not applicable: frozen, rebuilt, levels, faults (278 s)
   combiner: SIGNOFF PASS combiner: 31 passed; not applicable: frozen, rebuilt, faults (695 s)
   channel_eco: SIGNOFF PASS channel_eco: 31 passed; not applicable: rebuilt, levels, faults (252 s)
   combiner_eco: SIGNOFF PASS combiner_eco: 32 passed; not applicable: rebuilt, faults (703 s)
   combiner_metal_eco: SIGNOFF PASS combiner_metal_eco: 32 passed; not applicable: rebuilt, faults (630 s)
   combiner_base_eco: SIGNOFF PASS combiner_base_eco: 32 passed; not applicable: rebuilt, faults (655 s)
   channel_111: SIGNOFF PASS channel_111: 31 passed; not applicable: rebuilt, levels, faults (228 s)
   combiner_111: SIGNOFF PASS combiner_111: 32 passed; not applicable: rebuilt, faults (562 s)

The list also holds a first line for the partition that reads ``SIGNOFF
ERROR: another run is using .../release-channel``: a second copy of the
script that starts the release runs had been started by mistake, and the
run that it had begun is the one whose PASS is above.

Every own check and fault of the earlier levels passed as in run 19. The
grade's steps, from the driver's summary (lines cut at 118 characters)::

   build-channel_111              PASS       20 s  setup_wns_ns 0.408 hold_wns_ns 0.064
   build-combiner_111             PASS       44 s  setup_wns_ns 0.303 hold_wns_ns 0.059
   signoff-channel_111            PASS      466 s  SIGNOFF PASS channel_111 setup_slack_ns=0.44935 hold_slack_ns=0.061211
   signoff-combiner_111           PASS     1091 s  SIGNOFF PASS combiner_111 setup_slack_ns=0.37977 hold_slack_ns=0.06708
   scan-shift-channel-111         PASS        2 s  1333 scan flops on eight chains of channel
   bench-111                      PASS       10 s  
   bench-phase-reset-111          PASS       10 s  
   scan-shift-combiner-111        PASS        6 s  7866 scan flops on eight chains of combiner
   scan-shift-111-fault           PASS        2 s  1333 scan flops on eight chains of channel
   xcheck-111                     PASS        9 s  XCHECK PASS: 18 control outputs known in all 26283 cycles after reset 
   xcheck-111-fault               PASS        9 s  caught XCHECK FAIL: phase_data not 0 from reset to the first word, or 
   flat-timing-111                PASS        7 s  setup WNS 0.303 ns hold WNS 0.059 ns recovery phase_data 3.650 other 3
   flat-timing-111-fault          PASS       11 s  caught FAIL parasitics: 22224 drivers have no parasitics, first adc0_d
   path-classes-111               PASS        5 s  
   path-classes-111-fault         PASS        3 s  caught FAIL sram_read: pins u_sram*.u_macro/A_QOUT* matches nothing
   clock-arrival-111              PASS        6 s  offset cfg_clk to core_clk at the registers 0.091 ns offset cfg_clk to
   clock-arrival-111-fault        PASS        4 s  
   targets-111                    PASS        5 s  TARGETS PASS: 7 targets met
   targets-111-fault              PASS        4 s  caught FAIL halo: _11292_ lies in the halo of u_sram0.u_macro
   banned-111                     PASS        5 s  counting banned cells in build/channel_111/final.v PASS: none in build
   banned-111-fault               PASS        2 s  caught FAIL banned cells: 1 instances in build/checks/fault_banned_111
   spare-cells-111                PASS        7 s  PASS spare cells: 420 in 28 groups, equal in the netlist and the GDS
   spare-cells-111-fault          PASS        3 s  caught FAIL spare cells: sg13g2_inv_1 31 in the netlist and 32 in the 
   spare-connections-111          PASS        5 s  PASS spare connections: every spare input on its group's ties, no outp
   spare-connections-111-fault    PASS        5 s  
   sram-registers-111             OPEN        5 s  SRAM REGISTERS FAIL: channel, 7 faults, largest 197.7 um from u_sram2.
   sram-registers-111-fault       PASS        2 s  
   macro-places-111               PASS        5 s  MACRO PLACES PASS: channel, build/channel_111/final.def has the die, m
   macro-places-111-fault         PASS        2 s  caught FAIL sram: sram u_sram0.u_macro at (20.480 3.780) MX here, (20.
   partition-budgets-111          PASS        6 s  PARTITION BUDGETS PASS: every partition pin of the func mode within it
   partition-budgets-111-fault    PASS        6 s  caught FAIL rst_n: u_channel0/rst_n arrives at 1.543 ns, over its budg
   antenna-strict-channel-111     PASS      162 s  strict antenna check PASS: 0 nets above 220, 0 between 200 and 220, 0 
   antenna-strict-combiner-111    PASS      483 s  strict antenna check PASS: 0 nets above 220, 0 between 200 and 220, 0 
   antenna-strict-111-fault       PASS        9 s  caught FAIL Ant.b_Metal2 to Ant.b_TopMetal2: net net_over at u_over/A,
   equivalence-111                PASS       45 s  Verdict: EQUIVALENT
   equivalence-111-fault          PASS       70 s  
   MAKE SIGNOFF OPEN: 89 steps, 1 listed in signoff/pending

The run took 154 minutes and ended ``MAKE SIGNOFF OPEN``: 88 steps passed,
and ``sram-registers-111`` failed, which signoff/pending lists. It finds 7
of the partition's 256 SRAM outputs and 9 of the top's more than 100 um from
their word registers or behind more than one buffer, at most 197.7 um in the
partition and 632.1 um at the top. The read paths still meet 9.0 ns, and the
SRAM read is each level's worst path at sign-off (0.449 and 0.380 ns). The
placements that were tried for them are in the pending row and in the
design review (G7).

Release 1.2 against the grade
-----------------------------

The tables compare the whole sign-off runs of release 1.2 and of the
111 MHz grade in this run, each check's worst slack at every mode and
corner, with its worst path in the grade. ``python3
scripts/release_table.py`` generated them from build/signoff/channel_eco/
and build/signoff/channel_111/ (the partition, whose release 1.2 form is the
kit-update ECO's) and from build/signoff/combiner_base_eco/ and
build/signoff/combiner_111/ (the top). Release 1.2 is timed at 10 ns and
20 ns, the grade at 9.0 ns and 18.0 ns. The grade's ECO figures count its
changes against release 1.2's layout, which its frozen check reads for the
pins and outline alone.

Partition:

==============  =====  ===============  ===========  ==========  ===================================================================
Check           Mode   Corner           Before (ns)  After (ns)  Worst path after
==============  =====  ===============  ===========  ==========  ===================================================================
setup           func   fast_1p32V_m40C  4.731        2.314       adc_data[12] to sample[12]$_DFF_P_/D
setup           func   slow_1p08V_125C  0.870        0.449       u_sram2.u_macro/A_DOUT[6] to u_access.gen_bank[2].word[6]$_DFF_P_/D
setup           func   typ_1p20V_25C    4.237        2.069       adc_data[12] to sample[12]$_DFF_P_/D
setup           shift  fast_1p32V_m40C  34.731       33.314      adc_data[12] to sample[12]$_DFF_P_/D
setup           shift  slow_1p08V_125C  30.870       31.449      u_sram2.u_macro/A_DOUT[6] to u_access.gen_bank[2].word[6]$_DFF_P_/D
setup           shift  typ_1p20V_25C    34.237       33.069      adc_data[12] to sample[12]$_DFF_P_/D
hold            func   fast_1p32V_m40C  0.062        0.061       adc_data[24] to sample[24]$_DFF_P_/D
hold            func   slow_1p08V_125C  0.237        0.239       adc_data[24] to sample[24]$_DFF_P_/D
hold            func   typ_1p20V_25C    0.133        0.129       adc_data[24] to sample[24]$_DFF_P_/D
hold            shift  fast_1p32V_m40C  0.062        0.061       adc_data[24] to sample[24]$_DFF_P_/D
hold            shift  slow_1p08V_125C  0.237        0.239       adc_data[24] to sample[24]$_DFF_P_/D
hold            shift  typ_1p20V_25C    0.133        0.129       adc_data[24] to sample[24]$_DFF_P_/D
recovery        func   fast_1p32V_m40C  4.255        3.453       rst_n to u_update.lfsr[13]$_DFF_PN1_/RESET_B
recovery        func   slow_1p08V_125C  2.096        1.539       rst_n to u_update.lfsr[13]$_DFF_PN1_/RESET_B
recovery        func   typ_1p20V_25C    3.453        2.740       rst_n to u_update.lfsr[13]$_DFF_PN1_/RESET_B
recovery        shift  fast_1p32V_m40C  34.255       34.453      rst_n to u_update.lfsr[13]$_DFF_PN1_/RESET_B
recovery        shift  slow_1p08V_125C  32.096       32.539      rst_n to u_update.lfsr[13]$_DFF_PN1_/RESET_B
recovery        shift  typ_1p20V_25C    33.453       33.740      rst_n to u_update.lfsr[13]$_DFF_PN1_/RESET_B
removal         func   fast_1p32V_m40C  0.119        0.081       rst_n to u_link.status_overflow$_DFF_PN0_/RESET_B
removal         func   slow_1p08V_125C  0.370        0.298       rst_n to u_link.status_overflow$_DFF_PN0_/RESET_B
removal         func   typ_1p20V_25C    0.205        0.156       rst_n to u_link.status_overflow$_DFF_PN0_/RESET_B
removal         shift  fast_1p32V_m40C  0.119        0.081       rst_n to u_link.status_overflow$_DFF_PN0_/RESET_B
removal         shift  slow_1p08V_125C  0.370        0.298       rst_n to u_link.status_overflow$_DFF_PN0_/RESET_B
removal         shift  typ_1p20V_25C    0.205        0.156       rst_n to u_link.status_overflow$_DFF_PN0_/RESET_B
output_setup    func   fast_1p32V_m40C  2.058        1.337       u_access.gen_bank[2].word[1]$_DFF_P_/Q to scan_out[7]
output_setup    func   slow_1p08V_125C  1.194        0.707       u_access.gen_bank[2].word[1]$_DFF_P_/Q to scan_out[7]
output_setup    func   typ_1p20V_25C    1.732        1.113       u_access.gen_bank[2].word[1]$_DFF_P_/Q to scan_out[7]
output_setup    shift  fast_1p32V_m40C  32.059       1.337       u_access.gen_bank[2].word[1]$_DFF_P_/Q to scan_out[7]
output_setup    shift  slow_1p08V_125C  31.194       0.707       u_access.gen_bank[2].word[1]$_DFF_P_/Q to scan_out[7]
output_setup    shift  typ_1p20V_25C    31.732       1.113       u_access.gen_bank[2].word[1]$_DFF_P_/Q to scan_out[7]
output_hold     func   fast_1p32V_m40C  0.153        0.152       u_link.link_gauge[1]$_DFF_P_/Q to scan_out[0]
output_hold     func   slow_1p08V_125C  0.425        0.438       u_link.link_gauge[1]$_DFF_P_/Q to scan_out[0]
output_hold     func   typ_1p20V_25C    0.250        0.256       u_link.link_gauge[1]$_DFF_P_/Q to scan_out[0]
output_hold     shift  fast_1p32V_m40C  0.153        0.152       u_link.link_gauge[1]$_DFF_P_/Q to scan_out[0]
output_hold     shift  slow_1p08V_125C  0.425        0.438       u_link.link_gauge[1]$_DFF_P_/Q to scan_out[0]
output_hold     shift  typ_1p20V_25C    0.250        0.256       u_link.link_gauge[1]$_DFF_P_/Q to scan_out[0]
setup_slack_ns                          0.870        0.449
hold_slack_ns                           0.062        0.061
ir_drop_pct                             0.119        0.125
cells_added                             757          4533
cells_removed                           0            4087
cells_resized                           370          8796
cells_moved                             0            11609
nets_rerouted                           2256         19313
placed_cells                            15698        16161
drc_violations                          0            0
==============  =====  ===============  ===========  ==========  ===================================================================

Top level:

==============  =====  ===============  ===========  ==========  =============================================================================
Check           Mode   Corner           Before (ns)  After (ns)  Worst path after
==============  =====  ===============  ===========  ==========  =============================================================================
setup           func   fast_1p32V_m40C  4.136        3.663       scan_lockup_5/Q to u_registers.rdata[27]$_DFF_P_/SCD
setup           func   slow_1p08V_125C  1.177        0.380       u_prior1.u_macro/A_DOUT[31] to u_prior.g_sram_output[1].word_q[31]$_DFF_P_/D
setup           func   typ_1p20V_25C    3.871        3.407       scan_lockup_5/Q to u_registers.rdata[27]$_DFF_P_/SCD
setup           shift  fast_1p32V_m40C  19.136       19.163      scan_lockup_5/Q to u_registers.rdata[27]$_DFF_P_/SCD
setup           shift  slow_1p08V_125C  18.448       18.504      scan_lockup_5/Q to u_registers.rdata[27]$_DFF_P_/SCD
setup           shift  typ_1p20V_25C    18.871       18.907      scan_lockup_5/Q to u_registers.rdata[27]$_DFF_P_/SCD
hold            func   fast_1p32V_m40C  0.056        0.067       axi_wdata[6] to u_registers.status_clear[6]$_DFF_PP0_/D
hold            func   slow_1p08V_125C  0.227        0.235       axi_wdata[4] to u_registers.status_clear[4]$_DFF_PP0_/D
hold            func   typ_1p20V_25C    0.123        0.129       axi_wdata[6] to u_registers.status_clear[6]$_DFF_PP0_/D
hold            shift  fast_1p32V_m40C  0.056        0.067       axi_wdata[6] to u_registers.status_clear[6]$_DFF_PP0_/D
hold            shift  slow_1p08V_125C  0.227        0.235       axi_wdata[4] to u_registers.status_clear[4]$_DFF_PP0_/D
hold            shift  typ_1p20V_25C    0.123        0.129       axi_wdata[6] to u_registers.status_clear[6]$_DFF_PP0_/D
recovery        func   fast_1p32V_m40C  8.577        6.755       u_core_reset.stage2_n$_DFF_PN0_/Q to u_unwrap.phase_data[1]$_DFF_PP0_/RESET_B
recovery        func   slow_1p08V_125C  6.893        3.682       u_core_reset.stage2_n$_DFF_PN0_/Q to u_unwrap.phase_data[3]$_DFF_PP0_/RESET_B
recovery        func   typ_1p20V_25C    7.966        5.629       u_core_reset.stage2_n$_DFF_PN0_/Q to u_unwrap.phase_data[3]$_DFF_PP0_/RESET_B
recovery        shift  fast_1p32V_m40C  38.966       38.087      rst_n to u_unwrap.phase_data[0]$_DFF_PP0_/RESET_B
recovery        shift  slow_1p08V_125C  37.370       35.055      rst_n to u_unwrap.phase_data[0]$_DFF_PP0_/RESET_B
recovery        shift  typ_1p20V_25C    38.380       36.975      rst_n to u_unwrap.phase_data[0]$_DFF_PP0_/RESET_B
removal         func   fast_1p32V_m40C  0.269        0.272       u_config_reset.stage2_n$_DFF_PN0_/Q to u_registers.bvalid$_DFFE_PP0P_/RESET_B
removal         func   slow_1p08V_125C  0.765        0.782       u_config_reset.stage2_n$_DFF_PN0_/Q to u_registers.bvalid$_DFFE_PP0P_/RESET_B
removal         func   typ_1p20V_25C    0.442        0.450       u_config_reset.stage2_n$_DFF_PN0_/Q to u_registers.bvalid$_DFFE_PP0P_/RESET_B
output_setup    func   fast_1p32V_m40C  1.371        1.183       axi_awvalid to axi_wready
output_setup    func   slow_1p08V_125C  0.885        0.700       axi_awvalid to axi_wready
output_setup    func   typ_1p20V_25C    1.202        1.013       axi_awvalid to axi_wready
output_setup    shift  fast_1p32V_m40C  21.371       23.183      axi_awvalid to axi_wready
output_setup    shift  slow_1p08V_125C  20.885       22.700      axi_awvalid to axi_wready
output_setup    shift  typ_1p20V_25C    21.202       23.013      axi_awvalid to axi_wready
output_hold     func   fast_1p32V_m40C  0.156        0.147       axi_wvalid to axi_awready
output_hold     func   slow_1p08V_125C  0.456        0.451       axi_wvalid to axi_awready
output_hold     func   typ_1p20V_25C    0.263        0.253       axi_wvalid to axi_awready
output_hold     shift  fast_1p32V_m40C  0.156        0.147       axi_wvalid to axi_awready
output_hold     shift  slow_1p08V_125C  0.456        0.451       axi_wvalid to axi_awready
output_hold     shift  typ_1p20V_25C    0.263        0.253       axi_wvalid to axi_awready
setup_slack_ns                          0.885        0.380
hold_slack_ns                           0.056        0.067
ir_drop_pct                             0.312        0.342
cells_added                             867          4588
cells_removed                           496          4533
cells_resized                           0            11785
cells_moved                             0            17323
nets_rerouted                           1214         25081
placed_cells                            22476        22529
drc_violations                          0            0
==============  =====  ===============  ===========  ==========  =============================================================================

The partition's worst setup path is now the SRAM read, 0.449 ns from
``u_sram2``'s output to its word register, as the architecture foresaw at
9.0 ns. The top's worst is the SRAM read too (0.380 ns), with the CORDIC
(0.303 ns at the flow's timing) and the AXI4-Lite feed-through (0.700 ns at
sign-off) next. In scan shift the partition's output budget of 38.0 ns
leaves 0.707 ns at the slow corner on the path to ``scan_out[7]``. Hold is
met with 0.061 and 0.067 ns, as in release 1.2. Recovery at the top drops
from 6.893 to 3.682 ns at the slow corner with the shorter period, and its
worst endpoint is now a ``phase_data`` flop.

Worst paths by class
--------------------

The worst setup slack of each class at the slow corner, on the flow's
extraction after routing (``make path-classes-111``), in run 20's trial and
in this run. Both are the grade's own flow, the trial at commit 14805ea
before the partition budgets were derived from the top's paths:

======================  ==========  ==========  ==========  ==========
Class                   Partition,  Partition,  Top, run    Top, run
                        run 20      run 22      20          22
======================  ==========  ==========  ==========  ==========
SRAM read               0.495       0.465       0.418       0.370
SRAM address and data   1.517       1.627       5.314       5.802
Estimate update         0.684       0.620       n/a         n/a
Window accumulator      0.693       0.650       n/a         n/a
Conjugate multiply      0.125       0.408       0.796       0.569
Link                    0.858       0.857       4.768       4.053
ADC inputs              2.938       1.609       1.415       2.770
Partition resets        n/a         n/a         3.247       3.675
Normalizer              n/a         n/a         4.339       4.260
CORDIC                  n/a         n/a         0.301       0.303
Unwrap                  n/a         n/a         0.819       0.581
AXI4-Lite feed-through  n/a         n/a         0.357       0.487
Phase outputs           n/a         n/a         1.328       1.422
Every path              0.125       0.408       0.301       0.303
======================  ==========  ==========  ==========  ==========

The partition's ADC class lost 1.3 ns because its budget went from 4.5 to
6.0 ns. The conjugate multiply, which bound the trial at 0.125 ns, placed
better with the new budgets (0.408 ns).

Other figures
-------------

=========================================  ==================  ==================  ==========================
Figure                                     Release 1.2         Release 2.0         Source
=========================================  ==================  ==================  ==========================
Flat timing, setup and hold                +0.639, +0.045 ns   +0.303, +0.059 ns   ``make flat-timing-*``
Recovery and removal at ``phase_data``     +7.674, +0.508 ns   +3.650, +1.032 ns   flat timing
SRAM read, partition and top               n/a                 +0.449, +0.380 ns   sign-off slack
Partitions' reset inputs                   2.00 to 3.44 ns     1.59 to 1.60 ns     flow's reset report
``cfg_clk`` early, slow and fast           0.30, 0.17 ns       0.179, 0.137 ns     ``make clock-arrival-111``
                                                                                   on sign-off's parasitics
Placed cells, partition and top            15,698, 22,476      16,161, 22,529      sign-off placement
Standard-cell area, partition and top      216,585, 346,614    219,599, 348,579    sign-off placement
                                           um2                 um2
Band utilization, partition, at the        n/a                 52.6%, 58.2%        ``make targets-111``
floorplan and after placement
Band utilization, top, at the floorplan    n/a                 56.6%, 62.1%        ``make targets-111``
and after placement
Sign-off power, partition and top          18.946, 89.381 mW   21.149, 99.778 mW   sign-off power
Static IR drop, partition and top          0.119%, 0.312%      0.125%, 0.342%      sign-off ir
DRC and LVS                                clean               clean               sign-off drc and lvs
Global route overflow                      not reported        0 after the first   flow's route stage
                                                               and the repaired
                                                               route, both levels
Sign-off run time, partition and top       534, 1018 s         466, 1091 s         make signoff
=========================================  ==================  ==================  ==========================

The power is sign-off's, with the sustained workload's activity at each
grade's clock. It rises by 11.6% at the partition and 11.6% at the top,
about the ratio of the clocks, and most of the top's share is the SRAMs'.
