Second full pass
================

The whole flow from the RTL of commit 3f1cc66 (P = 4, the RTL freeze of the reopen) to a routed, filled and
streamed block, followed by the full ``signoff run signoff/pdec.toml`` and our own checks. It ran by make in a clean
checkout (``git clone`` of the repository, build/ linked to an empty folder). The stages up to global placement
ran at commit 0fe4e50, placement and stitching at 23da4af, and the clock tree and global route at 6b261a4.
Detailed routing and the first eco run began at 2a28088, the second eco run at 62443b9, and the third, the final
stage and the first sign-off run at f90d087; the second sign-off run followed at 647337e. Later commits changed
the flow files of the later stages while the run went on, and the checkout was pulled before each stage began, so
each stage ran from the files of the commit named. The content stamps kept every finished stage when later
commits left its inputs alone. From the first stage to the end of the second sign-off run the checkout took 5 h 42
min of wall time, waits for fixes included; it was not one uninterrupted ``make signoff``.

.. image:: second-full-pass.png
   :width: 600

Timing through the flow
-----------------------

Setup at SS and hold at SS and FF, from each stage's own timing report, in ps. The stages repair setup in the
functional mode and hold in both modes.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS / TNS at SS
     - Hold WNS at SS
     - Hold WNS at FF
   * - Global placement, ideal clocks
     - -39.2 / -1,906
     - not judged
     - not judged
   * - End of placement
     - +9.5 / 0
     - not judged
     - not judged
   * - After the tree, before repair
     - -133.2 / -3,174
     - -38.7
     - -35.0
   * - End of the clock tree stage
     - +1.0 / 0
     - +27.4
     - +9.2
   * - Global route, before repair
     - -61.1 / -4,434
     - +29.5
     - +6.2
   * - Global route, after repair (aim +20 setup, +10 hold)
     - +12.0 / 0
     - +31.2
     - +6.9
   * - Detailed route, extracted
     - -17.2 / -35
     - +25.8
     - +3.2
   * - ECO round (stopped on DRT-1231, not used)
     - +5.2 / 0 estimated before its reroute
     - +28.1
     - +5.9
   * - Final, extracted (the routed block unchanged)
     - -17.2 / -35
     - +25.8
     - +3.2
   * - Sign-off run
     - +0.68 / 0
     - +26.2
     - +3.6

The tree stage starts from a worse setup figure than the first pass (-133.2 ps against -41.3), because the
macros are now clocked about 27 ps earlier than before, which shortens every path into a macro by as much.

Stage run times on eight threads (twelve for detailed routing): synthesis 402 s, floorplan 31 s, scan 21 s, grid
237 s, global placement 1,176 s, placement 319 s, stitching 336 s, clock tree 1,441 s, global route 696 s,
detailed route 5,999 s, final 551 s.

Clock structure
---------------

From ``build/cts/clock_report.txt``::

    tree       corner clock     pins     mean      min      max     skew
    registers  slow   core_clk 11094    372.5    340.5    388.2     47.7
    registers  slow   ring_clk   382    145.1    141.7    155.6     13.9
    sram       slow   core_clk    45    309.0    291.5    329.3     37.8
    sram offset slow   mean   -63.4 ps  earliest   -80.9 ps  latest   -43.1 ps
    sram offset fast   mean   -46.2 ps  earliest   -70.2 ps  latest   -31.5 ps

Every SRAM clock gate now takes the ungated clock (DR10), so the macros are clocked 43 to 81 ps ahead of the
register mean at SS, against the planned 40 to 80 ps. The first pass had 36 ps on average, with one write clock
5 ps late. The tree needed 855 hold buffers against 795. The worst hold endpoints before repair were scan inputs
(``smallblock.first_half[8][10]/SI``), so the hold buffers follow the scan paths rather than the SRAM offset.

The core reset synchronizer's first stage sat on a trunk net of the tree in the first pass (138 ps of clock slew
at TT against 60). The stage now gives such a pin a leaf buffer of its own; one was needed. No port register was
more than 25 ps from the register mean, so no port delay buffer was added (the first pass had llr_in.port_valid
59.2 ps early).

Scan enable and ports
---------------------

The scan enable is built as a tree by location at placement: 683 buffers for 11,522 pins, leaves of at most 24
pins, 156.5 ps of slew at SS on the placed database. Timing-driven global placement had put 377 buffers of its own
on it, which the stage removes first. The later stages read scan_en as a constant, which repair skips, so the
clock tree stage measures the tree in shift mode (310 ps at its end, with the hold buffers on the scan paths)
and the eco stage judges and repairs slew with scan_en free. The stitch stage buffers every scan input and runs
the floorplan check, whose port check passed (each input drives one buffer alone).

Estimate against extraction
---------------------------

