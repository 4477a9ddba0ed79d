Release 1.2 sign-off
====================

Release 1.2 is commit 259ea46. ``SIGNOFF_ARGS=--release make signoff`` was run on 2026-12-25 in a fresh clone of that commit, with ``build/`` a link to an empty folder. It rebuilt the lane and release 1.1's top from the frozen files to GDS, checked that the rebuilt top equals release 1.1's layout by its checksum, built ECO 1 on it (``make top-eco1``), synthesized the patched RTL, and ran the sign-off command on ``apl_lane``, ``luffing_apl`` and ``luffing_apl_eco1`` at the release bars, each with its record compared. The project's checks then ran on the ECO's layout. ``make -j4 handoff`` followed in the same clone. The ECO's record was renewed by ``signoff run signoff/luffing_apl_eco1.toml --record`` on the first layout of the ECO (commit 53ad31d, committed as 259ea46). The lane's and release 1.1's records stand.

Result
------

All three passed at the release bars, and all 17 steps passed::

    signoff: [lane_layout] pass (64 s)
    signoff: [top_layout] pass (306 s)
    signoff: [eco1_layout] pass (129 s)
    signoff: [eco1_synth] pass (5 s)
    signoff: [signoff_lane] pass (409 s)
        SIGNOFF PASS apl_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    signoff: [signoff_top] pass (1490 s)
        SIGNOFF PASS luffing_apl: 31 passed; not applicable: frozen, rebuilt, faults
    signoff: [signoff_eco1] pass (1760 s)
        SIGNOFF PASS luffing_apl_eco1: 32 passed; not applicable: rebuilt, faults
    17 passed, 0 failed

Targets of this release
-----------------------

======================================================  ==================  ==================  ====================
Target                                                  Release 1.1         Release 1.2         Limit
======================================================  ==================  ==================  ====================
Ports, pin shapes and order, die and core               as released         unchanged           unchanged
Cells of release 1.1 moved, removed or resized          -                   none                none
Cells added (without fill, decap and tap cells)         -                   73                  at most 200
Setup, top, both modes, ss to ff, extracted             +1.056 ns           +1.064 ns           >= 0
Hold, top, both modes, ss to ff, extracted              +0.128 ns           +0.127 ns           >= 0
Setup and hold, flat, both modes, ss and ff             +0.293, +0.085 ns   +0.293, +0.084 ns   >= 0
Full-load standard-cell power                           32.720 mW           32.785 mW           at most 33.0 mW
Idle standard-cell power, worst frame gap               11.5%               11.7%               at most 13.5%
======================================================  ==================  ==================  ====================

The first four rows are sign-off's ``frozen`` and ``goals`` checks of ``luffing_apl_eco1`` (``cells_added`` 73, ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0, 308 nets rerouted). The top's slacks are the ECO configuration's, and the flat figures ``make check-flat`` over both levels. Power is ``make check-power`` with the method of release 1.0::

    power: full load 32.785 mW of standard cells (43.526 mW with macros)
    power: idle gap1, 66956 to 92556 ns: 3.821 mW of standard cells (3.982 mW with macros), 11.7% of full load
    power: idle gap2, 240081 to 243356 ns: 3.701 mW of standard cells (3.790 mW with macros), 11.3% of full load
    power: idle marked, 241106 to 243606 ns: 3.690 mW of standard cells (3.779 mW with macros), 11.3% of full load
    power: target full load at most 33.0 mW: met, 32.785 mW
    power: target idle at most 13.5% of full load: met, worst gap1 11.7%

ECO
---

Excerpt of the ECO's report::

    PASS  equiv        6 of 6 items passed, 111 s
    PASS  slack        45 of 45 items passed, 119 s
    PASS  bench        16 of 16 items passed, 137 s
    PASS  clocks       16 of 16 items passed, 226 s
    PASS  frozen       7 of 7 items passed, 327 s
            note: clock_tree: frozen.except allows 10 changes
    PASS  coverage     3 of 3 items passed, 356 s
    PASS  gatesim      24 of 24 items passed, 376 s
    PASS  ir           2 of 2 items passed, 513 s
    PASS  mutants      2 of 2 items passed, 683 s
    PASS  rtl          7 of 7 items passed, 791 s
    PASS  lvs          12 of 12 items passed, 1134 s
    PASS  drc          3 of 3 items passed, 1752 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS luffing_apl_eco1: 32 passed; not applicable: rebuilt, faults

