Integration notes
=================

Maupiti-SC is delivered as one hardened block, ``combiner``, with its four
``channel`` partitions and twenty SRAMs inside. This page tells you what the
chip around it must provide. The ports and registers are in :doc:`interface`.

Clocks
------

You must supply ``clk`` at 100 MHz, the ADC sample clock, and ``cfg_clk`` at
50 MHz, divided from ``clk`` outside the block with rising edges aligned. The
block times paths between the two clocks as synchronous paths, so the skew
between the two clock pins at the block's boundary must be accounted for in
the chip's clock tree, as it is for any two pins of one clock. ``clk`` enters
at the inner corner of the notch, and ``cfg_clk`` on the left edge beside the
AXI4-Lite pins.

Inside the block both clocks reach the top level's registers at about the
same time, so you should bring them to their pins at the same time too. The
``clk`` tree is balanced to the partitions' own insertion delay, and
``cfg_clk`` passes a chain of buffers at its pin that matches it. The
insertion delay from either pin to the registers is about 2.0 to 2.3 ns at
the slow corner and 0.9 to 1.0 ns at the fast corner. ``cfg_clk`` still
reaches its registers up to about 0.3 ns before ``clk`` reaches the top
level's registers (0.30 ns at the slow corner and 0.17 ns at the fast
corner, on sign-off's parasitics of the layout of run 16), and the block's own timing includes that offset.

In scan shift both clocks run at 25 MHz (40 ns) on the same pins, with
``scan_en`` and ``test_mode`` high. In functional operation both must be low.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asserted low and may be asserted
asynchronously. Each has its own two-flop synchronizer inside the block, on
its own clock, and is released on the second rising edge of that clock after
the input rises. After power-up, assert both resets while both clocks run.

=============  ===========  =========================================================
Reset          Clock        First transfer after release
=============  ===========  =========================================================
``rst_n``      ``clk``      a shot start sampled at ``clk`` edge 3, when ``rst_n``
                            rose in the cycle before edge 1
``cfg_rst_n``  ``cfg_clk``  an AXI4-Lite handshake at ``cfg_clk`` edge 3, when
                            ``cfg_rst_n`` rose in the cycle before edge 1
=============  ===========  =========================================================

Either reset can be applied alone in operation. A core reset keeps the
register values, and a configuration reset disables every channel at its next
shot start, as :doc:`interface` gives in full. No port accepts a transfer
while the logic behind it is in reset.

Each reset input is timed to the synchronizer with a maximum delay of one core
period (10 ns in functional mode, 40 ns in scan shift) and no hold check, so
your reset tree must reach the pin within that bound. In test mode the
synchronizers are bypassed and the resets act directly.

ADC streams
-----------

The ADC abuts the block in the notch, and its outputs must meet the block's
input budget of 3.5 ns after the rising edge of ``clk`` at the slow corner.
``adc0_*`` enters on the notch's vertical edge, and ``adc1_*`` to ``adc3_*``
on its horizontal edge, each in the channel that leads up to its partition.

Phase output
------------

``phase_valid`` and ``phase_data`` leave on the top edge. The block leaves
5.0 ns of the 10 ns cycle to the receiver for the route across the die and
its setup time. The receiver must accept a word in any cycle, because there
is no back-pressure.

After a core reset the receiver sees ``phase_valid`` low until the first
word. In release 1.1 ``phase_data`` reads 0 in that time, from the assertion
of ``rst_n`` on, so your egress logic and a four-state gate-level simulation
see a known value on every bit once the reset is asserted. In release 1.0
the output register has no reset. ``phase_data`` is then unknown after
power-up (X in a four-state gate-level simulation) and holds an old word
after a core reset, until the first word in both cases. Take a word only
while ``phase_valid`` is high, in either release.

AXI4-Lite port
--------------

The AXI4-Lite slave runs on ``cfg_clk``, and its pins are on the left edge.
The constraints leave 9 ns of the 20 ns period outside the block on each
side. An input may arrive up to 9 ns after the ``cfg_clk`` edge, and an
output is valid 9 ns before the next edge. Both times count from the mean
``cfg_clk`` arrival at the block's registers, as described under Clocks.

Paths from valid to ready
~~~~~~~~~~~~~~~~~~~~~~~~~

