Release 2.1 sign-off
====================

Release 2.1 is commit df1700b. It makes the compact derivative's top generic in ``OFFSETS`` (``runs/offsets.rst``). The run was made on 2026-12-25 in a fresh clone of df1700b, with ``build/`` a link to an empty folder. ``make lane-abstract top-eco top-eco1 top-compact`` built every layout from the committed files: the lane, release 1.1's top (its final DEF matched release 1.1's checksum), ECO 1 on it, and the derivative from the generic RTL to the assembled GDS. ``SIGNOFF_ARGS=--release make signoff`` then found every layout stage up to date, ran the sign-off command on ``apl_lane``, ``luffing_apl``, ``luffing_apl_eco1`` and ``luffing_apl_compact`` at the release bars, each with its record compared, and ran the project's checks on the ECO's and on the derivative's layouts. ``make -j4 handoff`` and ``make -j4 handoff-compact`` followed in the same clone. The derivative's final DEF in the clone is byte for byte the one in the working checkout and release 2.0's.

Result
------

All four passed at the release bars, and all 32 steps passed::

    signoff: [signoff_lane] pass (335 s)
        SIGNOFF PASS apl_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    signoff: [signoff_top] pass (1163 s)
        SIGNOFF PASS luffing_apl: 31 passed; not applicable: frozen, rebuilt, faults
    signoff: [signoff_eco1] pass (1132 s)
        SIGNOFF PASS luffing_apl_eco1: 32 passed; not applicable: rebuilt, faults
    signoff: [signoff_compact] pass (816 s)
        SIGNOFF PASS luffing_apl_compact: 31 passed; not applicable: frozen, rebuilt, faults
    signoff: [compact_sizes] pass (23 s)
    signoff: [compact_mutants] pass (2 s)
    signoff: [compact_equivalence] pass (4 s)
    signoff: [compact_equivalence_fault] pass (155 s)
    32 passed, 0 failed

The layouts took 14 minutes, the run 1 hour 14 minutes and both hand-offs 16 minutes.

Derivative
----------

Excerpt of the derivative's report::

    PASS  slack        setup/func/ss_100C_1v60  1.1235 ns (at least 0)
    PASS  coverage     lines 99.687 %, branches 99.287 % (at least 90)
    PASS  ir           drop/VDD 0.15094 % (at most 2)
    PASS  mutants      27 of 30 caught; control 15 of 20 caught
    PASS  goals        bench_anchor_cycles 97 (at most 110), die_area_um2 4.8857e+06 (at most 4.9e+06)
    PASS  record       bench_anchor_cycles 97, recorded as 97 ...

The project's checks on its layout (``CHECK_VARIANT=compact``) and the release 2.1 steps::

    compact sizes: 40 runs at OFFSETS 8 10 11 12 16 passed
    compact_eqcheck: found equivalent, expected equivalent
    compact-equivalence-fault: both faults were caught
    flat: pass  setup/func/ss_100C_1v60  worst setup slack 0.293 ns
    flat: pass  insertion/func/ss_100C_1v60  largest insertion delay 5.533 ns, limit 6.0
    flat: pass  skew/func/ss_100C_1v60  skew 0.477 ns across lane flops, top flops and SRAM clock pins, limit 0.7
    flat: pass  hold/shift/ff_n40C_1v95  worst hold slack 0.077 ns
    hold: pass  both levels with 4 lanes: 30370 of 1330375 um2, 2.28%, limit under 8.0%
    power: full load 33.521 mW of standard cells (44.346 mW with macros)
    power: target full load at most 33.0 mW: missed, 33.521 mW
    power: target idle at most 13.5% of full load: met, worst gap1 12.8%
    scan: chain 8 holds 3497 flip-flops, as traced
    scan: chain 9 holds 3498 flip-flops, as traced
    scan: chain 10 holds 81 flip-flops, as traced
    floorplan: 34 checks, 0 failed

The power step passes on the specification's limit of 15% in a frame gap. The release target of at most 33.0 mW at full load is missed and stands in ``signoff/pending``, with the same figure as release 2.0, since the layout is the same.

Hand-off
--------

``make -j4 handoff`` and ``make -j4 handoff-compact`` each wrote 54 files (513 MB and 468 MB), with manifests that name commit df1700b and a clean tree. The derivative's views describe the same layout as release 2.0's.

What was not run
----------------

The other sizes of ``OFFSETS`` were run in the top testbench and synthesized, not laid out or signed off. CI ran on commit 7cb9e7a during this run (``.ci/run``, empty ``HOME``): 23 passed, in 17 minutes beside the release run.
