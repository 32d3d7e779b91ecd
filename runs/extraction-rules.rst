Extraction rules: the flow against sign-off
==========================================

The release database reads a setup WNS of -17.2 ps at SS in the flow's own final stage, and +0.68 ps in the
sign-off run. Both reports end at ``core.list.u_paths.change_metric[81]/D`` on the same path from
``core.list.u_node.sums_repetition``. We put the two analyses side by side and swapped their inputs one at a time.

Cause
-----

The whole gap is in the parasitics. Libraries, corners, derates (0.95/1.05, SRAM 0.90/1.10), uncertainty
(35 ps setup, 8 ps hold), driving cells, loads and the SDC are the same in both, and the flow's own two-corner
session reproduces every sign-off figure to 0.01 ps once it reads the sign-off SPEF (table below). The resistance
of every net is identical in the two SPEFs. The total capacitance is 5.3% higher in ours (ground +15.5%,
coupling -1.2%).

The two extractions differ only in the rule file. The flow uses the seven-layer copy written by the setup stage,
and sign-off uses the kit's ten-layer file on the same seven-layer database. A re-extraction of the final
database with each file gives both SPEFs byte for byte. OpenRCX files the over and under tables by the rule
file's layer count (11 with the kit's file) and looks them up by the smaller of that count and the database's
(8), so a wire with metal above and below gets the table of another layer pair. An M3 wire between M2 and M4
reads the table for M3 over M1 under M8, for example. We checked this by copying the M3 OVER 2 UNDER 4 values
into the M3 OVER 1 UNDER 8 table of a scratch copy of the kit's file, which moved the sign-off-style M3 ground
capacitance from 0.0527 to 0.0620 fF/um (ours 0.0669).

Ground capacitance of nets with at least 80% of their length on one layer, in fF/um:

===== ===== ================= =============== ====================
layer nets  seven-layer rules kit rules        kit rules, M3 table
                              (sign-off)       corrected
===== ===== ================= =============== ====================
M2    1116  0.0901            0.0874           0.0892
M3    2954  0.0669            0.0527           0.0620
M4    1786  0.0655            0.0600           0.0611
M5    404   0.0687            0.0574           0.0577
M6    853   0.0763            0.0743           0.0745
M7    28    0.1013            0.1007           0.1008
===== ===== ================= =============== ====================

The flow's figure is therefore the consistent one, and the sign-off figure was about 18 ps optimistic on this
path.

Worst endpoint
--------------

All delays in ps at SS, late for launch and data, early for capture. C is the wire capacitance of the net driven
by the stage (ground and coupling), R its resistance, both from the two SPEFs.

================================ ======= ======== ====== ========= ========= ======= =======
stage                            flow    sign-off diff   C flow fF C s/o fF  R ohm   layers
================================ ======= ======== ====== ========= ========= ======= =======
core_clk port, launch            72.18   69.25    +2.93  14.67     13.72     2249    M5
clock tree to sums_repetition    318.94  317.28   +1.66
sums_repetition CLK to QN        91.98   90.76    +1.22  1.84      1.65      692     M2-M4
place23838 and wire              79.15   77.76    +1.39  10.36     9.69      2919    M2-M4
_183956_ AND4 and wire           46.51   44.07    +2.44  2.57      2.08      679     M3
_185127_ NOR2 and wire           82.36   79.95    +2.41  16.93     16.20     2390    M4, M6
_185405_ AO221 and wire          91.42   88.98    +2.43  6.44      5.98      1668    M2-M4
other 20 data stages             727.19  717.98   +9.21
arrival at D                     1509.74 1486.04  +23.70
core_clk port, capture           60.66   58.01    +2.65  14.67     13.72     2249    M5
clock tree to change_metric CLK  282.34  279.54   +2.80
clock uncertainty                -35.00  -35.00   0.00
CRPR credit                      27.26   26.92    +0.34
library setup time               -18.68  -18.74   +0.07
required                         1492.58 1486.72  +5.86
slack                            -17.16  +0.68    -17.84
================================ ======= ======== ====== ========= ========= ======= =======

Of the 17.84 ps, the data path takes 19.11 ps (10.4 ps on nets mainly on M3, 3.5 on M4, 3.0 on M4/M6, 2.2 on
M2), the launch clock 4.59 ps (2.93 of it on the M5 net from the core_clk port), and the capture clock gives
back 5.45 ps, CRPR 0.34 ps and setup time 0.07 ps. Slews follow the capacitance (D pin 12.5 against 12.4 ps,
OAI21 _149449_ output 157.9 against 157.2 ps).

