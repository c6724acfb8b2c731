Top-level floorplan from the top logic, and scan order by clock domain
======================================================================

The top row took the height of a partition. Once the partition synthesized
to about 12,000 cells instead of 17,000 it came out 914.76 um high, and the
top logic's band between its SRAM rows was left 58 rows high and 71.6% full
at the floorplan (the floorplan of commit 877f1b9, rerun on this synthesis).

Cause and fix
-------------

The top row's height is now derived from the top logic's own cell area,
each flop counted as its scan twin: two SRAM rows of 347.76 um each (the
SRAM with a clearance of 10 um, in whole rows) and a band as wide as a
partition that takes the logic at 57%::

   top logic 258830 um2, band 73 rows at 56.9%, top row 971.46 um
   die 6796.32 x 1924.02 um, partition 1649.28 x 914.76 um, channels 39.84 and 37.80 um, notch 35.4% of the die

The band needs 258,830 / 0.57 / 1,649.28 = 275 um, rounded up to 73 rows
(275.94 um), so the row is 2 x 347.76 + 275.94 = 971.46 um. Channels 1 to 3
stand on the bottom of the top row, 37.8 um above the notch, and the 57 um
left above them is not a channel between partitions.

The floorplan check, now run on the top level too, found that the top
level's SRAMs had no halo in the database: ``set_macro_halo`` only guides
the macro placer. They now get halos as in the partition.

The top's scan segments had been cut into strips by height alone, with
core_clk and cfg_clk flops mixed, and each entered from channel 3's scan
outputs at its left end. The worst placed setup path then ran from
``u_channel3/scan_out[0]`` across the top logic to a configuration
register. Each segment now runs leftward from the partitions through its
strip of core_clk flops, then through a lockup latch (``sg13g2_dllrq_1``,
transparent while core_clk is low) into its strip of cfg_clk flops, near
the AXI4-Lite pins and the scan outputs.

Results
-------

The figures are from global placement of the top level, before any clock
tree, at the slow corner. The first scan column is from commit a8aea22, on
the synthesis of that time (13,521 cells).

==============================  ======================  ======================
Figure                          Before                  After
==============================  ======================  ======================
Die (um)                        6796.32 x 1867.32       6796.32 x 1924.02
Top logic band                  58 rows, 71.6%          73 rows, 56.9%
Notch share of bounding box     36.5%                   35.4%
SRAM halos at the top           none                    all four
Worst setup slack (ns)          0.286 (scan path)       1.186 (AXI4-Lite port)
Domain changes in each chain    not counted             1, with a lockup latch
==============================  ======================  ======================

``make check-floorplan`` passes on the floorplan and the placement of both
levels. On the old floorplan it fails the utilization (71.6%) and the four
halos. The top level has no clock tree, routing or sign-off timing yet, and
its hold slack of -0.309 ns is with ideal clocks.