``axi_awready`` and ``axi_wready`` are the only AXI4-Lite outputs that
depend on an input in the same cycle. ``u_registers`` forms them without a
register, as one signal::

    axi_awready = axi_wready = axi_awvalid & axi_wvalid & !bvalid & config_reset_n

``bvalid`` is the write response register ``u_registers.bvalid``, which
drives ``axi_bvalid``, and ``config_reset_n`` is the output of the
configuration reset synchronizer ``u_config_reset``. Every other output
depends on registers alone (``axi_arready``, for example, is ``!rvalid &
config_reset_n``). Each of the two valid inputs therefore reaches both ready
outputs in the same cycle, which makes four paths from port to port. In the
routed netlist each path passes four cells: an input buffer, the four-input
AND gate (``sg13g2_and4_2``) that also takes ``!bvalid`` and the reset, and
two buffers towards the output, one of them a hold buffer on
``axi_awready``. In test mode ``cfg_rst_n`` also reaches ``axi_awready``,
``axi_wready`` and ``axi_arready`` through the synchronizer's bypass, within
the reset's bound of one core period.

The round trip through your master must therefore fit one ``cfg_clk``
cycle. It is made of the master's clock-to-output time on the valid signals,
the route to the block, the block's own delay, the route back and the
master's setup time on the ready signals. The constraints give the master
and the interconnect 18 ns of the cycle, 9 ns on each side. If they need
more, put a register slice on the write address and write data channels in
front of the block.

The AXI protocol requires a master to raise both valid signals without
waiting for either ready. A master or bridge that breaks this rule either
closes a combinational loop through the block, if a valid follows a ready
in the same cycle, or never completes a write, if it waits for one ready
before it raises the other valid, because neither ready rises before both
valid signals are high.

The table gives the worst of the four paths, which runs from ``axi_wvalid``
to ``axi_awready`` in every layout, at the slow corner with 5% OCV and the
specification's uncertainty. Each layout is read with its own extraction at
that corner. ``make axi-paths`` measured the paths on the layouts that
``make all eco metal-eco`` builds at commit d2715d9. The time left outside
is the two port budgets plus the slack.

=====================================  ====================  ============  ========  ============
Layout                                 Extraction            In the block  Slack     Left outside
=====================================  ====================  ============  ========  ============
Routed top, build/combiner             kit's rules, nominal  0.780 ns      0.668 ns  18.668 ns
Release 1.0, build/combiner_eco        kit update, slow      0.800 ns      0.641 ns  18.641 ns
Release 1.1, build/combiner_metal_eco  kit update, slow      0.800 ns      0.641 ns  18.641 ns
=====================================  ====================  ============  ========  ============

