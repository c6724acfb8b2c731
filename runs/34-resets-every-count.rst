The resets run at every iteration count
=======================================

Up to commit 83b4913 the testbench's resets run stopped on its own
scenario error at 12, 15 and 16 CORDIC iterations, and ``make
bench-iterations`` listed those three runs as misses (run 33). The run drops
``rst_n`` only in a cycle that holds a phase word and ends at a ``cfg_clk``
edge. At those counts ``ceil(n / 2)`` is even, and every phase word is held
in a cycle that ends at a core edge that is not a ``cfg_clk`` edge, so the
search ended after 64 cycles. The core reset with a phase word at the
output, the configuration reset in mid-traffic that loses a read response,
the read and write in the first cycle after it and the configuration reset
in test mode never ran at those counts.

The locked testbench now takes any phase word once 64 cycles have passed.
It lengthens that core reset by one edge so that it is still released at a
``cfg_clk`` edge, and reads STATUS at the first ``cfg_clk`` edge after
``rst_n`` falls. Commit f32a3a7 copies it into tb/. Commit 26bff9e drops
the listed misses from ``make bench-iterations``, which now fails when any
run at any count fails. No RTL, constraint, flow setting or layout changed.

Before and after
----------------

Both in /work/main. Before: the testbench of 83b4913 given to the target
at 26bff9e as ``BENCH_SOURCES`` on the command line. After: the locked
testbench at 26bff9e.

==========  ===========================================  ==================
Testbench   ``make bench-iterations``                    Target
==========  ===========================================  ==================
83b4913     60 passed, 3 failed (resets at 12, 15, 16)   fails
f32a3a7     63 passed, 0 failed                          passes
==========  ===========================================  ==================

Each of the three failures before the change::

    ERROR [edge 21548] test scenario: no phase word before a cfg_clk edge in 64 cycles

The resets run after the change, from build/sim/iterations/COUNT/resets.log:

==========  ==============================================================  ===================
Iterations  Core reset in mid-traffic                                       Phase words checked
==========  ==============================================================  ===================
12          ``[edge 21553] STATUS 00000000 at its first cfg_clk edge``      2515
13, 14      ``[edge 21489] STATUS 00000000 at its first edge``              2483
15, 16      ``[edge 21553] STATUS 00000000 at its first cfg_clk edge``      2514
17, 18      ``[edge 21489] STATUS 00000000 at its first edge``              2482
==========  ==============================================================  ===================

At 12 iterations the run then goes on, as at every other count::

    [edge 41044] resets: configuration reset in mid-traffic, read response lost
    [edge 41059] resets: read and write at the first edge after the configuration reset
    [edge 42545] resets: configuration reset in test mode
    [edge 42561] resets: read and write at the first edge after the reset in test mode

The default count
-----------------

At 18 iterations the new file takes the old path. The logs of all nine runs
of ``make bench`` and of ``make bench-iterations`` at 18 are the same byte
for byte as with the old file (``cmp``). ``signoff run signoff/combiner.toml
--only lock,design,bench,coverage,mutants`` at f32a3a7 passed all five
groups, with the same four drawn survivors as in the CI of run 33.

Other runs at f32a3a7
---------------------

* ``make bench-iterations-fault``: all six runs catch
  prior_new_phase_entry at 12, 15 and 16 iterations.
* tests/faults/bench_reset_late.patch on the resets run at 12, 15, 16 and
  18 iterations (``make bench-iterations-fault`` with that fault, run and
  message given on the command line): caught at each count, ``phase_valid
  high during core reset``.
* ``make bench-faults``: 11 of 11 caught.
* ``make bench-phase-reset bench-phase-reset-four-state``: 9 passed each,
  so release 1.1's testbench patch applies to the new file.
* ``make bench-lp bench-111 bench-phase-reset-111``: passed.

CI on a fresh clone
-------------------

``bash .ci/run`` on a fresh clone of 148c11f, empty build folder and
home: ``ci: 66 passed, 0 failed`` in 19 min 26 s. The steps that this
change touches::

    PASS bench-iterations (25 s)
    63 passed, 0 failed
    PASS bench-iterations-fault (4 s)

Every level's ``signoff run --only lock,design,bench`` passed in it
(combiner with coverage and mutants as well, 116 s), so the copied
testbench equals the lock at all twelve levels.

What this does not cover
------------------------

The sweep runs on the frozen RTL. The patched RTL of releases 1.1 to 4.0
leaves the prior store unchanged but runs only at 18 iterations. Sign-off's
mutant draw and coverage stay at the default count.
