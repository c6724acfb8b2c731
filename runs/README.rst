Runs
====

Each row is one layout or sign-off run that decided something, failed runs
included. The record named in the first column gives the failing paths or
report lines, the diagnosis and the fix that followed. Slack figures are in
ns at the slow corner with 5% OCV and the specification's uncertainty, unless
the record says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`1-channel-route`
     - 0c60592
     - channel
     - global route
     - 1.149
     - 0.000
     - 0.053
     - 0
     - n/a
     - 212,365
   * - :doc:`1-channel-route`
     - 7facb0f
     - channel
     - detailed route, GDS, views
     - 1.146
     - 0.000
     - 0.070
     - 0
     - 0 (router, DRC deck)
     - 212,365
   * - :doc:`2-combiner-floorplan`
     - 182c8a1
     - combiner
     - global placement
     - 1.186
     - 0.000
     - -0.309 (no tree)
     - n/a
     - n/a
     - 273,492
   * - :doc:`3-early-signoff`
     - 1ecdc63
     - both
     - early sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`4-channel-signoff`
     - 4a6fffd
     - channel
     - whole sign-off (FAIL: gatesim, rtl, structure, record)
     - 1.146
     - 0.000
     - 0.070
     - n/a
     - 0
     - 212,360
   * - :doc:`5-combiner-route`
     - 9ddc6bf
     - channel
     - detailed route, GDS, views
     - 1.212
     - 0.000
     - 0.069
     - 6 (3 after repair)
     - 0 (router)
     - 213,230
   * - :doc:`5-combiner-route`
     - 9ddc6bf
     - combiner
     - detailed route, GDS, views
     - 0.853
     - 0.000
     - 0.070
     - 404 (341 after repair)
     - 0 (router)
     - 337,145
   * - :doc:`9-whole-signoff`
     - 03799e1
     - channel
     - whole sign-off (FAIL: structure, record)
     - 1.212
     - 0.000
     - 0.069
     - n/a
     - 0
     - 213,230
   * - :doc:`9-whole-signoff`
     - 03799e1
     - combiner
     - whole sign-off (FAIL: 8 checks)
     - 0.853
     - 0.000
     - 0.070
     - n/a
     - 13 (TM2.bR)
     - 337,140
   * - :doc:`6-top-global-route`
     - f17580c
     - combiner
     - detailed route, GDS, views
     - 0.954
     - 0.000
     - 0.066
     - 0 (0 after repair)
     - 0 (router)
     - n/a
   * - :doc:`7-handoff-rows-signoff`
     - e4fefd0
     - channel
     - layout groups of sign-off (PASS)
     - 0.910
     - 0.000
     - 0.048
     - 7 (4 after repair)
     - 0 (router)
     - 212,176
   * - :doc:`7-handoff-rows-signoff`
     - e4fefd0
     - combiner
     - layout groups of sign-off (PASS), ir, drc
     - 1.086
     - 0.000
     - 0.075
     - 0 (0 after repair)
     - 0 (router)
     - 338,725
   * - :doc:`10-channel-signoff-pass`
     - 9fda378
     - channel
     - whole sign-off, PASS
     - 0.910
     - 0.000
     - 0.048
     - 7 (4 after repair)
     - 0
     - 212,176
   * - :doc:`11-top-signoff`
     - 9fda378
     - combiner
     - whole sign-off, PASS on the second run
     - 1.088
     - 0.000
     - 0.077
     - 0
     - 0
     - 338,700
   * - :doc:`13-top-clock-balance`
     - f980150
     - combiner
     - detailed route, GDS, views; sign-off timing (PASS), before the balance
     - 1.088
     - 0.000
     - 0.077
     - 0
     - 0 (router)
     - n/a
   * - :doc:`13-top-clock-balance`
     - f39baa5
     - combiner
     - detailed route, GDS, views; sign-off timing (PASS), cfg_clk delayed to core_clk
     - 0.912
     - 0.000
     - 0.050
     - 0
     - 0 (router)
     - n/a
   * - :doc:`13-top-clock-balance`
     - 1e398ca
     - combiner
     - detailed route, GDS, views; sign-off timing (PASS), after the floorplan moved
     - 0.913
     - 0.000
     - 0.060
     - 0
     - 0 (router)
     - n/a
   * - :doc:`14-kit-update`
     - af5706d
     - channel
     - timing with the derived rules, frozen layout
     - 0.757
     - 0.000
     - 0.049
     - n/a
     - n/a
     - 212,176
   * - :doc:`15-eco`
     - 63fdfa2
     - channel
     - ECO, timing, logic and layout groups of sign-off (PASS)
     - 0.805
     - 0.000
     - 0.046
     - n/a
     - 0 (router)
     - 216,668
   * - :doc:`15-eco`
     - 84d270c
     - combiner
     - ECO, timing, logic and layout groups of sign-off (PASS)
     - 1.041
     - 0.000
     - 0.081
     - n/a
     - 0 (router)
     - 346,273
   * - :doc:`12-channel-route-overflow`
     - ac71c7c
     - channel
     - detailed route, GDS, views; timing and layout groups of sign-off (PASS)
     - 1.096
     - 0.000
     - 0.058
     - 0 (0 after repair)
     - 0 (router)
     - 212,530
   * - :doc:`12-channel-route-overflow`
     - ac71c7c
     - channel
     - ECO, timing, logic and layout groups of sign-off (PASS)
     - 0.931
     - 0.000
     - 0.062
     - 9, then 0 (ECO reroute)
     - 0 (router)
     - 216,627
   * - :doc:`12-channel-route-overflow`
     - ac71c7c
     - combiner
     - ECO on the new partition, timing and layout groups of sign-off (PASS)
     - 0.883
     - 0.000
     - 0.057
     - 1, then 0 (ECO reroute)
     - 0 (router)
     - 342,210
   * - :doc:`15-eco`
     - 4727f3b
     - channel
     - ECO on the partition of run 12, timing, logic and layout groups of sign-off (PASS)
     - 0.870
     - 0.000
     - 0.062
     - n/a
     - 0 (router)
     - 216,585
   * - :doc:`15-eco`
     - 4727f3b
     - combiner
     - ECO, timing, logic and layout groups of sign-off (PASS)
     - 0.883
     - 0.000
     - 0.057
     - n/a
     - 0 (router)
     - 342,218
   * - :doc:`16-top-route-overflow`
     - 4727f3b
     - combiner
     - detailed route, GDS, views, before the change
     - 0.668 (flow)
     - 0.000
     - 0.062 (flow)
     - 2 (2 after repair)
     - 0 (router)
     - n/a
   * - :doc:`16-top-route-overflow`
     - 9b031a8
     - combiner
     - detailed route, GDS, views; timing and layout groups of sign-off (PASS)
     - 0.895
     - 0.000
     - 0.056
     - 0 (0 after repair)
     - 0 (router)
     - 337,836
   * - :doc:`17-make-signoff-release`
     - 501d03e
     - channel, combiner, channel_eco, combiner_eco (figures in that order)
     - make signoff from a fresh clone, then --release: SIGNOFF PASS at every level
     - 1.096, 0.895, 0.870, 0.885
     - 0.000
     - 0.058, 0.056, 0.062, 0.056
     - 0
     - 0 (DRC deck and router)
     - 212,530, 337,836, 216,585, 343,116
   * - :doc:`18-metal-eco-release`
     - a8f6c39 to c9210a6
     - combiner_metal_eco
     - metal-only ECO in the released database: assignments and ways to hold
       the upper masks tried, then branches joined in a scratch layout
       (flow setup 0.572 at the end)
     - 0.572
     - 0.000
     - 0.063
     - n/a
     - 0 (router, after two failed joins)
     - 343,116
   * - :doc:`18-metal-eco-release`
     - 5a21d94
     - channel, combiner, channel_eco, combiner_eco, combiner_metal_eco
       (figures in that order)
     - make signoff from a fresh clone, then --release: SIGNOFF PASS at every
       level
     - 1.096, 0.895, 0.870, 0.885, 0.584
     - 0.000
     - 0.058, 0.056, 0.062, 0.056, 0.056
     - 0
     - 0 (DRC deck and router)
     - 212,530, 337,836, 216,585, 343,116, 343,116
   * - :doc:`19-base-eco-release`
     - f49cfae to 6dccfb8
     - combiner_base_eco
     - base-layer ECO of release 1.1's top: reset branch, local ties, spare
       groups; first runs stopped on the tie-low net's port buffers and on
       unconnected supply pins (flow setup 0.641 at the end)
     - 0.641
     - 0.000
     - 0.063
     - not reported (incremental)
     - 0 (router)
     - 346,614
   * - :doc:`19-base-eco-release`
     - 6dccfb8
     - channel, combiner, channel_eco, combiner_eco, combiner_metal_eco,
       combiner_base_eco (figures in that order)
     - make signoff from a fresh clone, then --release: SIGNOFF PASS at every
       level
     - 1.096, 0.895, 0.870, 0.885, 0.584, 0.885
     - 0.000
     - 0.058, 0.056, 0.062, 0.056, 0.056, 0.056
     - 0
     - 0 (DRC deck and router)
     - 212,530, 337,836, 216,585, 343,116, 343,116, 346,614
   * - :doc:`20-grade-trial`
     - 14805ea, checks at d240ec8
     - channel_111
     - detailed route, GDS, views; timing by path class at placement and
       after routing (setup 0.371 placed)
     - 0.125
     - 0.000
     - 0.076
     - 0 (0 after repair)
     - 0 (router)
     - 220,773
   * - :doc:`20-grade-trial`
     - 14805ea, checks at d240ec8
     - combiner_111
     - detailed route, GDS; timing by path class at placement and after
       routing (setup -0.299 placed), flat timing (setup 0.125, hold 0.036)
     - 0.301
     - 0.000
     - 0.036
     - 0 (0 after repair)
     - 0 (router)
     - 344,368
   * - :doc:`21-grade-closure`
     - dea5cfc
     - channel_111
     - whole sign-off (FAIL: frozen, 136 pins moved)
     - 0.342
     - 0.000
     - 0.050
     - 0
     - n/a
     - n/a
   * - :doc:`21-grade-closure`
     - a7623aa
     - combiner_111
     - global route (stopped: 18 tracks of overflow after repair, then
       4.071 ns reset at u_channel2)
     - n/a
     - n/a
     - n/a
     - 1, 18 after repair
     - n/a
     - n/a
   * - :doc:`21-grade-closure`
     - 14805ea
     - channel_111
     - whole sign-off (FAIL: record only)
     - 0.262
     - 0.000
     - 0.083
     - 0 (0 after repair)
     - 0
     - 220,870
   * - :doc:`21-grade-closure`
     - 14805ea
     - combiner_111
     - whole sign-off (FAIL: levels and record only)
     - 0.386
     - 0.000
     - 0.057
     - 0 (0 after repair)
     - 0
     - 347,770
   * - :doc:`22-make-signoff-release-2.0`
     - 71bfed2
     - channel, combiner, channel_eco, combiner_eco, combiner_metal_eco,
       combiner_base_eco, channel_111, combiner_111 (figures in that order)
     - make signoff from a fresh clone (MAKE SIGNOFF OPEN: every level
       signed off, one own check listed), then --release: SIGNOFF PASS at
       every level
     - 1.096, 0.895, 0.870, 0.885, 0.584, 0.885, 0.449, 0.380
     - 0.000
     - 0.058, 0.056, 0.062, 0.056, 0.056, 0.056, 0.061, 0.067
     - 0 (grade: 0 after repair)
     - 0 (DRC deck and router)
     - 212,530, 337,836, 216,585, 343,116, 343,116, 346,614, 219,599, 348,579
   * - :doc:`23-rect-trial`
     - 77c2e9f
     - combiner_rect
     - whole sign-off of the trial layout (FAIL: setup -0.206 ns through
       the word multiplexer, LVS without the partition's own run)
     - -0.206
     - n/a
     - n/a
     - 0 (0 after repair)
     - 0 (router)
     - n/a
   * - :doc:`23-rect-trial`
     - bc1573e to a4cae9c
     - combiner_rect
     - whole sign-off runs of the layouts that followed (FAIL: slew
       2.62 ns on one pin, then load 308 and 380 fF on two, then LVS
       without the partition's own run); the flow's figures at a4cae9c
     - 0.560 (flow)
     - 0.000
     - 0.053 (flow)
     - 0 (0 after repair)
     - 0 (router)
     - n/a
   * - :doc:`24-make-signoff-release-3.0`
     - 29ef96c
     - channel, combiner, channel_eco, combiner_eco, combiner_metal_eco,
       combiner_base_eco, channel_111, combiner_111, channel_rect,
       combiner_rect (figures of the last two)
     - make signoff from a fresh clone (MAKE SIGNOFF OPEN: every level
       signed off, one check of release 2.0 listed), then --release:
       SIGNOFF PASS at every level
     - 0.870, 0.843
     - 0.000
     - 0.062, 0.064
     - 0 after each of the four global routes
     - 0 (DRC deck and router)
     - 216,585, 354,345
   * - :doc:`25-grade-trial`
     - f5ede97 without the via pricing (trial copy)
     - channel_111, combiner_111 (figures in that order)
     - detailed route, GDS, views, with the overflow check waived (the
       partition's route stage stopped on 1 track after repair); sign-off
       slack and electrical checks (PASS, setup 0.235 and 0.734)
     - 0.150, 0.477 (flow)
     - 0.000
     - 0.067, 0.050 (flow)
     - 5 and 1 (1 and 1 after repair)
     - 0 (router)
     - n/a
   * - :doc:`25-grade-trial`
     - f5ede97
     - channel_111, combiner_111 (figures in that order)
     - detailed route, GDS, views; sign-off slack and electrical checks
       (PASS, setup 0.775 and 0.519)
     - 0.699, 0.207 (flow)
     - 0.000
     - 0.052, 0.048 (flow)
     - 0 (0 after repair)
     - 0 (router)
     - n/a
   * - :doc:`26-grade-closure`
     - 98a0cdf, partition not priced yet
     - channel_111
     - whole sign-off, FAIL only on the record row (setup 0.716, hold
       0.057)
     - 0.716
     - 0.000
     - 0.057
     - 0 (0 after repair)
     - 0 (DRC deck and router)
     - 218,240
   * - :doc:`26-grade-closure`
     - 98a0cdf with the partition priced
     - channel_111, combiner_111
     - partition: whole sign-off, FAIL only on the record row; top: global
       route, stopped on the overflow check
     - 0.723 (partition)
     - 0.000
     - 0.064 (partition)
     - top: 0, then 3 after repair
     - 0 (DRC deck and router, partition)
     - 218,180 (partition)
   * - :doc:`26-grade-closure`
     - band edge rows at the die's settings (trial copy)
     - combiner_111
     - detailed route, GDS; sign-off slack and electrical checks (PASS);
       cfg_clk 0.127 and 0.112 ns early, over the aim
     - 0.630
     - 0.000
     - 0.059
     - 0 (0 after repair)
     - 0 (router)
     - n/a
   * - :doc:`26-grade-closure`
     - SRAMs clocked at the tree stage, chain aimed past zero (trial copy)
     - combiner_111
     - detailed route, GDS; sign-off slack PASS, electrical FAIL (one
       link's slew 2.688 ns against 2.507 ns)
     - 0.515
     - 0.000
     - 0.047
     - 0 (0 after repair)
     - 0 (router)
     - n/a
   * - :doc:`27-make-signoff-release-2.1`
     - f5ede97
     - channel, combiner, channel_eco, combiner_eco, combiner_metal_eco,
       combiner_base_eco, channel_111, combiner_111, channel_rect,
       combiner_rect (figures of channel_111 and combiner_111)
     - make signoff from a fresh clone (MAKE SIGNOFF PASS, 123 steps),
       then --release: SIGNOFF PASS at every level
     - 0.775, 0.519
     - 0.000
     - 0.060, 0.047
     - 0 after each global route, both levels
     - 0 (DRC deck and router)
     - 215,999, 347,830
   * - :doc:`28-power-breakdown`
     - c4eae9a
     - channel_eco, combiner_base_eco (release 1.2)
     - sign-off power alone: 18.946 mW a partition, 13.597 mW of the top's
       own; breakdown by unit, cell class and net class
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`29-power-trial`
     - working tree between c4eae9a and edefa3b, and 1d18381
     - channel_lp, combiner_lp
     - routed layouts, sign-off power alone at each step (partition 16.956
       to 16.700 mW, top's own 13.571 to 12.904 mW); three tops stopped on
       overflow
     - 0.253 (partition, flow)
     - 0.000
     - 0.067
     - 0 (1, 3 and 39 tracks on the stopped layouts)
     - n/a
     - n/a
   * - :doc:`30-axi-feedthrough`
     - c4eae9a
     - combiner_111
     - sign-off slack against the flow's timer on the same parasitics
     - 0.519 (sign-off), 0.218 (flow)
     - 0.000
     - 0.047
     - n/a
     - n/a
     - n/a
   * - :doc:`31-make-signoff-release-4.0`
     - e6fa3ce
     - channel, combiner, channel_eco, combiner_eco, combiner_metal_eco,
       combiner_base_eco, channel_111, combiner_111, channel_rect,
       combiner_rect, channel_lp, combiner_lp (figures of channel_lp and
       combiner_lp)
     - make signoff from a fresh clone (MAKE SIGNOFF PASS, 167 steps),
       then --release: SIGNOFF PASS at every level; power 16.682 and
       79.896 mW
     - 0.537, 0.921
     - 0.000
     - 0.095, 0.062
     - 0 after each global route, both levels
     - 0 (DRC deck and router)
     - 213,724, 342,876
   * - :doc:`32-ci-every-level`
     - ce6a8c2
     - all twelve levels (early sign-off); channel_lp, combiner_lp
       (planted errors)
     - CI on a fresh clone, 63 steps passed in 16 min; six planted errors
       in release 4.0's constraints, configurations and hooks, five caught
       and one (a tighter shift period) correctly passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`33-iteration-counts`
     - 04a4017
     - combiner at 12 to 18 CORDIC iterations (testbench only)
     - CI on a fresh clone, 66 steps passed in 16 min; the testbench at
       every iteration count, 60 runs passed and 3 listed misses (resets
       at 12, 15 and 16); the prior store's fault caught at 12, 15 and 16
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`34-resets-every-count`
     - 148c11f
     - combiner at 12 to 18 CORDIC iterations (testbench only)
     - CI on a fresh clone, 66 steps passed in 19 min; the testbench at
       every iteration count, 63 runs passed and none failed; with the
       testbench of 83b4913, 60 passed and 3 failed (resets at 12, 15 and
       16)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