Other differences, with no effect on the figures:

- Sign-off reads its own copy of the SEQ Liberty (see below). In func mode the flow's session with the kit's
  SEQ files and the sign-off SPEF gives the same figures.
- Sign-off runs one corner a session and reads the SPEF again after the SDC. The flow's two-corner session reads
  the macro Liberty files twice (warning STA-1140), which is harmless.
- Both read L, R and SL cells and the three macro views, and the same SDC, with propagated clocks and OCV.

Figures
-------

The flow columns are scratch sessions on the final database with the flow's settings (two corners, kit
Liberty), the third one with the extraction re-run through ``flow/extract.tcl`` after the change.

===================== ========== ============= ============= ================ ========
mode, check           flow, own  flow, s/o     extract.tcl   flow, s/o SPEF   sign-off
                      SPEF       SPEF          after change  and s/o SEQ lib  run
===================== ========== ============= ============= ================ ========
func SS setup WNS     -17.16     +0.68         -17.2                          +0.68
func SS hold WNS      25.81      26.24         25.8                           26.24
func FF setup WNS     242.79     245.64        242.8                          245.68
func FF hold WNS      3.24       3.56          3.2                            3.56
shift SS setup WNS    5516.18    5518.65                     5481.25          5482.04
shift SS hold WNS     33.16      33.28                       26.24            26.24
shift FF setup WNS    5688.50    5690.03                     5659.64          5659.68
shift FF hold WNS     2.00       2.04                        3.56             3.56
===================== ========== ============= ============= ================ ========

In shift mode (scan_en held at 1) a second difference shows. Sign-off reads its own copy of the SEQ Liberty,
which drops the ``when`` condition of the clock gates' GCLK fall arcs. With the kit's files and scan_en at 1 the
registers behind the gates are not timed (the SS hold path from ``u_search.rank[57]`` is missing, and the worst
hold moves to an input port at 33.3 ps). The flow's final stage times shift with scan_en free for this reason,
so its own shift rows are not comparable with sign-off's. The 0.8 ps left at shift SS setup was not looked into.

Change
------

The sign-off configuration now lists the SS, TT and FF corners with the setup stage's seven-layer rules as their
extraction rules (``rcx`` under ``[[corner]]`` in signoff/pdec.toml), so that sign-off extracts the block as the
flow does. ``flow/lib.tcl`` gets a proc ``extract_with_rules`` that stops extraction when the rule file's
LayerCount differs from the database's routing layer count, and ``flow/extract.tcl`` and ``flow/finish.tcl``
extract through it. It fails on the kit's ten-layer file (``holds 10 layers and the database 7 routing layers``)
and passes on the seven-layer copy, whose SPEF it reproduces byte for byte. The flow's own extraction,
estimates and derates are unchanged, so no stage decides differently than before. Every stage already judged by
the numbers that sign-off now reads.

``signoff run signoff/pdec.toml --only slack,electrical`` on the release database with the new corners::

    fail setup/func/SS: -0.017159 ns (at least 0), core.list.u_node.sums_repetition/QN to
        core.list.u_paths.change_metric[81]/D; 5 of 24779 endpoints miss, by 0.03497 ns in all
    figures: period_ns=1.176 setup_slack_ns=-0.017159 hold_slack_ns=0.003237
    slew/func/SS fail 39 pins over; worst _166944_/A1 0.3448 ns
    slew/func/FF fail 49 pins over; worst _166944_/A1 0.3615 ns

This is the flow's own figure to the hundredth of a picosecond (-17.16 ps, TNS -35.0 ps, hold +3.24 ps at FF).
The slew misses grow with the capacitance, from 24 to 39 pins at SS and from 0.358 to 0.3615 ns at FF, all on
the 86 loads of one placement buffer's net (``place18816``). Release 1.0 therefore did not meet setup at SS by
17.2 ps, although its sign-off run passed the check.

Not done
--------

- The full technology LEF (M1 to M9) with routing held to M2 to M7 would also give the extractor matching layer
  counts. It was not tried, since the seven-layer stack is a requirement of the block.
- The 0.8 ps left at shift SS setup between the flow's scratch session and sign-off was not looked into.
