# PDEC

PDEC is the polar and Reed-Muller list decoder of a 5G base-station uplink receiver, one of four instances on the
baseband SoC. It decodes NR polar blocks of N = 32 to 1,024 by CRC-aided list decoding with eight paths, and the NR
(32, K) small-block code by maximum-likelihood decoding. It is built as one flat block on ASAP7 cut to seven metal
layers, at 850 MHz, with 23 SRAM macros.

<img src="runs/first-full-pass.png" width="480" alt="routed PDEC block">

The picture is the routed block of the first-full-pass run: stage banks in a north and a south row, channel banks
on the west edge, partial-sum and decoded-bit memories on the east edge, the schedule RAM at the north centre, and
the bank buses crossing the centre band on M5 and M6.

The block is **not signed off**. The first full pass reached a routed, filled GDS with no router violations, and the
whole sign-off run has been made on it; what failed stands in signoff/pending and in the run record. RTL freeze is
declared at commit 68d2e37, whose RTL is what the first full pass implements; later changes are to the flow, the
testbench, the checks and the documents.

## Targets

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1.176 ns | -3.65 ps on one endpoint in the sign-off run (-31.0 ps by the flow's own extraction) | first-full-pass, d1ae7ec |
| Hold at SS and FF in both modes, 8 ps uncertainty | 0 ps | met in the sign-off run, +5.6 ps at worst; +18.9 ps at SS, +6.0 ps at FF by the flow | first-full-pass, d1ae7ec |
| Ring clock and scan shift | 10 ns | met in the sign-off run | first-full-pass, d1ae7ec |
| Slew | 320 ps | 399 ps on the scan enable branches of the list unit, 100 pins over at SS | first-full-pass, d1ae7ec |
| (1,024, 512) block cycles + 200 x PE count | 4,400 | 2,301 + 1,600 = 3,901 | bench run workload, 2249ed6 |
| Planned size | about 50,000 placed cells | 130,251 cells after the ECO round | first-full-pass, d1ae7ec |
| Synthesized cells (locked planned size 100,000) | 150,000 | 130,011 | first-full-pass, d1ae7ec |
| SLVT share (own check) | 32% of cells | 24.3% | make final_check, first-full-pass |
| Outline and starting utilization (own check) | 3:2 at 47% | 262.44 x 174.96 um core at 46.97%, 49.5% after routing | make final_check, first-full-pass |
| Pin edges | LLR west, output east, ring north | as placed, held by the floorplan check | CI, make final_check |
| Layers | M1 to M7 | seven-layer kit copy; no GDS shape above M7 | first-full-pass, d1ae7ec |
| Router violations | none | 0 after detailed route and after the ECO round | first-full-pass, d1ae7ec |
| Idle power (own check) | 15% of full load | 1.91 mW idle against 34.07 mW busy, 5.6% (standard cells, TT, extracted) | make idle_power, first-full-pass |
| Static IR drop | 2.5% per rail | 1.35% on VDD, 1.30% on VSS (9.4 mV at 0.7 V), fed over the M7 pins | first-full-pass, d1ae7ec |
| Testbench mutants | 26 of 30, 14 of 20 in control | 29 of 30 (survivor 16, an extra stage-bank read), 20 of 20 | first-full-pass, d1ae7ec |
| Scan shift through every chain (own script) | 9 chains pass, fails on a broken chain | 8 core chains of 1,390 or 1,391 flops and one ring chain of 381 pass on the final netlist | make scan_flush, first-full-pass |
| No control output unknown after reset, four-state (own script) | none | llr_ready, dec_valid, dec_last and ring_out_valid known after both resets and after a core reset from idle; fails with the synchronizer input tied off | make reset on the synthesized netlist of first-full-pass |
| Coverage of the RTL by the testbench | 90% of lines and branches | 99.84% of lines, 99.53% of branches | first-full-pass, d1ae7ec |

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