In release 1.0 the 20 ns period is shared out as below, as the flow's
timer reads it. Both port budgets count from a ``cfg_clk`` register's clock
pin, and the flow's timer takes that pin's arrival late at the launch
(2.537 ns after the edge, with the input's drive) and early at the capture
(2.278 ns), so the 5% derates act on about 2.4 ns of clock latency at each
end. Sign-off takes one arrival at both ends, so the launch clock less the
capture clock is zero there and its slack is about 0.24 ns higher (run
30).

=========================================  =========
Share                                      Time
=========================================  =========
Input delay                                9.000 ns
Output delay                               9.000 ns
Setup uncertainty                          0.300 ns
Launch clock less capture clock            0.259 ns
Block, ``axi_wvalid`` to ``axi_awready``   0.800 ns
Slack                                      0.641 ns
=========================================  =========

In the routed top and in release 1.0 this is the top level's worst setup
path in the flow, and the flow's own reports give the same +0.668 ns and
+0.641 ns. The worst path that is not a feed-through has 1.424 ns in
the routed top (an SRAM read into ``u_prior``) and 1.059 ns in release 1.0
(between two CORDIC stages). In release 1.1 the feed-through keeps its
slack but is no longer the worst path. The core reset from ``u_core_reset``
to the partition ``u_channel3``, whose tree the ECO extended to the phase
output register, arrives 1.8 ns later than in release 1.0 and has
0.572 ns. Sign-off extracts each layout again, so its slack differs from
these figures.

Pins
----

The pins stand on the edges that the specification's floorplan gives them,
each facing the block that it connects to. The positions below are pin
centres in um from the lower left corner of the bounding box, and the ECO
keeps them.

=======================  ===============================  ==========  ===========================
Edge                     Pins                             Layer       Position
=======================  ===============================  ==========  ===========================
Notch, vertical edge     ``adc0_data``, ``adc0_start``    Metal3      x 1,730.96, y 372 to 559
Notch, vertical edge     ``clk``, at the inner corner     Metal3      x 1,730.96, y 920
Notch, horizontal edge   ``adc1_data``, ``adc1_start``    Metal4      y 920.32, x 3,383 to 3,413
Notch, horizontal edge   ``adc2_data``, ``adc2_start``    Metal4      y 920.32, x 5,072 to 5,102
Notch, horizontal edge   ``adc3_data``, ``adc3_start``    Metal4      y 920.32, x 6,761 to 6,792
Top edge                 ``phase_valid``, ``phase_data``  TopMetal1   y 1,969.38, x 44 to 1,645
Left edge                ``axi_*``, ``cfg_clk``,          Metal3      x 0, y 1,308 to 1,622
                         ``cfg_rst_n``, ``rst_n``,
                         ``scan_en``, ``test_mode``,
                         ``scan_out``
Left edge                ``scan_in``                      Metal3      x 0, y 353 to 568
=======================  ===============================  ==========  ===========================

The abstract LEF gives the exact shapes. The supplies ``VDD`` and ``VSS`` are
the TopMetal2 straps that cross the whole L.

Power
-----

Supply enters on TopMetal2 straps that cross the whole L. The static IR drop
limit of 3% per rail is shared between the levels, because their drops add:
1.5% inside each partition, from its TopMetal1 pins, and 1.5% at the top
level, from the TopMetal2 straps. The chip's grid must therefore bring the
supply to the straps with its own share of drop on top of the block's 3%.
``VDDARRAY!`` of every SRAM is joined to ``VDD`` inside the block.

Hand-off views
--------------

``make views`` writes the views of the frozen design, ``make views-eco``
those of its kit-update ECO, ``make views-metal-eco`` those of the
metal-only ECO of the top level and ``make views-base-eco`` those of the
base-layer ECO of the top level, each from the routed layout of its level.
They go to build/views/NAME, where NAME is ``channel``, ``combiner``,
``channel_eco``, ``combiner_eco``, ``combiner_metal_eco`` or
``combiner_base_eco``, and each file begins with the level's name.

Each release is one set of these views. The partition's views are the
kit-update ECO's in every release, because the later ECOs change the top
level alone.

=======  ======================================  ==============================  =======================
Release  Layout                                  Top level                       Partition
=======  ======================================  ==============================  =======================
1.0      kit-update ECO of the frozen design     build/views/combiner_eco        build/views/channel_eco
         (commit 6229585)
1.1      metal-only ECO of release 1.0's top     build/views/combiner_metal_eco  build/views/channel_eco
1.2      base-layer ECO of release 1.1's top     build/views/combiner_base_eco   build/views/channel_eco
=======  ======================================  ==============================  =======================

Release 1.1 keeps every cell of release 1.0 in its place and every wire
above Metal4, so its outline, pins and ports are those of release 1.0 and
you can exchange the views without changing the chip's floorplan. Its only
change at the ports is the value of ``phase_data`` after a core reset,
given under Phase output.

Release 1.1's ECO hangs the output register's resets on the top's core
reset tree, where twelve of the 15 buffered nets drive eight loads, the
fanout limit. The tree reaches the partitions' ``rst_n`` later than before,
beyond the 4.0 ns of the specification's port budgets but within the
partitions' own timing (see the design review, case M1).

Release 1.2 keeps every cell of release 1.1 in its place, and its outline,
pins, ports and clock trees are release 1.1's, so you can exchange its views
the same way. Nothing changes at the ports. Its changes lie inside the top
level:

* The output register has a reset branch of its own from the bypass mux,
  and every buffered net of the core reset tree drives six loads at most,
  so each has two free loads for a later change. The partitions' ``rst_n``
  arrive 2.00 to 3.44 ns after the synchronizer's clock at the slow corner,
  within the 4.0 ns budget.
* Every tie-high and tie-low pin of the top level is driven by a local tie
  cell with eight loads at most, and no buffer stands on a tie net except
  the four buffers of the constant response ports.
* 28 groups of spare cells stand on the band and beside the partitions
  (see Spare cells below).

=======================================  ======================================================
File                                     Use
=======================================  ======================================================
``LEVEL.gds``                            Chip assembly. The top level's GDS holds the
                                         partitions, the SRAMs and the cells.
``LEVEL.lef``                            Floorplan and routing of the chip around the block.
``LEVEL_slow.lib``, ``_typ``, ``_fast``  Chip timing with the block as one cell, at 1.08 V and
                                         125 C, 1.2 V and 25 C, and 1.32 V and -40 C.
``LEVEL.v``                              Gate-level simulation and flat timing.
``LEVEL_pg.v``                           Netlist with the supply ports and the cells' supply
                                         connections, for power analysis.
``LEVEL_max.spef``, ``_nom``, ``_min``   Flat timing with ``LEVEL.v``: max with the slow
                                         corner, nom with the typical and min with the fast.
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``  The block's constraints in each mode, as the routed
                                         block is timed.
=======================================  ======================================================

For chip timing you can use either the Liberty views or the netlists with
their SPEF. The Liberty view of each corner is written in a session with only
that corner loaded, from the extraction of the matching corner, and its clock
pins are given a zero drive, so the arcs hold no clock driver of the
constraints. The arcs count the block's own clock tree, so the chip's tree
must balance the block's clock pins as a sink with that latency. For flat
timing, read the top level's SPEF at the top and a partition's SPEF under
each of ``u_channel0`` to ``u_channel3`` (``read_spef -path``). The SDC views
give the port budgets against the mean clock arrival at the block's
registers, by reference pin, so read them with propagated clocks.

The SPEF of each corner is extracted with the kit's rules at nominal, and
with its capacitance times 1.12 (max) and 0.88 (min), as sign-off derives its
slow and fast corners. The ECO's views are extracted with the kit update's
rules at the same three corners. Sign-off extracts the layout again on its
own, so its wire capacitance differs slightly from these files.

The top level's LEF gives the L on the OVERLAP layer and leaves the notch
free of obstructions for the ADC. Its obstructions are the block's own shapes
grown until they merge. A partition's LEF blocks every layer up to TopMetal1
over its whole outline. The frozen partition's LEF and Liberty are the files
with which the top level was built and signed off. Its Liberty was written
from the nominal extraction at each corner.

The netlist with supplies leaves out the SRAMs' supply pins, whose names
(``VDD!``, ``VDDARRAY!`` and ``VSS!``) are not legal Verilog. Inside the block
``VDD!`` and ``VDDARRAY!`` join ``VDD`` and ``VSS!`` joins ``VSS``.

The sign-off state of each release is given in :doc:`releases`.

Spare cells
-----------

Release 1.2's top level holds 28 groups of spare cells for a later
metal-only ECO. Each group has two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, two ``sg13g2_inv_1``, one each of ``sg13g2_buf_2``,
``sg13g2_buf_8``, ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
and ``sg13g2_antennanp``, and three ``sg13g2_tielo`` that tie the gates'
inputs low. The outputs and the diode's pin are open. The cells are placed
``FIXED`` and marked ``dont_touch``. The pool holds no flop, so a change of
state needs a base-layer release.

You find a group by its name: ``spare_xC_yR`` for column C (0 to 7, left to
right) and row R (0 to 2, bottom to top) of the grid over the band, and
``spare_channelN`` beside partition N's ``rst_n`` pin. Each cell is named
``GROUP_KIND_N``, for example ``spare_x3_y1_nand2_0`` or
``spare_channel2_tie_1``, and ``spare_*`` selects them all in the database
or the netlist. To use a gate, clear its ``dont_touch``, disconnect its
inputs from the group's tie nets, connect them and its output, and route in
metal. A tie cell left without loads can stay. ``make spare-trial`` does
this once on a copy of release 1.2: it puts ``spare_channel1_buf8_0`` into
partition 1's reset input with ``spare_channel1_diode_0`` on the buffer's
input. No cell moves, the router's check and the strict antenna deck find
nothing, only Metal2 to Metal5 and Via1 to Via4 change, and the reset
reaches partition 1 2.914 ns after the synchronizer's clock (2.755 ns
before). The table gives each group's place as the box round its cells'
origins, in um from the lower left corner of the die. It is written by
``make spare-table`` from release 1.2's routed DEF.

