Release 1.1 sign-off
====================

Release 1.1 is commit 41cd3d7. ``SIGNOFF_ARGS=--release make signoff`` was run on 2026-12-24 in a fresh clone of that commit, with ``build/`` a link to an empty folder, so both levels were rebuilt from the RTL to GDS before the sign-off command ran. ``make handoff`` followed in the same clone. A release run counts no extra bench, and it compares every figure with ``runs/signoff.csv`` without writing it. The top's record was renewed by ``signoff run signoff/luffing_apl.toml --record`` on the first layout of this release (commit 0071e60, committed as f6ef06e). The lane did not change, and its record stands.

Result
------

Both levels passed at the release bars, and all 13 steps of the project's checks passed::

    signoff: [signoff_lane] pass
        SIGNOFF PASS apl_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    signoff: [signoff_top] pass
        SIGNOFF PASS luffing_apl: 31 passed; not applicable: frozen, rebuilt, faults
    13 passed, 0 failed

The lane's layout took 54 s and the top's 325 s. The sign-off command took 436 s for the lane and 1,777 s for the top.

The first release run, at commit f6ef06e, gave ``SIGNOFF PASS`` at both levels with the same figures, and failed one project step, ``xprop_fault``::

    xprop: CONTROL without reset, flip-flops start unknown
    xprop: 48 registers read
    xprop: 0 unknown or wrong values
    signoff: failed steps: xprop_fault
    12 passed, 1 failed

That step must fail on a netlist whose ``CONTROL`` register takes no reset. The register now sits behind the settings gate, which is open in reset, so it clocks in its zero data during reset even without its reset pin, and the bad input no longer showed anything. Commit 41cd3d7 ties off the reset of the ``STATUS`` write refused flag instead, which stays on the free clock. No layout changed between the two runs.

Targets of this release
-----------------------

===========================================================  ============  =============  ====================
Target                                                       Release 1.0   Release 1.1    Limit
===========================================================  ============  =============  ====================
Placed cells of the top (without fill, decap and tap cells)  35,592        26,925         at most 29,000
Full-load standard-cell power, whole design                  36.602 mW     32.720 mW      at most 33.0 mW
Idle standard-cell power, worst frame gap                    14.4%         11.5%          at most 13.5%
Die area of the top                                          5,851,224     5,851,224 um²  no larger
===========================================================  ============  =============  ====================

The placed cells are sign-off's ``placed_cells`` figure. Power is ``make check-power`` with the method of release 1.0::

    power: full load 32.720 mW of standard cells (43.461 mW with macros)
    power: idle gap1, 66956 to 92556 ns: 3.760 mW of standard cells (3.922 mW with macros), 11.5% of full load
    power: idle gap2, 240081 to 243356 ns: 3.641 mW of standard cells (3.731 mW with macros), 11.1% of full load
    power: idle marked, 241106 to 243606 ns: 3.630 mW of standard cells (3.720 mW with macros), 11.1% of full load
    power: target full load at most 33.0 mW: met, 32.720 mW
    power: target idle at most 13.5% of full load: met, worst gap1 11.5%

Lane
----

The lane's RTL, flow and layout did not change. It passed with the figures of release 1.0: setup +0.293 ns, hold +0.085 ns, power 2.6494 mW, IR drop 0.001%, mutants 29 of 30 and 17 of 20 in control, coverage 100% of lines and branches, and the outline goal at 448,807 um².

Top
---

Excerpt of the top's report::

    PASS  crossings    10 of 10 items passed, 75 s
    PASS  slack        45 of 45 items passed, 170 s
    PASS  bench        16 of 16 items passed, 176 s
    PASS  clocks       16 of 16 items passed, 269 s
    PASS  gatesim      24 of 24 items passed, 300 s
    PASS  coverage     3 of 3 items passed, 320 s
    PASS  power        4 of 4 items passed, 364 s
    PASS  ir           2 of 2 items passed, 625 s
    PASS  mutants      2 of 2 items passed, 766 s
    PASS  lvs          12 of 12 items passed, 1095 s
    PASS  drc          3 of 3 items passed, 1768 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS luffing_apl: 31 passed; not applicable: frozen, rebuilt, faults

Setup +1.056 ns and hold +0.128 ns (release 1.0: +1.600 and +0.121 ns). Sign-off's power estimate of the workload is 83.22 mW with the SRAMs, against 87.46 mW in release 1.0. Mutants 27 of 30 and 16 of 20 in control, with seven survivors, one of them new (the search counter's increment condition stuck at 1, ``doc/verification.rst``). Coverage 99.68% of lines and 99.26% of branches. Static IR drop 0.202% on VDD and 0.189% on VSS, against 2%.

Project checks
--------------

