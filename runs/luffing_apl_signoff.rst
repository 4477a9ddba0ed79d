Top sign-off
============

``signoff run signoff/luffing_apl.toml --out build/signoff/luffing_apl`` was run five times on the routed top on 2026-12-24. The first two runs were at commit f6d2930, first on the layout that met the clock limits with tap repeaters every 900 um, then on the final layout of the ``eco`` variant (``runs/luffing_apl_route.rst``). Each run took about six minutes. The first ended in ``SIGNOFF FAIL`` with 17 checks passed, the second in ``SIGNOFF OPEN`` with 19 passed and every miss on the pending list.

First run
---------

===========  ======  =====================================================================
Check        Result  Cause
===========  ======  =====================================================================
slack        FAIL    shift-mode hold on the register handshake, -3.661 ns at ss
electrical   FAIL    slew of 0.62 ns at the root's delay chain, and 0.56 to 0.58 ns at the
                     lanes' ``scan_out[1]``
antenna      FAIL    5 nets into lane inputs on met3, ratios up to 1,629.87 against 400
drc, lvs     FAIL    metal fill missing from the GDS, and no sign-off report of the lane
bench        FAIL    0 of 10 runs pass on the RTL
gatesim      FAIL    0 of 20 runs, with the RTL's failures
coverage     ERROR   needs a passing bench run
mutants      ERROR   the workload fails with no mutant on
power, ir    ERROR   ``[power] workload`` names none of the bench's runs
levels       ERROR   no sign-off report of the lane
goals        ERROR   ``bench_anchor_cycles`` not measured
record       ERROR   no row for the top in ``runs/signoff.csv``
===========  ======  =====================================================================

The checks of the layout itself passed: placement, macros, grid, routing, parasitics, corners and clocks, and the constraints (sdc, constrained, exceptions), crossings, structure, equiv and rtl. Setup slack was 1.650 ns and 39,486 endpoints were timed::

    fail hold/shift/ss_100C_1v60: -3.661 ns (at least 0), u_host_port.request_q$_DFF_PP0_/Q to u_host_port.u_request_sync.stage1_q$_DFF_PP0_/D; 42 of 16068 endpoints miss, by 129.9 ns in all
    fail slew/func/ss_100C_1v60: 11 pins over; worst clkbuf_1_0_0_clk/A 0.6238 ns (at most 0.5), top_cts_root17847/X 0.6229 ns (at most 0.5)
    fail nets: 5 nets break an antenna rule: net15666 on met3 at u_lane0/tmpl_pattern[30] (ratio 1598.53, at most 400.00), ...
    fail gds/wires: 4 shapes of the database are missing from the GDS: met2 fill, which belongs on layer 41/28, ...
    error run: macro.report: there is no file build/signoff/apl_lane/report.json

Fixes after the run
-------------------

The shift-mode constraints had no exception between ``clk`` and ``host_clk``, so the 42 paths from the host side of the handshake into the main domain (request, address, data and write flag) were held to a hold check across trees 5 ns apart. The chains are stitched by clock and no shift path crosses, so the shift SDC now bounds both directions by one shift period without a hold check, as the functional SDC does. In a session of the flow's own with the extracted parasitics, shift hold then came out at +0.472 ns at ss.

The root's delay chain ended in a ``clkbuf_4`` that drove the long wire of the root net. Every delay chain now ends in a ``clkbuf_16``, and only the lane pins are left over the slew limit in the flow's own check. Their slew comes from the lane's view, which gives ``scan_out[1]`` 0.531 ns of rise transition with no load, so only the lane can mend it.

The fill is drawn into the GDS by the GDS step, and the antenna nets are protected by the ECO (``make top-eco``), after which the open tool's antenna check finds no net. The SRAMs' ``[[macro]]`` entries now name the run-time LEFs, so that sign-off checks the nets into their inputs as well. The configuration reads the layout of the ``eco`` variant.

Second run
----------

The second run read the ``eco`` layout, with all the fixes above::

    PASS  antenna      1 of 1 items passed, 85 s
    PASS  slack        45 of 45 items passed, 116 s
    PASS  clocks       16 of 16 items passed, 201 s
    PASS  routing      6 of 6 items passed, 281 s
    OPEN  electrical   17 of 19 items passed, 115 s
            fail slew/func/ss_100C_1v60: 8 pins over; worst u_lane2/scan_out[1] 0.5716 ns (at most 0.5), wire24492/A 0.5716 ns (at most 0.5)
    OPEN  drc          2 of 3 items passed, 275 s
            error run: macro.report: there is no file build/signoff/apl_lane/report.json
    SIGNOFF OPEN luffing_apl (not signed off): 19 passed; open: bench, coverage, mutants, gatesim, power, ir, drc, lvs, electrical, levels, goals, record; not applicable: frozen, rebuilt, faults

=====================================  ==========  ==========
Figure                                 First run   Second run
=====================================  ==========  ==========
setup slack (ns)                       1.650       1.226
hold slack (ns)                        -3.661      0.113
clock latency, ss (ns)                 5.283       5.177
clock skew (ns)                        0.390       0.429
port skew (ns)                         0.190       0.205
clock slew at tt (ps)                  115.6       115.7
router violations                      0           0
wire length (um)                       2,645,280   2,653,626
=====================================  ==========  ==========