.. csv-table:: Spare groups of release 1.2
   :file: spare_groups.csv
   :header-rows: 1

Kit update
----------

The kit update bans ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd3_1`` and ``sg13g2_a221oi_1``, and raises the unit
capacitance of Metal1 to Metal4 by 12%. It is applied by script to the frozen
design, at every level, with partitions, SRAMs and pins held in place. The
ECO's views therefore keep the outline, the pins and the ports of the frozen
views, and you can exchange them without changing the chip's floorplan. The
ECO replaces every banned cell, which ``make banned`` checks in the netlists of
both levels. The ECO's SPEF and Liberty carry the higher capacitance, so a
path in the chip that ends at the block can lose slack.

In run 17 (commit 501d03e) both ECO levels pass their whole sign-off with
the new capacitance:

================================  ===========  ===========  ===========  ===========
Figure                            Partition    Partition    Top level    Top level
                                  frozen       ECO          frozen       ECO
================================  ===========  ===========  ===========  ===========
Setup slack, slow corner          1.096 ns     0.870 ns     0.895 ns     0.885 ns
Hold slack, fast corner           0.058 ns     0.062 ns     0.056 ns     0.056 ns
Static IR drop                    0.115%       0.119%       0.299%       0.312%
Placed cells                      14,941       15,698       20,981       22,077
================================  ===========  ===========  ===========  ===========

