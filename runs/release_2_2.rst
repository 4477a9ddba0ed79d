Release 2.2 sign-off
====================

Release 2.2 is commit b4c9914. It places spare cells in the compact derivative's base and adds ``STATUS[6]`` to it by the metal-only ECO 2 (``runs/eco2.rst``). The run was made on 2026-12-25 in a fresh clone of b4c9914, with ``build/`` a link to an empty folder. ``make lane-abstract top-eco top-eco1 top-compact top-compact-eco2`` built every layout from the committed files in 13 minutes: the lane, release 1.1's top (its final DEF matched release 1.1's checksum), ECO 1 on it, the derivative's base with its spares, and ECO 2 on the base, whose start matched the checksum in ``eco2/base.sha1``. The ECO's final DEF in the clone is byte for byte the one in the working checkout. ``SIGNOFF_ARGS=--release make signoff`` then found every layout stage up to date, ran the sign-off command on ``apl_lane``, ``luffing_apl``, ``luffing_apl_eco1``, ``luffing_apl_compact`` and ``luffing_apl_compact_eco2`` at the release bars, each with its record compared, and ran the project's checks on ECO 1's layout, on the derivative's base and on its ECO 2. ``make -j4 handoff`` and ``make -j4 handoff-compact`` followed in the same clone.

Result
------

All five passed at the release bars, and all 49 steps passed::

    signoff: [signoff_lane] pass (306 s)
        SIGNOFF PASS apl_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    signoff: [signoff_top] pass (1275 s)
        SIGNOFF PASS luffing_apl: 31 passed; not applicable: frozen, rebuilt, faults
    signoff: [signoff_eco1] pass (1355 s)
        SIGNOFF PASS luffing_apl_eco1: 32 passed; not applicable: rebuilt, faults
    signoff: [signoff_compact] pass (1126 s)
        SIGNOFF PASS luffing_apl_compact: 31 passed; not applicable: frozen, rebuilt, faults
    signoff: [signoff_compact_eco2] pass (1033 s)
        SIGNOFF PASS luffing_apl_compact_eco2: 32 passed; not applicable: rebuilt, faults
    49 passed, 0 failed

The layouts took 13 minutes, the run 1 hour 49 minutes and both hand-offs 15 minutes.

Base with spares
----------------

Excerpt of the base's report::

    PASS  slack        setup/func/ss_100C_1v60  0.3878 ns (at least 0), u_main_reset_sync.stage2_q to u_lane1/rst_n
    PASS  coverage     lines 99.687 %, branches 99.287 % (at least 90)
    PASS  ir           drop/VDD 0.15044 % (at most 2)
    PASS  mutants      27 of 30 caught; control 15 of 20 caught
    PASS  goals        bench_anchor_cycles 97 (at most 110), die_area_um2 4.8857e+06 (at most 4.9e+06)
    PASS  record       bench_anchor_cycles 97, recorded as 97 ...

The project's checks on it (``CHECK_VARIANT=compact``) gave the figures of ``runs/eco2.rst``: flat setup +0.293 ns and hold +0.061 ns, insertion 5.190 ns and skew 0.527 ns at ss, 2.28% hold buffers, chains of 3,497, 3,498 and 81 flip-flops with the 104 spare flip-flops listed outside them, 780 of 780 spares in the final layout at 199.4 um at most from a spine cell, and 33.098 mW at full load.

ECO 2
-----

Excerpt of the ECO's report::

    PASS  frozen       ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
                       layer/met4, layer/via3, layer/via4, layer/met5: 0 changes
    PASS  goals        cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)
    PASS  slack        setup/func/ss_100C_1v60  0.38504 ns (at least 0)
    PASS  coverage     lines 99.688 %, branches 99.291 % (at least 90)
    PASS  mutants      27 of 30 caught; control 15 of 20 caught
    PASS  record       bench_anchor_cycles 97, recorded as 97 ...

The project's checks on it (``CHECK_VARIANT=compact_eco2``) and the ECO 2 steps, with the clone's path given from its checkout::

    eco2 base: build/luffing_apl/results/sky130hd/luffing_apl/compact_eco/6_final.def is the derivative's base layout
    compact eco2 bench: 12 runs passed in 10 s
    compact eco2 mutants: 24 of 24 caught
    flat: pass  clock_leaf/shift/ss_100C_1v60  clock pins of clknet_leaf_107_clk at 0.203 ns at most, 0.260 ns on the other leaves
    flat: pass  hold/shift/ff_n40C_1v95  worst hold slack 0.061 ns
    hold: pass  both levels with 4 lanes: 30288 of 1330753 um2, 2.28%, limit under 8.0%
    power: target full load at most 33.0 mW: missed, 33.109 mW
    power: target idle at most 13.5% of full load: met, worst gap1 12.0%
    scan: chain 8 holds 3498 flip-flops, as traced

The power step passes on the specification's limit of 15% in a frame gap. The release target of at most 33.0 mW at full load is missed on both the base and the ECO and stands in ``signoff/pending``.

Hand-off
--------

``make -j4 handoff`` and ``make -j4 handoff-compact`` each wrote 54 files (513 MB and 470 MB) in 15 minutes, with manifests that name commit b4c9914 and a clean tree. The derivative's views come from the ECO 2 layout (``compact_eco2``) and its sign-off database. Its insertion report gives the top's ``clk`` flip-flops 4.843 to 5.239 ns at ss (mean 4.956 ns) and the lanes' 4.663 to 4.856 ns.

What was not run
----------------

The derivative's sizes other than 12 were run in the top testbench and synthesized, not laid out. A stall that ends in a bank's hand-over cycle and a frame of no anchors under a stall are not in the bench. CI ran on commit b4c9914 during this run (``.ci/run``, empty ``HOME``): 28 passed, in 17 minutes beside the release run.
