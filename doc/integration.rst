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

In scan shift both clocks run at 25 MHz (40 ns) on the same pins, with
``scan_en`` and ``test_mode`` high. In functional operation both must be low.

Resets
------

``rst_n`` and ``cfg_rst_n`` may be asserted asynchronously. Each is
synchronized inside the block and releases on the second rising edge of its
own clock. Either reset can be applied alone in operation, with the effects
given in :doc:`interface`. After power-up, assert both.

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

Power
-----

Supply enters on TopMetal2 straps that cross the whole L. The static IR drop
limit of 3% per rail is shared as 1.5% inside each partition and 1.5% at the
top level, measured from the TopMetal2 straps, so the chip's grid must bring
the supply to those straps with its own share of drop on top. ``VDDARRAY!`` of
every SRAM is joined to ``VDD`` inside the block.

Hand-off views
--------------

``make`` builds the views of each partition and of the top level under
build/: GDS, abstract LEF, Liberty at the slow, typical and fast corners, the
routed netlist, SPEF at each corner and the SDC of each mode. The sign-off
state of each level is given in the README.

Kit update
----------

The kit update bans ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd3_1`` and ``sg13g2_a221oi_1``, and raises the unit
capacitance of Metal1 to Metal4 by 12%. It is applied by script to the frozen
design, with partitions, SRAMs and pins held in place.
