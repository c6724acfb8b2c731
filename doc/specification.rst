Maupiti-SC specification
========================

Maupiti-SC is the spatial phase combiner of a four-channel distributed acoustic
sensing (DAS) interrogator, built in IHP SG13G2 and clocked at 100 MHz. Each
fiber channel has its own hardened partition, ``channel``, which rotates every
range bin onto the first bin of its eight-bin gauge window, weights it by
amplitude and sums the window into a gauge vector. The top level,
``combiner``, turns each gauge vector into a differential phase against the
previous shot, unwraps it and sends a 48-bit phase word.

This page fixes the function to the bit, the clocking and the floorplan. The
ports, the register map and the behaviour where requests meet are in
:doc:`interface`. The findings of the design review and the tests that cover
them are in :doc:`design_review`.

Data flow
---------

An ADC stream carries one range bin of 1.02 m per core cycle as
``{I[15:0], Q[15:0]}``, both in two's complement. ``adcN_start`` is high with
bin 0 of a shot. A shot has 8,192 bins, so 1,024 gauges of eight bins each.
For bin ``b`` of gauge ``g = b / 8``, the reference bin is ``r = 8g``.

In this page, ``x[b]`` is the complex bin ``I + jQ``, ``conj`` is the complex
conjugate, ``>>>`` is an arithmetic shift right (a floor division by a power
of two), and ``sat16`` clamps a value to the range -32,768 to 32,767.
``rne(v, s)`` is ``v / 2^s`` rounded to the nearest integer, ties to even, for
an integer ``v`` of either sign. ``rne(v, 0)`` is ``v``.

Partition arithmetic
~~~~~~~~~~~~~~~~~~~~

Every bin of an active shot goes through the steps below, in this order.

1. Reference product. The full-precision product is formed for each component
   and then scaled and saturated to 16 bits::

       Pr_full = I[b] * I[r] + Q[b] * Q[r]          (33 bits)
       Pi_full = Q[b] * I[r] - I[b] * Q[r]          (33 bits)
       P = sat16((P_full + 2^14) >>> 15)            (each component)

   For the reference bin itself, ``P`` is the bin's power on the real axis.
   A full-scale bin at (-32,768, -32,768) gives ``Pr_full = 2^31``, which
   saturates to 32,767 instead of wrapping.

2. Estimate read. The estimate ``E[b] = {Er, Ei}`` of earlier shots, two
   16-bit components, is read from the partition SRAMs.

3. Rotation. The bin is multiplied by the conjugate of its estimate at full
   precision::

       yr = I[b] * Er + Q[b] * Ei                   (33 bits)
       yi = Q[b] * Er - I[b] * Ei                   (33 bits)

4. Window accumulator. The accumulator loads ``y`` at each reference bin and
   adds ``y`` at the seven bins after it. After bin ``8g + 7`` it holds the
   gauge vector ``{Vr, Vi}`` of gauge ``g``, two 36-bit components (eight sums
   of at most ``2^31`` each need 35 bits and a sign).

5. Estimate update. With the averaging shift ``k`` (0 to 15) and the dither
   values ``ur`` and ``ui`` of the bin (below), each component is rewritten as::

       E_new = sat16(E + ((P - E + u) >>> k))

   With ``k = 0`` the dither is zero and the estimate is replaced by ``P``.
   Because ``u`` is uniform over 0 to ``2^k - 1``, the mean step is exactly
   ``(P - E) / 2^k``. A plain floor shift would never raise an estimate by less
   than ``2^k`` and would pull every estimate toward the third quadrant, so the
   dither is required (see R1 in :doc:`design_review`). The saturation never
   acts for legal values, but it is kept so that the result is always 16 bits.

Dither
~~~~~~

Each partition has a 16-bit Fibonacci LFSR with the polynomial
``x^16 + x^14 + x^13 + x^11 + 1``. Its state ``S`` is ``16'hACE1`` after a core
reset. One step is::

    feedback = S[0] ^ S[2] ^ S[3] ^ S[5]
    S = {feedback, S[15:1]}

The LFSR steps once at the start of every shot that the channel processes (in
priming, first or running), and once more for every processed bin, that is,
for every bin 0 to 8,191 of such a shot. A bin whose estimate write is later
cancelled still counts as processed.
It does not step for ignored bins or while the channel is off, and neither
is the SRAM accessed then. In priming the estimates are still read and the
rotation and accumulator still run, but no vector is sent. A processed bin
uses the state before its own step, so bin 0 uses the state after the shot's
start step::

    ur = S[k-1:0]          (zero when k = 0)
    ui = S[15:16-k]        (zero when k = 0)

The start step makes a whole shot 8,193 steps long. With 8,192 steps, a power
of two, the state seen by a bin would come back shifted by one bit every
eight shots (``8 * 8192 = 65535 + 1``), and the dither of a bin would be
correlated from shot to shot. That correlation biased a noisy estimate by
about 8 LSB at ``k`` = 8 in a model run, while the start step leaves the
estimate as close to the mean as an ideal random dither does.

Estimate memory and its cadence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimates of one channel are 8,192 complex words of 32 bits, two bins to a
64-bit SRAM word. Word ``w`` holds bin ``2w`` in bits 31 to 0 and bin
``2w + 1`` in bits 63 to 32, each as ``{Er[15:0], Ei[15:0]}``. The four SRAMs
of a partition hold words 0 to 1023, 1024 to 2047, 2048 to 3071 and 3072 to
4095, and the address within an SRAM is ``w mod 1024``.

A word is read at the end of the cycle in which bin ``2w`` is in the
partition's ADC port register, and rewritten seven cycles later,
so reads fall on even cycles of a shot and writes on odd ones. Each SRAM's
enable and address come from that cycle's own access, because near a bank
boundary one SRAM is still being written while the next is read (R8). The SRAM
access time at the slow corner is 7.35 ns, so each SRAM output is registered
next to its pins before the bank select.

A shot start that ends a shot early cancels the writes still pending from that
shot, because the new shot's even cycles may be the old shot's odd ones (R2).
In terms of bins: if the last bin received before the new shot start is ``B``
(with ``B < 8191``), every word ``w`` with ``2w + 6 >= B`` keeps its previous
estimate, and every word with ``2w + 6 < B`` is updated. A shot that reaches
bin 8,191 has all its writes done, whenever the next start comes.

Shot control
~~~~~~~~~~~~

A channel is in one of four states. The enable (``cfg_enable``) and the
averaging shift are sampled by each channel at its own shot start, so a change
never splits a shot.

========  =======================================================================
State     Behaviour during a shot
========  =======================================================================
off       Bins are ignored and the LFSR holds. Nothing is sent.
priming   Every estimate is replaced by ``P`` (``k`` is taken as 0). No gauge
          vector is sent.
first     Estimates are updated with ``k``. Gauge vectors are sent with
          ``link_first`` set.
running   Estimates are updated with ``k``. Gauge vectors are sent with
          ``link_first`` clear.
========  =======================================================================

At each shot start, the next state is chosen as follows.

* If the sampled enable is 0, the channel goes to off.
* From off, an enabled channel goes to priming.
* From priming, it goes to first if the priming shot was complete, and stays
  in priming otherwise.
* From first, it goes to running if the first shot was complete, and stays in
  first otherwise.
* From running, it stays in running.

A shot is complete when all 8,192 bins were processed and no gauge vector of
that shot was dropped at the link. The last vector of a shot reaches the link
up to seven cycles after bin 8,191, possibly after the next start, so the
choice between first and running is made when the new shot's first bin
reaches the accumulator, once every drop of the old shot is known. Repeating an incomplete priming or first
shot makes sure that no gauge is ever read at the top from a word that was
not written since the channel started (R3).

A shot start before bin 8,191 ends the shot early. The open window is dropped,
the pending estimate writes are cancelled as described above, and the channel
raises ``status_short_shot`` for one cycle. Bins after 8,191 are ignored until
the next shot start. A shot start while the channel is off raises no flag.
A start that ends a shot early raises the flag even when it turns the channel
off.

Link
~~~~

Each partition sends its gauge vectors to the top over a link with two
entries. A gauge vector that finds both entries full is dropped and the
partition raises ``status_overflow`` for one cycle. The protocol is given in
:doc:`interface`.

In operation no vector is dropped. A channel pushes at most one vector every
eight cycles, because a shot start drops the open window. The top serves the
four links one every two cycles in round-robin order, so a waiting vector is
granted within six cycles, plus one for the even slot. The link granted
last under contention can still wait past its channel's next push, so the
second entry is used in normal operation, but never a third. The drop path and the overflow flag
guard against a fault that this argument does not cover, and no sequence at
the ports reaches them, so the testbench checks only that the flag stays
clear.

Top-level arithmetic
~~~~~~~~~~~~~~~~~~~~

For every gauge vector ``V`` that it takes from a link, the top reads the
channel's SRAM at the gauge address. The word holds
``{Rr[13:0], Ri[13:0], F[35:0]}``: the stored prior-shot vector ``R`` and the
running phase ``F``.

1. Normalizer. The shift ``s`` is the smallest value from 0 to 22 for which
   both ``Vr >>> s`` and ``Vi >>> s`` lie in -8,192 to 8,191. The normalized
   vector is ``N = {Vr >>> s, Vi >>> s}``, two 14-bit components. The
   truncation error of the normalizer needs no rounding, because each
   normalized vector enters the running phase once with each sign and its
   error cancels.

2. Conjugate multiply. At full precision::

       Wr = Nr * Rr + Ni * Ri                       (29 bits)
       Wi = Ni * Rr - Nr * Ri                       (29 bits)

3. Cut to the CORDIC width. For ``n = CORDIC_ITERATIONS`` the datapath is
   ``D = n + ceil(log2(n)) + 2`` bits wide, as in "CORDIC in VHDL", section
   CORDIC Accuracy (4). The product is cut by ``c = 29 - D`` bits, which
   leaves headroom for the CORDIC gain of 1.647::

       X = rne(Wr, c)
       Y = rne(Wi, c)

   ========  =====  =====
   n         D      c
   ========  =====  =====
   12        18     11
   16        22     7
   18        25     4
   ========  =====  =====