Flat timing across both levels gives setup and hold slack of 0.651 ns and
0.058 ns for the frozen design, and 0.639 ns and 0.030 ns for the ECO. The
ECO's ports, pins, outline and clock trees are those of the frozen design, so the clock insertion and offsets given under Clocks hold for both.

Speed grade of releases 2.0 and 2.1
-----------------------------------

Release 2.0 is the 111 MHz grade of the block, ``combiner_111`` with four
``channel_111`` partitions, a new implementation of both levels on the kit
update. Release 2.1 lays both levels out again and replaces release 2.0's
views. Its outline, pins, ports, SRAM places and partition places are
release 1.2's, so you can exchange its views without changing the chip's
floorplan, and its function is release 1.1's. Inside the block the
partitions keep the module and LEF name ``channel``, and the top keeps
``combiner``.

Clocks
~~~~~~

You must supply ``clk`` at 9.0 ns (111 MHz) and ``cfg_clk`` at 18.0 ns, still
divided from ``clk`` with rising edges aligned. Scan shift runs at 40 ns as
before. The ADC must meet the same 3.5 ns at the block's pins, the phase
stream keeps its 5.0 ns, and the AXI4-Lite interconnect gets 8.1 ns of the
period on each side of the block, 45% as in the 100 MHz grade. A bin lasts
one ``clk`` cycle, so at 111 MHz it is about 0.92 m and a shot of 8,192 bins
reaches about 7.5 km.

``cfg_clk`` passes a chain of buffers at its pin that balances it against
``clk``. On sign-off's parasitics of release 2.1's top level (run 27) its
registers' late arrival is 0.070 ns before that of the top's ``clk``
registers at the slow corner and 0.051 ns before it at the fast corner,
within the grade's aim of 0.1 ns (release 2.0: 0.179 and 0.137 ns, release
1.2: 0.30 and 0.17 ns). The block's own timing includes that offset.

Views
~~~~~

``make views-111`` writes the grade's views to build/views/channel_111 and
build/views/combiner_111, with the same files as the other releases (the
table under Hand-off views). They are written from the grade's routed
layouts with the grade's constraints, and extracted with the kit update's
rules at three RC corners. The partition's abstract and Liberty in
build/views/channel_111 are written from its own extraction, as for the
kit-update ECO.

=======  ======================================  ==============================  =======================
Release  Layout                                  Top level                       Partition
=======  ======================================  ==============================  =======================
2.1      111 MHz grade, both levels new          build/views/combiner_111        build/views/channel_111
=======  ======================================  ==============================  =======================

