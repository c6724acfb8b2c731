Release 4.0 plan: the power of release 1.2 by class
===================================================

Release 4.0 must draw at least 10% less than release 1.2 on the same
workload. This record breaks release 1.2's sign-off power down at both
levels and chooses the changes from it. The layouts are release 1.2's
(``channel_eco`` and ``combiner_base_eco``), rebuilt from commit c4eae9a
with ``make build/combiner_base_eco/combiner.gds abstract-channel-eco``.
The power runs are sign-off's own check, run alone::

   signoff run signoff/channel_eco.toml --only power --out build/signoff/channel_eco
   signoff run signoff/combiner_base_eco.toml --only power --out build/signoff/combiner_base_eco
   make power-breakdown-channel_eco power-breakdown-combiner_base_eco

The partition reads 18.946 mW, as recorded for release 1.2. The top level
alone reads 13.597 mW. Its recorded 89.381 mW adds the four partitions'
own runs (4 x 18.946 mW), which sign-off counts only in a whole run, so
the aims are 17.05 mW a partition and 80.44 mW for the block, of which
12.24 mW is left to the top level when the partitions just meet theirs.

The tables come from ``scripts/power_breakdown.py``. It adds up sign-off's
instance table (``power/instances.tsv``, which sums to sign-off's figure
within 1 uW) by cell class, by unit and by the class of the net that each
cell drives. A cell with a generated name counts in the unit of the
registers and macros that its fan-out reaches first, and the clock tree is
a unit of its own. The SRAMs' internal power is split by pin from the
Liberty's energies and the workload's activity at each pin, and the rest
is the clock pin's, which the accesses cost.

By cell class
-------------

===============================  ==============  ==============
Class (mW)                       Partition       Top level
===============================  ==============  ==============
Flip-flops and latches           6.556           5.735
SRAMs                            4.544           2.054
Logic                            3.641           1.601
Repair and synthesis buffers     2.217           1.226
Clock buffers                    1.617           2.478
Hold buffers                     0.353           0.301
Clock gates                      0.018           0.201
Total                            18.946          13.597
===============================  ==============  ==============

The partition holds 1,333 flip-flops, 404 clock buffers, 693 hold buffers
and 2,980 repair and synthesis buffers. The top holds 2,542 flip-flops,
946 clock buffers, 1,359 hold buffers and 3,850 repair and synthesis
buffers. A clock buffer is any buffer on the clock nets, below the clock
gates too, and the clock buffers and gates add up to sign-off's clock
power (1.635 and 2.679 mW).

The first reading of this record took the clock gates' enable pin for
their clock pin, so the buffers below the gates counted as repair buffers
(1.501 and 0.965 mW of clock buffers, 2.333 and 2.739 mW of repair
buffers). The script was corrected at commit 1a02727's merge and the
tables here were read again from the same sign-off runs of run 31's build,
which are byte-identical in layout.

By unit
-------

=======================  =======  =================  =======
Partition unit           mW       Top level unit     mW
=======================  =======  =================  =======
u_rotation               3.971    u_prior            3.193
u_reference              3.711    clock tree         2.478
u_sram0 to u_sram3       5.537    u_cordic           2.476
clock tree               1.617    u_prior0 to 3      2.442
u_update                 1.397    u_multiplier       1.605
u_access                 0.700    u_normalizer       0.626
u_control                0.560    ports, registers   0.390
ports and registers      0.545    other units        0.386
u_link                   0.496
u_accumulator            0.411
=======================  =======  =================  =======

SRAM pins and the nets that drive them
--------------------------------------

==================================  ==============  ==============
SRAM internal power (mW)            Partition       Top level
==================================  ==============  ==============
Clock pin, reads and writes         2.423           1.397
``A_DIN``                           2.108           0.646
``A_ADDR``                          0.005           0.006
``A_WEN``, ``A_REN``, ``A_BM``      0.000           0.000
==================================  ==============  ==============

The 256 ``A_DIN`` pins of the partition toggle 12.7 times a microsecond
together, half a toggle a pin in each cycle. Every one of them is driven,
through buffers only, by ``u_update.write_odd`` and
``u_update.write_even``, whose 64 bits reach all four SRAMs. The top's
256 pins are driven by ``u_prior.write_data``. The switching power of the
nets into the data pins is 0.187 mW in the partition and 0.053 mW at the
top, and the write data wires before them count under repair buffers and
flip-flops. Of all switching power, 5.0 of 6.1 mW in the partition and
2.6 of 4.4 mW at the top is on data and control nets, and 1.0 and 1.8 mW
on clock nets.

The plan
--------

Release 1.2 already gates the registers that load less than every cycle,
so the flip-flops' 6.6 and 5.7 mW stay. The accesses' 2.4 and 1.4 mW stay
as well, because every word is read and written once a shot. The changes,
with the class that each reduces:

=====================================================  ======================  ====================
Change                                                 Class                   Expected saving
=====================================================  ======================  ====================
Each SRAM's data pins held low outside its own write   SRAM ``A_DIN``          1.58 mW a partition,
(RTL, keyed by the SRAM's write enable)                                        0.48 mW at the top
SRAM clock pins up the tree (as release 2.1)           hold buffers            up to 0.35 mW a
                                                                               partition
Fewer clock buffers                                    clock buffers           part of 1.6 and 2.5 mW
Cells sized down on paths with slack                   repair buffers, logic   part of 2.2 and 1.2 mW
=====================================================  ======================  ====================

The first saving is three quarters of the pins' power, because in each
cycle at most one of the four SRAMs writes, and a pin of that SRAM then
rises and falls once for each one bit of the word. The gate is taken from
the SRAM's own write enable, which comes from the bin-index pipeline, so
each bank is quieted by its own access in that cycle. The first two
changes give about 1.9 mW a partition, the partition's whole aim, and
4 x 1.9 + 0.48 = 8.1 of the block's 8.94 mW. The block's aim therefore
needs about 0.9 mW more from the clock trees and the buffers of both
levels, which no single class of the table guarantees. The trial measures
each change on routed layouts.

The flow's own estimate
-----------------------

``make power-estimate-channel-eco`` gives the flow's power estimate on
release 1.2's routed partition, with its extracted wires and the
workload's activity set at the ports and at every register output from
sign-off's run (1,478 pins). The timer spreads that activity through the
logic by itself. It read 52.1 mW, 2.75 times sign-off's 18.946 mW on the
same layout (15.1 mW sequential and 31.3 mW combinational, against 6.6
and 6.2 mW), because the spread activity takes no account of the logic's
correlations. The estimate cannot rank changes worth tenths of a
milliwatt, so every change of the trial is judged on sign-off's power
check of a routed layout, which takes about a minute at each level.
