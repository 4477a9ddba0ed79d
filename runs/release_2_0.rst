Release 2.0 sign-off
====================

Release 2.0 is commit 1bcdc9a. It adds the compact derivative ``luffing_apl_compact`` (document Compact derivative, ``runs/compact.rst``) beside release 1.2. The run was made on 2026-12-25 in a fresh clone, with ``build/`` a link to an empty folder. The clone was made at commit 0498319, and ``make lane-abstract top-eco top-eco1 top-compact`` built every layout in it from the committed files: the lane, release 1.1's top (whose final DEF matched release 1.1's checksum, ``make check-eco1-base``), ECO 1 on it, and the derivative from its patched RTL to the assembled GDS. The derivative's record was then renewed by ``signoff run signoff/luffing_apl_compact.toml --record`` on the first sign-off run of its final layout in the working checkout (commit 0498319) and committed as 1bcdc9a. The clone was brought to 1bcdc9a, which changed only the record, the pending list, documents and pictures, and ``SIGNOFF_ARGS=--release make signoff`` ran in it: every layout step found its stage up to date, and the sign-off command ran on ``apl_lane``, ``luffing_apl``, ``luffing_apl_eco1`` and ``luffing_apl_compact`` at the release bars, each with its record compared, followed by the project's checks on the ECO's and on the derivative's layouts. The derivative's final DEF in the clone is byte for byte the one that was recorded. ``make -j4 handoff`` and ``make -j4 handoff-compact`` followed in the same clone.

Result
------

All four passed at the release bars, and all 28 steps passed::

    signoff: [signoff_lane] pass (429 s)
        SIGNOFF PASS apl_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    signoff: [signoff_top] pass (1590 s)
        SIGNOFF PASS luffing_apl: 31 passed; not applicable: frozen, rebuilt, faults
    signoff: [signoff_eco1] pass (1756 s)
        SIGNOFF PASS luffing_apl_eco1: 32 passed; not applicable: rebuilt, faults
    signoff: [signoff_compact] pass (1333 s)
        SIGNOFF PASS luffing_apl_compact: 31 passed; not applicable: frozen, rebuilt, faults
    signoff: [compact_bench] pass (16 s)
    signoff: [compact_flat] pass (226 s)
    signoff: [compact_power] pass (235 s)
    28 passed, 0 failed

The layouts took 13 minutes before the run, and the run 1 hour 44 minutes.

Derivative
----------

Excerpt of the derivative's report::

    PASS  slack        45 of 45 items passed, 120 s
    PASS  coverage     3 of 3 items passed, 252 s
    PASS  ir           2 of 2 items passed, 638 s
    PASS  mutants      2 of 2 items passed, 747 s
    PASS  lvs          11 of 11 items passed, 920 s
    PASS  drc          3 of 3 items passed, 1324 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... die_area_um2=4.8857e+06 ... cell_area_um2=3.5824e+05 wire_length_um=2.4721e+06
      power_mw=75.842 period_ns=12.5 setup_slack_ns=1.1235 hold_slack_ns=0.096264 ...

The project's checks on its layout (``CHECK_VARIANT=compact``)::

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

The power step passes on the specification's limit of 15% in a frame gap. The release target of at most 33.0 mW at full load is missed and stands in ``signoff/pending`` (``runs/compact.rst``, Full-load power). The ECO's figures are release 1.2's to the last digit (full load 32.785 mW, hold buffers 2.34%).

Hand-off
--------

``make -j4 handoff`` built 54 files of release 1.2's views (513 MB) and ``make -j4 handoff-compact`` 54 files of the derivative's (468 MB, ``build/handoff_compact``), each manifest naming commit 1bcdc9a and a clean tree. The derivative's Liberty check compared 964 figures a corner at ss and ff with flat timing, all within, and its constraints check found every port's slack equal to sign-off's (largest difference 0.00 ps) at every mode and corner, with every reference pin as sign-off's.

Not run
-------

CI ran on commit 1bcdc9a in a fresh clone with an empty HOME (18 passed, 0 failed), before the documents that follow it were written.