4. Pre-rotation by a quarter turn, so that the iterations start with a
   non-negative ``x``. The angle register ``z`` is ``D`` bits wide in units of
   ``2^-D`` turn and wraps modulo one turn.

   ==================  ==========  ==========  ============
   Case                x0          y0          z0
   ==================  ==========  ==========  ============
   X >= 0              X           Y           0
   X < 0, Y >= 0       Y           -X          ``+2^(D-2)``
   X < 0, Y < 0        -Y          X           ``-2^(D-2)``
   ==================  ==========  ==========  ============

5. Vectoring iterations ``i = 0`` to ``n - 1``, two to a pipeline stage, with
   hardwired shifts::

       if y[i] > 0:   x[i+1] = x[i] + rne(y[i], i)
                      y[i+1] = y[i] - rne(x[i], i)
                      z[i+1] = z[i] + A[i]
       if y[i] < 0:   x[i+1] = x[i] - rne(y[i], i)
                      y[i+1] = y[i] + rne(x[i], i)
                      z[i+1] = z[i] - A[i]
       if y[i] = 0:   x[i+1] = x[i]
                      y[i+1] = 0
                      z[i+1] = z[i]

   An iteration with ``y = 0`` does nothing, because the vector already lies
   on the axis. Turning it one way would leave a residue of the remaining
   arctangents that always has the same sign, and that gave a mean angle
   error of +0.009 LSB at 16 iterations, three times the bias limit below.

   ``A[i]`` is ``atan(2^-i) / (2 pi) * 2^D`` rounded to the nearest integer. The
   constants are computed at elaboration from ``CORDIC_ITERATIONS``; none is
   typed in. Guard bits follow "CORDIC in VHDL", section CORDIC Accuracy (4),
   and the iteration itself follows "3-D Geometric Transformations Using
   Cordic Algorithm", section 2 (CORDIC Algorithm).

6. Angle. The angle is ``delta = rne(z[n], D - 16)`` taken modulo ``2^16``, a
   16-bit two's complement value in units of ``2^-16`` turn. It is forced to
   0 when ``Y = 0`` and ``X >= 0``. That case covers a zero new or stored
   vector (the product is then zero) and an unchanged vector. The rule for
   ``y = 0`` in the iterations gives the same result, and the forced zero
   states it at the product, where it is tested.

7. Unwrap and store. The new running phase is ``F_new = F + delta`` (``delta``
   sign-extended, the sum taken modulo ``2^36``). The word
   ``{N, F_new}`` is written back. When ``N`` is zero, the stored vector ``R``
   is kept and only the phase is written. For a vector with ``link_first``
   set, the word ``{N, 0}`` is written, even when ``N`` is zero, and no phase
   word is sent.

8. Phase word. For every other vector the top sends
   ``{channel[1:0], gauge[9:0], F_new[35:0]}`` on ``phase_data``.

The running phase sums every angle, so a rounding bias becomes a drift. The
product cut, the CORDIC shifts and the angle cut therefore round to nearest,
ties to even. With 16 iterations the mean angle error over random vectors
stays within 0.003 LSB (R7). With 12 to 14 iterations the residue of the last
iteration is up to 5 LSB for a given angle near full scale, which is the
accuracy that the iteration count gives. Small products lose more to the cut,
because it keeps fewer bits with fewer iterations (at 12 iterations, a product
just above ``2^20`` was seen 34 LSB off). Only the exact zero-angle case is
forced.

Arbitration and the same-gauge hazard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top grants at most one link every two cycles, in an even slot, which
also limits the phase output to one word every two cycles. It takes the links
in round-robin order, starting after the link granted last. A link is never
granted in the slot right after its own previous grant, because the pop takes
three cycles to be seen and the same vector would otherwise be granted twice
(R6). When a slot stays empty only because of that rule (no grant, and the
only valid link was the one granted in the slot before), the blocked link is
first in the next slot, ahead of the round robin, so that the rule never
costs a slot. Slots alternate from the first cycle after a core reset ends,
so the second cycle is the first even slot, and the round robin starts at
channel 0. A grant is decided in its slot from the link valid flags
registered at the edge that begins the slot, and its pop request is on
``link_ready`` in the next cycle.

The prior SRAM is read in the cycle after the grant and written 15 cycles
later for 12 to 14 iterations, or 17 cycles later for 15 to 18.

Two vectors of the same channel and gauge can follow each other closely when
shots are very short (a shot of eight bins sends gauge 0 eight cycles after
the previous shot sent it). The SRAM write of the first can then come after
the read of the second. The top compares the channel and gauge of each read
with the words in flight and forwards the newest normalized vector to the
multiplier and the newest running phase to the unwrap, so the result equals
processing the vectors one after the other.

Reference model
~~~~~~~~~~~~~~~

model/ holds a bit-exact model of everything above. The testbench uses it as
its scoreboard. Phase words of one channel leave in gauge order; the order
between channels is set by the arbitration.

The testbench reads the iteration count from the PARAMETERS register and
builds the model for that count. Sign-off runs it at the default of 18, and
``make bench-iterations`` runs it at every count from 12 to 18, each on a
copy of the RTL whose top level takes that count as its default. The prior
store places its entries by the parity of the distance from its read to the
unwrap, ``ceil(n / 2) + 7`` cycles, so a fault there can change the design
at 12, 15 and 16 iterations and leave it unchanged at 18. One such fault,
``prior_new_phase_entry``, moves the first entry that holds a new phase one
entry earlier. The short_shots and link_load runs catch it at those three
counts (``make bench-iterations-fault``). At 13, 14, 17 and 18 iterations
the distance is even, the fault's expression gives the same entry, and no
output can show it. With 12, 15 or 16 iterations no phase word is held in
a cycle that ends at a ``cfg_clk`` edge, so the resets run drops the core
reset on a phase word at another edge and holds it one edge longer, so that
it is still released at a ``cfg_clk`` edge. Every run passes at every
count.

Mutants that cannot be killed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off draws single-bit mutants of the RTL and runs every testbench run on
each. Four of those drawn at the top level (at the default seed) change no
port in any state that the ports can reach, so no run can catch them. The
argument for each is given below, together with the property that it rests
on. The testbench checks each property at the ports in every run that
reaches it, and a deliberate fault in tests/faults/ makes each check fail.

Extra reads of an estimate SRAM. One SRAM's read enable is high at every
even bin, whatever bank the bin is in (SRAM 2 of ``u_channel3``). A read
changes only the SRAM output and, one cycle later, that SRAM's output
register. The bank select uses a register only for a bin of its own bank,
in the two cycles after that bin's own read loaded it, and no later read can
reload the register before the end of the second cycle. A read that meets a
write on one SRAM still writes the word. Only a whole shot leaves writes
pending at the next start (bins 8,185 to 8,191, all in SRAM 3), so the
mutant changes the SRAM activity and nothing else.

Test pin of a prior SRAM's output clock gate stuck at 1. The output register
of prior SRAM 1 is then loaded in every cycle. An SRAM output changes only
at a read, and reads of one prior SRAM are at least four cycles apart
because a link is never granted in the slot after its own grant. The
register is used up to the third cycle after its read, so whenever it is
used it holds the same word as in the design.

Lost reset of the bank output enables (``read_delayed`` in ``u_channel1``).
The register copies the estimate read enables, which stay low from a core
reset until the partition accepts a shot start. It is therefore 0 from the
first clock edge in reset, and the reset synchronizer gives that edge before
the core leaves reset. Before that edge it can open one output clock gate
once, which loads a register that no bin uses before its own read reloads
it. In test mode every clock gate is open anyway.

Link tail reloaded on a drop. In the link of ``u_channel0``, a push that
finds both entries full replaces the waiting vector instead of being
dropped. This differs from the design only when a vector is dropped, and no
sequence at the ports drops one. Pushes of one channel are at least eight
cycles apart. A pushed vector is in the top's valid register two cycles
later and is granted after at most one cycle of slot wait and three slots of
other links, so within nine cycles of its push. Its entry is free two
cycles after the grant. A vector behind another is granted at most eight
cycles after it, so every entry is free within eleven cycles, before the
push after next arrives sixteen cycles later.

=============================  ==============================  ================  ===========================
Mutant                         Property at the ports           Checked by        Deliberate fault
=============================  ==============================  ================  ===========================
Extra estimate reads           a bin's estimate comes from     every run         ``bench_bank_select_ahead``
                               its own read, seen at the last                    (workload)
                               gauge of each bank
Prior output gate always open  two phase words of one channel  every run         ``bench_arbiter_repeat``
                               at least four cycles apart                        (latency)
Lost reset of the output       shot starts at a core reset     ``reset_starts``  ``bench_port_unreset``
enables                        and at the two edges after it                     (reset_starts)
                               are ignored
Link tail reloaded on a drop   every phase word within         every run         ``bench_arbiter_skip``
                               ``24 + ceil(n / 2)`` cycles of                    (link_load)
                               its gauge's last bin
=============================  ==============================  ================  ===========================

A phase word follows its prior SRAM read by a fixed number of cycles, so the
spacing of one channel's words is the spacing of its reads. The latency
bound is the uncontended latency with its slot wait and two cycles for each
of the other three links, 33 cycles for n = 18. The arbitration and
``link_load`` runs reach it. The workload run must compare the last gauge of
every bank in two running shots of each channel (32 words), and the overflow
flags must read 0 at the end of every run.

Clocks, resets and modes
------------------------

=========  =====================================  ====================================
Mode       Clocks                                 Notes
=========  =====================================  ====================================
func       ``core_clk`` 10 ns on ``clk``,         synchronous, timed together
           ``cfg_clk`` 20 ns on ``cfg_clk``
