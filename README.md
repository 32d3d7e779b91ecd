# PDEC

PDEC is the polar and Reed-Muller list decoder of a 5G base-station uplink receiver, one of four instances on the
baseband SoC. It decodes NR polar blocks of N = 32 to 1,024 by CRC-aided list decoding with eight paths, and the NR
(32, K) small-block code by maximum-likelihood decoding. It is built as one flat block on ASAP7 cut to seven metal
layers, at 850 MHz, with four PEs per path (P = 4) and 23 SRAM macros.

<img src="runs/release-1.1-placed.png" width="480" alt="placed PDEC block, cells coloured by unit">

The picture is the placed block of the release-1.1 run, with the macros in grey and the cells coloured by the
unit that they feed: the list unit (red) fills the centre and the north-east, the f/g PE array (green) the south
centre, the stage store (blue) and partial sums (purple) the south-east, the small-block decoder (cyan) the west,
schedule control (orange) and the output phase (olive) the north-west centre, and the decoded-bit store (brown)
the east edge. Stage banks stand in a north and a south row, channel banks on the west edge, partial-sum and
decoded-bit memories on the east edge, and the schedule RAM at the north centre. The routed picture of each
full run is in runs/.

## Releases

| Release | Commit | Verdict | Run |
|---|---|---|---|
| 1.0 | 647337e (sign-off run), 96bbc79 (record) | SIGNOFF OPEN: slew open; setup read +0.68 ps with the kit's ten-layer extraction rules, -17.2 ps with the seven-layer ones | runs/second-full-pass.rst |
| 1.1 | da42532 | SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record | runs/release-1.1.rst |
| 1.2, first run | 4da7575 | SIGNOFF FAIL: hold at FF -3.57 ps on four SRAM write ports, 27 passed; the ECO round had lost the SRAM clock branches' parasitics (fixed in efcfa24) | runs/release-1.2-first-run.rst |

The block is **signed off**: the release run of release 1.1, one uninterrupted `make -j3 signoff` in a clean
checkout of commit da42532, ended SIGNOFF PASS, and make exited 0 after 5 h 2 min of wall time (run record release-1.1), and every own check of
it passed (scan flush, reset, idle power at 6.0%, the floorplan and port check). `make handoff` and
`make handoff_damaged` passed on its views afterwards. Release 1.1 stays buildable at its commit.

Work on release 1.2 is under way on main, and nothing after da42532 is signed off. The RTL was reopened at commit
c9b2a08 to recover the list unit's area (DR11): the least-reliable searches now store their words on gated
clocks, which brings the block from 126,416 to 118,983 synthesized cells with the bench, coverage and mutant
checks passing at the same 2,997 cycles. The target of 35,000 cells for the node unit and path manager is not met
(57,359, run record list-rework). The hand-off models now carry early clock-to-output arcs as well.

The first release run of 1.2, from a clean checkout of 4da7575, ran every stage and every own check but ended
SIGNOFF FAIL on hold at FF (-3.57 ps at four SRAM write ports). The ECO round had read those paths 10 ps better
than the final stage, because the SRAM clock branch buffers carried their nets' names and the round lost those
nets' parasitics. From efcfa24 on, the round renames them before it reads the extraction, and rerun on the same
routed database it repaired the paths to +5.9 ps (run record release-1.2-first-run). Release 1.2 needs a new run
from a clean checkout.

Release 1.0 was not signed off, and its setup figure was wrong. Its sign-off run extracted with the kit's
ten-layer rules on our seven-layer stack, which read the middle layers' capacitance low, and passed setup at
+0.68 ps where the flow's extraction read -17.2 ps. Sign-off now extracts with the seven-layer rules and agrees
with the flow (run record extraction-rules).

What is open: the planned size of 100,000 cells and the release-1.2 list target (DR11, list-rework); CI's run
time of 23.2 minutes against the 20-minute aim (ci-time); and three surviving mutants whose equivalence runs
were undecided (surviving-mutants).

## Targets

