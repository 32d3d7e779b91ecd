# PDEC

PDEC is the polar and Reed-Muller list decoder of a 5G base-station uplink receiver, one of four instances on the
baseband SoC. It decodes NR polar blocks of N = 32 to 1,024 by CRC-aided list decoding with eight paths, and the NR
(32, K) small-block code by maximum-likelihood decoding. It is built as one flat block on ASAP7 cut to seven metal
layers, at 850 MHz, with four PEs per path (P = 4) and 23 SRAM macros.

<img src="runs/release-1.4-placed.png" width="480" alt="placed PDEC block, cells coloured by unit">

The picture is the placed block of the release-1.4 run, with the macros in grey and the cells coloured by the
unit that they feed: the list unit (red) fills the centre and the east, the f/g PE array (green) the south-west
and south centre, the stage store (blue) the south centre and partial sums (purple) the south-east, the
small-block decoder (cyan) the west, schedule control (orange) the north-west centre, the output phase (olive)
the north-east corner with its leaf maps, and the decoded-bit store (brown) the east edge. Stage banks stand in a
north and a south row, channel banks on the west edge, partial-sum and decoded-bit memories on the east edge, and
the schedule RAM at the north centre. The routed picture of each full run is in runs/.

## Releases

| Release | Commit | Verdict | Run |
|---|---|---|---|
| 1.0 | 647337e (sign-off run), 96bbc79 (record) | SIGNOFF OPEN: slew open; setup read +0.68 ps with the kit's ten-layer extraction rules, -17.2 ps with the seven-layer ones | runs/second-full-pass.rst |
| 1.1 | da42532 | SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record | runs/release-1.1.rst |
| 1.2, first run | 4da7575 | SIGNOFF FAIL: hold at FF -3.57 ps on four SRAM write ports, 27 passed; the ECO round had lost the SRAM clock branches' parasitics (fixed in efcfa24) | runs/release-1.2-first-run.rst |
| 1.2 | b9fa6d3 | SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record | runs/release-1.2.rst |
| 1.3 | 7e836ee | SIGNOFF FAIL: goals, die 47,633 um2 against 47,100; 27 passed, every timing, physical and function group among them | runs/release-1.3.rst |
| 1.4 | 4df7df6 (RTL of 7e836ee, floorplan of 89af8f8) | SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; the run was resumed twice at the ECO stage | runs/release-1.4.rst |

The block is **signed off at release 1.4** (commit 4df7df6): `make -j3 signoff` in a fresh clone ended SIGNOFF
PASS, and every own check passed (run record release-1.4, figures under Targets). That run was resumed twice at the
ECO stage; the stages before it ran once. A later clean make of 23f27dc, with the same flow, RTL and constraints,
ran without a stop, ended SIGNOFF PASS and gave the same figures.

The output walk works from two leaf maps of 1,024 bits, the leaves that carry output bits and the first leaf of
every forking node, which the decoder fills a row of 32 leaves at a time as it reads the schedule entries. It reads
each entry of a block once, so a schedule commit takes effect for the block in flight only if it lands before its
entry is read; one that lands later cannot change, stretch or stop that block's output. The core's CTRL.enable and
request synchronizers take no core reset, so the synchronized CTRL.enable follows the register through a core reset
and no descriptor is taken while it is 0. `make bench-hazard` sweeps schedule commits over a block in flight and
CTRL.enable across a core reset, at P = 4 and P = 8. The floorplan stage sizes the core for 47% utilization and
raises it in steps of 0.05%, up to 48%, where the die would otherwise exceed the goal of 47,100 um2 (doc/plan.rst,
Floorplan).

No ECO or metal-change script or patch stands outside the flow. The ECO round is a stage of every run, and
runs/list-rework-attempt4.patch is an RTL experiment against 88bea65, recorded only. Sign-off extracts with the
kit's seven-layer rules, as the flow does (run record extraction-rules).

What is open: the planned size of 100,000 cells and the list target of 35,000 cells for the node unit and path
manager (57,725 in release 1.4), with pending rows (DR11, list-rework); and three surviving mutants whose
equivalence runs were undecided or not written (surviving-mutants).

## Changes since release 1.1

Figures of the release runs, each from its own sign-off run and own checks.