shift      both clocks 40 ns on the same ports    ``scan_en`` = 1, ``test_mode`` = 1
=========  =====================================  ====================================

``cfg_clk`` is ``clk`` divided by two outside the block, with rising edges
aligned. Paths between the two clocks are timed as ordinary synchronous paths,
with 10 ns in each direction. The AXI4-Lite slave and the configuration
registers use ``cfg_clk``. Everything else, the sticky status flags included,
uses ``core_clk``. The sticky flags are core registers because a one-cycle
event can fall between two ``cfg_clk`` edges (R4).

Because the two clocks are timed together, they must reach the top level's
registers at the same time, or every path between them loses the offset,
setup in one direction and hold in the other. The ``core_clk`` tree is
balanced to the partitions' insertion delay, about 1.2 ns at the slow
corner by their timing views, so it reaches the top's registers about
2.2 ns after the pin. The ``cfg_clk`` tree drives 52 registers and
takes about 0.5 ns. The clock tree stage therefore adds ``sg13g2_buf_2``
buffers in a chain at the ``cfg_clk`` pin until the mean arrival at its
registers meets that of the ``core_clk`` registers at the slow corner, with
estimates taken from the extraction rules. The routed top of commit 0d48274
(run 16) needs 19 of them, and ``cfg_clk`` remains early by the offsets
below, in late arrival at the top's own registers (``make clock-arrival``).
Before the chain the offset was 2.13 ns at the slow corner and 0.94 ns at
the fast corner (run 13).

===========  ==================  ===================
Corner       Flow extraction     Sign-off parasitics
===========  ==================  ===================
slow         0.111 ns            0.296 ns
fast         0.168 ns            0.172 ns
===========  ==================  ===================

The AXI4-Lite budgets count from a ``cfg_clk`` register, so a port path
starts and ends at that register's clock arrival. The layout's timer takes
the arrival late at the input and early at the output, with no
reconvergence credit, so in the flow the 5% derates act on about 2 ns of
clock latency and take about 0.2 to 0.3 ns from the feed-through from the
AXI4-Lite valid inputs to the ready outputs, which is the top's worst setup
path in the flow. Sign-off takes one arrival at both ends, so the latency
cancels there (run 30). The AXI4-Lite inputs hold the worst hold slack.

Each reset has its own synchronizer behind a wrapper. It asserts at once and
releases on the second rising edge of its clock, and it is bypassed in test
mode. Register banks are gated by their valid signals through a clock gate
wrapper (``sg13g2_slgcp_1``), whose test pin is ``test_mode``. SRAMs, clock
gates and synchronizers are used only through their wrappers.

A core reset alone clears the partitions, the top pipeline and the sticky
flags, and every channel restarts from off. The configuration registers keep
their values. A configuration reset alone sets the registers to their
defaults, so every channel is disabled and stops at its next shot start. It
also clears the sticky flags. :doc:`interface` gives the first cycle in which
each port accepts a transfer after each reset.

Phase word after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1 the core reset also clears the output register, so
``phase_data`` reads 0 from the assertion of ``rst_n`` until the first phase
word after it. The frozen RTL and testbench stay as they are. ``make
phase-reset-src`` copies them to build/phase_reset/src/ and applies the
patches in eco/, and eco/design.json names that copy as the design.

The testbench opens a window at the first rising edge that samples ``rst_n``
low and closes it at the first edge with ``phase_valid`` high after the
release. ``phase_data`` must be 0 at every edge of the window, including
edges in reset, and the word that closes the window must be the one that
the reference model predicts. A window that another core reset cuts, or
that the run ends, is checked up to that point. Every run has the power-up
reset. Two runs also reset the core while the register holds a word:

* ``resets``, with a core reset of six edges in mid-traffic.
* ``reset_starts``, which after its restart adds a core reset of one edge
  on a phase word and then shots up to the first word after it.

Each run prints the edges that it checked as ``FIGURE reset_zero_cycles``
and the first words that it compared as ``FIGURE reset_first_words``. A run
that checks no edge fails.

The four-state run after reset (``scripts/xcheck_tb.sv``) takes the define
``PHASE_DATA_RESET``. It then also requires ``phase_data`` to be 0 at every
falling edge from the first clock edge in reset to the first word, and
known in every cycle after it. The define works on the RTL and, together
with ``NETLIST``, on a netlist.

======================================  ===============================  ========================================
Command                                 Runs                             Expected result
======================================  ===============================  ========================================
``make bench-phase-reset``              every test, release 1.1 RTL      every test passes
``make bench-phase-reset-four-state``   the same in four states          every test passes
``make phase-reset-fault``              every test, release 1.0 RTL      ``resets`` and ``reset_starts`` fail on
                                                                         the clear check alone
``make xcheck-phase-reset``             four-state run, release 1.1 RTL  ``XCHECK PASS``
``make xcheck-phase-reset-fault``       four-state run, release 1.0 RTL  ``XCHECK FAIL`` on ``phase_data`` alone
======================================  ===============================  ========================================

A failing window is reported once, at its first edge that is not 0, and its
progress line gives how many of its edges read 0. On the release 1.0 RTL
the ``resets`` run gives::

    ERROR [edge 21487] phase_data 573ffffffca6, expected 0 from the core reset at edge 21487 until the first word
    [edge 39912] resets: phase_data 0 in 0 of 18425 cycles from the core reset at edge 21487 to the first word

A word after the reset that the model does not predict, for example one
left in the pipeline by a reset that asserts late, also gives::

    ERROR [edge 21493] the first phase word after the core reset at edge 21487 is not the model's

The four-state run reports the first three unknown cycles, and the first
three that are not 0, before its verdict::

    ERROR cycle 2: phase_data is xxxxxxxxxxxx
    XCHECK FAIL: phase_data not 0 from reset to the first word, or unknown after it

Latency and throughput
----------------------

The latency is counted from the core cycle in which the last bin of a gauge
is at the ADC port to the cycle in which its phase word is on
``phase_data`` with ``phase_valid`` high. Without contention it must be at
most 32 cycles, which egress time-stamps assume. When all four channels
finish a gauge in the same cycle, the last one waits up to six more cycles.

==============================================  ===========================
Stage                                           Cycles
==============================================  ===========================
Partition, ADC port register to link output     7
Link valid register at the top                  1
Wait for the even slot                          0 or 1
Grant, pop request and prior read address       1
Normalizer, beside the prior read               2
Prior select and conjugate multiply             3
Cut to the CORDIC width                         1
Pre-rotation                                    1
CORDIC, two iterations a stage                  ``ceil(n / 2)``, 8 for n = 16
Unwrap and output register                      1
Total                                           ``17 + ceil(n / 2)``, plus the wait
==============================================  ===========================

With the wait this gives 24 cycles for 12 iterations, 26 for 16 and 27 for
18, so the bound holds for every accepted iteration count. The plan's budget
was 28 cycles. The partition needs two cycles fewer than planned, because the
rotation sum fits one cycle and the queue head is the output register. With four channels taking back-to-back shots, every shot
period of 8,192 cycles gives 4,096 phase words.

Port budgets
~~~~~~~~~~~~

The top level's ports take the specification's budgets: 3.5 ns of input
delay on the ADC streams, because the ADC abuts the block, 5.0 ns of output
delay on the phase stream, because it crosses the die, and 9 ns each way on
AXI4-Lite, against ``cfg_clk``. Every budget counts from the mean clock
arrival at the registers.

Every data port of a partition is registered on the partition's side, so a
partition's budgets follow from the top's budgets and the routes between the
two levels. Minimum delays are 0 ns throughout, which is the bound for hold.

================================  ==========  ================================================
Partition port                    Budget      Derivation
================================  ==========  ================================================
``adc_data``, ``adc_start``       4.5 ns in   the top's 3.5 ns and 1.0 ns for about 0.6 mm of
                                              buffered route up the channel at the slow corner
``link_ready``, ``cfg_*``,        4.0 ns in   3.0 ns from the top's register to its pin and
``rst_n``, ``scan_in``                        1.0 ns of TopMetal2 across the partitions
``link_*``, ``status_*``          7.0 ns out  10 ns less 3.0 ns kept in the partition for the
                                              register and a driver for up to 800 fF (3.4 mm
                                              of TopMetal2 and channel metal, no repeater)
``scan_out``                      7.0 ns out  the same route to the next partition's chain
================================  ==========  ================================================

The ``cfg_*`` inputs come from ``cfg_clk`` registers at the top. Because
``cfg_clk`` rises with ``clk``, that path has one core cycle of 10 ns.

Floorplan
---------

=========  ===============================================  ===========  =====  ======================
Level      Contents                                         Planned      SRAMs  Layers
=========  ===============================================  ===========  =====  ======================
channel    estimate update, rotation, accumulator, link     17,000       4      Metal1 to TopMetal1
combiner   arbiter, normalizer, conjugate multiply,         16,000       4      Metal1 to TopMetal2
           CORDIC, unwrap, AXI4-Lite, resets, clock gates
=========  ===============================================  ===========  =====  ======================

The SRAM is ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, 784.48 by 336.46 um, with
every signal pin on its lower edge in Metal2. SRAMs are placed in R0 or MX
only, so that their Metal4 supply pins stay vertical.

A partition has two SRAMs in R0 along its top edge and two in MX along its
bottom edge, so that all four face a logic band across the middle. The ADC
pins are at the right end of the band. The link, configuration, reset and scan
pins are at the left end. At 53% utilization of the area outside the macros
and their halos, the band is 219 um high and the partition 1.65 by 0.92 mm
(see the table below). Its supply pins are TopMetal1 stripes, which reach
the band's rails through vias two cuts wide and cross Metal5 straps over
the SRAM supply pins alone.