Release 2.1's views have the same files and names as release 2.0's. The
partition's abstract keeps its size, pins, pin shapes and obstructions,
and only the antenna figures of its pins change, because they come from
the new routes inside it. Its Liberty views and every level's SPEF are new:
the partition's clock insertion and its pins' timing arcs follow the new
clock tree, in which the SRAMs are clocked earlier, and the top's SPEF
follows its new routes. A chip that took release 2.0's views must take
release 2.1's again, and needs no change to its floorplan. Release 2.0's
views can be rebuilt from its commit (:doc:`releases`).

Resets
~~~~~~

The grade's partitions get ``rst_n`` on a trunk of their own from beside the
core reset's synchronizer, on TopMetal1 and TopMetal2, with one buffer in the
channel beside each partition, and the output register has its own branch
of the core reset. The reset's behaviour at the ports is release 1.1's.

Spare cells of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

Both levels of the grade hold spare groups of release 1.2's make, used the
same way (Spare cells above). Each partition holds 16 groups,
``spare_band_xC_yR`` for column C (0 to 7) and row R (0 to 1) of a grid over
its band, and the top holds 28, ``spare_band_xC_yR`` with rows 0 to 2 and
``spare_channelN`` beside partition N's ``rst_n`` pin. The tables give each
group's place as the box round its cells' origins, in um from the lower
left corner of the level's die. They are written by ``make
spare-table-111`` from the grade's routed DEFs.

.. csv-table:: Spare groups of each partition of release 2.1
   :file: spare_groups_channel_111.csv
   :header-rows: 1

.. csv-table:: Spare groups of the top level of release 2.1
   :file: spare_groups_combiner_111.csv
   :header-rows: 1

Rectangular derivative of release 3.0
-------------------------------------

Release 3.0 is a second top level, ``combiner_rect``, for a chip that
places the ADC and its reference beside the block along one long edge. Its
function, clocks, ports and budgets are those of release 1.2 at 100 MHz,
so the interface (doc/interface.rst) does not change. The partitions are
release 1.2's ``channel`` views, unchanged, and the top keeps the module and
LEF name ``combiner``.

Outline and abutment
~~~~~~~~~~~~~~~~~~~~

The block is a rectangle of 6,796.32 by 1,379.70 um (9.38 mm2), with no
notch. The ADC abuts the lower long edge, where its streams and ``clk``
enter, and the phase stream leaves on the upper long edge. The left short
edge carries AXI4-Lite, ``cfg_clk``, the resets, the test controls and the
scan pins. The right edge carries no signal pin. Supply enters on TopMetal2
straps across the whole block, every 240 um, which are the block's supply
pins, as in the L.

=============  ===============================================  ========  =====================================
Edge           Pins                                             Layer     Place (um from the lower left corner)
=============  ===============================================  ========  =====================================
Bottom         ``adc0_*`` (33 pins, 0.96 um pitch)              Metal4    x 1,693.44 to 1,724.16
Bottom         ``adc1_*``                                       Metal4    x 3,382.56 to 3,413.28
Bottom         ``clk``                                          Metal4    x 3,415.20
Bottom         ``adc2_*``                                       Metal4    x 5,071.68 to 5,102.40
Bottom         ``adc3_*``                                       Metal4    x 6,760.80 to 6,791.52
Top            ``phase_data[47:0]``, ``phase_valid``            Metal4    x 2,458.08 to 2,688.48, 4.80 um pitch
Left           AXI4-Lite, ``cfg_clk``, ``cfg_rst_n``,           Metal3    y 960.54 to 1,369.62
               ``rst_n``, ``scan_en``, ``test_mode``,
               ``scan_out``
Left           ``scan_in[7:0]``                                 Metal3    y 353.22 to 567.42
=============  ===============================================  ========  =====================================

Each ADC bus sits in the channel right of its partition and rises about
0.4 to 0.6 mm inside the block to the partition's pins, so the ADC's
drivers see the block's pins as in the L, and the 3.5 ns budget at the pins
stands. The exact pin shapes are in the block's LEF.

Clocks
~~~~~~