The eco stage compares the global route estimate of every net with the routed extraction
(``build/eco/correlation.txt``), on nets whose routed length is at least 60% on one layer::

    layer    nets  length_um   c_ratio   r_ratio ext_fF/um est_fF/um ext_ohm/um est_ohm/um
    M2       3952      47688     1.007     0.900    0.1810    0.1809      56.80      64.33
    M3       6132     113382     1.014     0.899    0.1674    0.1643      48.66      53.28
    M4       3762     127405     1.047     0.911    0.1968    0.1848      30.63      32.78
    M5        756      40449     0.969     0.936    0.1704    0.1746      23.94      25.33
    M6       1484      77277     0.925     0.932    0.1967    0.2103      17.80      18.86
    M7         41       2655     0.655     0.945    0.1527    0.2383      16.34      17.23
    All 32760 nets of 5 um and more
    mean c_ratio 1.019  mean r_ratio 0.917

Per layer the estimate is close: capacitance within 5% on M2 to M5, resistance 6 to 10% high. M6 and M7 carry the
extraction rules' capacitance in the estimate since this pass, which now reads 7% and 35% high there (M7 holds
only 41 such nets). The worst nets by capacitance are long nets of 120 to 215 um whose extraction is 6 to 9 fF
above the estimate, about a quarter. The routed block read -17.2 ps against +12.0 ps estimated, a gap of 29 ps
(the first pass: -60.8 against -11.1, a gap of 50 ps). Global route repair's aim of +20 ps covers most of it;
the rest is on those long nets, where the router's detours are longer than the global route's.

ECO round
---------

The routed block missed setup by 17.2 ps on five endpoints and had 49 slew and capacitance violations, judged with
scan_en free. The eco stage ran three times. The first run stopped after its extraction, because the extraction script
ended with ``return`` at top level, which OpenROAD refuses; the script now ends with ``exit``. The second run
repaired slew (11 buffers on 9 nets) and setup by sizing and pin swaps (+5.2 ps estimated, hold +28.1 ps at SS and
+5.9 ps at FF), placed two buffers at their loads and took 36 nets off for rerouting. Its detailed route then
stopped::

    [ERROR DRT-1231] Pin core.list.u_paths.metric\[10\]/SE does not have access point
    Error: eco.tcl, 243 DRT-1231

There was no time left for another round, so the eco stage was set to pass the routed database on unchanged
(``ECO_ROUND ?= no``, its third run), and the final stage and sign-off run read the routed block as it is. The stage now retries
the route with the wires of the stopped pin's cell removed, as ``signoff help closing`` advises; that
retry has not run on the block. The repair round itself also met EST-0027 (no estimated parasitics after the
incremental global route started), so its slew repair may have judged wires by the wire load model; only 9 of the
49 violations were found.

Final block
-----------

From ``build/final/summary.txt`` (our own extraction of the routed block)::

    standard cells      126397
    cell area           16228.9 um2
    utilization         49.5 %
    LVT 20.1 %, RVT 55.5 %, SLVT 24.4 % of cells
    func    slow  setup wns    -17.2 ps  tns      -35.0 ps  hold wns     25.8 ps
    func    fast  setup wns    242.8 ps  tns        0.0 ps  hold wns      3.2 ps
    shift   slow  hold wns     25.8 ps;  fast  hold wns      3.2 ps

The worst path no longer starts at the crossbar select, which the RTL now copies for every lane. It runs from the
list unit's REP-sum flag to the path metrics, through 21 cells::

    391.13 ^ core.list.u_node.sums_repetition/CLK (SDFHx1_ASAP7_75t_L)
     91.98  483.10 ^ core.list.u_node.sums_repetition/QN
     53.77  536.87 ^ place23838/Y (BUFx5_ASAP7_75t_L)
     91.20  628.07 ^ place23837/Y (BUFx2_ASAP7_75t_L)
     ...
      0.07 1509.74 v core.list.u_paths.change_metric[81]/D (SDFHx1_ASAP7_75t_L)
    -17.16   slack (VIOLATED)

The 49 slew misses (up to 362 ps against 320) are on the input pins of gates behind placement buffers and a few
logic gates with long routed wires, listed in ``build/final/electrical.txt``. That report is made in the functional mode, where the scan
enable is a constant, so it does not judge the scan enable tree; the sign-off run does.

Sign-off
--------

``make -j 4 signoff SIGNOFF_JOBS=12`` started at commit f90d087, after the final stage, and ran the whole sign-off
run beside our own checks. It ended::

    SIGNOFF FAIL pdec (not signed off): 24 passed; failed: rtl, slack, clocks, electrical, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

