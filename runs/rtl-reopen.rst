RTL reopen: P, SRAM clock gates, select copies, done handover, schedule errors
=============================================================================

The RTL was reopened once after the first full pass, for five reasons: the size parameter had never been set
from synthesis, the SRAM clocks arrived too late (DR10), one select register drove the worst path, the schedule
controller had no margin on the list unit's done (DR15), and a schedule could stall the decoder (DR16). RTL freeze
is declared again at commit 3f1cc66.

Choice of P
-----------

Both values were synthesized with the flow's synthesis script of commit 26ec2f3, the hierarchy kept for counting.
The cells by unit are in the plan's size section.

.. list-table::
   :header-rows: 1

   * - P
     - Flat cells
     - (1,024, 512) cycles
     - Goal figure (cycles + 200 P, at most 4,400)
   * - 8
     - 133,803
     - 2,301
     - 3,901
   * - 4
     - 123,968
     - 2,997
     - 3,797

P = 4 is 9,835 cells smaller and keeps the cycle goal, so P is 4. The design review of the P = 4 data path, made
from the requirements and the plan alone, found six faults (DR17 to DR21 and a stale statement). Its estimate of
about 3,000 cycles came within three cycles of the bench's 2,997.

Bench, coverage and mutants
---------------------------

On commit 3f1cc66, ``signoff run signoff/pdec.toml --only design,bench,coverage`` and ``--only mutants``::

    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 78 s
    PASS  coverage     3 of 3 items passed, 92 s
    figures: ... bench_block_cycles=2997 bench_pe_count=4 ...
    PASS  mutants      2 of 2 items passed, 483 s
            note: survivor 6 (all): rtl/pdec_fg_array.sv:101: '!hold' stuck at 1, ...
            note: survivor 16 (all): rtl/pdec_stage_store.sv:102: bit 7 of 'or' stuck at 1 ...
            note: survivor 109 (control): rtl/pdec_sched_ctrl.sv:709: bit 4 of the value ... in core.control.pe_lane

Coverage reached 99.95% of lines and 99.66% of branches; the three points left are the unreachable ones in the
plan's coverage table. The mutants caught 28 of 30 (one proved equivalent) and 19 of 20 in control. Survivor 16
is the extra stage-bank read of the first full pass, and survivors 6 and 109 are new.

Each survivor was then given a test, and none could be killed from the ports. The mutated netlists of all three
were run through the 12 runs under two random-start seeds with a hash of every output port in every cycle, and
every hash and cycle count equalled the unmutated run's (a run with one percent output stalls, as a control,
changed the hash). The reasons, read from the pipeline:

- Survivor 6 lands on the high half of one lane's output register, which loads only behind a valid high-half
  token, and no such token is ever in the PE stage while ``hold`` is high. The same mutation on the low half is
  seen: runs crcfail and noisy fail on it, and so does the new multipass case at its first block.
- Survivor 16 adds a read of path 7's banks in a cycle that already reads banks. Only an invalid lane can take the
  other word, and its write-back is masked. It costs SRAM read power, which no port shows.
- Survivor 109 holds one lane's low-half load enable of the PE stage high after reset. It adds loads only behind
  bubbles, and the output word is read only after both of its halves have been loaded on the edges just before.

The new case ``multipass`` (model/gen_multipass.py, 18 blocks, played by the pc run) holds rate-0 and REP nodes
of two or more words after the list has filled, so every word is taken in several list passes while the pipeline
waits. With it the bench passed 16 of 16 and the mutants 28 of 30 and 19 of 20 again, with the same survivors.
These arguments rest on reading and simulation, not on a proof; the tool's own proof ran out of time on all three.

``make bench-p8`` runs the same bench with the package's PE count set to 8. Run once on commit 3f1cc66::

    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        16 of 16 items passed, 84 s
    figures: bench_busy_start_ns=18820 bench_busy_end_ns=39983 bench_block_cycles=2301 bench_pe_count=8 ...

Checks that were seen to fail
-----------------------------

- With the P = 4 cycle files made from a gap of 3 cycles after a stage-6 f step, 5 of the 12 runs failed (the
  workload took 2,997 cycles against the model's 3,005).
- The done handover assertion fired in 10 of the 12 runs on a copy with the entry fetch slowed by six cycles and
  the last-word hold removed.
- The end-of-block check failed on an output file with its first block removed and on a header-alone block given
  a data beat. Before the dispatch fix, the malformed run failed on two error headers of dropped blocks.
- ``make bench-p8`` stops unless the report shows a PE count of 8; it was seen to stop on a report of the P = 4
  bench.

Not run on this RTL before the layout: gate-level simulation, equivalence and the rtl check, which the sign-off
run of the second pass makes.