The die is an L of 6.80 by 1.97 mm, with the notch for the ADC in the lower
right, 34.9% of the bounding box. It is made as a rectangle in which
the notch has no rows and a blockage on every layer::

   +----------+----------+----------+----------+   phase_* on the top edge
   | combiner |  u_ch1   |  u_ch2   |  u_ch3   |
   | 4 SRAMs  |          |          |          |
   +----------+----------+----------+----------+
   |  u_ch0   |          ADC notch             |   adc1..3 on this edge
   +----------+--------------------------------+
   axi_* on the left edge; adc0 and clk on the notch's vertical edge

All partitions are placed in R0, with 40 um channels between them and along
the right die edge (R9). Channel 0 faces the vertical notch edge directly. The
ADC buses of channels 1 to 3 enter on the horizontal notch edge and rise about
0.6 mm in the channel to the right of their partition. The links of channels 2
and 3 cross the partitions to their left on TopMetal2, and channel 0 reaches
the top logic through the left channel. The top logic and its four SRAMs fill
the top-left corner, with the phase outputs routed over the upper SRAMs. The
clock enters at the inner corner of the notch, which is nearly equidistant
from the five regions. Supply enters on TopMetal2 straps across the whole L.

.. figure:: images/combiner_routed.png
   :width: 640

   The frozen top level, routed, from run 17 at commit 501d03e (``make
   images-routed``).

Size and die area
~~~~~~~~~~~~~~~~~

The first synthesis, at 16 iterations, gave 12,047 cells for a partition and
13,393 for the top level, about 61,600 in all against the planned 84,000.
The iteration count was then set to 18, the most the specification accepts,
which brings the total nearest the plan without adding or cutting function.
The table gives the placed cells of each level in the whole sign-off of
run 17 (commit 501d03e), fill cells not counted.

==========================  =========  ============  ===============  ===============
Level                       Planned    Synthesized   Placed, frozen   Placed, ECO
==========================  =========  ============  ===============  ===============
Partition ``channel``       17,000     12,048        14,941           15,698
Top level ``combiner``      16,000     15,706        20,981           22,077
Block (four partitions      84,000     63,898        80,745           84,869
and the top level)
==========================  =========  ============  ===============  ===============

The plan's 17,000 cells for a partition were an estimate with no
breakdown. The partition's function, as this specification fixes it,
synthesizes to 12,048 cells, 1,333 of them flops, so the estimate was about
40% high. Layout then adds 24% to the partition: each tied pin gets a tie
cell of its own where synthesis gave one for all (831 more), repair and the
clock tree add 1,439 buffers and about 500 inverters, and hold repair adds
143 delay cells. The top level synthesizes close to its plan, at 18
iterations where the plan assumed 16, and layout adds a third to it: 2,371
buffers (the links' repeaters across the L, port buffers, the clock trees
and the ``cfg_clk`` chain), about 1,100 inverters, 591 antenna diodes at the
partitions' pins, 839 tie cells, 324 hold delay cells and 8 lockup latches.
The ECO adds cells at both levels, mostly the buffers that replace the hold
delay cells and the second cell of each split five-input AOI (757 cells in
a partition and 1,096 at the top, run 17). The
block therefore holds 80,745 placed cells frozen and 84,869 after the ECO,
against the planned 84,000. The partition and the top level both stay well
under their ceilings (34,000 and 32,000 cells).

The floorplan scripts derive every size from the synthesized netlist, with
each flop counted as its scan twin.

==================  =============================================  ===================
Size                Derivation                                     Value
==================  =============================================  ===================
Partition width     two SRAMs (784.48 um) and four 20 um halos,    1,649.28 um
                    in whole sites
Partition band      188,231 um2 of logic at 53% over the core      58 rows, 219.24 um
                    width, in whole rows
Partition height    the band, two SRAM rows with a 10 um halo,     922.32 um
                    and a row of margin at each edge
Top row height      two SRAM rows and a band that takes the top    1,009.26 um
                    logic (292,864 um2) at 57%
Channels            40 um at most, in whole sites or rows          39.84 um across,
                                                                   37.80 um up,
                                                                   39.36 um at the
                                                                   right edge
Die width           four partitions and five channels, the last    6,795.84 um
                    one site narrower
Die height          the top row, a channel and a partition         1,969.38 um
Notch               right of the second channel, below the top     34.9% of the
                    row's channel                                  bounding box
==================  =============================================  ===================

The bounding box of the L is therefore 6,795.84 by 1,969.38 um, or
13,383,591 um2, of which the notch takes 34.9%. The outline's limit of
13,384,500 um2 lies 37 um2 under five full channels, so the channel along
the right die edge, which carries no pins, is one site narrower than the
others. The die is wider than the plan's
6.76 mm because channel 0 needs a channel on each side: its link pins face
the left die edge channel and its ADC pins face the channel before the
notch. It is lower than the plan's 2.3 mm because the partition holds about
12,000 cells rather than 17,000 and its band at 53% is 219 um high instead of
440 um.

Power
-----

The static IR drop limit of 3% per rail is shared as 1.5% in each partition
and 1.5% at the top level, because the drops of the two levels add.
``VDDARRAY!`` of every SRAM joins ``VDD``.

Kit update
----------

After sign-off the kit bans ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd3_1`` and ``sg13g2_a221oi_1``, and adds 12% to the unit
capacitance of Metal1 to Metal4. The frozen design keeps enough setup slack
and placement room for that ECO. The SRAM inputs need hold padding (their hold
time at the slow corner is about 1.0 ns), which the ECO rebuilds from buffers
once the delay cells are banned.

Kit-update ECO
--------------

The frozen design is closed again by an ECO at each level, partition first.
The ECO runs as a scripted stage on the frozen routed database, so the RTL
and the frozen flow's scripts stay as they are and ``make`` still rebuilds
the signed-off layouts. Partitions, SRAMs, pins and the outline are held in
place.

Kit views
~~~~~~~~~

``make kit`` derives the update from the installed PDK into build/kit/.
Nothing of it is committed.

=====================  ==================================================================
File                   Contents
=====================  ==================================================================
``banned.txt``         the four banned masters, which every repair of the ECO bars on
                       top of the frozen flow's own list
``layer_rc.tcl``       the layout tool's layer RC, with the capacitance of Metal1 to
                       Metal4 and of the signal and clock averages times 1.12
``rcx.max.rules``      extraction rules of the slow corner
``rcx.nom.rules``      extraction rules of the typical corner
``rcx.min.rules``      extraction rules of the fast corner
=====================  ==================================================================

The kit ships one set of nominal extraction rules. Sign-off extracts with it
and scales every capacitance by 1.12 at the slow corner and by 0.88 at the
fast corner, but it does so only for the kit's own file. Each derived set
therefore carries that spread as well as the update. Every capacitance
column (coupling and fringe) of a table whose wire is on Metal1 to Metal4 is
multiplied by the first factor below, and every other table by the second.
Resistance and the resistance tables are not changed.

=========  ====================  =====================
Corner     Metal1 to Metal4      Metal5 and above
=========  ====================  =====================
slow       1.12 x 1.12 = 1.2544  1.12
typical    1.12                  1.0
fast       0.88 x 1.12 = 0.9856  0.88
=========  ====================  =====================

A table belongs to the layer of its wire, so Metal5 over Metal4 keeps its
values while Metal4 under Metal5 is scaled.

Banned cells
~~~~~~~~~~~~

Each ``sg13g2_a221oi_1``, ``Y = !((A1 & A2) | (B1 & B2) | C1)``, is split in
place into two cells:

* ``sg13g2_a22oi_1`` with the old inputs, which keeps the old instance name
  and place and drives a new net ``NAME_n``, so ``n = !((A1 & A2) | (B1 & B2))``;
* ``sg13g2_nor2b_1`` named ``NAME_nor``, with ``A`` on the old ``C1`` net and
  ``B_N`` on ``NAME_n``, which drives the old output, so ``Y = !C1 & n``.

Each delay gate is swapped in place for ``sg13g2_buf_1``, which has the same
pins and a smaller footprint. Hold is then repaired with buffers alone.

ECO steps
~~~~~~~~~

``flow/channel/eco.tcl`` and ``flow/combiner/eco.tcl`` run these steps on
the frozen ``final.odb`` of their level:

1. Read the frozen database, the banned list and the new layer RC.
2. Extract every corner with its own rules and time both modes, which gives
   the frozen design's figures under the update.
3. Remove the fill cells and replace the banned cells as above.
4. Hold every cell of the frozen layout, as dont-touch and locked in place,
   until routing ends.
5. Repair hold, then setup, slew, capacitance and fanout. Hold is repaired
   in scan shift and in functional mode. The SRAM inputs, and at the top
   level the partitions' inputs, keep the frozen flow's extra 0.1 ns of
   hold margin.
6. Legalize the new cells, destroy the wires of every net whose cells are
   new, swapped or moved, and route them again by an incremental global
   route and a detailed route.
7. Extract every corner with its own rules, repair slew and capacitance
   again on the extracted wires, and route what changed as in step 6.
8. Release the frozen cells, fill, connect the supplies, and write the DEF,
   netlist and SPEF.

The frozen cells are held because a resized cell that grows must move, and
the repairs also move cells along late paths, while the frozen layout
allows no move. The second repair is needed because a long net can read
twice the global route's estimate once extracted. The top level reads the
partition's views after its ECO: the abstract is unchanged, and each
corner's timing view is written in a session of its own from that corner's
extraction.

=============================  =========================================
Output                         Folder
=============================  =========================================
Partition after the ECO        build/channel_eco/: ``final.odb``,
                               ``final.def``, ``final.v``, ``final.spef``
                               (nominal rules), ``channel.gds``,
                               ``channel.lef``, ``channel_slow.lib``,
                               ``channel_typ.lib``, ``channel_fast.lib``
Top level after the ECO        build/combiner_eco/: ``final.odb``,
                               ``final.def``, ``final.v``, ``final.spef``,
                               ``combiner.gds``
=============================  =========================================

ECO targets
~~~~~~~~~~~

