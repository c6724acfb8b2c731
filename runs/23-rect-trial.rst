Release 3.0 trial: the rectangle's floorplan
============================================

The rectangular derivative's top, ``combiner_rect``, was laid out with
release 1.2's partition and the released constraints on the kit update,
first with the floorplan that the plan sketched and then with each change
below, judged at placement and at the first global route. Every layout was
built with ``make rect`` (about a minute to GDS at four threads). The
figures of the last row come from commit bc1573e.

The first floorplan put each prior SRAM over the partition whose link pops
it, with a band of 16 rows under them and rows beside them up to the phase
edge. The placer split the top logic around SRAM 1, and everything between
the two halves ran under it: 28 tracks of overflow there after the repaired
global route. With the SRAMs in pairs on either side of the logic, four
further causes showed, one after the other:

* Cells that global placement left in the channels above the channel rows
  were legalized into those rows. Link multiplexers then stood in the
  channels, and the other partitions' links came down to them (925 tracks
  of overflow, all upright, in the channels left of channels 1 and 2). The
  channels are now blocked outright during global placement, and any cell
  left below the band is lifted to it before legalization.
* A third of the logic followed the links of channel 3 under the right SRAM
  pair, and the band there overflowed by 6 to 55 tracks, more on whichever
  side the logic's centre was moved away from. The logic now takes the rows
  between the left edges of channels 1 and 2, where their links rise, and
  the band under the SRAM pairs and the rows beside the outer SRAMs are
  blocked during global placement, so that only channel 0's and channel 3's
  links and the SRAM buses run there.
* The tree balanced the SRAMs to its latest sinks, 0.3 ns after the
  registers that write them at the fast corner. With the delay cells banned
  by the kit update, hold repair put 1,000 to 2,400 buffers on the SRAM
  inputs, in the band under the pairs. Each SRAM is now clocked from the
  branch that reaches it 0.2 ns before the earliest of those registers: 561
  hold buffers in the last run.
* The released band cut (Metal2 0.5, Metal3 0.4), meant for a band of dense
  logic between SRAM pin rows, took capacity from what is here a corridor,
  and the channels left of each partition carry about 110 upright nets on
  about 120 tracks. The derivative keeps the die's settings in its band and
  offers the router more of Metal2 (0.15 for 0.3).

A further cut of Metal2 and Metal3 in the channel above the partitions, by
region, made things worse (307 and 1,025 tracks) and was taken back, as
was a clearance of 14 um under the SRAMs and a 19th band row alone.

===================================================  ==============  ==============  ============
Floorplan                                            First route     Repaired route  Hold buffers
===================================================  ==============  ==============  ============
SRAM over each partition, band 16 rows               29              28              not counted
SRAM pairs beside the logic, band 16 rows            64              172             2,461
Band 18 rows, logic at 45% utilization               925             850             1,268
Channels blocked, cells lifted to the band           3               4               779
Logic centred on the partitions' left edges          55              55              1,520
Logic between channel 1's and 2's left edges         6               6               1,051
Band 19 rows                                         16              16              1,465
Band cut removed, SRAMs clocked early (trial copy)   3               7               1,242
Corridors blocked, 20 rows, Metal2 0.15              0               0               561
===================================================  ==============  ==============  ============

The last floorplan routes with no overflow after either global route and
no violation after the detailed route. A sign-off run on it (``signoff
run signoff/combiner_rect.toml``, commit 77c2e9f) failed setup by 0.206 ns
on the path from ``u_prior.g_entry[1].g_tag.channel_q[1]`` to
``u_prior.prior_im[12]``, through the word multiplexer, whose inputs came
from output registers that timing had pulled up to 1.3 mm from their SRAMs.
The flow read the same path at +0.067 ns: sign-off gives the vias
resistance that the flow's extraction leaves out. Commit bc1573e places
every output register under its SRAM pin and fixes it after the first
repairs, and moves the status flag registers to the middle of the logic,
where placement had put them beside the configuration registers at the left
edge, 4.6 mm from channel 3's status outputs. The flow then reads setup
+0.647 ns and hold +0.052 ns. That sign-off run also ended with an LVS
error, because the partition's GDS had not been signed off in that build
folder. A whole run signs the partition off first.

