# PDEC

PDEC is the polar and Reed-Muller list decoder of a 5G base-station uplink receiver, one of four instances on the
baseband SoC. It decodes NR polar blocks of N = 32 to 1,024 by CRC-aided list decoding with eight paths, and the NR
(32, K) small-block code by maximum-likelihood decoding. It is built as one flat block on ASAP7 cut to seven metal
layers, at 850 MHz, with 23 SRAM macros.

<img src="runs/trial-placement.png" width="480" alt="placed PDEC block">

The picture is the placed block of the trial-placement run: stage banks in a north and a south row, channel banks
on the west edge, partial-sum and decoded-bit memories on the east edge, the schedule RAM at the north centre.

The block is **not signed off**. The flow has reached global route with no overflow; detailed routing, the GDS and the
full sign-off run have not been completed.

## Targets

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1.176 ns | +1.9 ps after the clock tree, -30.7 ps at global route (estimated parasitics) | clock-tree-global-route |
| Hold at SS and FF, 8 ps uncertainty | 0 ps | +30.2 ps at SS, +5.2 ps at FF at global route | clock-tree-global-route |
| Ring clock and scan shift | 10 ns | met with ideal clocks after placement | trial-placement, 4ed86f4 |
| (1,024, 512) block cycles + 200 x PE count | 4,400 | 2,301 + 1,600 = 3,901 | bench run workload, 2249ed6 |
| Planned size | about 50,000 placed cells | 127,697 placed cells | trial-placement, 4ed86f4 |
| Synthesized cells (locked planned size 100,000) | 150,000 | 130,220 | trial-placement, 4ed86f4 |
| SLVT share | 32% of cells | 23.4% | trial-placement, 4ed86f4 |
| Outline and starting utilization | 3:2 at 47% | 262.44 x 174.96 um core at 47.0% | trial-placement, 4ed86f4 |
| Pin edges | LLR west, output east, ring north | as placed, held by the floorplan check | CI |
| Layers | M1 to M7 | seven-layer kit copy; global route on M2 to M7 with no overflow | clock-tree-global-route |
| Idle power | 15% of full load | not measured | |
| Static IR drop | 2.5% per rail | not measured | |
| Testbench mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 2249ed6 |
| Scan shift through every chain (own script) | 9 chains pass, fails on a broken chain | 8 core chains of 1,390 or 1,391 flops and one ring chain of 381 pass | make scan_flush, 6c08552 |
| No control output unknown after reset, four-state (own script) | none | llr_ready, dec_valid, dec_last and ring_out_valid known after both resets and after a core reset from idle; fails with the synchronizer input tied off | make reset on the synthesized netlist, 68d91a2 |
| Coverage of the RTL by the testbench | 90% of lines and branches | 99.0% of lines, 98.0% of branches | a0a36a6 |

## Using it

The project needs the installed tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with
read_slang, Verilator, KLayout, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME` (default /opt/orfs/flow).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` after checking the tools |
| `make ci` | lock, design, bench, coverage and mutant checks, the flow through placement, the early sign-off run and the floorplan, scan and SLVT check |
| `make place` | setup, synthesis, floorplan, scan replacement, power grid and placement, each stage redone only when the content of its inputs changes |
| `make cts`, `make groute`, `make route` | chain stitching and the clock tree, global route with its overflow and timing gates, detailed route with fill |
| `make eco`, `make final` | timing repair on the routed database from its own extraction, then extraction, timing reports, GDS, netlist and picture |
| `make signoff` | every stage, our own checks below, and the whole `signoff run` into build/signoff/full |
| `make scan_flush` | our own scan shift simulation through every chain of the final netlist |
| `make reset` | our own four-state reset simulation of the synthesized netlist in Icarus |
| `make idle_power` | our own idle power check: standard-cell power in the idle window of the workload run against its busy window, on the final netlist with its extraction |
| `make final_check` | the floorplan, scan and SLVT check of CI on the final database |
| `python3 model/test_model.py` | the reference model's own tests |
| `python3 model/gen_cases.py` | regenerates the test cases in tests/cases/ |
| `signoff run signoff/pdec.toml --only design,bench --out build/signoff/bench` | the testbench on the RTL |

Open items stand in signoff/pending. The documents are in doc/: the plan (the specification, with floorplan and
clocking), the interface note and the design review. Run records are in runs/.
