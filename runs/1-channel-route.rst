Partition through detailed route
================================

The channel partition was taken from detailed placement through the clock
tree, global route, detailed route and GDS, and its abstract and timing
views were written from the routed database. Before this run the partition
stopped at detailed placement, its TopMetal1 supply stripes ran 0.22 um
past its outline, and its Metal1 to Metal5 tracks were the kit's, which do
not line up with the top level's.

Floorplan fixes
---------------

The grid extends its stripes half a Metal1 rail width past the core, and
the core filled the whole height of the partition, so the stripes ended at
-0.22 um and 914.98 um. The core now stops one row short of the top and
bottom edges, and the SRAMs, which reach those edges, are set in the
database directly because ``place_macro`` keeps a macro inside the core.
The stripes now end at 3.56 um and 911.20 um, and the floorplan check holds
every supply wire inside the die. Both levels now take tracks of 0.48 um
across and 0.42 um up on Metal1 to Metal5.

Clock tree, global route and detailed route
-------------------------------------------

The tree was built with clusters of at most eight sinks, since the kit's
fanout limit binds clock nets, and with its skew bounded to 0.2 ns::

   [INFO CTS-0018]     Created 350 clock buffers.
   [INFO CTS-0901]  Latency 794.1 - 966.1 ps, skew 171.9 ps, largest slew at a register 83.9 ps, wire 31555 um

Hold was repaired at the slow and fast corners with a margin of 0.05 ns,
and 0.1 ns more at the SRAM inputs, after the tree (172 hold buffers) and
again on the global routes (79). Global routing kept 65% of Metal2, 50% of
Metal3 and 15% of the layers above for the detailed router. It cleared its
first overflow of 3,754 tracks in four rounds::

   Total           539151        109566           20.32%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (648.0, 417.6) (676.8, 446.4) um: 87% of what detailed routing can fill; 0.0% of the die is above 100%.

With no overflow and setup met by more than 1 ns, the partition was routed
in detail. Diode repair on the global routes found one antenna violation,
and the detailed router found 23 more on its wires and cured them in two
rounds. It ended with no violation, and the antenna check found none.

Timing report after extraction
------------------------------

The first routed run's own report read hold slack -0.517 ns at the slow
corner, on SRAM data inputs, while the sign-off timing check of the same
layout read 0.272 ns. Extraction in a session that holds two corners had
annotated them unevenly. The flow now writes the SPEF once and reads it into
each corner, after which its figures lie within 75 ps of the sign-off
check's.

Results
-------

Stage figures are the flow's own at the slow corner (setup) and the fast
corner (hold). The routed figures are from ``signoff run
signoff/channel.toml --only slack,electrical,clocks,placement,macros,grid,routing,antenna``.

==========================  ==================  ================  ==================
Figure                      Detailed placement  Global route      Routed, sign-off
==========================  ==================  ================  ==================
Setup WNS, slow (ns)        1.197               1.149             1.146
Hold WNS, fast (ns)         -0.477 (no tree)    0.053             0.070
Hold WNS, slow (ns)         -0.477 (no tree)    0.252             0.272
Overflow (tracks)           n/a                 0                 n/a
Router violations           n/a                 n/a               0
Cell area (um2)             204,735             212,365           212,365
Clock skew (ns)             n/a                 0.172 (tree)      0.095
==========================  ==================  ================  ==================

The eight groups named above pass. ``signoff run signoff/channel.toml
--only drc,lvs`` then passed on the merged GDS, with the SRAMs taken as
black boxes and metal density not checked::

   PASS  lvs          10 of 10 items passed, 174 s
   PASS  drc          3 of 3 items passed, 457 s

IR drop, power, the equivalence of the routed netlist and the bench on it
were not run. The equivalence check of the placed netlist passed.