Sign-off's power estimate of the workload is 83.29 mW with the SRAMs (release 1.1: 83.22 mW). Coverage of the patched RTL is 99.68% of lines and 99.27% of branches. Mutants 27 of 30 and 16 of 20 in control, with the survivors of release 1.1 (the fit's ``mask_q`` reset, a clock gate's reset term, the host reset synchronizer's bypass, and the search counter's increment condition among them, ``doc/verification.rst``). Static IR drop 0.202% on VDD and 0.189% on VSS. The ``rtl`` check rests 41 of 22,563 compare points, in the fit's multiplier, on random cycles, as in release 1.1.

The lane and release 1.1's top were rebuilt and passed with the figures of release 1.1.

Project checks
--------------

::

    signoff: [flat] pass (275 s)
        flat: pass  setup/func/ss_100C_1v60  worst setup slack 0.293 ns
        flat: pass  hold/func/ss_100C_1v60  worst hold slack 0.477 ns
        flat: pass  insertion/func/ss_100C_1v60  largest insertion delay 5.406 ns, limit 6.0
        flat: pass  skew/func/ss_100C_1v60  skew 0.352 ns across lane flops, top flops and SRAM clock pins, limit 0.7
        flat: pass  hold/func/ff_n40C_1v95  worst hold slack 0.084 ns
        flat: pass  sram_slew/func/ff_n40C_1v95  largest slew 0.155 ns at u_tile_sram1.u_macro/din0[17] over 338 SRAM inputs, limit 0.50
        flat: pass  skew/func/ff_n40C_1v95  skew 0.211 ns across lane flops, top flops and SRAM clock pins, limit 0.7
        flat: pass  setup/shift/ss_100C_1v60  worst setup slack 16.299 ns
        flat: pass  hold/shift/ff_n40C_1v95  worst hold slack 0.085 ns
    signoff: [hold] pass (2 s)
        hold: pass  both levels with 4 lanes: 30952 of 1323169 um2, 2.34%, limit under 8.0%
    signoff: [power] pass (197 s)
        power: pass  idle gap1 11.7%, gap2 11.3%, marked 11.3% of full load, worst gap1, limit 15%
    signoff: [scan] pass (4 s)
        scan: chain 9 holds 3512 flip-flops, as traced
        scan: 0 errors
    signoff: [xprop] pass (1 s)
        xprop: STATUS (01) reads 00000000 after reset, framing error flag STATUS[5] 0
        xprop: DROPPED_TILES (0B) reads 00000000 after reset
        xprop: 0 unknown or wrong values
    signoff: [xprop_fault] pass (3 s)
        xprop: netlist with tests/cases/dropped_tiles_no_reset.sed, flip-flops start unknown
        xprop: DROPPED_TILES (0B) reads 0000000X after reset
    signoff: [floorplan_top_final] pass (36 s)
        floorplan: pass  scan/coverage  7095 of 7095 top scan flip-flops on a chain
        floorplan: 34 checks, 0 failed
    signoff: [lane_bench] pass (7 s)

Hand-off
--------

``make -j4 handoff`` in the same clone built 54 files (513 MB) from the ECO's layout, listed in ``build/handoff/MANIFEST`` with commit 259ea46 and a clean tree. Its checks passed::

    handoff_check: pass  ss_100C_1v60  0 failed, report build/h_handoff/check/liberty_slow.rpt
    handoff_check: pass  ff_n40C_1v95  0 failed, report build/h_handoff/check/liberty_fast.rpt
    handoff_sdc_check: pass  func/ff_n40C_1v95  484 slacks, largest difference +0.00 ps (swath_valid hold), 2/2 reference pins as sign-off, 0 failed
    handoff_sdc_check: pass  luffing_apl  0 failed, report build/h_handoff/check/sdc_luffing_apl.rpt
    handoff: 54 files in build/handoff, listed in build/handoff/MANIFEST

The timing models agree with flat timing within the check's bound of 2% or 5 ps for all 964 figures a corner at ss and ff. The insertion delay report gives 5.406 ns at ss and 2.038 ns at ff at most, with a skew of 0.352 ns at ss over 20,718 sinks of ``clk``.
