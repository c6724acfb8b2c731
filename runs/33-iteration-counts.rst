The testbench at every iteration count
======================================

Up to commit e4a45b9 the testbench ran only at the top's default of 18
CORDIC iterations, because it sets no parameter and builds its model from
the count that the PARAMETERS register reports. The specification accepts
12 to 18. A one-line fault in the prior store passed every CI step::

    rtl/combiner/combiner_prior.sv, line 39
    old: localparam int NEW_PHASE_ENTRY = UNWRAP_ENTRY + 1 + (UNWRAP_OFFSET % 2);
    new: localparam int NEW_PHASE_ENTRY = UNWRAP_ENTRY + 1 + (UNWRAP_OFFSET % 1);

``UNWRAP_OFFSET`` is ``ceil(n / 2) + 7``: 13 at 12 iterations, 14 at 13
and 14, 15 at 15 and 16, and 16 at 17 and 18. Where it is even, both
expressions give the same entry and the fault elaborates to the same
design, so no output can show it at 13, 14, 17 and 18 iterations, the
default included. Where it is odd, the first entry that holds a new phase
moves one entry earlier. That entry then loads the write register at the
edge at which the register takes its own word's phase, so it and every
later entry hold the new phase of the word granted before their own word.
The unwrap reads those entries only for a same-gauge word still in flight
two or more entries ahead, so only very short shots show the fault.

``make bench-iterations`` now builds the locked testbench, as the sign-off
builds it, on a copy of the RTL for each count from 12 to 18 whose top
takes that count as its default, and runs all nine tests. ``make
bench-iterations-fault`` applies tests/faults/prior_new_phase_entry.patch
at 12, 15 and 16 iterations and requires short_shots and link_load to fail
on a phase word that differs from the model's. No RTL changed.

CI on a fresh clone
-------------------

``bash .ci/run`` on a fresh clone of 04a4017, empty build folder and
home::

    PASS bench-iterations (22 s)
    60 passed, 3 listed misses, 0 failed
    PASS bench-iterations-fault (3 s)

=============  ============================================================
Iterations     Runs
=============  ============================================================
12             8 pass; resets: listed miss
13, 14         9 pass
15, 16         8 pass; resets: listed miss
17, 18         9 pass
=============  ============================================================

The fault, from build/ci/bench-iterations-fault.log::

    prior_new_phase_entry at 12 iterations: short_shots caught it: ERROR [edge 17554] channel 0: seen gauge 0 phase fffff115b, expected gauge 0 phase 000002ce1
    prior_new_phase_entry at 12 iterations: link_load caught it: ERROR [edge 16560] channel 0: seen gauge 0 phase 0000057fe, expected gauge 0 phase 000003ed6
    prior_new_phase_entry at 15 iterations: short_shots caught it: ERROR [edge 17556] channel 0: seen gauge 0 phase fffff115c, expected gauge 0 phase 000002ce1
    prior_new_phase_entry at 15 iterations: link_load caught it: ERROR [edge 16562] channel 0: seen gauge 0 phase 0000057fe, expected gauge 0 phase 000003ed5
    prior_new_phase_entry at 16 iterations: short_shots caught it: ERROR [edge 17556] channel 0: seen gauge 0 phase fffff115c, expected gauge 0 phase 000002ce0
    prior_new_phase_entry at 16 iterations: link_load caught it: ERROR [edge 16562] channel 0: seen gauge 0 phase 0000057fe, expected gauge 0 phase 000003ed6

The listed misses
-----------------

At 12, 15 and 16 iterations the resets run ends in its own scenario
error::

    ERROR [edge 21548] test scenario: no phase word before a cfg_clk edge in 64 cycles

The run drops ``rst_n`` in a cycle that holds a phase word and ends at a
``cfg_clk`` edge. Slots alternate from the core reset, which every run
releases at the same edge, and a phase word follows its grant by a fixed
number of cycles, so the parity of the phase words against ``cfg_clk``
follows the latency. At 12, 15 and 16 iterations no phase word ends at a
``cfg_clk`` edge, and the run stops there: its core reset with a phase
word at the output and its configuration resets in mid-traffic do not run
at those counts. The testbench is locked, so the project does not change
it. The target requires each listed run to end in that error alone, so a
change that lets the run pass, or fails it otherwise, fails the target.

Planted errors in the target
----------------------------

Each was given on the command line in /work/main at 643e045, and the
unchanged target then passed again.

============================================  ========================================================
Planted error                                 Result
============================================  ========================================================
``ITERATION_MISSES`` lists ``18:resets``      fails: ``18 iterations: ... resets:NOT-THE-LISTED-MISS``,
too, a run that passes                        ``59 passed, 3 listed misses, 1 failed``
``ITERATION_MISSES`` without ``16:resets``    fails: ``16 iterations: ... resets:FAIL(ERROR [edge
                                              21548] test scenario: ...)``
``ITERATION_DEFAULT`` names 17 where the      fails before any build: ``12: the default count in
RTL has 18, so no copy would change           rtl/combiner/combiner.sv could not be set``
``ITERATION_FAULT_COUNTS`` adds 18, where     fails: ``prior_new_phase_entry at 18 iterations:
the fault changes nothing                     short_shots missed it: BENCH PASS``
============================================  ========================================================

What this does not cover
------------------------

The sweep runs on the frozen RTL. The patched RTL of releases 1.1 to 4.0
leaves the prior store unchanged but runs only at 18 iterations. Sign-off's
mutant draw and coverage stay at the default count.
