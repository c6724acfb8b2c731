Release 2.0 trial: worst paths by class at 9.0 ns
=================================================

The speed grade's trial is release 1.1's patched RTL (release 1.2's
function) synthesized, placed and routed at 9.0 ns with the current flow on
the kit update, at both levels. The layouts were built with the flow of
commit 14805ea, and the checks below ran at commit d240ec8, whose commits
after 14805ea change only the checks::

    make grade
    make path-classes-111 path-classes-111-fault
    make flat-timing-111 flat-timing-111-fault

``make grade`` reached GDS and the partition's views at both levels. Both
global routes ended with no overflow after the first and the repaired
route, and the detailed router left no violation. The flow's final timing
read setup 0.125 ns (partition) and 0.301 ns (top) at the slow corner and
hold 0.076 and 0.036 ns at the fast corner, with no negative slack. The
standard cells, without fill and antenna diodes, cover 220,773 um2 in the
partition and 344,368 um2 at the top, counted in the routed databases.

Path classes
------------

``make path-classes-111`` times the functional mode at the slow corner
with the grade's constraints. At placement it reads the partition's
``detail.odb`` and the top's ``resize.odb`` with the kit update's layer RC
and ideal clocks. After routing it reads ``final.odb`` with the flow's
extraction at maximum RC (``final_slow.spef``) and the clocks propagated
through the tree. The top reads the partition's abstract and slow timing
view. A class is given by the start and end points of its paths, and its
worst setup path is reported with the cells between those points:

=========  =======================  =======================================================================
Level      Class                    Paths
=========  =======================  =======================================================================
both       SRAM read                through ``u_sram*.u_macro/A_DOUT*`` (top: ``u_prior*``)
both       SRAM address and data    to ``A_ADDR*``, ``A_DIN*``, ``A_BM*``, ``A_WEN``, ``A_MEN``, ``A_REN``
partition  Estimate update          to a register of ``u_update``
partition  Window accumulator       to a register of ``u_accumulator``, and from its sums and the rotated
                                    bin to a register of ``u_link``
partition  Conjugate multiply       to or from a register of ``u_reference.u_multiply`` or
                                    ``u_rotation.u_multiply``
partition  Link                     to the ``link_*`` outputs, and from ``link_ready``
partition  ADC inputs               from ``adc_data`` and ``adc_start``
top        Link                     through the partitions' ``link_*`` outputs, and to their ``link_ready``
top        Partition resets         to the partitions' ``rst_n``
top        Normalizer               from a register of ``u_normalizer`` to another
top        Conjugate multiply       to a register of ``u_multiplier``
top        CORDIC                   to a register of ``u_cordic``
top        Unwrap                   to a register of ``u_unwrap``
top        AXI4-Lite feed-through   from an ``axi_*`` input to an ``axi_*`` output
top        ADC inputs               from the ``adc*`` ports
top        Phase outputs            to ``phase_valid`` and ``phase_data``
=========  =======================  =======================================================================

The normalizer's input register is loaded straight from the link pins
through the arbiter's mux, so those paths are counted as the link. Every
path row gives the level's worst setup path over all classes, and it
equals the flow's own figure of each stage. Recovery checks are left out,
since flat timing reports them at the resets.

Worst setup slack in ns, with the cells between the start and end point in
parentheses:

======================  ==============  ==============  ==============  ==============
Class                   Partition,      Partition,      Top, placed     Top, routed
                        placed          routed
======================  ==============  ==============  ==============  ==============
SRAM read               0.371 (1)       0.495 (1)       0.282 (2)       0.418 (2)
SRAM address and data   2.160 (13)      1.517 (13)      6.268 (3)       5.314 (14)
Estimate update         0.936 (48)      0.684 (47)      n/a             n/a
Window accumulator      0.702 (34)      0.693 (35)      n/a             n/a
Conjugate multiply      0.405 (37)      0.125 (37)      0.763 (37)      0.796 (30)
Link                    0.952 (1)       0.858 (2)       1.980 (3)       4.768 (4)
ADC inputs              2.909 (1)       2.938 (1)       3.451 (1)       1.415 (3)
Partition resets        n/a             n/a             -0.299 (3)      3.247 (3)
Normalizer              n/a             n/a             4.792 (12)      4.339 (13)
CORDIC                  n/a             n/a             0.370 (38)      0.301 (38)
Unwrap                  n/a             n/a             0.900 (33)      0.819 (33)
AXI4-Lite feed-through  n/a             n/a             0.764 (4)       0.357 (4)
Phase outputs           n/a             n/a             1.335 (2)       1.328 (2)
Every path              0.371           0.125           -0.299          0.301
======================  ==============  ==============  ==============  ==============

