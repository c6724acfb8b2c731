Release 4.0 trial: each change on routed layouts
================================================

Release 4.0 lays out both levels again at 100 MHz with the grade's flow of
release 2.1 (local ties, the output register's reset branch, the reset
trunk, spares, SRAM output registers under their pins, SRAM clock pins up
the tree, the ``cfg_clk`` chain, vias priced as sign-off prices them) and
the changes that run 28 planned. Each change was judged on sign-off's
power check of the routed layout (``signoff run signoff/LEVEL.toml --only
power``), because the flow's own estimate read 2.75 times too high (run
28). At the top that check counts the top's own cells, 13.597 mW for
release 1.2. The layouts were built with ``make lp`` in the working tree
between commits c4eae9a and edefa3b, each step a change of flow/lp that
the next commit kept or dropped, as the last column says. The top's first
layouts were built in a scratch copy with the flow's overflow check turned
into a message, so that their power could be read at all. That copy was
not committed.

The partition
-------------

==========================================  ========  ==========  =====  =====  ======  =====  =====  ====
Layout (partition, mW)                      Total     Flip-flops  SRAMs  Logic  Repair  Clock  Hold   Kept
==========================================  ========  ==========  =====  =====  ======  =====  =====  ====
Release 1.2                                 18.946    6.556       4.544  3.641  2.333   1.501  0.353
A: grade flow and the RTL patch             16.956    6.740       2.936  3.659  2.010   1.567  0.026  yes
B: A, cells sized down on the routes        16.870    6.727       2.936  3.628  1.967   1.571  0.024  yes
C: B, data gates beside their registers     no route                                                  no
D: B, data gates 15% of the way to the pin  16.907    6.655       2.936  3.737  1.794   1.735  0.033  yes
E: D, clock leaves within 120 um            16.700    6.650       2.936  3.743  1.777   1.544  0.032  yes
==========================================  ========  ==========  =====  =====  ======  =====  =====  ====

The RTL patch gave what run 28 foresaw: the SRAMs fell by 1.608 mW, and the
hold buffers by 0.33 mW, because the grade's flow clocks the SRAMs as early
as the registers that write them (61 hold buffers against 693). Sizing down
with 0.3 ns of setup slack kept (``repair_timing -recover_power``) resized
643 cells, 539 of them down, for 0.086 mW.

Left to the placer, the gates that quiet the data pins sat by the SRAMs,
321 to 664 um from their registers on average, so the 64 write data wires
to all four SRAMs still toggled in every cycle (0.529 mW of switching in
that tree alone). Placed at their registers, the 256 gates and their 256
wires overflowed the datapath by 3 tracks. Placed 15% of the way from the
register towards the pin, the tree fell to 0.177 mW, and the gates and
their own wires took 0.214 mW, a saving of about 0.14 mW. The total rose
nonetheless, because that layout's clock tree came out with 435 buffers
(302 after the repairs) against 232, and drew 0.164 mW more. Its leaves
drove three or four registers each (356 leaf buffers for 1,337 sinks),
held to a cluster of 60 um. Allowed 120 um, the leaves gather up to the
fanout limit of eight (199 leaf buffers, 168 clock buffers after the
repairs), and the clock buffers fell to 1.544 mW.

The top level
-------------

The first top (A, the grade's flow with the RTL patch) stopped at its
route stage, and its figures come from the scratch copy: the repairs left one track of overflow, and a second full
global route moved it elsewhere without clearing it. The route stage's
hold repair had added 691 buffers. Read on sign-off's fast parasitics, the
ADC input of channel 1 had 0.419 ns of hold slack behind nine hold
buffers, so the buses were padded for far more than they need::

     1.061   1.061   clock network delay (propagated)
     0.000   1.061 v input external delay
     0.104   1.229 v input4021/X (sg13g2_buf_1)
     ...     (nine hold buffers)
     0.002   1.655 v u_channel1/adc_data[5] (channel)
     0.838   0.838   clock network delay (propagated)
     0.347   1.236   library hold time
             0.419   slack (MET)

The flow adds 0.1 ns of hold uncertainty at the clock pins of the SRAMs
and the partitions while it repairs hold, for the SRAMs' hold times, which
move with the wires still to come. At the partitions' pins that margin and
the placement estimate's error (0.2 ns at channel 1) padded every ADC bit,
a bus that toggles in every cycle. Keeping the margin at the SRAMs alone
(B) cut the top's hold buffers from 1,172 to 351, and their power from
0.458 to 0.020 mW. One step of the trial first blamed the port budgets'
reference register, read before any wire was estimated, and read the
constraints again after each estimate. That added hold buffers (489 at
the clock tree, 526 at the route) and was dropped: its probe had read the
top's slow Liberty in place of the fast one.

=============================================  ========  ==========  =====  ======  =====  =====  ==============================
Layout (top level's own cells, mW)             Total     Flip-flops  SRAMs  Repair  Clock  Hold   Kept
=============================================  ========  ==========  =====  ======  =====  =====  ==============================
Release 1.2                                    13.597    5.735       2.054  2.739   0.965  0.301
A: grade flow and the RTL patch                13.571    5.758       1.731  2.736   1.095  0.458  yes
B: A, hold margin at the SRAMs only            12.862    5.742       1.731  2.696   0.904  0.020  yes
C: B, D and E, power recovery at the top       no route                                           recovery dropped at the top
D: C without the top's power recovery          13.107    5.737       1.731  2.747   0.951  0.082  gates moved at the top dropped
E: D, the top's data gates left to the placer  12.904    5.743       1.731  2.488   0.907  0.210  yes
=============================================  ========  ==========  =====  ======  =====  =====  ==============================

Layout C stopped at its route stage: the power recovery took out 370
buffers and put in 237 elsewhere, and the global route overflowed by 39
tracks. Layout B's quick sign-off read +0.685 ns of setup and +0.042 ns of
hold at the top. Layout D, with the data gates and the clock leaves at both
levels and the power recovery in the partition alone, passed its whole
sign-off at 79.905 mW for the block (13.107 mW of the top's own with the
partitions' 16.700 mW each). The top's write data register loads only with
a valid word, so its gates gain nothing near it, and their four longer
wires took 0.259 mW more in buffers. Layout E leaves them to the placer
and is the release candidate, which run 31 signs off whole.

What was not done
-----------------

The class columns of both tables come from the breakdown script as it
stood during the trial, which took the clock gates' enable pin for their
clock pin, so the buffers below the gates count under "Repair" and not
under "Clock" in every row alike (run 28 gives the corrected reading of
release 1.2). The totals are sign-off's and stand as they are. The trial's
layouts were not kept, so their classes were not read again.

The changes were measured one after the other, not each alone, so a
figure holds for the sum of the changes up to its row. The spread between
two layouts of one flow is about 0.15 mW in the clock buffers alone (D
against B), as large as some of the savings. The power recovery was tried
with one margin (0.3 ns), and the data gates at one share (15%).
