# PDEC

PDEC is the polar and Reed-Muller list decoder of a 5G base-station uplink receiver, one of four instances on the
baseband SoC. It decodes NR polar blocks of N = 32 to 1,024 by CRC-aided list decoding with eight paths, and the NR
(32, K) small-block code by maximum-likelihood decoding. It is built as one flat block on ASAP7 cut to seven metal
layers, at 850 MHz, with four PEs per path (P = 4) and 23 SRAM macros.

<img src="runs/second-full-pass.png" width="480" alt="routed PDEC block">

The picture is the routed block of the second-full-pass run: stage banks in a north and a south row, channel banks
on the west edge, partial-sum and decoded-bit memories on the east edge, the schedule RAM at the north centre, and
the bank buses crossing the centre band on M5 and M6 between the cell rows.

The block is **not signed off**. Release 1.0 is the commit that carries this README, tagged v1.0; its RTL and flow
are those of commit 647337e, at which the release sign-off run was made, and the commits after it change only
documents, run records, the pending list and the idle power trace setting. The second full pass reached a
routed, filled GDS with no router violations, and the whole sign-off run on it ends SIGNOFF OPEN: every check
passes except the slew limit on 24 pins at SS and 49 at FF (up to 0.358 ns against 0.32), which stands in
signoff/pending with the planned size and three of our own checks. Setup, hold, clocks, the rtl check, DRC, LVS, IR drop and power pass.
RTL freeze is declared at commit 3f1cc66, with P = 4; later commits change the flow, the checks and the documents.

What is closed: the P choice (P = 4, 2,997 cycles for the (1,024, 512) block, 123,968 synthesized cells against
133,803 at P = 8), the SRAM clock arrival (DR10), the crossbar select fan-out, the done handover (DR15), schedule
errors and the stalling schedule (DR16), the rtl check, setup and hold, the clock slew and port skew, the port
buffers, the scan enable tree, and the hand-off views, whose abstract, GDS and SDC files read back clean. What is open: the slew limit
on a few dozen routed nets, because the ECO round that repairs them stopped on DRT-1231 and is off for the
release; the planned size, which P does not bring near 50,000 cells (DR11); our own port check, which fails on a
hold delay cell in front of one port buffer; our own idle power check, whose gate-level bench does not build with
SAIF tracing on this release; the Liberty models' clock-to-output, up to 11.0 ps off the flat block, on which
`make handoff` fails; and CI's run time of about 40 minutes against the 20-minute aim.

## Targets