The worst paths after routing, from build/checks/paths_111/\*_routed.rpt::

   conjugate_multiply       0.125     37 setup               u_access.estimate[18]$_DFF_P_/Q -> u_rotation.u_multiply.real_real[30]$_DFF_P_/D
   sram_read                0.495      1 setup               u_sram1.u_macro/A_DOUT[53] -> u_access.gen_bank[1].word[53]$_DFF_P_/D
   cordic                   0.301     38 setup               u_cordic.g_stage[2].u_stage.y_out[24]$_DFF_P_/Q -> u_cordic.g_stage[3].u_stage.x_out[24]$_DFF_P_/D
   axi_feedthrough          0.357      4 output_setup        axi_wvalid -> axi_wready
   sram_read                0.418      2 setup               u_prior3.u_macro/A_DOUT[29] -> u_prior.g_sram_output[3].word_q[29]$_DFF_P_/D

``make path-classes-111-fault`` passed: the script failed on each planted
fault with its own message, on a patched copy whose SRAM read names pins
that do not exist and whose ADC class asks for paths from the ADC ports to
the link ports, on a missing SPEF, and on the routed partition read with
release 1.0's parasitics (16,343 drivers without parasitics).

Flat timing
-----------

``make flat-timing-111`` links both routed netlists flat and reads each
partition copy's SPEF under its instance, the slow corner's extraction at
maximum RC and the fast corner's at minimum RC, with the grade's top-level
constraints. It passed:

=========================================  ==============  ==============
Figure                                     Slow corner     Fast corner
=========================================  ==============  ==============
Setup, every path                          0.125 ns        n/a
Setup, worst across a partition boundary   1.731 ns        n/a
Hold, every path                           n/a             0.036 ns
Hold, worst across a partition boundary    n/a             0.146 ns
Recovery, 48 ``phase_data`` flops          3.373 ns        n/a
Recovery, 295 other core reset pins        3.226 ns        n/a
Removal, 48 ``phase_data`` flops           n/a             1.066 ns
Removal, 295 other core reset pins         n/a             0.320 ns
=========================================  ==============  ==============

The boundary's worst setup path runs from ``adc2_data[12]`` to
``u_channel2/sample[12]``, and its worst hold path from ``scan_in[4]`` into
partition 0. ``make flat-timing-111-fault`` passed: flat timing failed
without the partition's slow parasitics, with the partition's parasitics
read for the top's (22,166 drivers without parasitics) and on a copy of
the top's netlist whose ``phase_data[0]`` reset is on a tie-high net::

   FAIL reset: 1 of 48 phase_data flops are not on the core reset

The same run measured the clock arrival at every register. At the slow
corner ``core_clk`` reaches the partitions' registers at 2.12 to 2.44 ns
on average and the top's at 2.77 ns. The widest pair across the boundary
is 0.80 ns, from ``u_arbiter.link_ready[3]`` at 2.861 ns to
``u_channel3/pop_request`` at 2.063 ns, where release 1.2 had 0.45 ns.
Every path between registers of the two levels still has at least 0.18 ns
of hold and 3.2 ns of setup.

What binds
----------

In the partition the rotation's multiply binds at 0.125 ns, 0.37 ns below
the SRAM read. Its 37 cells take 7.66 ns from the estimate register's
output to a partial product. The SRAM read follows at 0.495 ns. The access
takes 7.681 ns with the derate, and the buffer, the wire and the
register's setup take 0.603 ns, while the SRAM's clock arrives 0.046 ns
before the register's. The estimate update and the accumulator's adder
into the link register are next, at 0.68 and 0.69 ns.

At the top a CORDIC stage binds at 0.301 ns, with two iterations in 38
cells. The AXI4-Lite feed-through follows at 0.357 ns. Its path from
``axi_wvalid`` to ``axi_wready`` takes 0.884 ns of the 1.5 ns that the two
8.1 ns budgets and the uncertainty leave, and the derates on the 2.7 ns
``cfg_clk`` tree, with its delay chain, take 0.26 ns more, which the ideal
clocks at placement do not show. The SRAM read has 0.418 ns.

The partitions' resets were the top's only negative class at placement
(-0.299 ns at ``u_channel3/rst_n``, on the estimate with ideal clocks).
After routing, on the trunk that the flow gives them on the top metals,
they have 3.247 ns. The top's link reads
1.980 ns at placement, because the estimate prices the links as lower-metal
wires, and 4.768 ns once they are routed on TopMetal2.

Not run
-------

Sign-off was not run on either level, so every figure here rests on the
flow's extraction. The path classes time setup alone, at the slow corner
and in the functional mode. Scan shift and hold by class were not timed.
