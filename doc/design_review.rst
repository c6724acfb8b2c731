Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A second
reading of the plan added cases S1 to S5. The kit-update ECO's plan was
reviewed the same way, by a reader who had only the specification and the
plan, and added cases E1 to E9. The plan of release 1.1, the metal-only ECO
that clears ``phase_data`` with the core reset, was reviewed by a reader who
had only the specification and that plan, and added cases M1 to M13. The plan of
release 1.2, the base-layer ECO with its own reset branch, local tie cells
and spare cells, was reviewed by a reader who had only the specification
and that plan, and added cases B1 to B13. The plan of release 2.0, the
111 MHz speed grade of both levels, was reviewed by a reader who had only
the specification and that plan, and added cases G1 to G15. The plan of
release 3.0, the rectangular derivative of the top level, carried three
cases of its own, D1 to D3, and was reviewed by a reader who had only the
statement of work and the specification with that plan, who added cases D4
to D16. The plan of release 4.0, the power revision of the 100 MHz block,
was read by one reader with the requirements, the plan, the released
specification, the RTL and the recorded sign-off figures, who added cases
P1 to P3. Every finding below was accepted, and the specification carries its
fix, except where M1, B1, B3, B9, B10, G2, G3, G4, G7, G13, D6, D9, D12,
D13, D14 and D15 say otherwise. The last column names the test or run
that covers it. The README's targets and the open items in
:doc:`releases` give the state of each test.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With ``k`` = 8, a bin primed at E = (128, 0) whose product turns to
       (0, 128) decays to (0, 0) in 128 shots, because a floor shift never
       raises a 16-bit estimate by less than ``2^k``.
     - high
     - Dithered rounding from a 16-bit LFSR before the shift, then
       saturation.
     - Model test ``dither_test``: a rotating P and a noisy constant P at
       ``k`` = 8 and 15 for 4 x 2^k shots, and a noisy P of +-128 through the
       whole channel, whose per-gauge offset must stay within 2.5 LSB rms (an
       ideal random dither gives 1.3 LSB, a dither stepped 8,192 times a shot
       3.6 LSB). The bench compares every phase word with the model.
   * - R2
     - A shot cut after an odd number of bins puts the old shot's pending
       writes on the new shot's read cycles of the same SRAM.
     - medium
     - A shot start that ends a shot early cancels the pending writes.
     - Bench run with shots cut after 5 and 1,001 bins; SRAM wrapper
       assertion that a read and a write never meet.
   * - R3
     - A first shot cut at bin 4,000 leaves gauges 500 to 1,023 unwritten at
       the top, and the next shot reads them.
     - medium
     - Priming and the first shot repeat until one complete shot is done in
       that state.
     - Bench runs cutting the priming and first shots after enable and
       after a core reset in mid-traffic.
   * - R4
     - A one-cycle status event between two ``cfg_clk`` edges is never seen by
       a flag in the configuration domain.
     - medium
     - Sticky flags are core registers at the top; a set wins over a clear.
     - Bench run with short shots on even and odd core cycles and a clear
       meeting a set, read back.
   * - R5
     - A gauge of full-scale bins at (-32,768, -32,768) gives a product of
       2^31, which wraps and steps the phase by half a turn.
     - medium
     - The product is formed at full precision and saturated after scaling;
       the update saturates.
     - Bench run with one clipped shot between shots at (-32,767, -32,767),
       ``k`` = 0.
   * - R6
     - A lone link is granted again in the slot after its grant, before its
       pop is seen, so every gauge is sent twice.
     - high
     - A link is never granted in the slot right after its own grant.
     - Scoreboard requiring each (channel, gauge) once a shot, with one
       channel, with arrivals 0, 0, 5, 5 cycles apart and with gaps. Every
       run requires two words of one channel to be four cycles apart.
   * - R7
     - Truncating the angle biases the running phase by -0.49 LSB a shot,
       which looks like a strain ramp.
     - medium
     - Round to nearest, ties to even, at the product cut, in the CORDIC
       shifts and at the angle cut.
     - Model test ``angle_bias_test`` over 10^6 random vector pairs (mean
       error +0.0002 LSB at 16 iterations); the bench compares the RTL with
       the model exactly.
   * - R8
     - Near a bank boundary, an enable that follows the bank being read
       loses the writes still due in the previous bank.
     - medium
     - Each SRAM's enable and address come from that cycle's own access.
     - Bench run with random data at ``k`` = 0 over three shots and more,
       every gauge word against the model.
   * - R9
     - Four partitions and three channels fill the die width, so channel 3's
       ADC bus has no route up the right edge.
     - high
     - A 40 um channel along the right die edge.
     - Global route of the top with every ADC bus connected and no
       overflow (run 16); the floorplan check requires every pin edge of a
       partition to face a channel or the notch.
   * - S1
     - A zero gauge vector (a weak gauge past the fiber's end) makes every
       CORDIC iteration turn one way, so the phase ramps by about 0.28 turn
       a shot and the zero vector spoils the next shot too.
     - high
     - The angle is 0 when the cut product has Y = 0 and X >= 0, and a zero
       normalized vector keeps the stored prior vector.
     - Bench run with zero and constant gauge vectors.
   * - S2
     - A clearing write spans two core edges, so an event on the first edge
       survives it and is then cleared on the second.
     - medium
     - The clearing write acts on exactly one core edge, through a toggle
       that the core domain detects.
     - Bench run with an event on each core edge of the write.
   * - S3
     - With unequal shot periods, slots lost to the no-repeat rule add up
       until a link overflows, below full load.
     - medium
     - A link blocked only by the no-repeat rule is first in the next slot.
     - Bench runs with shot periods of 8,194 and 8,192 cycles and with
       running shots of 1 to 48 and 129 to 132 bins (``link_load``). Every
       word must arrive within the wait that three other links allow, and
       the overflow flags must stay clear.
   * - S4
     - After a very short shot, the top reads a gauge's word before the
       previous update of that gauge is written.
     - medium
     - Forwarding of the newest normalized vector and running phase for
       words of the same channel and gauge in flight.
     - Bench run with shots of 8 to 24 bins (``short_shots``), at every
       iteration count from 12 to 18 (``make bench-iterations``); at 12,
       15 and 16 iterations it and ``link_load`` catch the fault
       ``prior_new_phase_entry`` (``make bench-iterations-fault``).
   * - S5
     - With 12 to 14 CORDIC iterations an unchanged vector drifts by up to
       3 LSB a shot, because the residue of the iterations is not zero.
     - medium
     - The zero-angle rule above also covers an unchanged vector.
     - Model test ``drift_test``: a constant vector for 1,000 shots at 12,
       13, 14 and 16 iterations.
   * - E1
     - The plan derived the ECO's rules from the PDK's three magic-derived
       rule sets, which hold 3.3 to 4.4 times the coupling of the nominal
       rules that sign-off extracts the frozen design with. A Metal2 wire at
       0.21 um spacing would read 0.627 fF/um in place of 0.157 fF/um.
     - high
     - Derive every corner's rules from the nominal rules that sign-off
       uses, with sign-off's own spread of 1.12 and 0.88 carried in each
       file.
     - Run 14: a Metal2 to Metal4 net reads exactly 1.12 times its frozen
       capacitance, a Metal5 net 1.005 times; ``make kit-proof-fault``.
   * - E2
     - A frozen buffer that setup repair upsizes is moved by the legalizer,
       so the frozen placement check fails although only the ECO's own
       cells should move.
     - high
     - Frozen cells stay locked and untouched by repair from the first
       repair to the end of routing; repair may add cells and resize in
       place only.
     - Run 15: the frozen check passes at both levels with 0 cells moved.
   * - E3
     - A frozen start given as the layout tool's database cannot be read by
       the sign-off tool, so the frozen check cannot run.
     - high
     - The frozen start is the frozen level's DEF.
     - ECO sign-off configurations of both levels, run 15.
   * - E4
     - SRAM data and mask inputs need 1.05 ns of hold at the slow corner
       against 0.41 ns at the fast one, and delay gates swapped for
       ``sg13g2_buf_1`` on scan paths are not seen with ``scan_en`` held
       at 0. Eight buffers that meet the fast corner miss the slow one by
       57 ps.
     - medium
     - Repair hold with the slow and fast corners loaded together, in scan
       shift first and then in functional mode with the SRAM inputs'
       margin.
     - Sign-off slack of both ECO levels, both modes at both corners, run
       15.
   * - E5
     - Setup and design-rule repair after hold repair can speed up padded
       paths, and nothing times hold again.
     - medium
     - Time every mode at every corner with the new rules on the routed
       ECO, and repair slew and load a second time on extracted wires.
     - Run 15, and the ECO's sign-off.
   * - E6
     - One ``sg13g2_dlygate4sd3_1`` equals about six ``sg13g2_buf_1`` at
       the fast corner, so the rebuilt hold padding may not fit beside the
       SRAM pins.
     - medium
     - Count the delay gates and the added buffers, and check placement
       after the ECO.
     - Run 15: 467 buffers added in the partition and 812 at the top for
       143 and 318 delay gates; placement legal.
   * - E7
     - The plan judged IR drop only as a sum within 3%, which a partition
       at 1.7% and a top at 1.0% would pass.
     - medium
     - Hold each level to its share of 1.5% as well.
     - Sign-off ir of both ECO levels, and the targets script.
   * - E8
     - The layout tool's placeholder capacitance on Metal1 does not scale,
       and the signal and clock averages used before routing were left at
       the old values.
     - low
     - Scale the averages too, and repair on extracted parasitics.
     - ``make kit``, run 14.
   * - E9
     - A clock net pushed over its slew or capacitance limit by the new
       capacitance has no way to be repaired, because the frozen check
       holds the clock tree.
     - low
     - Time the frozen clock trees with the new rules before the ECO; a
       clock cell that must be resized is listed under the frozen check's
       exceptions with its reason.
     - Run 15: the clocks and electrical checks pass on both ECO levels
       with the frozen clock trees unchanged, so no clock cell is listed.
   * - M1
     - The top's core reset tree is one chain of buffers that feeds all four
       partitions' ``rst_n``. Load hung on any of its nets delays every
       partition behind it, and can push a partition's reset input past the
       4.0 ns of the specification's port budgets, which the partition was
       signed off with.
     - high
     - The ECO reports each partition's reset input against the
       synchronizer's clock, and its setup slack through the partition's
       timing view, before and after. No assignment of the 48 pins to the
       tree keeps the 4.0 ns budget without a new buffer: the tree has 44
       free loads under the fanout limit, and an assignment held to the
       budget, or to 0.2 ns and more of slack, left 3 to 16 pins without a
       net. The inputs now arrive 4.46 to 5.33 ns after the
       synchronizer's clock, against 2.16 to 3.49 ns before, with 0.57 to
       1.45 ns of setup slack left. This is an open item, not a fix.
     - ``make metal-eco`` (its reset report), sign-off timing of the
       metal ECO through the partition views, and ``make
       flat-timing-metal-eco`` through the partitions' own registers, in
       run 18.
   * - M2
     - A net held to Metal2 to Metal4 is routed again whole, so the upper
       metal of a reset net or a tie-high net that it reroutes changes its
       mask, and the frozen check of the sign-off compares no mask geometry.
     - high
     - A net with wiring above Metal4 is never routed again. Its new pins
       are routed as a branch net of their own, which is joined to the net's
       old wiring in a scratch layout where every other wire is fixed, and
       then spliced in. The flow stops on any change of a cell or of a wire
       or via above Metal4, and the sign-off's frozen check holds the base
       layers and Via4 to TopMetal2.
     - ``make metal-eco`` flow checks ``base_layers`` and ``upper_layers``,
       seen to fail on a routed-whole copy (``make metal-eco-fault``); the
       sign-off frozen check; ``make masks-metal-eco`` lists Metal2, Metal3,
       Metal4, Via1, Via2 and Via3 as the only masks that change.
   * - M3
     - The taken-over tie-high buffers and their nets were constant, so
       their slew and load were never timed, and a tie-high buffer or net
       can be left driving nothing.
     - medium
     - Every reset net's load is held to three quarters of its driver's
       limit at the slow corner, and the report lists each net's driver,
       fanout, load and worst slew. The ECO counts the buffers left without
       load: none, since the three that lost every load were taken over.
     - Sign-off electrical and clocks at every corner; the ECO's reset
       report.
   * - M4
     - In test mode the synchronizer is bypassed, so a pattern set that
       pulses ``rst_n`` or leaves it free in capture now clears the 48 flops,
       which were tied inactive before.
     - medium
     - The tester holds ``rst_n`` high in shift and capture, as it already
       must for every other core-reset flop. The interface and integration
       notes say so. No pattern set is part of this project, so none was
       regenerated.
     - ``make scan-shift-combiner-metal-eco`` through every chain of the
       routed netlist. Capture with ``rst_n`` free is not simulated.
   * - M5
     - The equivalence reference of the metal ECO is unclear: the routed
       netlist is no longer equal to release 1.0's.
     - medium
     - The sign-off's equivalence compares the routed netlist with the
       patched RTL synthesized anew (``make synth-phase-reset``), with
       ``scan_en`` and ``test_mode`` at 0, and its frozen check counts no
       cell added, removed, resized or moved.
     - Sign-off equiv, rtl and frozen of the metal ECO. A proof that release
       1.1 equals release 1.0 with ``rst_n`` held high was not run.
   * - M6
     - Recovery and removal are reported at the 48 flops alone, at two
       corners, and not on the other core-reset loads or in the partitions.
     - medium
     - The ECO reports recovery and removal at the 48 flops and at every
       other core-reset load at the slow and fast corners; sign-off timing
       covers every corner and mode, and flat timing the partitions'
       registers.
     - The ECO's reset report; sign-off timing; ``make
       flat-timing-metal-eco``.
   * - M7
     - DRC, LVS and antenna checks are not planned, and no cell may be
       added to mend an antenna.
     - medium
     - The sign-off runs DRC, LVS and the router's antenna check on the
       merged layout. The joined wiring is checked for rule violations,
       opens and dead ends before it is written.
     - Sign-off drc, lvs, antenna and routing of the metal ECO; the ECO's
       routing and wiring checks, which stopped the first join (five
       overlaps where a branch ran inside its net's segment) until the
       splice cut such segments back.
   * - M8
     - The clear is asynchronous and not a timed path, so ``phase_valid``
       and ``phase_data`` may clear at slightly different times after
       ``rst_n`` falls.
     - low
     - Both registers clear from the same core reset net tree, and the ports
       are defined from the first ``clk`` edge after ``rst_n`` is sampled
       low, which the testbench checks.
     - Bench check of ``phase_data`` from each reset's assertion to the
       first word.
   * - M9
     - A check that runs only on the RTL misses a ``RESET_B`` left on a
       tie-high net in the layout, and a check never seen to fail proves
       nothing.
     - medium
     - The four-state run needs ``phase_data`` known and 0 after reset on
       the routed netlist, and fails on release 1.0's netlist; the bench
       check fails on release 1.0's RTL.
     - ``make xcheck-metal-eco`` and ``xcheck-metal-eco-fault``; ``make
       phase-reset-fault``; the sign-off gatesim of the metal ECO.
   * - M10
     - Twelve of the 15 buffered core-reset nets at the top now carry eight
       loads, the fanout limit. The ten free loads left sit on the nets
       that feed partitions 0, 1 and 3, away from the output register, so a later
       metal-only ECO near the output register has no load left.
     - note
     - Recorded in the integration notes: a later change to the core reset
       needs a new buffer.
     - The ECO's reset plan (``reset_plan.txt``).
   * - M11
     - The flops lie below the upper SRAM row, where crowding can lengthen
       the new wires.
     - note
     - The reset plan lists each new connection's distance and estimated
       load; the joined wiring is checked clean.
     - The ECO's reset plan; sign-off routing.
   * - M12
     - The interface says ``phase_data`` has no defined value after a core
       reset.
     - note
     - The interface and integration notes describe release 1.1's reset
       behaviour and say what release 1.0 did.
     - Documents of run 18's commit.
   * - M13
     - If ``phase_data`` fed logic inside the block, clearing it could
       change the first word after reset.
     - note
     - In the routed netlist each flop drives only its output buffer and
       the next flop's scan input.
     - Bench check that the first word after each reset is the model's.
   * - B1
     - Diodes added on nets that cross a partition's edge would make the
       router lay those timed nets anew, so the plan's claim that no timed
       path changes would not hold, and the ECO repairs no hold.
     - high
     - The strict antenna deck finds no ratio above 200 on release 1.1 or
       release 1.2, so no diode is added and no cross-edge net is rerouted
       for antennas. The ECO removes the wires of the 12 existing nets whose
       pins change, and the router moves some neighbours. Every endpoint is
       timed again by sign-off and by flat timing. This is accepted as a
       record, not a fix.
     - ``make antenna-strict-metal-eco`` and ``make antenna-strict-base-eco``
       (0 markers), sign-off slack and ``make flat-timing-base-eco`` in
       run 19, and the ``nets_rerouted`` figure of sign-off ``frozen``.
   * - B2
     - The partitions' ``rst_n`` nets could lose their wiring and be routed
       again round the partitions, and the 4.0 ns budget would only be
       measured, not enforced.
     - high
     - Only nets whose pins change lose their wires, and the nets that reach
       the partitions keep their pins. The ECO stops when a partition's
       reset input arrives later than 4.0 ns after the synchronizer's clock
       at the slow corner. They arrive 2.00 to 3.44 ns after it.
     - ``make base-eco`` (its reset report), and ``make base-eco-fault``,
       which stops with the budget cut to 2.0 ns.
   * - B3
     - The strict antenna deck reads the whole merged GDS, so a ratio inside
       a partition or an SRAM, which the top cannot fix, would fail the
       check, and a fix list taken from release 1.1 could miss a net that
       release 1.2 reroutes.
     - high
     - The check runs on release 1.2's own GDS in ``make signoff``. Neither
       release has a marker anywhere, inside the partitions and SRAMs
       included, so the scope is not cut. A marker inside a partition would
       fail the check and need a partition release.
     - ``make antenna-strict-base-eco`` and ``make antenna-strict-metal-eco``
       in run 19.
   * - B4
     - Once a diode is present the plain ratio is no longer the rule, and a
       diode that only a higher metal joins protects nothing while the
       metal below is etched.
     - medium
     - The strict deck never credits a diode. A diode joined on or below a
       layer sets the net's ratio on that layer to zero, and the check fails
       on any metal ratio above 220 and on any marker of another rule, or a
       missing, empty or cut report.
     - ``make antenna-strict-fault``: a ratio of 580 with a diode that only
       Metal3 joins fails, 212 stays a note, empty and cut reports fail.
   * - B5
     - The new branch could bring the reset to the output register earlier
       than before and cost removal slack, and a net with too few flops
       could not be split as the plan says.
     - medium
     - The reset report gives recovery and removal at the 48 flops and the
       other reset loads at both corners. Removal at the fast corner rose
       from 0.252 to 0.517 ns and recovery at the slow corner from 4.470 to
       7.687 ns. The ECO stops when a net has fewer flops than it must give
       away.
     - ``make base-eco`` (reset report), sign-off slack in both modes in
       run 19.
   * - B6
     - The new nets are sized against an estimate, and the extracted load of
       a long net can be more than twice the estimate.
     - medium
     - Sign-off checks slew, capacitance and fanout on every net from its
       own extraction, and the reset report lists each tree net's extracted
       load and slew. The branch root's net has 0.175 pF and 0.30 ns at the
       slow corner.
     - Sign-off electrical in run 19, the ECO's reset report.
   * - B7
     - Setting spares and ties aside in the equivalence proof either frees
       the tied pins, a false difference, or hides a pin moved to the wrong
       tie or a spare joined to a live net.
     - medium
     - The proof keeps the tie cells as constant cells and the spares in
       place, with no input held. A separate check holds every spare input
       on a tie net of its own group, every spare output open and every
       other cell off the spare nets.
     - ``make base-equivalence`` and its fault (one ``phase_data`` reset moved
       to a tie-high net), ``make spare-connections-base-eco`` and its fault
       (a spare output on a core reset net, a flop's reset on a spare tie).
   * - B8
     - Spare outputs left open might not pass LVS or survive a netlist
       clean-up, and the GDS holds no instance names to count by.
     - medium
     - The netlist lists the open outputs as unconnected pins. The GDS merge
       keeps each instance's name as a property, and the count compares the
       netlist and the GDS by name and master.
     - Sign-off lvs in run 19, ``make spare-cells-base-eco`` and its fault
       on release 1.1.
   * - B9
     - A later metal-only ECO cannot add a diode, may need a smaller buffer
       than ``sg13g2_buf_8`` and has no spare flop.
     - medium
     - Each group holds an ``sg13g2_antennanp`` and an ``sg13g2_buf_2`` as
       well. The pool has no flop, and the specification says that a change
       of state needs a base-layer release. A trial edit puts the spare
       ``sg13g2_buf_8`` and diode beside partition 1 into its reset input in
       metal alone.
     - ``make spare-cells-base-eco``; ``make spare-trial`` at commit 0ec4186: no
       cell moved, router and strict antenna deck clean, masks Metal2 to
       Metal5 and Via1 to Via4.
   * - B10
     - Legalizing several hundred new cells with every old cell held has no
       bound, and a crowded place could push a cell far from its loads.
     - low
     - The ECO reports the largest move of each kind of new cell and stops
       above 40 um. The largest moves are 17.5 um (reset), 26.4 um (tie)
       and 25.7 um (spare). The stop is seen to fail with the bound cut to
       1 um. A planted blockage was not run.
     - ``make base-eco``, ``make base-eco-fault``.
   * - B11
     - The bypass mux's output, which release 1.1 left alone, now drives two
       buffers, and every reset path sees the extra load.
     - low
     - The branch starts at the root so that the output register's reset is
       off the partitions' chain. The mux's net has 0.017 pF and 0.12 ns at
       the slow corner (0.012 pF and 0.09 ns before), and the partitions'
       resets arrive 2.00 to 3.44 ns after the clock, earlier than in
       release 1.0 (2.16 to 3.49 ns).
     - The ECO's reset report.
   * - B12
     - The plan's cell counts differ from the specification's, so the ECO's
       additions and removals cannot be reconciled.
     - low
     - The documents give sign-off's placed-cell counts and the ECO's own
       counts of removed and added cells, each with its run.
     - Sign-off placement and ``frozen`` figures in run 19, the ECO's
       ``changes.txt``.
   * - B13
     - The plan names no make target, output or specification section, and
       the specification still says that the partitions' reset misses its
       budget.
     - low
     - The specification has a section on release 1.2 with its targets and
       the checks that decide them.
     - Documents of run 19's commit.
   * - G1
     - A pipeline register added as a fallback to the partition's reference
       product moves the estimate rewrite from 7 to 8 cycles after its read,
       into the cycle in which the same single-port SRAM reads word w + 4,
       and one in the rotation or CORDIC path takes the latency with
       18 CORDIC iterations from 27 to 28 cycles, off the latency table.
     - high
     - No fallback may change a cycle count. A class that falls short is
       mended by resynthesis, sizing, placement or skew, or stays a listed
       miss. The grade's RTL is release 1.1's, unchanged.
     - The locked testbench on the grade's RTL and netlists (latency 27
       cycles, 4,096 words a shot) and sign-off's slack at every corner.
   * - G2
     - With 9 ns each way at 18.0 ns, the AXI4-Lite feed-through from
       ``axi_awvalid`` to ``axi_awready`` has -0.3 ns before any cell.
     - high
     - The grade's locked limits give 8.1 ns each way, 45% of the period as
       at 100 MHz, which leaves 1.5 ns. The specification's section on the
       grade states the budget. Not changed otherwise.
     - Sign-off's ``sdc`` and ``slack`` checks of the grade's top.
   * - G3
     - With the 100 MHz limits a top that closes only at 9.4 ns still
       passes.
     - high
     - The grade has its own locked limits (9.0, 18.0 and 40 ns) and
       configurations at both levels, with the partition's budgets of
       4.0 and 4.5 ns in and 6.0 ns out. The plan had not named them.
     - ``signoff validate`` and the grade's sign-off runs.
   * - G4
     - The flow has read the ``cfg_clk`` offset 0.185 ns earlier than
       sign-off, so a forecast 0.155 ns early may be 0.34 ns at sign-off.
     - medium
     - The offset is measured on the extracted layout of the final stage at
       both corners, and on sign-off's parasitics, and the balance is
       judged there. Not met in full: run 22's top reads 0.087 and 0.066 ns
       early on the flow's extraction but 0.179 and 0.137 ns on sign-off's
       parasitics, against 0.30 and 0.17 ns in release 1.2. Release 2.1
       meets it: 0.070 and 0.051 ns on sign-off's parasitics (run 27).
     - The final stage's clock offset report and ``make clock-arrival-111``
       on sign-off's parasitics.
   * - G5
     - The trial that the plan reports is not the planned top: no padding,
       reset trunk, spares or local ties, no hold figure and no sign-off.
     - medium
     - The grade's layout with every planned step is signed off at both
       levels, and its figures replace the trial's.
     - Both sign-off runs of the grade.
   * - G6
     - A free site on each side of every top cell adds about 15% of the
       band and lifts its density to about 83%.
     - medium
     - One free site, on the right, in every stage of the top. The cause of
       the overflow at the SRAM edge was found in the SRAMs' tie nets, and
       each tied SRAM pin got its own tie cell.
     - The global route's overflow after the first and the repaired route,
       sign-off's placement and slack.
   * - G7
     - A word register pushed 100 um from its SRAM output costs a wire and a
       buffer of a read path with 0.44 ns.
     - medium
     - An own check bounds the distance from every SRAM output to its
       register at 100 um and one buffer. Not met: it fails on 7 outputs in
       the partition and 9 at the top, whose read paths still have 0.4 ns or
       more. Placing the registers at their pins after global placement,
       again after the first repairs with the registers fixed, and one row
       further in were tried and taken back in release 2.0. Release 2.1 meets
       it at both levels (31.6 and 30.8 um at most, one buffer), with
       the vias priced as sign-off prices them and the SRAMs clocked early
       before hold repair.
     - ``make sram-registers-111`` and its fault (runs 22 and 27).
   * - G8
     - A 9.0 ns netlist 5% larger than the 100 MHz one fills the released
       band above its 53% target.
     - low
     - The band is the released one. The targets script reports each
       level's utilization against its target.
     - ``make targets-111``.
   * - G9
     - The partitions' reset trunk cannot use TopMetal1 over a partition, and
       the top's sign-off does not compare the arrival at a partition input
       with the partition's budget.
     - medium
     - The trunk may use TopMetal1 and TopMetal2, and the partitions'
       abstract blocks TopMetal1 over them. An own check times every
       partition pin against its budget, the scan pins in scan shift. It
       found the ADC and scan budgets below what the top's hold buffers and
       the tester's scan inputs need, so the grade's partition takes 6.0 ns
       on the ADC stream, 5.0 ns on the scan inputs and 38.0 ns on the scan
       outputs in shift. The strict antenna deck runs on the grade's GDS.
     - ``make partition-budgets-111``, ``make antenna-strict-111`` and the
       final stage's reset report.
   * - G10
     - A constant response port driven by a tie cell alone has no buffer,
       which sign-off wants at every port.
     - low
     - The ports keep their buffers, each on a local tie, as in release
       1.2, and the flow's tie check allows a port's buffer alone.
     - The flow's tie check and sign-off's electrical check.
   * - G11
     - Power rises by about 11% at 111 MHz, which may push a level's IR drop
       past its 1.5% share on an unchanged grid.
     - medium
     - Sign-off's power and IR checks run with the workload at 9.0 ns at
       both levels.
     - Sign-off's ``power`` and ``ir`` checks of the grade.
   * - G12
     - A 9.0 ns synthesis restructures more of the multipliers, so more
       points may be left to random runs.
     - medium
     - The equivalence checker proves the grade's placed and routed
       partition and its routed top equal to the grade's RTL in full,
       multipliers included. Sign-off's rtl check still leaves 208 points
       of the partition and 108 of the top to random runs, as
       :doc:`releases` lists.
     - The grade's equivalence runs and their faults.
   * - G13
     - The frozen check's ports, pins, pin order and outline leave out the
       SRAMs' and partitions' places and the supply pins.
     - medium
     - An own check compares them with release 1.2's layouts. The grade's
       partition keeps the module name ``channel``, so the top and the views
       need no rename.
     - ``make macro-places-111`` and its fault.
   * - G14
     - No view gives the SRAM a minimum cycle time, so no check catches one
       at 9.0 ns.
     - low
     - The specification states that the 9.0 ns cycle rests on the access
       time and the pulse width that the SRAM's views give.
     - Sign-off's pulse width and slack checks.
   * - G15
     - At 111 MHz a bin is about 0.92 m, a shot of 8,192 bins reaches about
       7.5 km and ``cfg_clk`` runs at 55.6 MHz, where the specification
       gives 1.02 m, 8.4 km and 50 MHz.
     - low
     - The specification's section on the grade gives these figures.
     - Documents of the release.
   * - D1
     - Release 1.2's partition budget of 4.5 ns on the ADC stream cannot be
       met by any top: the stream has 3.5 ns at the block's port and needs
       about 1.4 ns of hold buffers at the slow corner besides its route.
     - high
     - The unchanged partition is timed again under a configuration of its
       own against budgets derived from the derivative's top: ADC 6.0 ns.
     - ``signoff/channel_rect.toml``, ``make partition-budgets-rect`` and
       ``make flat-timing-rect``.
   * - D2
     - Release 1.2's partition budget of 4.0 ns on the scan inputs cannot
       be met: the tester's 4.0 ns already stands at the block's port.
     - high
     - The same configuration gives the scan inputs 5.0 ns and the scan
       outputs 38.0 ns in scan shift.
     - ``signoff/channel_rect.toml`` in scan shift, ``make
       partition-budgets-rect`` in both modes and ``make
       scan-shift-combiner-rect`` through every chain.
   * - D3
     - Release 2.0 missed both layout aims: ``cfg_clk`` read 0.18 and
       0.14 ns early on sign-off's parasitics, and 9 of 256 SRAM outputs
       were over 100 um from their registers.
     - high
     - The layout's estimates price the vias as sign-off's extraction does,
       every SRAM output register is placed under its pin and fixed, and the
       offset is read on sign-off's parasitics.
     - ``make clock-arrival-rect`` and ``make sram-registers-rect`` on the
       routed top.
   * - D4
     - Between 352 and 571 um each channel between partitions carries one
       partition's links and the next one's ADC bus, up to 144 upright nets
       on about 120 tracks.
     - high
     - The derivative offers the router more of Metal2 (0.15 for 0.3), and
       the flow stops on any overflow of either global route. The
       specification gives the demand.
     - The route stage's overflow report, 0 tracks after both routes
       (run 23).
   * - D5
     - The band under the SRAM pairs carries the outer partitions' links and
       the SRAM buses, 500 or more nets across one cut, and the outline's
       goal leaves no room for a 21st row.
     - high
     - The logic is kept out of the band under the pairs and the band keeps
       the die's routing settings. The lengthwise nets may use Metal5 and
       TopMetal2 over the SRAMs. The overflow report decides.
     - The route stage's overflow report (run 23).
   * - D6
     - A delay chain at ``cfg_clk``'s pin tuned on the flow's extraction at
       one corner missed 0.1 ns in releases 1.2 and 2.0, and here the two
       trees differ more, ``cfg_clk`` entering on the left edge.
     - high
     - The estimates now price vias as sign-off does, and the offset is read
       on sign-off's parasitics at both corners. The pin stays on the short
       edge with the AXI4-Lite port that it clocks, as the plan asks.
     - ``make clock-arrival-rect``.
   * - D7
     - The SRAMs' early clock is defined at the fast corner only, and no
       target bounds the hold buffers it is meant to save.
     - medium
     - The specification states that input hold binds at the fast corner,
       that hold is repaired at both corners, and that the route stage
       reports the buffers it took (561 in run 23).
     - Sign-off's hold check at both corners and the route stage's log.
   * - D8
     - The status routes from channels 0 and 3 are about 3.1 mm, not 2.6 mm,
       on the lower metals.
     - medium
     - The specification gives 3.1 mm, within the line drivers' 3.4 mm, and
       sign-off's capacitance and slew checks cover those nets.
     - Sign-off's ``electrical`` check.
   * - D9
     - Release 1.2's top, already signed off, also misses its partition's
       ADC budget by the hold buffers, and that is not listed.
     - medium
     - Not changed here: the released levels stay as built, and
       :doc:`releases` lists the miss (0.51 and 0.35 ns) among the earlier
       open items.
     - Open items in :doc:`releases`.
   * - D10
     - The outline leaves 23,118 um2 of the goal, and the figures said
       0.3% and a die width "as in the L", whose last channel is a site
       narrower.
     - medium
     - The specification gives 0.25%, states that die and core coincide
       with no offset and that the SRAMs stand on the top die edge.
     - Sign-off's ``die_area_um2`` goal, its DRC and ``make targets-rect``.
   * - D11
     - The SRAM places were not given, and the sketch put SRAMs 2 and 3 at
       the right die edge.
     - medium
     - A table of macro origins, orientations and halos, and the sketch
       corrected, with the unused rows right of SRAM 3.
     - ``make macro-places-rect`` and ``make targets-rect``, each seen to
       fail on a moved or turned macro.
   * - D12
     - The statement of work describes one design with an L-shaped outline,
       and names neither the derivative nor its limits.
     - medium
     - Not a fault of the plan: the derivative is a second top level beside
       the L, for a second chip, and both of its levels have locked limits
       in the project (``combiner_rect.limits.toml`` and the partition's
       own). The released L is not changed.
     - Sign-off's ``lock`` check at both levels.
   * - D13
     - The SRAM register aim of 100 um and one buffer is looser than the
       placement, two rows under the pin.
     - low
     - Not changed: the aim is the one set for the derivative. The check
       reports the largest distance (31.2 um in run 23).
     - ``make sram-registers-rect``.
   * - D14
     - ``make equivalence-rect`` repeats sign-off's rtl check.
     - low
     - Not changed: sign-off's rtl check leaves 107 multiplier points of
       this top to random runs, and the equivalence checker proves them,
       as for the grade (G12).
     - ``make equivalence-rect`` and its fault.
   * - D15
     - The grid of spare groups spans the whole band, under the SRAM pairs
       as well as the logic.
     - low
     - Not changed: the band under the pairs holds the SRAM interfaces and
       the outer partitions' links, which an ECO may need to reach, and a
       third of the groups fall within the logic.
     - ``make spare-cells-rect``.
   * - D16
     - The partitions' reset arrival is checked on the flow's extraction
       only.
     - low
     - The partition budget check times ``rst_n`` at every partition with
       its 4.0 ns budget, on the flow's extraction of the routed top. A
       check on sign-off's parasitics is not made.
     - The final stage's reset report and ``make partition-budgets-rect``.
   * - P1
     - The classes that the plan named first are already gated in release
       1.2, while the 64-bit write data toggles about half its bits in every
       cycle at the ``A_DIN`` pins of all four SRAMs, which the Liberty
       charges enabled or not (about 2 mW a partition). The power on a
       macro's pins is caused by the logic that drives them.
     - high
     - The breakdown of release 1.2 by unit, cell class and net class, with
       the SRAMs' pin power separated and traced to its registers, chose
       the changes. The data pins drew 2.108 mW a partition and 0.646 mW at
       the top, all from the write data registers, and the revision's RTL
       holds each SRAM's data pins low outside its own write. The partition
       reads 16.682 mW against 18.946 mW, and the block 79.896 mW against
       89.381 mW (run 31).
     - Runs 28 (breakdown) and 29 (trial), and the comparison tables of
       release 1.2 and 4.0 by class and unit.
   * - P2
     - At each bank change, and when a shot starts an odd number of cycles
       after a whole shot, one bank is written while another is read.
       Quieting keyed to the bank being read freezes those writes, and the
       locked testbench's whole shots are followed by even gaps.
     - medium
     - Each SRAM's data pins are quieted by its own write enable in that
       cycle. A testbench run of its own starts shots 1, 3 and 5 cycles
       after whole shots and cuts shots across bank boundaries, so that an
       SRAM is written while another is read in 34 cycles, and compares
       every SRAM access, estimate and phase word with the model. Release
       1.1's RTL and the revision's pass it in two and four states, so no
       release misses it. Keyed to the bank being read, the data pins fail
       it at shot cycle 8,193.
     - ``make bank-overlap-phase-reset``, ``bank-overlap-lp`` and
       ``bank-overlap-lp-fault``, in CI.
   * - P3
     - Gating the write data registers on alternate cycles breaks the
       function after a shot cut after an odd number of bins, because the
       loads then fall on the old shot's odd cycles.
     - medium
     - No register is gated anew. The only new enable is each SRAM's own
       write enable, which comes from the bin-index pipeline.
     - The locked testbench on the revision's RTL in two and four states,
       with cuts after 1, 3, 5, 7 and 1,001 bins (``make bench-lp``,
       ``bench-lp-four-state``), and on its routed netlists (``make
       bench-lp-netlist``).
