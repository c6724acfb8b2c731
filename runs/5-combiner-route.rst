Top level to GDS, and the partition's core around its SRAMs
===========================================================

The top level was taken from global placement through port buffers, the
clock tree, global and detailed route, fill and the GDS merge with the
partition's layout, and its netlist, SPEF and constraints views were written.
The partition was rebuilt on a floorplan whose core holds the SRAMs. Both
levels were built from commit 9c88420 of the RTL (18 CORDIC iterations,
15,714 cells at the top and 12,055 in the partition after synthesis).

Partition core
--------------

The core now stops five sites short of the side edges and a row short of the
top and bottom edges, and the SRAMs stand inside it. The band still starts at
52.2%. The first rebuild failed the floorplan check on one pin::

   FAIL pins: scan_en at (0.00, 570.68) is not on the left edge

The pin region ended exactly at the band's last row, so a pin there stood
0.1 um past it. The region now ends 1 um inside the band.

Sign-off still reads ``utilisation_pct`` as 352%, because it takes the core
from the extent of the rows in the DEF, and the partition has rows only in
its band. The SRAMs lie inside the database's core but outside that extent.

Channel rows and routing capacity
---------------------------------

The channels between partitions had no rows, so port buffers, repeaters and
diodes had nowhere to go. The first try gave every vertical channel a strip
of rows, 10 um clear of the partitions, and a strip across the channel above
the notch. Global route stopped::

   [WARNING GRT-1285] 425 nets must cross the edge of the area from (1735.2, 0.0) to (6796.3, 964.8) um,
   but at these settings the router counts 362 tracks across it, so the route can't finish.

Of the cells in the strip above the notch, 603 were repeaters of the links,
pulled there by the legalizer from over the partitions. The strip was
dropped. The next try stopped on the left channel and the channel between
channels 1 and 2, whose upright tracks were full: the grid's vias down to
the rails of the channel rows take a fifth of them. The channel rows now
stand only level with the partitions' pins, 20 um beyond them, and just
above the notch for the ADC port buffers. The top's global route now keeps
30% of Metal2 and Metal3 and 5% above, except in the band (50%, 40%, 10%).

The last stop was TopMetal2 over channel 1, which 201 nets cross. With a
strap pair every 120 um it had about 184 tracks. With a pair every 240 um it
has 207, and the global route finishes::

   [INFO GRT-9010] 255 gcell edges exceed the adjusted capacity by 404 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (3355.2, 1296.0) (3384.0, 1324.8) um: 158% of what detailed routing can fill

Every one of the 264 nets of the ADC streams reaches all its pins, by the
flow's route check, which was seen to fail once with the route of
``adc2_data[5]`` removed. The overflow of 404 tracks (341 after repair)
misses R9's test of no overflow and stands in the pending list. The
detailed router ended with no violation.

Clock tree and reset bound
--------------------------

The tree of core_clk took 900 buffers and reaches the partitions' clock pins
with their insertion delay from the timing views. Measured on the extracted
layout with the partitions' own trees from their views, the registers of
both levels are clocked between 1.85 and 2.64 ns at the slow corner and
between 0.88 and 1.24 ns at the fast corner, so the top's registers come up
to 0.80 ns after the partitions'. Hold was repaired on the functional and
scan paths together (scan_en left free in the flow), at both corners.

The first sign-off run failed in scan shift alone::

   fail output_setup/shift/slow_1p08V_125C: -0.99467 ns (at least 0), cfg_rst_n to axi_arready

In shift the reset synchronizers are bypassed, so cfg_rst_n reaches the
AXI4-Lite ready outputs, and the reset bound of 10 ns less the output budget
of 9 ns left 1 ns. The bound is now one core cycle of the mode (40 ns in
shift), and shift setup slack is 16.70 ns.

Results
-------

Stage figures are the flow's own, setup at the slow corner and hold at the
fast corner. The routed columns are from ``signoff run signoff/combiner.toml
--only slack,electrical,clocks,placement,macros,grid,routing,antenna`` and
the same groups of the partition. TNS was 0 at every stage.

====================  ==========  ==========  ===========  ============  ==============  =================
Figure                Top placed  Top tree    Top global   Top routed,   Partition,      Partition routed,
                                              route        sign-off      flow routed     sign-off
====================  ==========  ==========  ===========  ============  ==============  =================
Setup WNS (ns)        0.197       0.745       0.738        0.853         1.222           1.212
Hold WNS (ns)         -0.438      0.079       0.078        0.070         0.059           0.069
Overflow (tracks)     n/a         n/a         404 (341)    n/a           6 (3)           n/a
Router violations     n/a         n/a         n/a          0             0               0
Cell area (um2)       n/a         n/a         n/a          337,145       n/a             213,230
Clock skew (ns)       no tree     n/a         n/a          0.206         n/a             0.100
Clock latency (ns)    no tree     n/a         n/a          2.658         n/a             1.148
====================  ==========  ==========  ===========  ============  ==============  =================

The placed top's hold is with ideal clocks. Skew and latency in sign-off
count each level's own registers. The eight groups pass at both levels.
Global overflow is given at the first route, with the figure after repair
in parentheses.

Not run: DRC and LVS of the top's GDS, IR drop, power, the stricter antenna
deck on the top's GDS, flat timing across both levels, equivalence of the
routed netlists, and the simulation of the scan chains. The SPEF of each
corner is the one extraction that the rules' single model gives, read into
both corners.