Every target of this specification holds after the ECO with the new
capacitance. The ECO adds the targets below. Sign-off checks the ECO with
``signoff/channel_eco.toml`` and ``signoff/combiner_eco.toml``, which read
the same locked limits, extract every corner with the derived rules and
prove the ECO netlist equal to the frozen routed netlist.

=====================================  ==========================  ==============================
Target                                 Limit                       Check
=====================================  ==========================  ==============================
Banned instances at each level         none                        ``make banned``
Ports, pins, pin order, outline        unchanged                   sign-off ``frozen``
Clock tree (cells, places, sinks)      unchanged                   sign-off ``frozen``
Cells of the frozen layout             none moved or removed       sign-off ``frozen``
ECO size                               recorded at each level      sign-off ``frozen`` figures
=====================================  ==========================  ==============================

The size of the ECO is given by the sign-off figures ``cells_added``,
``cells_removed``, ``cells_resized``, ``cells_moved`` and ``nets_rerouted``.
A split AOI counts as one resized cell and one added cell, and a swapped
delay gate as one resized cell.

Metal-only ECO of release 1.1
-----------------------------

Release 1.1 is a metal-only ECO of release 1.0's routed top level that
clears ``phase_data`` with the core reset (see the phase word after a core
reset, above). The partition is not changed, and the top's partition views
are the kit-update ECO's. ``make metal-eco`` runs the ECO on
build/combiner_eco/ and writes build/combiner_metal_eco/, and
``signoff/combiner_metal_eco.toml`` signs it off with the patched RTL and
testbench as the design and the patched RTL, synthesized anew (``make
synth-phase-reset``), as the reference of equivalence.

The 48 flops of the output register are scan flops with an asynchronous
reset whose ``RESET_B`` pins sat on tie-high nets, so the change needs no
cell. The ECO moves each of those pins to a net of the top's core reset
tree, the buffer tree that the synchronizer's bypass mux drives, by these
rules:

* No net of the tree may exceed the fanout limit of 8, which sign-off holds
  every net to. The tree had 44 free loads for 48 pins.
* A tie-high buffer that drives nothing but these flops is taken over: its
  input moves to the tree, and its output net, with its wiring, becomes part
  of the tree. Three such buffers gave 13 more loads.
* Each other pin goes to the nearest tree net, nearest pairs first, whose
  load after the pin and its wire stays within three quarters of its
  driver's limit at the slow corner. The mux output is not used.
* A net whose wiring reaches above Metal4 is never routed again. Its new
  pins are routed on Metal2 to Metal4 as a branch net, which a scratch
  layout, where every other wire is fixed, joins to the net's old wiring on
  Metal2 to Metal4.
* The tie-high nets that lose pins are cut back by the router, and any dead
  end that it leaves is trimmed. Tie-high buffers left without load stay in
  place.

The ECO stops on any cell that is added, removed, resized or moved, on any
change of a wire or via above Metal4, and on any rule violation, open or
dead end of the joined wiring.

=====================================  ==========================  ==============================
Target                                 Limit                       Check
=====================================  ==========================  ==============================
Cells added, removed, resized, moved   none                        sign-off ``frozen``
                                                                   (``base_layers``)
Ports, pins, pin order, outline,       unchanged                   sign-off ``frozen``
clock tree
Via4 to TopMetal2                      unchanged                   sign-off ``frozen`` layers,
                                                                   ``make metal-eco``
Masks that change                      recorded                    ``make masks-metal-eco``
Nets rerouted                          recorded                    sign-off ``frozen`` figures
Reset of the 48 flops                  recovery and removal met    sign-off timing, ECO report
Partitions' reset inputs               4.0 ns after the clock      ECO report (not met, below)
=====================================  ==========================  ==============================

The top's core reset tree is a single chain of buffers that ends at the
four partitions' ``rst_n`` inputs, so every load that the ECO adds delays
some partition's reset. No assignment of the 48 pins keeps the partitions'
4.0 ns input budget of the port budgets above without a new buffer. The
partitions' reset inputs therefore arrive later than that budget after the
ECO, while their setup through the partitions' timing views, and flat
timing through the partitions' own registers, still pass. A later change
of the core reset needs a new buffer, because twelve of the tree's 15
buffered nets now carry eight loads, and the free loads left lie away from the
output register. Release 1.2 gives the output register a branch of its own
and brings the partitions' resets back within the budget (below).

.. figure:: images/combiner_metal_eco_reset.png
   :width: 640

   Release 1.1's core reset tree (green) and its 48 output flops (yellow) on
   the band, with every other wire hidden, from run 18 at commit 5a21d94
   (``make image-metal-eco``).

Base-layer ECO of release 1.2
-----------------------------

Release 1.2 is an all-layer ECO of release 1.1's routed top level. It gives
the output register a reset branch of its own, replaces the top's buffered
tie nets with local tie cells and seeds the top with spare cells, so that the
next functional change can be metal-only. The RTL, the testbench and the
partition are release 1.1's, and nothing changes at the ports. ``make
base-eco`` runs the ECO on build/combiner_metal_eco/ and writes
build/combiner_base_eco/, and ``signoff/combiner_base_eco.toml`` signs it off
with release 1.1's patched RTL and testbench as the design and the patched
RTL, synthesized anew, as the reference of equivalence.

Every cell of release 1.1 keeps its master and place. New cells are placed
at their target points and legalized with every released cell held, and the
fill is placed again around them. The wires of every net whose pins change
are removed and the router lays them anew on any layer. The partitions,
SRAMs, pins, clock tree and power grid are not touched. The ECO stops on a
released cell that moves, is resized or is removed beyond the trees below,
on any router violation or open, and on a partition reset input that misses
its budget.

Core reset tree
~~~~~~~~~~~~~~~

The 48 ``RESET_B`` pins of the output register and the three tie-high
buffers that release 1.1 moved onto the core reset tree leave it, so the
tree's buffered nets carry release 1.0's loads again. Release 1.0 already
had three nets with seven or eight loads. Each of them gives the flops
farthest from its driver to a new ``sg13g2_buf_2`` beside them, until it
carries six loads at most, so every buffered net of the tree keeps two free
loads for a later change. The output register then gets a branch from the
tree's root, the bypass mux's output:

=====================  ===================  ======================================
Level                  Cell                 Loads
=====================  ===================  ======================================
Branch root            ``sg13g2_buf_4``     the two half-register buffers
Half register          ``sg13g2_buf_4``     four leaf buffers, 24 flops in x order
Leaf                   ``sg13g2_buf_2``     six flops in x order
=====================  ===================  ======================================

The branch root is placed beside the bypass mux, and every other buffer at
the centroid of its loads. The mux then drives two buffer inputs in place of
one.

Tie cells
~~~~~~~~~

Every top-level flop that has no functional reset has its ``RESET_B``
tied high. In releases 1.0 and 1.1 one ``sg13g2_tiehi`` drove those 2,421
pins and two ``D`` pins through 489 buffers, and one ``sg13g2_tielo`` drove
18 pins through two buffers beside the four buffers of the constant response
ports. The ECO removes both trees and ties each group of pins with a local
cell of the same kind. The pins are sorted into 40 um square bins, and each
bin is cut in x order into groups of nearly equal size with eight pins at
most. Each tie cell is placed at its group's centroid. The response ports
keep their buffers, which sign-off needs at every port, and each buffer
input gets a local tie cell.

Spare cells
~~~~~~~~~~~

Each spare group holds the following cells, placed side by side. The
inputs are tied low by the group's own ``sg13g2_tielo`` cells, seven inputs
to a tie cell, and the outputs and the diode's pin are left open.

=====================  =====  ==============================================
Cell                   Count  Use in a metal-only ECO
=====================  =====  ==============================================
``sg13g2_nand2_1``     2      gate, or inverter with its inputs joined
``sg13g2_nor2_1``      2      gate, or inverter
``sg13g2_inv_1``       2      inversion
``sg13g2_buf_2``       1      buffer for a short net or a delay
``sg13g2_buf_8``       1      strong buffer for a long net
``sg13g2_mux2_1``      1      select or hold path
``sg13g2_a21oi_1``     1      AND-OR-invert
``sg13g2_o21ai_1``     1      OR-AND-invert
``sg13g2_antennanp``   1      antenna diode for a rerouted net
``sg13g2_tielo``       3      input ties, given up as the gates are used
=====================  =====  ==============================================