Hold slack is the least over both modes and all three corners (0.113 ns at ff). The electrical misses are the lanes' ``scan_out[1]`` pins alone.

Not checked
-----------

The kit's DRC and LVS decks did not run on the top, because both need the lane's own sign-off report at ``build/signoff/apl_lane/report.json``, and the lane has been run only in parts so far. As a stand-in, the kit's ``sky130A_mr.drc`` was run by hand on the ``eco`` GDS with its front-end, back-end and off-grid rules and without density, and found no violation in 23 minutes. LVS of the top was not run. The levels check waits for the same report. The bench fails on the RTL in all ten runs, so power, IR drop, coverage, mutants, gate-level simulation and the throughput goal were not measured. Between the two runs a second list of open items (``tb/pending``) stood for a while beside ``signoff/pending``, and sign-off refused to start until it was gone::

    SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one

Third run, commit c66f722
-------------------------

``make signoff`` rebuilt both levels and ran the command on the lane and then on the top, after the RTL and bench fixes and the new clock tree (``runs/luffing_apl_cts2.rst``). The top's run took 26 minutes::

    PASS  slack        45 of 45 items passed, 136 s
    PASS  clocks       16 of 16 items passed, 219 s
    FAIL  crossings    7 of 9 items passed, 77 s
            fail unlisted/func: 2 crossings with no [[crossing]] entry: u_main_reset_sync.stage2_q (clk) to u_host_port.main_alive_stage_q (host_clk). ...
    FAIL  levels       0 of 2 items passed, 0 s
            fail apl_lane: build/signoff/apl_lane/report.json says FAIL
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL luffing_apl (not signed off): 19 passed; failed: coverage, mutants, gatesim, crossings, power, ir, drc, lvs, electrical, levels, goals; open: record

Bench, gate-level runs (20 of 20), coverage (99.7% of lines, 99.6% of branches), mutants (28 of 30, and 18 of 20 in control logic), power, IR drop (0.21%), DRC, LVS, the electrical limits and the throughput goal all passed, and each of them failed only for its old row in ``signoff/pending`` that nothing fails under any more. The rows were removed. The real misses were two:

- crossings: the host port has cleared its view of the main domain at once on a main reset since the acknowledge fix, through two host_clk flip-flops with the main reset on their clear pins, and the configuration still named the old synchronizer. The entry now lists it as a reset crossing, and ``signoff run signoff/luffing_apl.toml --only crossings`` passes (commit c097799).
- levels: the lane's own report is not PASS (its mutants, see ``runs/apl_lane_signoff.rst``).

=====================================  ============  ============
Figure                                 Second run    Third run
=====================================  ============  ============
setup slack, ss (ns)                   1.226         1.359
hold slack, ff (ns)                    0.113         0.133
clock latency, ss (ns)                 5.177         4.934
clock skew (ns)                        0.429         0.262
port skew (ns)                         0.205         0.107
clock slew at tt (ps)                  115.7         134.4
IR drop (%)                            \-            0.21
power, workload (mW)                   \-            89.2
DRC violations                         \-            0
=====================================  ============  ============

The power figure includes the SRAMs at the limits' 8 mW each. Figures that rest on the SRAMs' typical-only timing view are estimates.

Fourth run, commit 9b8b561
--------------------------

After the register gates of commit 421a144 (``runs/luffing_apl_power.rst``) the top passed 28 checks. Electrical failed at ss in both modes::

    fail slew/func/ss_100C_1v60: 10 pins over; worst ANTENNA_140/DIODE 0.5757 ns (at most 0.5), u_lane2/tmpl_pattern[16] 0.5757 ns (at most 0.5)

The nets were long wires into lane pins, loaded by the global route's antenna diodes after the flow's own slew repair. A second slew repair with a 20% margin after the diodes (commit 25f3a13) fixed them. Levels failed because the lane's report was not PASS.

Fifth run, commit 97c6b11
-------------------------

``SIGNOFF_ARGS=--record make signoff`` rebuilt both levels and ran the command on the lane and the top with ``--record``, and then the project's checks. The whole run took 42 minutes, the top's part 25::

    PASS  crossings    10 of 10 items passed, 81 s
    PASS  electrical   19 of 19 items passed, 140 s
    PASS  slack        45 of 45 items passed, 141 s
    PASS  coverage     3 of 3 items passed, 253 s
    PASS  gatesim      20 of 20 items passed, 298 s
    PASS  power        4 of 4 items passed, 503 s
    PASS  mutants      2 of 2 items passed, 555 s
    PASS  ir           2 of 2 items passed, 632 s
    PASS  lvs          12 of 12 items passed, 933 s
    PASS  drc          3 of 3 items passed, 1476 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS luffing_apl: 30 passed; not applicable: frozen, rebuilt, faults, record

=====================================  ============  ============
Figure                                 Third run     Fifth run
=====================================  ============  ============
setup slack, ss (ns)                   1.359         1.600
hold slack, ff (ns)                    0.133         0.121
clock latency, ss (ns)                 4.934         4.882
clock skew (ns)                        0.262         0.255
port skew (ns)                         0.107         0.095
clock slew at tt (ps)                  134.4         115.0
IR drop (%)                            0.21          0.21
power, workload (mW)                   89.2          86.4
mutants, all and control               28, 18       27, 17
DRC violations                         0             0
=====================================  ============  ============

The record check compares later runs with the figures written to ``runs/signoff.csv`` by this run.