Figures come from the second-full-pass run (RTL of commit 3f1cc66, built by make in a clean checkout, sign-off run
at commit 647337e) unless the row says otherwise. The run record says which commit each stage ran from.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1.176 ns | met in the sign-off run, +0.68 ps (-17.2 ps by the flow's own extraction) | second-full-pass |
| Hold at SS and FF in both modes, 8 ps uncertainty | 0 ps | met, +3.6 ps at FF and +26.2 ps at SS | second-full-pass |
| Ring clock and scan shift | 10 ns | met, +5.48 ns | second-full-pass |
| Slew | 320 ps | 0.341 ns on 24 pins at SS, 0.358 ns on 49 pins at FF (open) | second-full-pass |
| Clock slew, skew and port skew | as locked | 18.7 ps clock slew, 53.0 ps skew, 25.3 ps port skew; pass | second-full-pass |
| (1,024, 512) block cycles + 200 x PE count | 4,400 | 2,997 + 800 = 3,797 at P = 4 (2,301 + 1,600 = 3,901 at P = 8, make bench-p8) | bench run workload |
| Die area (locked goal) | 48,300 um2 | 265.68 x 177.12 um, 47,057 um2 | second-full-pass |
| Planned size | about 50,000 placed cells | 127,955 placed cells, 126,393 synthesized (open, DR11) | second-full-pass |
| Synthesized cells (locked planned size 100,000) | 150,000 | 126,393 | second-full-pass |
| SLVT share (own check) | 32% of cells | 24.4% | make final_check, second-full-pass |
| Outline and starting utilization (own check) | 3:2 at 47% | 259.20 x 172.80 um core at 46.98%, 49.5% after routing | make final_check, second-full-pass |
| Pin edges | LLR west, output east, ring north | as placed, held by the floorplan check | CI, make final_check |
| Port buffers (own check) | one buffer on every port | fails on llr_data[46], behind a hold delay cell (open); sign-off's port buffer check passes | make final_check, second-full-pass |
| Layers | M1 to M7 | seven-layer kit copy; no GDS shape above M7 | second-full-pass, make handoff |
| Router violations and DRC | none | 0 after detailed route; 0 DRC violations in the sampled windows | second-full-pass |
| Idle power (own check) | 15% of full load | not measured: the gate-level bench does not build with SAIF tracing (Verilator 5.046 internal error on the testbench's clock fork); 5.6% in the first full pass (open) | make idle_power, second-full-pass |
| Busy power | estimate | 87.1 mW, of which 53.4 mW are the SRAM estimates and 14.0 mW the clock | second-full-pass |
| Static IR drop | 2.5% per rail | 1.62% on VDD (11.3 mV at 0.7 V), 1.53% on VSS, fed over the M7 pins | second-full-pass |
| Testbench mutants | 26 of 30, 14 of 20 in control | 28 of 30 (one proved equivalent), 19 of 20; survivors 6, 16 and 109 argued equivalent in runs/rtl-reopen.rst | second-full-pass |
| Scan shift through every chain (own script) | 9 chains pass, fails on a broken chain | 8 core chains of 1,386 or 1,387 flops and one ring chain of 382 pass on the final netlist | make scan_flush, second-full-pass |
| No control output unknown after reset, four-state (own script) | none | llr_ready, dec_valid, dec_last and ring_out_valid known after both resets and after a core reset from idle | make reset, second-full-pass |
| Coverage of the RTL by the testbench | 90% of lines and branches | 99.95% of lines, 99.66% of branches | second-full-pass |
| Gate-level runs of the bench on the final netlist | pass | 24 of 24 | second-full-pass |

## Using it

The project needs the installed tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME` (default /opt/orfs/flow).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` after checking the tools |
| `make ci` | lock, design, bench, coverage and mutant checks, the flow through global placement, the early sign-off run and the floorplan, scan and port check on the globally placed database |
| `make global_place`, `make place` | setup, synthesis, floorplan, scan replacement, power grid and global placement; then the scan enable tree, repair and detailed placement. Each stage is redone only when the content of its inputs changes |
| `make stitch`, `make cts` | chain stitching with port buffers and the floorplan check, then the clock tree with its SRAM branches and port balancing |
| `make groute`, `make route` | global route with its overflow and timing gates, detailed route with fill |
| `make eco`, `make final` | the estimate-against-extraction comparison and the repair round on the routed database, then extraction, timing reports, GDS, netlist and picture |
| `make signoff` | every stage, our own checks below, the whole `signoff run` into build/signoff/full, then `make reports` |
| `make reports` | timing reports of both modes at SS and FF, the IR report and the busy and idle power report, into build/reports |
| `make handoff` | the hand-off views into build/handoff, each read back (see doc/integration.rst); `make handoff_damaged` shows each read-back failing on a damaged copy |
| `make scan_flush` | our own scan shift simulation through every chain of the final netlist |
| `make reset` | our own four-state reset simulation of the synthesized netlist in Icarus |
| `make idle_power` | our own idle power check: standard-cell power in the idle window of the workload run against its busy window, on the final netlist with its extraction |
| `make final_check` | the floorplan, scan, port and SLVT check on the final database |
| `make bench-p8` | the bench with eight PEs per path, the other buildable P |
| `python3 model/test_model.py` | the reference model's own tests |
| `python3 model/gen_cases.py`, `gen_randsched.py`, `gen_multipass.py` | regenerate the test cases in tests/cases/ |
| `signoff run signoff/pdec.toml --only design,bench --out build/signoff/bench` | the testbench on the RTL |

Open items stand in signoff/pending. The documents are in doc/: the plan (the specification, with floorplan and
clocking), the interface note, the integration notes and the design review. Run records are in runs/.