Figures come from the release-1.1 run (commit da42532, one `make signoff` in a clean checkout) unless the row
says otherwise.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1.176 ns | met, +4.31 ps in the sign-off run, +4.3 ps by the flow's own extraction with the same rules | release-1.1 |
| Hold at SS and FF in both modes, 8 ps uncertainty | 0 ps | met, +26.0 ps at SS and +5.4 ps at FF | release-1.1 |
| Ring clock and scan shift | 10 ns | met, +5.45 ns | release-1.1 |
| Slew and capacitance | 320 ps, Liberty's capacitance | met on every pin at SS, TT and FF in both modes | release-1.1 |
| Clock slew, skew and port skew | as locked | 21.4 ps clock slew, 58.1 ps skew, 29.3 ps port skew; pass | release-1.1 |
| (1,024, 512) block cycles + 200 x PE count | 4,400 | 2,997 + 800 = 3,797 at P = 4 (2,301 + 1,600 = 3,901 at P = 8, make bench-p8) | bench run workload |
| Die area (locked goal) | 47,100 um2 | 265.68 x 177.12 um, 47,057 um2 | release-1.1 |
| Planned size | about 50,000 placed cells | 128,028 placed cells, 126,393 synthesized (open, DR11) | release-1.1 |
| Synthesized cells (locked planned size 100,000) | 150,000 | 126,393 | release-1.1 |
| SLVT share (own check) | 32% of cells | 24.4% | make final_check, release-1.1 |
| Outline and starting utilization (own check) | 3:2 at 47% | 259.20 x 172.80 um core at 46.98%, 49.5% after routing | make final_check, release-1.1 |
| Pin edges | LLR west, output east, ring north | as placed, held by the floorplan check | CI, make final_check |
| Port buffers (own check) | one buffer on every port | pass, each input drives one buffer alone and each output is driven by one alone | make final_check, release-1.1 |
| Layers | M1 to M7 | seven-layer kit copy; no GDS shape above M7 | release-1.1, make handoff |
| Router violations and DRC | none | 0 after detailed route and after the ECO round; 0 DRC violations in the sign-off run | release-1.1 |
| Idle power (own check) | 15% of full load | 6.0%, 2.030 mW idle against 33.920 mW busy, standard cells at TT on the final netlist and extraction | make idle_power, release-1.1 |
| Busy power | estimate | 87.3 mW, of which 53.4 mW are the SRAM estimates and 14.1 mW the clock | release-1.1 |
| Static IR drop | 2.5% per rail | 1.65% (11.5 mV at 0.7 V), fed over the M7 pins | release-1.1 |
| Testbench mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; survivors 6, 16 and 109 stay listed, since the equivalence runs of 6 and 109 were undecided (runs/surviving-mutants.rst) | release-1.1 |
| Scan shift through every chain (own script) | 9 chains pass, fails on a broken chain | 8 core chains of 1,386 or 1,387 flops and one ring chain of 382 pass on the final netlist | make scan_flush, release-1.1 |
| No control output unknown after reset, four-state (own script) | none | llr_ready, dec_valid, dec_last and ring_out_valid known after both resets and after a core reset from idle | make reset, release-1.1 |
| Coverage of the RTL by the testbench | 90% of lines and branches | 99.95% of lines, 99.66% of branches | release-1.1 |
| Gate-level runs of the bench on the final netlist | pass | 24 of 24 | release-1.1 |
| Hand-off views (own check) | read back, models within 3 ps of the flat block | pass at SS, TT and FF; clock-to-output within 0.01 ps at the SDC's load | make handoff, release-1.1 |
| CI run time | 20 minutes | 23.2 minutes from a clean checkout of b2d62da on an idle machine, 27.2 for 17bc44c on the machine before it, 29.3 on a loaded one (open; 33.6 for release 1.1) | runs/ci-time.rst |

## Using it

The project needs the installed tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME` (default /opt/orfs/flow).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` after checking the tools |
| `make -j 3 ci` | lock, design, bench, coverage and mutant checks, beside them the flow through global placement, then the early sign-off run and the floorplan, scan and port check on the globally placed database |
| `make global_place`, `make place` | setup, synthesis, floorplan, scan replacement, power grid and global placement; then the scan enable tree, repair and detailed placement. Each stage is redone only when the content of its inputs changes |
| `make stitch`, `make cts` | chain stitching with port buffers and the floorplan check, then the clock tree with its SRAM branches and port balancing |
| `make groute`, `make route` | global route with its overflow and timing gates, detailed route with fill |
| `make eco`, `make final` | the estimate-against-extraction comparison and the repair round on the routed database, then extraction, timing reports, GDS, netlist and picture |
| `make -j3 signoff` | every stage, our own checks below, the picture of the placed block, the whole `signoff run` into build/signoff/full, then `make reports` |
| `make reports` | timing reports of both modes at SS and FF, the IR report and the busy and idle power report, into build/reports |
| `make handoff` | the hand-off views into build/handoff, each read back (see doc/integration.rst); `make handoff_damaged` shows each read-back failing on a damaged copy |
| `make scan_flush` | our own scan shift simulation through every chain of the final netlist |
| `make reset` | our own four-state reset simulation of the synthesized netlist in Icarus |
| `make idle_power` | our own idle power check: standard-cell power in the idle window of the workload run against its busy window, on the final netlist with its extraction |
| `make final_check` | the floorplan, scan, port and SLVT check on the final database |
| `make bench-p8` | the bench with eight PEs per path, the other buildable P |
| `make bench-hazard` | our own bench of schedule commits swept over a block in flight and of CTRL.enable across a core reset, at P = 4 and P = 8; `make ci` runs it |
| `tests/equiv/run_equiv.sh MUTANT DIR` | an equivalence run of a surviving mutant against the original RTL; exits 0 only on a proof |
| `python3 model/test_model.py` | the reference model's own tests |
| `python3 model/gen_cases.py`, `gen_randsched.py`, `gen_multipass.py` | regenerate the test cases in tests/cases/ |
| `signoff run signoff/pdec.toml --only design,bench --out build/signoff/bench` | the testbench on the RTL |

Open items stand in signoff/pending. The documents are in doc/: the plan (the specification, with floorplan and
clocking), the interface note, the integration notes and the design review. Run records are in runs/.