Three more sign-off runs, each on the layout before the next fix, found
what the flow's estimates did not show:

* Commit bc1573e: one pin's slew at 2.62 ns, over its limit of 2.51 ns.
  The net runs 2.57 mm through 118 vias between Metal3 and Metal5, and the
  kit update's layer RC prices a via at 2 ohm, where sign-off's extraction
  takes 20 ohm (4 and 2.2 ohm on the top vias). The layout's estimates now
  price the vias as sign-off does (commit 9e83943).
* Commit 9e83943: two repeaters over their load limit of 300 fF (308 and
  380 fF), for 120 and 240 fF on the global routes. Load and slew are now
  repaired once more with 60% in hand after the route's repairs (commit
  ebbe582). That run passed slack and every electrical check, and read
  ``cfg_clk`` 0.054 ns (slow) and 0.075 ns (fast) early on its parasitics.
* The partition budget check then found the configuration reaching
  channel 3 at 6.4 ns against 4.0 ns, and a status flag at 8.3 ns against
  7.0 ns, through chains of the smallest buffers at 0.7 ns a stage. Those
  buffers and inverters are now made the strongest of their kind (commit
  a4cae9c), which also removes the 13 clock buffers that the SRAMs' move
  up the tree left without a load.

The LVS check of each of these runs stopped on the partition, whose own
sign-off had not run in that build folder. With the partition's run
present, LVS passed (``signoff run ... --only lvs``). The flow's figures at
commit a4cae9c are setup +0.560 ns and hold +0.053 ns, no overflow after any
of the four global routes, no detailed-route violation, and the partition
budgets met in both modes.

Worst setup path of each class at placement, commit bc1573e, with the kit
update's layer RC and ideal clocks (``scripts/path_classes.tcl`` on
``resize.odb``):

=====================  ========  =====  ==================================================================
Class                  Slack     Depth  Path
=====================  ========  =====  ==================================================================
SRAM read              1.585     1      ``u_prior1.u_macro/A_DOUT[2]`` to ``word_q[2]``
SRAM address and data  6.668     6      ``u_prior.write_data[12]`` to ``u_prior0.u_macro/A_DIN[12]``
Link                   4.645     9      ``u_channel3/link_gauge[2]`` to ``u_prior.address[2]``
Partition reset        -0.001    3      ``u_core_reset.stage2_n`` to ``u_channel3/rst_n``
Normalizer             5.783     13     ``u_normalizer.shift_q[4]`` to ``normal_im[7]``
Conjugate multiply     1.505     30     ``u_prior.prior_re[8]`` to ``u_multiplier.high_rr[19]``
CORDIC                 0.560     42     ``g_stage[3]`` to ``g_stage[4].u_stage.y_out[24]``
Unwrap                 0.961     41     ``g_stage[9]`` to ``u_unwrap.phase_data[33]``
AXI feed-through       0.937     4      ``axi_wvalid`` to ``axi_wready``
ADC inputs             4.723     1      ``adc0_start`` to ``u_channel0/adc_start``
Phase outputs          3.623     1      ``u_unwrap.phase_valid`` to ``phase_valid``
=====================  ========  =====  ==================================================================

The partition reset reads -0.001 ns at placement because the trunk is not
yet routed on the top metals. After routing, the reset reaches the four
partitions 1.56 to 1.57 ns after the synchronizer's clock. The partition
budget check and flat timing were not run at placement in this trial, since
their make rules for the derivative did not exist yet; they run on the
routed layout (runs 24 and 25).

.. image:: images/23-rect-placed.png
   :width: 100%

The placed top after the first repairs (commit bc1573e): the logic between
the SRAM pairs, the band under them nearly empty but for the SRAM pins'
registers and tie cells, and the rows right of SRAM 3 unused.
