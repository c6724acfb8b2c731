Release 2.0: closing the grade's layout and its first sign-off
==============================================================

The first build of the grade (commit dea5cfc) took release 1.1's sources
through ``make grade`` at 9.0 ns on the kit update and reached GDS at both
levels in a minute, with the flow's final timing at +0.351 ns (partition)
and +0.295 ns (top) of setup and +0.065 and +0.057 ns of hold. Its paths
gave the plan's trial table: the partition's conjugate multiply (+0.342 ns,
45 cells) and SRAM read (+0.445 ns, the SRAM's access 7.675 ns with OCV and
one buffer to its register), and the top's AXI4-Lite feed-through
(+0.441 ns), CORDIC (+0.462 ns) and SRAM read (+0.536 ns). No RTL change
was called for. The runs below closed the layout and signed both levels
off at commit 14805ea.

Pins
----

Sign-off of the first partition failed ``frozen`` on the drop-in check
against release 1.2's partition::

   FAIL  frozen       2 of 4 items passed
           fail pins: 136 changes: adc_data[0] (was Metal3 1648.56 415.28 1649.28 415.48, is Metal3 1648.56 428.72 ...
           fail pin_order: 132 changes: ...

The pin placer orders the pins by the netlist, and the grade's netlist is
new. Both levels now copy every signal pin's layer, shape and place from
release 1.2's DEF (``flow/grade/pins.tcl``), and the flow stops on a pin
that the DEF lacks. The partition then passed ``frozen``.

Overflow at the top
-------------------

With the released pins the top's global route overflowed after the repairs
of the route stage, and the flow's new check stopped it::

   global route overflow after the first route: 1 tracks on 1 gcell edges
   global route overflow after the repaired route: 18 tracks on 17 gcell edges
   FLOW CHECK FAIL routing: the global route ends with 18 tracks of overflow

Every overflowing edge lay in the band's lowest or highest 40 um, beside the
pins of the lower or upper SRAMs. The top holds about 1,500 hold buffers,
most of them beside those pins for the SRAMs' inputs, which need about
1.0 ns of hold at the slow corner and can no longer use the banned delay
cells. A free site on the
right of every top-level cell took the overflow to none, and to one or two
tracks again as the reset's buffers changed below. A full reroute, more
congestion rounds, routability-driven placement, a smaller Metal3 reserve
in the band and a wider padding each left one to six tracks (the
routability-driven placement also pushed a spare cell 1,720 um from its
target, which the flow's displacement check stopped). The overflowing edges
lay along the SRAMs' pin rows, where the local tie step had grouped the 145
tied BIST pins of each SRAM in 40 um bins, and then 10 um bins, so that each
tie net ran along the row. With a tie cell for each tied SRAM pin and the
free site kept in every stage of the top, both levels route:

=====================================  ===========  ===========  ===========
Top level                              dea5cfc      released     14805ea
                                                    pins
=====================================  ===========  ===========  ===========
Overflow after the first route         0            1            0
Overflow after the repaired route      0            18           0
Setup, flow's final timing             +0.295 ns    n/a          +0.301 ns
Hold, flow's final timing              +0.057 ns    n/a          +0.036 ns
=====================================  ===========  ===========  ===========

Partition resets
----------------

Once the top routed, the flow's reset check stopped on the far partitions::

   final reset at u_channel2/rst_n: 4.071 ns after the synchronizer's clock
   final reset at u_channel3/rst_n: 4.701 ns after the synchronizer's clock
   FLOW CHECK FAIL reset: u_channel2/rst_n arrives 4.071 ns after the synchronizer's clock, over 4.0 ns

The partitions' ``rst_n`` hung on the core reset tree with about 2,500
flops, and a branch of their own buffered by the repairs on the lower
metals did no better. They now get a trunk from a ``sg13g2_buf_8`` beside the
bypass mux, routed on TopMetal1 and TopMetal2, to a ``sg13g2_buf_4`` beside
each partition, and arrive 1.81 to 1.83 ns after the synchronizer's clock.

Sign-off
--------

Both levels of commit 14805ea were signed off in build/signoff/channel_111
and build/signoff/combiner_111. Every check passed but ``record``, which
wants the level's row in runs/signoff.csv from a run with ``--record``, and
at the top ``levels``, which reads the partition's report::

   SIGNOFF FAIL channel_111 (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL combiner_111 (not signed off): 29 passed; failed: levels, record; not applicable: lock, rebuilt, faults

=====================  ===========  ===========
Figure                 Partition    Top level
=====================  ===========  ===========
Setup slack            +0.262 ns    +0.386 ns
Hold slack             +0.083 ns    +0.057 ns
Sign-off power         21.417 mW    100.9 mW
Standard-cell area     220,870 um2  347,770 um2
Run time               8 min 41 s   19 min 28 s
=====================  ===========  ===========

The partition's sign-off reads 0.137 ns more setup slack than the flow's
final timing, and the top's 0.085 ns more. ``make clock-arrival-111`` on
sign-off's parasitics puts the ``cfg_clk`` registers 0.082 ns before the
top's ``core_clk`` registers at the slow corner and 0.084 ns after them at
the fast corner (release 1.2: 0.30 and 0.17 ns before). The lock check
reads N/A in this build, whose clone is not in the project's work folder.
The whole run from a fresh clone, with ``--record``, is run 22.
