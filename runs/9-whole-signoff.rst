Whole sign-off of both levels at commit 03799e1
===============================================

Both levels were rebuilt from a clean ``make all`` at commit 03799e1 (18
CORDIC iterations, the SRAM wrapper's assertion gated by reset) and went
through every sign-off check, the partition first.

======================  ==============================  ======================================
Check                   channel                         combiner
======================  ==============================  ======================================
slack                   PASS, setup 1.212 ns,           PASS, setup 0.853 ns, hold 0.070 ns
                        hold 0.069 ns                   
clocks                  PASS                            PASS, skew 0.206 ns, insertion 2.658 ns
gatesim                 PASS, 14 of 14                  PASS, 14 of 14
equiv, rtl              PASS                            FAIL, 13 ``u_registers.rdata`` bits
structure               FAIL, ``scan_out`` drivers      FAIL, ``scan_out[1]``, ``[2]`` drivers
crossings               PASS                            FAIL, reset and clock-domain crossings
mutants                 PASS                            FAIL, 25 of 30 caught (26 needed)
ir                      PASS, 0.042%                    PASS, 0.119% (1.43 mV)
power                   PASS, 18.7 mW                   PASS, 88.0 mW
drc                     PASS                            FAIL, 13 markers of TM2.bR
lvs                     PASS                            PASS
levels                  n/a                             FAIL, the partition's run is FAIL
record                  ERROR, no row yet               ERROR, no row yet
verdict                 FAIL, 27 passed                 FAIL, 23 passed
======================  ==============================  ======================================

Causes
------

Scan-out nets. Synthesis ties each ``scan_out`` port low through a net that
also feeds constant register inputs (at the top, the ``rdata`` bits that the
ID word holds at 0). Stitching moves the port onto the chain's last net but
leaves the old net with the port's name. The sign-off netlist, written from
the DEF, then joins that net to the port, so the port has two drivers and
the ``rdata`` registers seem to load the chain's output, which fails
equivalence. The flow now renames the old net when it moves the port.

Crossings. The constraints time ``core_clk`` and ``cfg_clk`` together, but
the crossings check takes clocks as unrelated unless they are listed, so
every register path between the two domains was flagged. The configuration
now lists the two clocks as related and the two reset synchronizers. The
core reset's first stage still feeds a scan lockup latch, because the top's
chain follows it with the latch rather than with the second stage.

Mutants. With 18 iterations the draw changed, and five of the drawn mutants
survive at the top. The testbench is being extended to check the outputs at
the moment each reset falls.

DRC. TopMetal2 lines wider than 2.5 um need 5 um of space over a parallel
run of 50 um. The 8 um supply straps stand closer than that to TopMetal2
signal wires in 13 places.

Figures
-------

The block holds 62,153 cells in all levels as counted by sign-off (logic
cells without buffers), and the placed cells are 14,933 a partition and
20,899 at the top, 80,631 in all. The partition's run is in
``build/signoff/channel``, the top's in ``build/signoff/combiner``.