::

    signoff: [lane_layout] pass (54 s)
    signoff: [top_layout] pass (325 s)
    signoff: [signoff_lane] pass (436 s)
    signoff: [signoff_top] pass (1777 s)
    signoff: [flat] pass (279 s)
        flat: pass  setup/func/ss_100C_1v60  worst setup slack 0.293 ns
        flat: pass  hold/func/ss_100C_1v60  worst hold slack 0.509 ns
        flat: pass  sram_slew/func/ss_100C_1v60  largest slew 0.349 ns at u_tile_sram1.u_macro/din0[17] over 338 SRAM inputs, limit 0.50
        flat: pass  insertion/func/ss_100C_1v60  largest insertion delay 5.400 ns, limit 6.0
        flat: pass  skew/func/ss_100C_1v60  skew 0.346 ns across lane flops, top flops and SRAM clock pins, limit 0.7
        flat: pass  setup/func/ff_n40C_1v95  worst setup slack 4.488 ns
        flat: pass  hold/func/ff_n40C_1v95  worst hold slack 0.085 ns
        flat: pass  sram_slew/func/ff_n40C_1v95  largest slew 0.155 ns at u_tile_sram1.u_macro/din0[17] over 338 SRAM inputs, limit 0.50
        flat: pass  insertion/func/ff_n40C_1v95  largest insertion delay 2.038 ns, limit 6.0
        flat: pass  skew/func/ff_n40C_1v95  skew 0.211 ns across lane flops, top flops and SRAM clock pins, limit 0.7
        flat: pass  setup/shift/ss_100C_1v60  worst setup slack 16.305 ns
        flat: pass  hold/shift/ss_100C_1v60  worst hold slack 0.509 ns
        flat: pass  sram_slew/shift/ss_100C_1v60  largest slew 0.349 ns at u_tile_sram1.u_macro/din0[17] over 338 SRAM inputs, limit 0.50
        flat: pass  setup/shift/ff_n40C_1v95  worst setup slack 18.238 ns
        flat: pass  hold/shift/ff_n40C_1v95  worst hold slack 0.085 ns
        flat: pass  sram_slew/shift/ff_n40C_1v95  largest slew 0.155 ns at u_tile_sram1.u_macro/din0[17] over 338 SRAM inputs, limit 0.50
    signoff: [hold] pass (1 s)
        hold: pass  both levels with 4 lanes: 30952 of 1322393 um2, 2.34%, limit under 8.0%
    signoff: [power] pass (239 s)
        power: pass  idle gap1 11.5%, gap2 11.1%, marked 11.1% of full load, worst gap1, limit 15%
    signoff: [scan] pass (3 s)
        scan: 0 errors
    signoff: [xprop] pass (1 s)
        xprop: 0 unknown or wrong values
        xprop: 0 unknown or wrong values
        xprop: 0 unknown or wrong values
    signoff: [xprop_fault] pass (2 s)
        xprop: STATUS write refused flag without reset, flip-flops start unknown
        xprop: unknown read data 0000000X at address 01
        xprop: STATUS write refused flag without reset, flip-flops start ones
        xprop: read data 00000004 at address 01, reset value 0
    signoff: [floorplan_lane] pass (7 s)
        floorplan: 9 checks, 0 failed
    signoff: [floorplan_top] pass (19 s)
        floorplan: 34 checks, 0 failed
    signoff: [lane_bench] pass (9 s)

The three ``xprop`` lines are the RTL, then the netlists from flip-flops that start unknown, then from flip-flops that start at 1. The step ``xprop_fault`` passes when the netlist half fails on both of its bad inputs, the skipped reset and the flag without reset. The flat check now also holds every SRAM input to 0.5 ns.

Hand-off
--------

``make -j4 handoff`` ran in the same clone after the sign-off and took about 13 minutes. It wrote 54 files (512 MB) into ``build/handoff``, listed in its manifest with the commit (41cd3d7, tree clean). The check of the top's timing models against flat timing passed at both corners::

    handoff_check: ss_100C_1v60  setup: 346 figures, largest gap +1.4 ps (swath_first fall)
    handoff_check: ss_100C_1v60  hold: 346 figures, largest gap +30.1 ps (result_ready rise)
    handoff_check: ss_100C_1v60  clock to output, late: 136 figures, largest gap +6.5 ps (result_data[24] fall)
    handoff_check: ss_100C_1v60  clock to output, early: 136 figures, largest gap -7.4 ps (result_data[8] fall)
    handoff_check: pass  ss_100C_1v60  0 failed
    handoff_check: ff_n40C_1v95  setup: 346 figures, largest gap +0.8 ps (swath_first fall)
    handoff_check: ff_n40C_1v95  hold: 346 figures, largest gap +7.6 ps (result_ready rise)
    handoff_check: ff_n40C_1v95  clock to output, late: 136 figures, largest gap +2.8 ps (result_data[8] fall)
    handoff_check: ff_n40C_1v95  clock to output, early: 136 figures, largest gap -4.5 ps (result_data[25] fall)
    handoff_check: pass  ff_n40C_1v95  0 failed

The constraint files of the hand-off are now written for each mode and corner without the sign-off command's helper. Their check passed in all 21 cases, with every reference pin equal to the one that sign-off recorded where it has a record::

    handoff_sdc_check: pass  func/ss_100C_1v60  484 slacks, largest difference +0.00 ps (swath_valid hold), 2/2 reference pins as sign-off, 0 failed
    handoff_sdc_check: pass  shift/ss_100C_1v60  46 slacks, largest difference +0.00 ps (scan_out[9] hold), 2/2 reference pins as sign-off, 0 failed
    handoff_sdc_check: pass  luffing_apl  0 failed
    handoff_sdc_check: pass  func/ss_100C_1v60  490 slacks, largest difference +0.00 ps (tmpl_valid hold), 1/1 reference pins as sign-off, 0 failed
    handoff_sdc_check: pass  apl_lane  0 failed

``make handoff-sdc-check-fault`` was seen to fail on its bad input (``tests/cases/handoff_sdc_budget.sed``) on the release 1.0 layouts, and was not run in this clone. The insertion report gave the same figures as the flat check (``clk`` 5.054 to 5.400 ns and skew 0.346 ns at ss, 0 of 4 cases failed).

Not checked
-----------

- The SRAMs have a typical timing view only, so every top figure at ss and ff that includes an SRAM path is an estimate.
- The hand-off's Liberty check covers the swath, result and register ports at ss and ff. The typical view, the reset and scan ports and the clock pulse-width arcs were not compared with flat timing.
- The hand-off constraints are checked in the same timer that sign-off uses. They were not read in another timer.