There are 28 groups (336 spare cells and 84 ties, 1.5% and 0.4% of the
top's cells). Twenty-four stand on a grid over the band, eight across and
three up, each at the centre of its cell of the grid, so that every point of
the band lies within about 103 um in x and 52 um in y of a group. The other
four stand 20 um to the left of each partition's ``rst_n`` pin, in the
channel beside the partition, where the links and the reset leave the top.
The groups are named ``spare_xC_yR`` after their column and row and
``spare_channelN`` after their partition, and each cell is named
``GROUP_KIND_N`` (``spare_x3_y1_nand2_0``, ``spare_channel2_tie_1``). The
cells are placed as ``FIXED`` and ``dont_touch``. The integration notes list
the groups and their places.

The pool holds no flop. A spare flop would need the clock tree, which every
release keeps frozen with its sinks, and it would sit on no scan chain. A
change of state therefore needs a base-layer release.

.. figure:: images/combiner_base_eco_spares.png
   :width: 640

   Release 1.2's spare cells (cyan), the output register (yellow) and its
   own reset branch (green) on the band, from run 19 at commit e657a4b
   (``make image-base-eco``).

Antennas across the partition edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's abstract has no antenna values, so neither the router's
antenna check nor sign-off's sees the ratio of a top-level wire that ends
on a gate inside a partition. The kit's antenna deck counts a diode that is
joined only on a higher metal. A stricter copy of the deck counts a diode
only on the layers that join it, and ``make antenna-strict-base-eco`` runs
it on the merged GDS with the partitions and SRAMs inside. A ratio up to 220
against the deck's 200 may stand. The check fails on any ratio above 220.

ECO targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ==========================  ==============================
Target                                 Limit                       Check
=====================================  ==========================  ==============================
Released cells moved or resized        none                        sign-off ``frozen``
                                                                   (``placement``), ``make
                                                                   base-eco``
Released cells removed                 the two tie trees and the   sign-off ``frozen`` except,
                                       three buffers, listed       ``make base-eco``
Ports, pins, pin order, outline,       unchanged                   sign-off ``frozen``
clock tree
Partitions' reset inputs               4.0 ns after the clock      ``make base-eco`` (stops)
Nets of the core reset tree            six loads at most           ``make base-eco`` (stops)
Tie nets                               eight loads at most, no     ``make base-eco`` (stops)
                                       buffer but a port's
Spare cells                            28 groups in the netlist    ``make spare-cells-base-eco``
                                       and the GDS
Spare cells' pins                      inputs on their own ties,   ``make
                                       outputs open                spare-connections-base-eco``
Antenna ratio, strict deck             220                         ``make antenna-strict-base-eco``
Equal to release 1.1                   no input held               ``make base-equivalence``
Masks that change                      recorded                    ``make masks-base-eco``
=====================================  ==========================  ==============================

Speed grade of releases 2.0 and 2.1
-----------------------------------

Release 2.0 adds a faster speed grade for a faster ADC. Its levels are
``channel_111`` (the partition, four copies) and ``combiner_111`` (the top),
a new implementation of both from synthesis to GDS on the kit update. The
RTL is release 1.1's, so ``phase_data`` is cleared in core reset, and every
cycle count of the 100 MHz design stays: one bin per core cycle, 8,192 bins
and 4,096 phase words a shot, the estimate memory's cadence of two bins to
a word, and at most 32 cycles from the last bin of a gauge to its phase
word (27 with 18 CORDIC iterations, as at 100 MHz). The grade keeps release 1.2's
outline, partition footprint, pins and SRAM places, so that it drops into
the same chip floorplan, and nothing changes at the ports. Release 2.1 lays
both levels out again with the same RTL, constraints, outline, pins and
places. Only placement, the clock trees, routing and what follows change
(see "Layout of release 2.1" below).

Because a bin lasts one core cycle, its length follows the ADC's rate. At
111 MHz a bin is about 0.92 m, a shot of 8,192 bins reaches about 7.5 km
and a gauge of eight bins is about 7.3 m, where the 100 MHz grade gives
1.02 m, 8.4 km and 8.2 m.

.. image:: images/combiner_111_routed.png
   :width: 100%

The routed top level of the 111 MHz grade, release 2.1, from run 27
(``make images-111``).

Clocks and budgets
~~~~~~~~~~~~~~~~~~

=================================  ==================  ==================
Clock or budget                    100 MHz             111 MHz grade
=================================  ==================  ==================
``core_clk``                       10.0 ns             9.0 ns
``cfg_clk``                        20.0 ns             18.0 ns (55.6 MHz)
Scan shift, both clocks            40 ns               40 ns
ADC inputs at the top's ports      3.5 ns              3.5 ns
Phase outputs at the top's ports   5.0 ns              5.0 ns
AXI4-Lite, each way                9.0 ns (45%)        8.1 ns (45%)
Partition inputs                   4.0 ns, ADC 4.5 ns  4.0 ns, ADC 6.0 ns
Partition scan inputs              4.0 ns              5.0 ns
Partition link and status outputs  7.0 ns outside      6.0 ns outside
Partition scan outputs, shift      7.0 ns outside      38.0 ns outside
Clock uncertainty, setup and hold  0.3 ns, 0.05 ns     0.3 ns, 0.05 ns
=================================  ==================  ==================

The ADC and phase budgets stay in nanoseconds, because the ADC's output
delay and the wire across the die do not scale with the clock. The AXI4-Lite
interconnect runs on ``cfg_clk``, so its budget keeps its share of the
period. That leaves 18.0 - 8.1 - 8.1 - 0.3 = 1.5 ns for the feed-through
from ``axi_awvalid`` and ``axi_wvalid`` to the ready outputs and the
difference of the two clock arrivals, which the 100 MHz top covers in
about 0.8 ns. The partition keeps 3.0 ns for its register and line driver on
each link and status output, as at 100 MHz, so the top gets 9.0 - 3.0 =
6.0 ns.

The grade's partition budgets are taken from the top's paths. The ADC
stream gets 3.5 ns at the top's port, 1.0 ns of route in the channel and
1.5 ns for the hold buffers that the top puts on it, 6.0 ns in all. The
partition's ADC registers are clocked through its own tree, so at the fast
corner the stream must be held that long after the top's clock, and the
buffers that hold it add about 1.4 ns at the slow corner. The 100 MHz
partitions' 4.5 ns leaves them out. The first chain enters from the
tester's 4.0 ns at the top's scan inputs, so the scan inputs get 5.0 ns, and
in scan shift a chain that runs from one partition into the next keeps to
both partitions' budgets only if the scan outputs keep 2.0 ns inside, as in
the functional mode, which leaves 38.0 ns outside.

The SRAM sets the ceiling of the core clock. Its access time at the slow
corner is 7.3 to 7.4 ns, 7.7 ns with 5% OCV, so with 0.3 ns of uncertainty
and the output register's setup of about 0.4 ns some 0.6 ns is left for the
clock skew and the wire. Every SRAM output therefore goes straight into a
register beside the macro's pins, as in the 100 MHz design. The SRAM's
views give no minimum cycle time, only the access time and a minimum clock
pulse width of 0.4 ns, so the 9.0 ns cycle rests on those two.

What the grade designs in
~~~~~~~~~~~~~~~~~~~~~~~~~

What releases 1.1 and 1.2 added by ECO is part of the grade's flow at
both levels:

* Tie cells are local. After the first repairs every tie net, with any
  buffer that the repairs put behind it, is replaced by tie cells for eight
  loads at most in 40 um bins, and each tied SRAM pin gets a tie cell of its
  own, because tie nets along the SRAMs' pin rows overflowed the band's
  edge gcells. The later repairs leave the tie nets alone. The constant
  response ports keep their buffers, each on a local tie.
* The output register (48 ``phase_data`` flops) hangs on its own buffer at
  the root of the core reset, the synchronizer's bypass mux, and the
  repairs build its branch below it.
* The four partitions' ``rst_n`` get their own trunk from a
  ``sg13g2_buf_8`` beside the bypass mux, routed on TopMetal1 and
  TopMetal2, to one ``sg13g2_buf_4`` in the channel beside each partition.
  Each must arrive within 4.0 ns of the synchronizer's clock at the slow
  corner, and the flow stops otherwise. Through the core reset tree the far
  partitions' resets had come 4.1 to 4.7 ns after it.
* Spare groups as in release 1.2 are placed on a grid and fixed: 16 in each
  partition, eight across and two up over its band (240 cells, about 1.5%
  of its cells), and 28 at the top, 24 on a grid of eight by three over the
  band and one 20 um left of each partition's ``rst_n`` (420 cells, about
  1.9%). The groups are named ``spare_band_xC_yR`` and ``spare_channelN``.
* ``cfg_clk`` is balanced against ``core_clk`` by the chain of buffers at
  its pin, and the offset is measured on the extracted layout at both
  corners.
* The global route reports its overflow after the first and after the
  repaired route, and the flow stops if the detailed route would start
  with any. The top keeps a free site on the right of every cell in every
  stage, for the hold buffers at the SRAMs' pins, which must be built from
  buffers now that the delay cells are banned.

Layout of release 2.1
~~~~~~~~~~~~~~~~~~~~~

Release 2.0 met every limit but left two aims open: some SRAM outputs
reached their registers more than 100 um away, and ``cfg_clk`` reached its
registers 0.18 and 0.14 ns before ``core_clk`` at the slow and fast corners
on sign-off's parasitics. Release 2.1 uses the rectangular derivative's
steps at both levels:

* The flow's layer RC prices each via cut as sign-off's extraction does
  (20 ohm on Via1 to Via4, 4 ohm on TopVia1, 2.2 ohm on TopVia2), about ten
  times the kit update's figures, so that placement, the tree and the
  repairs see the route delays that sign-off sees.
* After global placement every SRAM output register is put under its pin,
  in the two rows of the logic next to the SRAM, and the buffers between
  pin and register are dropped. After the first repairs the registers are
  fixed where legalization put them, and the flow stops if one moved more
  than 40 um.
* Right after the tree is built, and before hold repair, each SRAM's clock
  pin moves up its branch of the tree until the SRAM is clocked at least
  0.2 ns before the earliest register that writes it, at the fast corner.
  Hold repair then leaves the SRAM inputs alone, and the read path gains
  the same time.
* At the top the chain at ``cfg_clk``'s pin is built until its registers
  are 0.1 ns after ``core_clk``'s at the slow corner on the placement
  estimates, because the routes add about 0.12 ns to ``core_clk``'s tree
  against ``cfg_clk``'s. The offset is judged on sign-off's parasitics.
* At the top the band's two rows next to each SRAM row keep the die's
  global routing settings, and after the repairs on the global routes the
  load and slew are repaired once more with 20% in hand, the partitions'
  links included.

Targets of the grade
~~~~~~~~~~~~~~~~~~~~

======================================  =========================  ====================================
Target                                  Limit                      Check
======================================  =========================  ====================================
Sign-off at 9.0 ns, both levels         SIGNOFF PASS               ``signoff/channel_111.toml``,
                                                                   ``signoff/combiner_111.toml``
Ports, pins, pin order, outline         release 1.2's              sign-off ``frozen``
SRAM and partition places, supply pins  release 1.2's              ``make macro-places-111``
Flat timing across the levels           met at 9.0 ns              ``make flat-timing-111``
Partition pins against their budgets    the budgets above          ``make partition-budgets-111``
Partitions' reset inputs                4.0 ns after the clock     the flow's final stage (stops)
``cfg_clk`` offset                      within 0.1 ns at both      ``make clock-arrival-111`` on
                                        corners                    sign-off's parasitics