| Figure | 1.1 (da42532) | 1.2 (b9fa6d3) | 1.3 (7e836ee) | 1.4 (4df7df6) |
|---|---|---|---|---|
| Synthesized cells, sign-off's count | 126,393 | 118,960 | 124,872 | 124,872 |
| Node unit and path manager, synthesized (flow's count) | 64,722 | 57,359 | 57,725 | not recorded; 57,725 in the clean make of 23f27dc |
| Output phase and schedule control, synthesized (flow's count) | not recorded | 6,982 | 12,484 | not recorded; 12,484 in the clean make of 23f27dc |
| Placed cells, cell area | 128,028, 16,308 um2 | 122,141, 15,724 um2 | 130,362, 17,176 um2 | 130,680, 17,194 um2 |
| Die | 47,057 um2 | 45,351 um2 | 47,633 um2 (over the goal) | 47,057 um2 |
| Setup at SS; hold at SS and FF | +4.31; +26.0 and +5.4 ps | +5.07; +27.1 and +5.90 ps | +14.25; +26.1 and +6.03 ps | +18.81; +15.2 and +5.27 ps |
| Busy power, of which clock | 87.3, 14.1 mW | 82.2, 11.5 mW | 82.6, 11.8 mW | 82.4, 11.7 mW |
| Idle share of standard-cell power (own check) | 6.0% | 6.9% | 8.0% | 8.0% |
| (1,024, 512) block cycles at P = 4 | 2,997 | 2,997 | 3,002 | 3,002 |

## Targets

Every figure comes from the release-1.4 run (commit 4df7df6) and its own checks, as run record release-1.4 gives
them, unless the row names another run. Where that run recorded no figure, the row says so and gives the figure of
the clean make of 23f27dc, which rebuilt the same layout (run record release-1.4, Clean make of 23f27dc).

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1.176 ns | met, +18.81 ps in the sign-off run, +18.8 ps by the flow's own extraction in the ECO round | release-1.4 |
| Hold at SS and FF in both modes, 8 ps uncertainty | 0 ps | met, +15.2 ps at SS and +5.27 ps at FF | release-1.4 |
| Ring clock and scan shift | 10 ns | met, the sign-off run's slack group passed; the slack not recorded in the release run; in the clean make, +5,492.5 ps on ring_clk in func mode and +5.47 ns in shift mode | release-1.4, clean make |
| Slew and capacitance | 320 ps, Liberty's capacitance | met on every pin at SS, TT and FF in both modes; the worst pins not recorded in the release run; in the clean make, 271.2 ps and 17.86 fF of 23.04 fF | release-1.4, clean make |
| Clock slew, skew and port skew | as locked | 43.5 ps clock slew, 43.4 ps skew, 20.8 ps port skew; pass | release-1.4 |
| (1,024, 512) block cycles + 200 x PE count | 4,400 | 3,002 + 800 = 3,802 at P = 4; 2,306 + 1,600 = 3,906 at P = 8 (`make bench-p8` on 23f27dc, the same RTL) | release-1.4 |
| Die area (locked goal) | 47,100 um2 | 265.68 x 177.12 um, 47,057 um2 | release-1.4 |
| Planned size | about 50,000 placed cells | 130,680 placed cells, 124,872 synthesized (open, DR11) | release-1.4 |
| Synthesized cells (locked planned size 100,000) | 150,000 | 124,872 | release-1.4 |
| SLVT share (own check) | 32% of cells | 22.7% | make final_check, release-1.4 |
| Outline and starting utilization (own check) | 3:2 at 47% | 259.20 x 172.80 um core at 47.60%, raised from 47% by the floorplan's sizing rule to meet the die goal, within the floorplan check's band of 46 to 48%; 51.5% after routing | make final_check, release-1.4 |
| Pin edges | LLR west, output east, ring north | as placed, held by the floorplan check | make final_check, release-1.4 |
| Port buffers (own check) | one buffer on every port | pass, each input drives one buffer alone and each output is driven by one alone | make final_check, release-1.4 |
| Layers | M1 to M7 | seven-layer kit copy; the final stage's check found no GDS shape above M7 | release-1.4 |
| Router violations and DRC | none | 0 after detailed route and after the ECO round's route; the sign-off run's drc group passed, its count not recorded; 0 DRC violations in the clean make | release-1.4, clean make |
| Idle power (own check) | 15% of full load | 8.0%, 2.331 mW idle against 29.112 mW busy, standard cells at TT on the final netlist and extraction | make idle_power, release-1.4 |
| Busy power | estimate | 82.4 mW, of which 53.3 mW are the SRAM estimates and 11.7 mW the clock | release-1.4 |
| Static IR drop | 2.5% per rail | 2.27% on VDD (15.9 mV at 0.7 V, worst at an SRAM clock feed cell on the north edge), 1.52% on VSS | release-1.4 |
| Testbench mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (93.3%, 95.0%); survivors 6, 16 and 110 stay listed (runs/surviving-mutants.rst) | release-1.4 |
| Scan shift through every chain (own script) | 9 chains pass, fails on a broken chain | 8 core chains of 1,653 or 1,654 flops and one ring chain of 382 pass on the final netlist | make scan_flush, release-1.4 |
| No control output unknown after reset, four-state (own script) | none | llr_ready, dec_valid, dec_last and ring_out_valid known after both resets and after a core reset from idle | make reset, release-1.4 |
| Coverage of the RTL by the testbench | 90% of lines and branches | 99.95% of lines, 99.66% of branches | release-1.4 |
| Gate-level runs of the bench on the final netlist | pass | the sign-off run's gatesim group passed, its count not recorded; 24 of 24 in the clean make | release-1.4, clean make |
| Hand-off views (own check) | read back, models within 3 ps of the flat block | pass at SS, TT and FF, and each of the five damaged copies fails | make handoff_damaged, release-1.4 |
| CI run time | 20 minutes | 14.8 minutes for the CI run of 23f27dc | runs/ci-time.rst |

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
| `python3 model/gen_cases.py`, `gen_randsched.py`, `gen_multipass.py`, `gen_ties.py`, `gen_hazard.py` | regenerate the test cases in tests/cases/ |
| `signoff run signoff/pdec.toml --only design,bench --out build/signoff/bench` | the testbench on the RTL |

Open items stand in signoff/pending. The documents are in doc/: the plan (the specification, with floorplan and
clocking), the interface note, the integration notes and the design review. Run records are in runs/.
