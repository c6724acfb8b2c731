Hand-off names, rows over the core and the layout groups of both levels
=======================================================================

Both levels were rebuilt from ``make all`` with the global-route changes of
:doc:`6-top-global-route` and the changes below, and judged with ``signoff
run signoff/NAME.toml --only
slack,electrical,clocks,placement,macros,grid,routing,antenna``, then
``--only structure,equiv,rtl,crossings`` and, at the top, ``ir``.

Scan-out nets
-------------

Synthesis drives each ``scan_out`` port from a tie cell through a buffer.
Stitching moved the port onto the chain but left that net with the port's
name, so the written netlist renamed it ``net_scan_out_k_`` while the SPEF
kept ``scan_out[k]``::

   FAIL parasitics: 34 drivers have no parasitics, first _26916_/X, _26917_/X, u_channel0/_21679_/X, u_channel0/_21680_/X

Stitching now removes that net with the buffers and inverters that drove it
alone, and renames it (``scan_out_1_tied``) where other loads still read
it, as the top's ``rdata`` bits do. ``make flat-timing`` then reports
``every driver has parasitics`` and ``FLAT TIMING PASS`` (setup 0.991 ns,
hold 0.081 ns). The same change clears the pending rows of the scan-out
drivers (structure) and of the 13 ``rdata`` bits (equiv, rtl): sign-off
reports that nothing fails under them.

The core reset's first synchronizer stage fed ``scan_lockup_3``, because
the test for a first stage looked for a tie cell on the data input and
timing-driven placement had put a buffer behind it. The test now follows
buffers and asks that the flop feed another flop's data input, since a
register bit that reads a constant (``u_registers.rdata[11]``) otherwise
counted as a first stage and failed the floorplan check's chain rule. No
domain's run of a chain ends on a first stage, ``scan_lockup_3`` now takes
a CORDIC register, and the crossings check passes.

Rows over the core
------------------

Sign-off takes the core as the span of the rows. The partition had rows in
its band alone and read 352%, and the top read 85.6% over the box of its
band and channel rows. The fill stage now runs rows over the rest of each
core (the partition's core, the top's die outside the notch), under hard
placement blockages, and the partition's floorplan puts a blockage over
every SRAM and its halo.

The rows were first added at the grid stage. The power grid then failed on
them (``PDN-0179 Unable to repair all channels``, rails under the SRAMs
that no stripe reaches), and once added after the grid, the resize stage
took the blocked rows beside the SRAM pins for full ones::

   [WARNING RSZ-9917] 832 pins go on sharing tie cells: their rows are full, or -max_utilization is reached.

Three mask pins of ``u_sram2`` then broke their slew limit at sign-off
(1.08 ns against 0.595 ns). Added at the fill stage, the rows leave the tie
cells as before (``added 832``), and no filler lands under a blockage.

The floorplan check still holds the band to its 53% of the rows outside the
macros, halos and placement blockages (52.2% at the floorplan, 56.0%
placed), and fails a row in a halo without a blockage over it. With every
blockage taken out of the routed partition it reported 92 failures, the
first ``row blocked_row_0 reaches into the halo of u_sram0.u_macro without
a placement blockage over it``.

Repairs of the links
--------------------

Once the links left the placement repairs, the scan outputs, whose drivers
are sized for the next partition's pin, reached 520 fF on 300 fF drivers,
and channel 3's longest links 800 fF on 600 fF drivers. The scan outputs
are buffered again. The partitions' link drivers are now sized for 800 fF
(the constraints' load and the partition's port budget), and the links get
no repeater at the top. Repeaters put on them at global route had landed in
the channel between channels 1 and 2 again (280 buffers, 168 tracks over
after repair). The global-route repair keeps half of slew and load in hand.
The flow's extraction of the routed top read one in ten of the nets that
cross a partition on TopMetal2 at 1.38 times the global routes' estimate or
more, and sign-off read a band net on Metal5 at 334 fF for 152 fF, whose
buf_1 broke its 300 fF limit with 30% in hand. With half, the repair adds
156 buffers. The partitions' inputs get the SRAMs' extra 0.1 ns of hold
uncertainty during hold repair, after ``cfg_enable`` of channel 2 missed
hold by 52 ps at the fast corner. The diodes at the partitions' pins go in
before the global route, whose incremental pass had left 462 tracks over
after repair.

TopMetal2 straps
----------------

The whole sign-off of commit 03799e1 found 13 markers of TM2.bR, 5 um of
space beside TopMetal2 lines over 5 um wide on runs of more than 50 um. A
3 um routing blockage beside each 8 um strap cut the global router's
TopMetal2 resources from 270,098 to 143,203, and a rebuild with it
overflowed by 461 tracks. The straps are now 4.8 um wide, below the rule's
width. The top's static drop rose from 0.119% to 0.388% (4.66 mV), against
its share of 1.5%.

Results
-------

=====================================  ==================  ==================  ==================  ==================
Figure                                 Partition before    Partition after     Top before          Top after
=====================================  ==================  ==================  ==================  ==================
Global route overflow (after repair)   6 (3)               7 (4)               404 (341)           0 (0)
Setup WNS, sign-off (ns)               1.212               0.910               0.853               1.088
Hold WNS, sign-off (ns)                0.069               0.048               0.070               0.077
Clock skew, sign-off (ns)              0.100               0.092               0.206               0.341
Router violations                      0                   0                   0                   0
Cell area (um2)                        213,230             212,176             337,145             338,699
utilisation_pct                        352                 84.3                85.6                55.9
Drivers without parasitics, flat       n/a                 n/a                 34                  0
=====================================  ==================  ==================  ==================  ==================

The eight layout groups pass at both levels, and so do structure, equiv
and crossings. At the top, ``rtl`` and ``ir`` pass too (0.388%). The
partition's ``rtl`` passed on the same netlist before the last rebuild,
which left its layout unchanged.

``make check-floorplan`` and ``make check-floorplan-fault`` pass, and
``make flow-faults`` stops at each of its four checks, after two of its
fault patches were brought up to date with the partition's scripts.

Not run or not finished: the top's DRC, started on the build with the
4.8 um straps (before the last change of the chains' order) and stopped
after 50 minutes, with four decks still running and the deck that holds
the TopMetal2 rules not yet started, so the TM2.bR row stays in the
pending list; the partition's DRC and LVS after its changes (rows and
blockages in the DEF, larger link drivers); gatesim, coverage, mutants,
power, LVS of the top and the whole run of either level.