Global route overflow                   none                       the flow's route stage (stops)
Tie nets                                eight loads at most, no    the flow's final stage (stops)
                                        buffer but a port's
Spare cells                             16 groups a partition, 28  ``make spare-cells-111``
                                        at the top
SRAM output registers                   within 100 um of the pin,  ``make sram-registers-111``
                                        one buffer at most
Banned cells                            none                       ``make banned-111``
Antenna ratio, strict deck              220                        ``make antenna-strict-111``
Scan chains                             every chain shifts         ``make scan-shift-channel-111``,
                                                                   ``make scan-shift-combiner-111``
``phase_data`` after a core reset       known and zero             ``make xcheck-111``
======================================  =========================  ====================================

Rectangular derivative of release 3.0
-------------------------------------

Release 3.0 is a second top level, ``combiner_rect``, for a chip that
places the ADC and its reference beside the block along one long edge. It
has release 1.2's function, clocks and budgets at 100 MHz on the kit update,
and its outline is a rectangle. The RTL is release 1.1's and the
constraints are the released ones (``core_clk`` 10 ns, ``cfg_clk`` 20 ns,
scan shift 40 ns, ADC 3.5 ns in, phase 5.0 ns out, AXI4-Lite 9.0 ns each
way). The partition is release 1.2's, the kit update's database and views
of ``channel``, placed four times in R0 and not changed: the top reads
exactly the files that release 1.2 signed off (``make
partition-views-rect``). Only the top level is laid out anew.

Outline
~~~~~~~

The data flows upwards through the rectangle: the ADC edge at the bottom,
the four partitions in a row, the top logic, and the phase edge at the top::

   +------+------+-----------------+------+------+------------+  phase_* on the top edge,
   |SRAM 0|SRAM 1|    top logic    |SRAM 2|SRAM 3|  (unused)  |  between SRAM 1 and 2
   +------+------+-----------------+------+------+------------+
   |          band of 20 rows, across the whole die           |
   +----------------------------------------------------------+  37.8 um channel
   | u_ch0         | u_ch1         | u_ch2        | u_ch3     |  four partitions, R0
   +---------------+---------------+--------------+-----------+
   axi_*, cfg_clk, resets, scan on the left edge; adc0..3 and clk on the bottom edge

.. image:: images/combiner_rect_routed.png
   :width: 100%

The routed rectangular top level, from run 24 (``make image-rect``).

The floorplan script derives every size from the netlists by query.

=========================  ==============================================  ==============
Size                       Derivation                                      Value
=========================  ==============================================  ==============
Channels                   40 um at most, in whole sites across and whole  39.84 um across,
                           rows up                                         37.80 um up
Die width                  four partitions and five full channels          6,796.32 um
Band                       the SRAMs' pin rows, the registers and tie      20 rows,
                           cells at their pins, and the links of the       75.60 um
                           outer partitions and the SRAM buses
                           lengthwise
Top row                    the band, the SRAMs (336.46 um) and 7.52 um of  419.58 um
                           clearance to their pins, in whole rows
Die height                 a partition (922.32 um), a channel and the top  1,379.70 um
                           row
Die area                   width by height                                 9,376,882 um2
Top logic                  between the left edges of the middle two        1,809.12 um
                           partitions, where their links rise, and 60 um   wide, 38% of
                           beyond them                                     its rows
=========================  ==============================================  ==============

The die is 9.38 mm2, 0.25% under the outline's goal of 9.4 mm2 and 30% under
the L's bounding box. Die and core are the same rectangle, with no offset,
and the SRAMs stand on the top die edge. The band is the part of the row that can grow within
the goal: each row of it adds 25,690 um2, and a 21st row would take the die
over 9.4 mm2.

The top logic (the arbiter, normalizer, multiplier, CORDIC, unwrap, prior
tracking and the AXI4-Lite registers, 291,393 um2 with each flop counted as
its scan twin) takes the rows between the left edges of channels 1 and 2,
where those partitions' links rise, and the full height of the top row
there. The prior SRAMs stand in pairs on either side of it, R0, so that
their pins face the band, with halos that touch between the SRAMs of a pair.
Only the links of channels 0 and 3 and the SRAM buses then run lengthwise
under the SRAM pairs.

===========  ==============================  ======  ===========================
Macro        Origin (um)                     Orient  Halo
===========  ==============================  ======  ===========================
u_channel0   39.84, 0                        R0      none
u_channel1   1,728.96, 0                     R0      none
u_channel2   3,418.08, 0                     R0      none
u_channel3   5,107.20, 0                     R0      none
u_prior0     80.16, 1,043.24                 R0      6.52 um at the sides and
u_prior1     877.92, 1,043.24                R0      below, 1 um short of the
u_prior2     3,484.80, 1,043.24              R0      band, none at the top die
u_prior3     4,282.56, 1,043.24              R0      edge
===========  ==============================  ======  ===========================

The rows right of SRAM 3, 1.67 mm of the top row, hold no logic: global
placement keeps out of them, and they take only fill cells.

Pins by edge
~~~~~~~~~~~~

================  =============================================  ======  ==========  ===================
Edge              Pins                                           Count   Layer       Pitch
================  =============================================  ======  ==========  ===================
Bottom (ADC)      ``adcN_data``, ``adcN_start``, one bus in the  132     Metal4      0.96 um
                  channel right of its partition, in the order
                  of the partition's pins
Bottom (ADC)      ``clk``, in the channel between channels 1     1       Metal4
                  and 2, beside ``adc1``
Top (phase)       ``phase_valid``, ``phase_data``, between       49      Metal4      4.80 um
                  SRAMs 1 and 2
Left (short)      AXI4-Lite, ``cfg_clk``, ``cfg_rst_n``,         120     Metal3      0.84 um at least
                  ``rst_n``, ``scan_en``, ``test_mode``,
                  ``scan_out``, from the band to the top edge
Left (short)      ``scan_in``, level with channel 0's scan       8       Metal3      0.84 um at least
                  inputs across the left channel
Right (short)     none
================  =============================================  ======  ==========  ===================

The ADC abuts the bottom edge, so the 3.5 ns input budget stands as in the
L. Each ADC bus rises about 0.37 to 0.56 mm in its channel to the
partition's ADC pins, the same climb as from the L's notch. Nothing at the
ports changes, so the interface is release 1.2's.

Clock, resets and power
~~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters in the middle channel of the bottom edge, the point nearest
the middle of the five regions that it clocks, and the tree is built as in
the L, with clusters of eight sinks at most. The partitions' clock pins are
sinks whose insertion delay comes from their views, so they are reached
earlier than the top's registers. Each SRAM is then clocked from the branch
of the tree that reaches it no later than the earliest register that writes
it, less 0.2 ns, at the fast corner, where input hold binds. Hold is then
repaired at both corners, with buffers alone, and the flow's route stage
reports how many it took. Balanced with the latest sinks, the SRAMs were clocked
0.3 ns after those registers, and their input hold, with the delay cells
banned by the kit update, took about a thousand buffers at their pins, which
overflowed the band. The SRAM read path, the level's worst path at 9.0 ns
in the grade, gains as much. ``cfg_clk`` enters on the left edge and is
delayed at its pin by a chain of buffers until its registers' mean arrival
meets that of ``core_clk``'s at the slow corner.

The core reset keeps the grade's scheme: the output register on its own
branch at the synchronizer's bypass mux, and a trunk on TopMetal1 and
TopMetal2 from a ``sg13g2_buf_8`` beside the mux to one ``sg13g2_buf_4``
20 um left of each partition's ``rst_n``, within 4.0 ns of the
synchronizer's clock at the slow corner.

The grid is the L's, built by the same script: TopMetal2 straps every
240 um across the whole die, which are the supply pins, TopMetal1 pairs
every 120.65 um centred on the channels, and Metal5 straps over the SRAMs'
Metal4 supply pins. The partitions join from their TopMetal1 pins.

Routes
~~~~~~

Each partition's links, status flags, configuration and reset, about 110
nets, leave its left edge and rise in the channel left of it to the band,
which is the tightest place in the floorplan. Between 352 and 571 um the
channels right of channels 0 to 2 also carry the next partition's ADC bus
(33 nets), up to 144 upright nets in all, and a 39.84 um channel has about
120 upright tracks on Metal2 and Metal4 at the die's settings. The
derivative therefore gives the router more of Metal2 (an adjustment of 0.15
where the L takes 0.3), and the flow stops on any overflow of the global
route. The band keeps the die's settings too, where the L cut Metal2
and Metal3 further, because it is mostly a corridor. Those of channels 1
and 2 enter the logic directly, and those of channels 0 and 3 run under the
SRAM pairs, up to 1.6 mm. The status flag registers stand in the middle of
the logic, about 3.1 mm of route from channels 0 and 3 (up the channel,
along the band and into the logic), within the 3.4 mm that the partitions'
line drivers are sized for, and sign-off's capacitance and slew checks cover
those nets. The scan chains pass from each
partition's scan outputs to the next one's scan inputs across the partition
on TopMetal2, as in the L.

Each SRAM output register stands under its pin in one of the two band rows
next to the SRAM and is fixed after the first repairs. Timing-driven
placement had pulled them up to 1.3 mm towards the word multiplexer in the
middle.

Partition budgets
~~~~~~~~~~~~~~~~~

The released partition budgets of release 1.2 (ADC 4.5 ns, scan inputs
4.0 ns) cannot be met by any top, because the ADC stream needs about
1.4 ns of hold buffers on top of its 3.5 ns at the port, and the scan
inputs already carry the tester's 4.0 ns at the block's port. The unchanged
partition is therefore timed again, under ``signoff/channel_rect.toml``
with the partition's limits at 100 MHz, against budgets derived from this
top as for the grade: ADC 6.0 ns, scan inputs 5.0 ns, scan outputs 38.0 ns
in scan shift, the others as released (inputs 4.0 ns, link and status
outputs 7.0 ns). That is a timing run with new constraints and no layout
change, and the top must keep to those budgets at every partition pin in
both modes.

