Surviving mutants of the release
================================

The mutant check of the release left three survivors (6, 16 and 109). They had been called equivalent from port
hashes, which proves nothing. We read the RTL for each at P = 4 and traced each mutant in the tool's
``mutated.v`` to find which generate copy it sits in: mutant 6 is ``lane_output[1].side_output[1]`` of the f/g
array, mutant 109 is the pe_lane load bit of ``lane_copy[2].side_copy[0]`` of the controller, and mutant 16 is
iteration l = 5 of the read-enable loop of the stage store.

We believe that none of the three can reach a port at P = 4, so no bench case can catch them:

- Mutant 6 lets LLRs 4 to 7 of lane 1 load during a hold. At P = 4 that half loads only for a valid high token in
  the PE stage. A hold needs a list-bound token in the output stage, and the token ahead of a high token is
  always its own low token, which never goes to the list. At P = 8 the same fault would overwrite the word that
  the list reads during a multipass hold (not run).
- Mutant 109 holds the lane 2 load at 1, so LLRs 0 to 3 of lane 2 also load on bubbles. The consumers take the
  word only on a bank write, a flop write or llr_valid, one cycle after the load. A bubble between a low and a high
  token is a copy of the low token, with the same operands and op_g, so it loads the same value again.
- Mutant 16 adds a read of bank 7 whenever path 5 is valid. Survivors fill slots from 0 up, so all eight paths
  are then valid and every non-first read enables bank 7 anyway. The extra read falls only on pointer reads that
  no lane selects bank 7 for, and bank 7's data is next used after a fresh read. This is a read that no output
  uses.

The proofs did not close. ``tests/equiv/run_equiv.sh`` builds a miter of the schedule controller and the f/g
array (``pdec_pipe_view``), which is the smallest unit that holds both the mutated register and the hold and
token logic it depends on. Its other inputs are free and the output registers are seen only where the stage
store or list unit takes them. After signal correspondence 384 latches remain for mutant 6 and 481 for mutant
109. Every engine we tried stopped without a verdict, so both mutants remain on the survivor list. No miter was
written for mutant 16. Its argument needs the list unit's slot order and node_done timing, so the enclosing
unit would be most of pdec_core, together with a model of the macro's read register.

The script does fail on a mutant that differs. With ``!hold`` stuck at 1 on operand side 0 of the same lane
(``fg_hold_low``), the bounded search finds the difference in frame 11 in under a second. That is the list
unit's multipass hold with the next low token in the PE stage.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
     - Evidence
     - Command
   * - 6, fg_array line 101, lane 1 side 1
     - survivor, equivalent at P = 4 by analysis, not proved
     - no difference in 30 bmc3 frames; PDR undecided at 600 s (frame 32), k-induction with uniqueness undecided at
       500 s (frame 27), interpolation and dprove undecided at 300 s each
     - ``EQUIV_SECONDS=60 tests/equiv/run_equiv.sh fg_hold DIR`` exits 1 (undecided, 118 s)
   * - 16, stage_store line 102, l = 5, bit 7
     - survivor, read that no output uses, not proved
     - analysis only, no miter
     - none
   * - 109, sched_ctrl line 709, lane 2 side 0 load
     - survivor, equivalent at P = 4 by analysis, not proved
     - no difference in 16 bmc3 frames (300 s); PDR undecided at 30 s and at 60 s (frame 10)
     - ``EQUIV_SECONDS=60 tests/equiv/run_equiv.sh pe_load DIR`` exits 1 (undecided, 117 s)
   * - check, lane 1 side 0 ``!hold`` stuck at 1
     - differs, as expected
     - bmc3 difference in frame 11 (0.7 s)
     - ``EQUIV_SECONDS=60 tests/equiv/run_equiv.sh fg_hold_low DIR`` exits 1 (38 s)

Some lines from the runs::

  fg_hold:     Reached timeout (600 seconds) in frame 32.  Property UNDECIDED.
  fg_hold:     Timeout (500 sec) was reached during iteration 27.  Networks are UNDECIDED.   (dprove)
  fg_hold_low: Output 0 of miter "miter" was asserted in frame 11. Time = 0.71 sec

What went unchecked: no proof for any of the three, and no miter for mutant 16. The mutants were placed in the
source by hand from the tool's netlist, not by reading the tool's ``mutated.v`` itself. The P = 8 configuration
was not run, and we made no new bench case because we found no port-visible effect at P = 4. The miter starts both
copies from zeros and leaves reset as a free input, as the sign-off proofs do.

Numbering from commit 5809a31 on
---------------------------------

The leaf-map code moved the lane copies of the schedule controller down by 70 lines, and the mutant check now
numbers mutant 109 as 110. Its run on commit 23f27dc (``signoff run --only design,bench,coverage,mutants``)
passed 2 of 2 items and names the same three survivors::

    note: survivor 6 (all): rtl/pdec_fg_array.sv:101: '!hold' stuck at 1, in the logic of core.fg_array.out_word
    note: survivor 110 (control): rtl/pdec_sched_ctrl.sv:779: bit 4 of the value after 'end else if (!hold) begin'
          stuck at 1 in 'if (rst || blk_start) begin', in the logic of core.control.pe_lane

Bit 4 of ``pe_lane`` is the load of lane 2, side 0, and the lines around 779 are the lines around 709 before
5809a31, unchanged. The equivalence run above was made on the RTL before 5809a31 and was not repeated.