``clk`` and ``cfg_clk`` are as in release 1.2: 10 ns and 20 ns, ``cfg_clk``
divided from ``clk`` with rising edges aligned, and 40 ns in scan shift.
``cfg_clk`` passes a chain of buffers at its pin that balances it against
``clk``. On sign-off's parasitics of the derivative's top its registers
arrive 0.060 ns before the top's ``clk`` registers at the slow corner and
0.079 ns before them at the fast corner (run 24, commit 29ef96c), and the
block's own timing includes that offset.

Views
~~~~~

``make views-rect`` writes the derivative's views to build/views/combiner_rect,
with the same files as the other releases (the table under Hand-off views),
from the routed top with the released constraints and the kit update's
rules at three RC corners. Its abstract blocks every layer in use over the
whole rectangle. The partition's views are release 1.2's, in
build/views/channel_eco.

=======  ======================================  ==============================  =======================
Release  Layout                                  Top level                       Partition
=======  ======================================  ==============================  =======================
3.0      rectangular top, release 1.2's          build/views/combiner_rect       build/views/channel_eco
         partition
=======  ======================================  ==============================  =======================

Spare cells of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top holds 28 spare groups of release 1.2's make, ``spare_band_xC_yR``
for column C (0 to 7) and row R (0 to 2) of a grid over the band, and
``spare_channelN`` beside partition N's ``rst_n`` pin. The table is written
by ``make spare-table-rect`` from the routed DEF. The partitions' spares are
release 1.2's.

.. csv-table:: Spare groups of the rectangular top level of release 3.0
   :file: spare_groups_combiner_rect.csv
   :header-rows: 1

Power revision of release 4.0
-----------------------------

Release 4.0 is a new implementation of both 100 MHz levels, ``combiner_lp``
with four ``channel_lp`` partitions, that draws at least 10% less than
release 1.2 on the sustained workload. Its outline, pins, ports, partition
places and SRAM places are release 1.2's, and so are its clocks, budgets at
the block's ports and function, so the interface (doc/interface.rst) does
not change and you can exchange its views for release 1.2's without
changing the chip's floorplan. Inside the block the partitions keep the
module and LEF name ``channel``, and the top keeps ``combiner``.

Views
~~~~~

``make views-lp`` writes the revision's views to build/views/channel_lp and
build/views/combiner_lp, with the same files as the other releases (the
table under Hand-off views), from the routed layouts with the released
100 MHz constraints at the top and the partition's own in
constraints/channel_lp, extracted with the kit update's rules at three RC
corners.

=======  ======================================  ==============================  =======================
Release  Layout                                  Top level                       Partition
=======  ======================================  ==============================  =======================
4.0      power revision, both levels new         build/views/combiner_lp         build/views/channel_lp
=======  ======================================  ==============================  =======================

What differs from release 1.2's views:

* The top's LEF keeps the outline, pins and pin shapes, and its
  obstructions follow the new cells and routes. The partition's LEF keeps
  its size, pins, pin shapes and obstructions, and only the antenna
  figures of its pins change.
* The Liberty views and every SPEF are new: the partition's clock
  insertion and its pins' arcs follow its new clock tree, in which the
  SRAMs are clocked early and each leaf drives up to eight registers, and
  the top's SPEF follows its new routes.
* The netlists are new. Each SRAM's ``A_DIN`` reads zero outside that
  SRAM's write, so a gate-level simulation or power run that watches the
  data pins sees them quiet between writes. Nothing changes at the
  block's ports.
* The partition's SDC views carry its scan budgets, 5.0 ns at the scan
  inputs and 38.0 ns outside the scan outputs in scan shift, which the
  top meets. Release 1.2's partition views carry 4.0 and 7.0 ns.
* ``cfg_clk`` passes its chain of buffers at its pin, as in release 1.2;
  its offset on sign-off's parasitics is given in :doc:`releases`.

Both levels hold spare groups of release 1.2's make, placed and named as
in the grade (Spare cells of the grade above). The tables are written by
``make spare-table-lp`` from the revision's routed DEFs.

.. csv-table:: Spare groups of each partition of release 4.0
   :file: spare_groups_channel_lp.csv
   :header-rows: 1

.. csv-table:: Spare groups of the top level of release 4.0
   :file: spare_groups_combiner_lp.csv
   :header-rows: 1

