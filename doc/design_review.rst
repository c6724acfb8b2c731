Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A second
reading of the plan added cases S1 to S5. The kit-update ECO's plan was
reviewed the same way, by a reader who had only the specification and the
plan, and added cases E1 to E9. Every finding below was accepted,
and the specification carries its fix. The last column names the test or run
that covers it. The state of each test is in the README.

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
     - Bench run with shots of 8 to 24 bins.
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