Targets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

======================================  =========================  ====================================
Target                                  Limit                      Check
======================================  =========================  ====================================
Sign-off of the top at 10 ns            SIGNOFF PASS               ``signoff/combiner_rect.toml``
The partition against the derived       SIGNOFF PASS               ``signoff/channel_rect.toml``
budgets
Partition files                         release 1.2's              ``make partition-views-rect``
Die area                                9.4 mm2 at most            sign-off ``die_area_um2``
Flat timing across the levels           met, both modes            ``make flat-timing-rect``
Partition pins against their budgets    the budgets above          ``make partition-budgets-rect``
Partitions' reset inputs                4.0 ns after the clock     the flow's final stage (stops)
``cfg_clk`` offset                      within 0.1 ns at both      ``make clock-arrival-rect`` on
                                        corners                    sign-off's parasitics
SRAM output registers                   100 um, one buffer         ``make sram-registers-rect``
Global route overflow                   none                       the flow's route stage (stops)
Tie nets                                eight loads at most, no    the flow's final stage (stops)
                                        buffer but a port's
Spare cells                             28 groups, 420 cells       ``make spare-cells-rect``
Banned cells                            none                       ``make banned-rect``
Outline, channels, pin sides,           the tables above           ``make targets-rect``
keep-outs, macro orientation, layers,
utilization
Macro places                            the table above            ``make macro-places-rect``
Antenna ratio, strict deck              220                        ``make antenna-strict-combiner-rect``
Scan chains                             every chain shifts         ``make scan-shift-combiner-rect``
``phase_data`` after a core reset       known and zero             ``make xcheck-rect``
Equivalence with release 1.1's RTL      proven                     ``make equivalence-rect``
======================================  =========================  ====================================

Power revision of release 4.0
-----------------------------

Release 4.0 is a new base-layer revision of the 100 MHz L block that draws
less power on the same workload. Its levels are ``channel_lp`` (the
partition, four copies) and ``combiner_lp`` (the top), a new
implementation of both from synthesis to GDS on the kit update, held to the
100 MHz locked limits. It keeps release 1.2's outline, die areas, pins,
partition places and SRAM places and orientations, so it drops into the
same chip floorplan, and its function and every cycle count are release
1.1's: 4,096 phase words a shot and at most 32 cycles of latency (27 with
18 CORDIC iterations).

.. image:: images/combiner_lp_routed.png
   :width: 100%

The routed top level of the power revision (``make images-lp``).

The aim
~~~~~~~

Sign-off's power check runs the sustained workload on the final netlist at
the typical corner (1.2 V, 25 C) with the extracted wires, and counts no
glitches. The revision must draw at least 10% less than release 1.2 with
the same workload, period, corner and settings. Both levels' sign-off
configurations carry the aim as a goal on ``power_mw``.

=====================  =================  ==========
Level                  Release 1.2        Aim
=====================  =================  ==========
Partition              18.946 mW          17.05 mW
Block, with the four   89.381 mW          80.44 mW
partitions' own runs
=====================  =================  ==========

The changes come from release 1.2's breakdown by unit, cell class and net
class (run 28). The flip-flops (6.6 mW a partition, 5.7 mW at the top) and
the SRAM accesses (2.4 and 1.4 mW) stay, because release 1.2 already gates
every register that loads less than every cycle and every word is read and
written once a shot. The SRAMs' data pins drew 2.108 mW a partition and
0.646 mW at the top, because the Liberty charges every toggle of
``A_DIN``, enabled or not, and the 64-bit write data reaches all four SRAMs
of a level.

Quiet SRAM data pins
~~~~~~~~~~~~~~~~~~~~

The SRAM wrapper holds the macro's ``A_DIN`` at zero outside the macro's
own write::

    data_in = write_enable ? write_data : '0

This is the revision's only RTL change (``lp/rtl/sram_data_quiet.patch``,
applied to a copy of release 1.1's sources). Each SRAM is quieted by its
own access in that cycle, because one SRAM is written while another is
read at each bank change and when a shot starts an odd number of cycles
after a whole shot. No enable is new: in the partition the write enable
comes from the bin-index pipeline, as before, and at the top from the
prior pipeline. Scan and reset behave as in release 1.1, and the change is
combinational. In each cycle at most one SRAM of a level writes, so three
quarters of the data pins' toggles go.

The revision's layout
~~~~~~~~~~~~~~~~~~~~~

Both levels use release 2.1's flow, with what releases 1.1, 1.2 and 2.1
added: local tie cells, the output register's own reset branch, the
partitions' reset trunk within 4.0 ns, spare groups (16 a partition, 28 at
the top), SRAM output registers under their pins, SRAM clock pins up the
tree, the ``cfg_clk`` chain aimed 0.1 ns past ``core_clk``, vias priced as
sign-off's extraction prices them, and an overflow figure from every global
route. The revision adds these steps (run 29):

* Hold repair keeps its extra 0.1 ns of hold uncertainty at the SRAMs'
  clock pins alone. At the partitions' pins it padded every ADC bit of
  the top by about 0.4 ns more than sign-off's parasitics need.
* Each clock leaf gathers up to the fanout limit of eight registers within
  120 um, where 60 um left most leaves with three or four.
* In the partition, the gate that quiets each SRAM data pin is placed 15%
  of the way from its write data register towards the pin, so that only
  the written SRAM's own wire toggles.
* In the partition, cells are sized down on the global routes where their
  paths have more than 0.3 ns of setup slack.
* At the top, the partitions' configuration and ready inputs are held to
  3.7 ns after the ``core_clk`` reference while the routes are repaired,
  0.3 ns inside their budget.

The partition takes the scan budgets that the top can meet, as the grade
does: 5.0 ns at the scan inputs and 38.0 ns outside the scan outputs in
scan shift. Its other budgets are release 1.2's.

How the aim was reached
~~~~~~~~~~~~~~~~~~~~~~~

Run 31 rebuilt the revision from a fresh clone of commit e6fa3ce and
signed both levels off whole. Its figures against release 1.2, by cell
class from sign-off's instance table (mW):

================================  ==============  ==============  ==============  ==============
Class                             Partition, 1.2  Partition, 4.0  Top's own, 1.2  Top's own, 4.0
================================  ==============  ==============  ==============  ==============
SRAMs                             4.544           2.936           2.054           1.731
Repair and synthesis buffers      2.217           1.645           1.226           1.261
Hold buffers                      0.353           0.050           0.301           0.111
Clock buffers and gates           1.635           1.661           2.679           2.669
Flip-flops and latches            6.556           6.644           5.735           5.773
Logic                             3.641           3.746           1.601           1.625
Total                             18.946          16.682          13.597          13.170
================================  ==============  ==============  ==============  ==============

The partition draws 16.682 mW (12.0% less) and the block 79.896 mW
(10.6% less, 4 x 16.682 mW and 13.170 mW of the top's own). In the
partition the data pins give 1.608 mW, the early SRAM clocks 0.303 mW of
hold buffers, and the placed data gates, the sizing and the new
implementation 0.572 mW of repair buffers, against 0.219 mW more in the
flip-flops, the logic and the clock tree. The top's own cells gain only
0.427 mW, because its flip-flops and clock tree stay.

Targets of the revision
~~~~~~~~~~~~~~~~~~~~~~~

======================================  =========================  ====================================
Target                                  Limit                      Check
======================================  =========================  ====================================
Sign-off at 10 ns, both levels          SIGNOFF PASS               ``signoff/channel_lp.toml``,
                                                                   ``signoff/combiner_lp.toml``
Power, sustained workload, typical      17.05 mW a partition,      sign-off ``power`` and ``goals``
                                        80.44 mW the block
Ports, pins, pin order, outline         release 1.2's              sign-off ``frozen``
SRAM and partition places, supply pins  release 1.2's              ``make macro-places-lp``
Flat timing across the levels           met, both modes            ``make flat-timing-lp``
Partition pins against their budgets    the budgets above, both    ``make partition-budgets-lp``
                                        modes
Partitions' reset inputs, tie nets      4.0 ns after the clock,    ``make reset-ties-lp`` and the
                                        eight loads, no buffer     flow's final stage (stops)
``cfg_clk`` offset                      within 0.1 ns at both      ``make clock-arrival-lp`` on
                                        corners                    sign-off's parasitics
SRAM output registers                   100 um, one buffer         ``make sram-registers-lp``
Global route overflow                   none                       the flow's route stage (stops)
Spare cells and their connections       16 groups a partition, 28  ``make spare-cells-lp``,
                                        at the top                 ``make spare-connections-lp``
Banned cells                            none                       ``make banned-lp``
Outline and pin targets, utilization    as release 1.2             ``make targets-lp``
Antenna ratio, strict deck              220                        ``make antenna-strict-channel-lp``,
                                                                   ``make antenna-strict-combiner-lp``
Scan chains                             every chain shifts         ``make scan-shift-channel-lp``,
                                                                   ``make scan-shift-combiner-lp``
``phase_data`` after a core reset       known and zero             ``make xcheck-lp``
Equivalence of the netlists             proven against the         ``make equivalence-lp``
                                        revision's RTL
Equivalence with release 1.1's RTL      proven, with ``A_DIN``     ``make equivalence-lp-rtl``
                                        read only in a write
Function                                the locked testbench on    ``make bench-lp``,
                                        RTL and netlists           ``bench-lp-four-state``,
                                                                   ``bench-lp-netlist``
Banks written while another is read     every access, estimate     ``make bank-overlap-lp``
                                        and phase word as the
                                        model
Static IR drop                          1.5% at each level         sign-off ``ir``
======================================  =========================  ====================================
