Project checks on the final layouts
===================================

These checks cover the targets that the sign-off command does not measure. ``make signoff`` ran them on 2026-12-24 on the layouts of commit c66f722 (both levels), from the sign-off outputs of each level (final netlists and extracted parasitics). The figures of the first pass, on the top of commit f6d2930, are kept at the end for comparison.

Flat timing
-----------

``make check-flat`` links the top's final netlist over the lane's, with each lane copy's parasitics read under its instance, in both modes at ss and ff::

    flat: pass  setup/func/ss_100C_1v60  worst setup slack 0.293 ns
    flat: pass  hold/func/ss_100C_1v60  worst hold slack 0.456 ns
    flat: pass  insertion/func/ss_100C_1v60  largest insertion delay 5.364 ns, limit 6.0
    flat: pass  skew/func/ss_100C_1v60  skew 0.362 ns across lane flops, top flops and SRAM clock pins, limit 0.7
    flat: pass  hold/func/ff_n40C_1v95  worst hold slack 0.085 ns
    flat: pass  insertion/func/ff_n40C_1v95  largest insertion delay 1.979 ns, limit 6.0
    flat: pass  skew/func/ff_n40C_1v95  skew 0.198 ns across lane flops, top flops and SRAM clock pins, limit 0.7
    flat: pass  setup/shift/ss_100C_1v60  worst setup slack 16.507 ns
    flat: pass  hold/shift/ff_n40C_1v95  worst hold slack 0.085 ns

Insertion delay per branch of ``clk`` at ss, in ns:

==============  ======  =====  =====  =====
Branch          Pins    Min    Mean   Max
==============  ======  =====  =====  =====
top             7005    5.089  5.181  5.364
u_lane0         3423    5.002  5.058  5.107
u_lane1         3423    5.051  5.107  5.156
u_lane2         3423    5.044  5.101  5.149
u_lane3         3423    5.008  5.065  5.113
u_tile_sram0-3  2 each  5.071  5.12   5.184
u_tmpl_sram0-1  2 each  5.080  5.13   5.181
==============  ======  =====  =====  =====

The worst setup path of the flat design is the lane's own (+0.293 ns, as in the lane's sign-off run), and the worst hold path at ff is also inside a lane (+0.085 ns).

Hold buffers
------------

``make check-hold``::

    hold: apl_lane: 987 hold buffers, 7249 of 243240 um2, 2.98%
    hold: luffing_apl: 393 hold buffers, 1490 of 416128 um2, 0.36%
    hold: pass  both levels with 4 lanes: 30488 of 1389086 um2, 2.19%, limit under 8.0%

Idle power
----------

``make check-power`` runs the workload on the final netlists, dumps one tile time of full load and the marked idle window, and weighs both at the typical corner with extracted parasitics::

    power: full load 39.390 mW of standard cells (50.131 mW with macros)
    power: idle 9.098 mW of standard cells (9.188 mW with macros)
    power: FAIL  idle standard-cell power is 23.1% of full load, limit 15%

The first pass gave 31.4%. In the idle window the lanes, the fit bank, the anchor table and the collector draw almost nothing. What is left is the clock tree (4.4 mW, 2.5 mW of it in the leaf buffers) and about 1,200 cells on the free clock, most of them enabled flip-flops (4.5 mW of flip-flop power), which hold the port and state registers: the ingest input register (128 bits, 0.48 mW), the sort order (64 bits, 0.24 mW) and some twenty 32-bit registers of the sequencer, template store, fit, host port and result unit (0.12 mW each). Reaching 15% needs clock gates on those register groups. By estimate from the breakdown, that would stop about 4 mW of flip-flop and leaf power. A synthesis trial with automatic clock gating added no gate (211 bits with an enable taken as late or untimed, 8 in small sets), so the gates would have to be written in the RTL. The miss is listed in ``signoff/pending``.

Scan and four-state simulation
------------------------------

``make check-scan`` shifts a marker and a 256-bit pattern through all eleven chains of the final netlists: 1,711 or 1,712 flip-flops on each lane chain, 3,502 and 3,503 on chains 8 and 9 and 81 on chain 10, with every bit intact. It fails with ``scan_en`` held low.

``make check-xprop`` finds no unknown control output after both resets, on the RTL and on the final netlist. On the RTL it fails when the reset is skipped. On the netlist the kit's cell models did not show the unknowns even then, so that half of the check is weaker than the RTL half.

First pass, commit f6d2930
--------------------------

Flat timing, first pass
~~~~~~~~~~~~~~~~~~~~~~~

``make check-flat`` links the top's final netlist over the lane's, with each lane copy's parasitics read under its instance. In the functional mode at ss::

    flat: pass  setup/func/ss_100C_1v60  worst setup slack 0.512 ns
    flat: pass  hold/func/ss_100C_1v60  worst hold slack 0.467 ns
    flat: pass  insertion/func/ss_100C_1v60  largest insertion delay 5.810 ns, limit 6.0
    flat: pass  skew/func/ss_100C_1v60  skew 0.589 ns across lane flops, top flops and SRAM clock pins, limit 0.7

Insertion delay per branch of ``clk`` at ss, in ns:

==============  ======  =====  =====  =====
Branch          Pins    Min    Mean   Max
==============  ======  =====  =====  =====
top             7005    5.221  5.436  5.671
u_lane0         3423    5.363  5.450  5.507
u_lane1         3423    5.549  5.637  5.694
u_lane2         3423    5.576  5.663  5.720
u_lane3         3423    5.562  5.650  5.707
u_tile_sram0-3  2 each  5.492  5.55   5.603
u_tmpl_sram0-1  2 each  5.522  5.66   5.810
==============  ======  =====  =====  =====

The shift mode and the fast corner were not run on these layouts. With the main clock cut to 6 ns (``tests/cases/flat_short_period.sdc``) the check fails on setup, as it must.

Hold buffers, first pass
~~~~~~~~~~~~~~~~~~~~~~~~

``make check-hold``: 785 hold buffers in the lane (2.59% of its standard-cell area) and 1,014 at the top (0.99%), so 2.09% over both levels with four lanes, against the limit of 8%. A layout made of hold buffers (``tests/cases/hold_heavy.def``) fails.

Idle power, first pass
~~~~~~~~~~~~~~~~~~~~~~

``make check-power`` runs the workload on the final netlists, dumps one tile time of full load and the marked idle window, and weighs both at the typical corner with extracted parasitics::

    power: full load 45.589 mW of standard cells (56.331 mW with macros)
    power: idle 14.337 mW of standard cells (14.427 mW with macros)
    power: FAIL  idle standard-cell power is 31.4% of full load, limit 15%

In the idle window, flip-flop clock power is 8.3 mW and the clock tree 6.1 mW. The anchor table (3.2 mW), the peak collector (1.4 mW) and the sort (0.35 mW) were clocked by the free clock. The anchor table is now gated by its write enables, and the figure has not been measured again.

Scan and four-state simulation, first pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-scan`` shifts a marker and a 256-bit pattern through all eleven chains of the final netlists: 1,711 or 1,712 flip-flops on each lane chain, 3,502 and 3,503 on chains 8 and 9 and 81 on chain 10, with every bit intact. It fails with ``scan_en`` held low.

``make check-xprop`` finds no unknown control output after both resets on the RTL and on the final netlist. On the RTL it fails when the reset is skipped. On the netlist the kit's cell models did not show the unknowns even then, so that half of the check is weaker than the RTL half.
