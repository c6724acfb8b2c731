First whole sign-off of the partition
=====================================

The routed partition of commit 4a6fffd (snapshot of ``build/channel``) went
through every sign-off check, ``signoff run`` with a copy of
signoff/channel.toml that points at the snapshot. It ended in SIGNOFF FAIL,
with 25 checks passed and four failed.

===========  =======  ===============================================================
Check        Verdict  Report lines
===========  =======  ===============================================================
slack        PASS     setup 1.146 ns, hold 0.070 ns over 42 items
clocks       PASS     skew 0.095 ns, insertion 0.995 ns, clock slew 52.9 ps
ir           PASS     0.035% (0.42 mV), ideal supplies on the 27 TopMetal1 pin shapes
power        PASS     18.65 mW, of which the SRAMs 4.54 mW
drc, lvs     PASS     the SRAMs are black boxes; density was not checked
gatesim      FAIL     ``read_write_exclusive`` at 5 ns in ``u_prior1`` from every start
rtl          FAIL     16 of 1,333 registers differ: ``u_update.lfsr[*]``
structure    FAIL     8 nets with drivers that can fight: ``scan_out[0]`` to ``[7]``
record       ERROR    runs/signoff.csv has no row for channel
===========  =======  ===============================================================

Causes and fixes
----------------

gatesim. The SRAM wrapper's assertion judged the enables at the first clock
edge, before any reset had acted: a reset that starts low from a random
state sees no falling edge. The assertion is now disabled in reset, and the
bench drops both resets 1 ps after the start so that they always see an
edge. Every bench run then passed from three random starts in the RTL.

rtl. The snapshot was laid out before the dither LFSR's shot-start step
entered the RTL, so only the LFSR's registers differ. The next layout is
built from the current RTL.

structure. The RTL ties ``scan_out`` low, and stitching connects the last
flop of each chain to the port without removing the tie, so each port has
two drivers in the netlist. The flow must disconnect the tie when it
stitches.

record. The figures are recorded with ``--record`` once a layout of the
frozen RTL passes.

Placed cells were 14,860 (11,818 logic cells, 12,043 after synthesis).