The rtl, slack and clocks checks failed only on their pending rows from the first pass ("nothing fails under the
pending row ...: remove the row"), and so did the port buffer item of the electrical check. The record check failed
because runs/signoff.csv held the figures of the first pass (2,301 cycles at P = 8). Once signoff/pending was
brought up to date, the run was made again at commit 647337e with ``make signoff_run SIGNOFF_ARGS=--record``,
which writes runs/signoff.csv, and ended after 51 minutes on ten jobs::

    SIGNOFF OPEN pdec (not signed off): 27 passed; open: electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The only open item is the slew limit, which stands in signoff/pending. The record check is not applicable in a
run that records.

.. list-table::
   :header-rows: 1

   * - Class
     - Checks
     - Result
   * - Function
     - design, bench, coverage, mutants, gatesim
     - pass: 12 runs; 99.95% of lines and 99.66% of branches; 28 of 30 and 19 of 20 mutants; 24 netlist runs
   * - Logic
     - size, equiv, rtl, structure, crossings
     - pass: 126,393 synthesized cells; every register of the RTL paired with the netlist (six bits of
       ``core.control.raw_address`` are only in the RTL, since only their compare with 192 is used)
   * - Layout
     - placement, macros, grid, routing, power, ir, drc, lvs
     - pass: 87.1 mW in the busy window with the macro estimates (53.4 mW), 1.62% drop on VDD and 1.53% on VSS;
       0 DRC violations in the sampled windows
   * - Timing
     - corners, parasitics, slack, clocks, sdc, constrained, exceptions
     - pass: setup +0.68 ps at SS, hold +3.6 ps at FF; clock slew 18.7 ps, port skew 25.3 ps
   * - Timing
     - electrical
     - fail, open: slew 0.341 ns on 24 pins at SS and 0.358 ns on 49 pins at FF, against 0.32

The sign-off run reads setup at SS as met by 0.68 ps where our own extraction reads -17.2 ps on the same database.
The two use the same rule set, so the difference lies in the timer's settings (the sign-off run's own derates and
corners), which we did not trace.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan_flush``
     - pass: 9 chains (1,387, 1,387, 1,387, 1,386, 1,387, 1,387, 1,387, 1,386 and 382 flops), 4,224 shifts
   * - ``make reset``
     - pass on the synthesized netlist: no control output unknown after either reset
   * - ``make final_check``
     - fail on one item: ``ports/buffers: llr_data[46] drives hold25690/A``. Hold repair at the clock tree stage
       put a delay cell (HB4xp67) between the port and its port buffer. Outline 3:2 at 46.98%, SLVT 24.4%, macros,
       supplies, pins, layers, scan and chains pass
   * - ``make idle_power``
     - cannot run: the gate-level bench does not build with SAIF tracing

The idle power bench does not build on this release: Verilator 5.046 stops with an internal error
(V3Localize.cpp:210) on the testbench's clock fork once SAIF tracing is on. The same bench builds without tracing
in every sign-off bench and gate-level run, so the fault follows the testbench changes of this pass together with
tracing. Three ways round it were tried and failed: turning off the localize pass (another internal fault),
leaving the testbench's file out of the trace (the bench built, but the block below it was not dumped either),
and leaving out only the testbench's own scope (the same internal error). The idle figure is therefore not
measured on this release; the first full pass gave 5.6%.

Hand-off views
--------------

``make handoff`` on the final database wrote the abstract, GDS, netlists, SPEF, SDC files, Liberty models and
setup files, and read each back:

- abstract: 265.680 x 177.120 um, 146 pins with the database's layers and edges, M1 to M7 blocked; pass;
- GDS: top cell pdec, 146 pin labels on the abstract's layers, nothing above M7; pass;
- SDC of both modes at SS, TT and FF: read with the netlist and SPEF without a warning, 142 ports constrained;
  pass;
- Liberty models against the flat block: input setup and hold agree within 0.01 ps, but clock-to-output is up to
  8.8 ps (SS), 9.7 ps (TT) and 11.0 ps (FF) more optimistic in the model on the ``dec_data`` outputs, against
  the 3 ps tolerance, so ``make handoff`` fails there (8 checks passed, 63 port checks failed). The cause was not
  traced.

Reports
-------

``make reports`` wrote the timing reports and then stopped, because the power report reads the idle power check's
figures, which do not exist on this release. So the IR and power reports were not written; their figures are in
the sign-off section above. From ``build/reports/timing/summary_func_SS.txt`` and ``summary_func_FF.txt``::

    func mode, SS corner, extracted parasitics
    setup  worst     -17.2 ps  total negative      -35.0 ps
           core_clk       -17.2 ps  core.list.u_node.sums_repetition/QN -> core.list.u_paths.change_metric[81]/D
           ring_clk      5516.1 ps  ring_in_valid -> ring_node.read_shift[9]/D
    hold   worst      25.8 ps  total negative        0.0 ps
    func mode, FF corner, extracted parasitics
    hold   worst       3.2 ps  total negative        0.0 ps
           core_clk         3.2 ps  core.list.u_node.g_path[5].u_search.rank[57]/QN -> ...magnitude[20]/SI

``make handoff_damaged``, which shows each read-back failing on a damaged copy, stops at the read-back of the
undamaged views while the model check fails, so it was not seen to run on the release views; it was seen to fail
each damaged view on a small test block.

What failed or went unchecked
-----------------------------

- The ECO round stopped on DRT-1231 and is off, so the 49 slew misses stay open.
- Our port check fails on the hold delay cell in front of llr_data[46]'s port buffer.
- The Liberty models' clock-to-output is up to 11.0 ps off the flat block.
- The idle power check cannot run, so neither can the power and IR reports of ``make reports``.
- The scan enable tree is judged in shift mode only at the clock tree stage (310 ps there) and in the sign-off
  run; the routed tree passed sign-off's slew check.
- The gap between our extraction's -17.2 ps and sign-off's +0.68 ps is not explained.
