Project checks on the final layouts
===================================

These checks cover the targets that the sign-off command does not measure. The release run of ``SIGNOFF_ARGS=--release make signoff`` ran them on 2026-12-24 at commit 24ddb74 (RTL of 421a144), in a fresh clone, from the sign-off outputs of each level (final netlists and extracted parasitics), and all 13 steps passed. The layouts are the same as those of commit 97c6b11, and flat timing, hold buffers and scan gave the same figures as there. The figures of the run at commit c66f722 and of the first pass, on the top of commit f6d2930, are kept below for comparison.

Flat timing
-----------

``make check-flat`` links the top's final netlist over the lane's, with each lane copy's parasitics read under its instance, in both modes at ss and ff::

    flat: pass  setup/func/ss_100C_1v60  worst setup slack 0.293 ns
    flat: pass  hold/func/ss_100C_1v60  worst hold slack 0.501 ns
    flat: pass  insertion/func/ss_100C_1v60  largest insertion delay 5.274 ns, limit 6.0
    flat: pass  skew/func/ss_100C_1v60  skew 0.480 ns across lane flops, top flops and SRAM clock pins, limit 0.7
    flat: pass  hold/func/ff_n40C_1v95  worst hold slack 0.085 ns
    flat: pass  insertion/func/ff_n40C_1v95  largest insertion delay 1.971 ns, limit 6.0
    flat: pass  skew/func/ff_n40C_1v95  skew 0.238 ns across lane flops, top flops and SRAM clock pins, limit 0.7
    flat: pass  setup/shift/ss_100C_1v60  worst setup slack 16.468 ns
    flat: pass  hold/shift/ff_n40C_1v95  worst hold slack 0.081 ns

Insertion delay per branch of ``clk`` at ss, in ns:

==============  ======  =====  =====  =====
Branch          Pins    Min    Mean   Max
==============  ======  =====  =====  =====
top             7005    5.006  5.126  5.274
u_lane0         3423    4.901  4.957  5.006
u_lane1         3423    5.135  5.192  5.241
u_lane2         3423    5.129  5.185  5.234
u_lane3         3423    4.793  4.850  4.899
u_tile_sram0-3  2 each  5.038  5.09   5.141
u_tmpl_sram0-1  2 each  5.027  5.12   5.216
==============  ======  =====  =====  =====

Hold buffers
------------

``make check-hold``::

    hold: apl_lane: 987 hold buffers, 7249 of 243240 um2, 2.98%
    hold: luffing_apl: 681 hold buffers, 3043 of 418124 um2, 0.73%
    hold: pass  both levels with 4 lanes: 32041 of 1391082 um2, 2.30%, limit under 8.0%

Idle power
----------

``make check-power`` runs the workload on the final netlists and finds every span with no frame in flight from the port traffic. It weighs one tile time of full load and each quiet span (up to one tile time of it, without its first 40 and last 20 cycles) at the typical corner with extracted parasitics, and fails if any is over 15%::

    power: full load 36.602 mW of standard cells (47.344 mW with macros)
    power: idle gap1, 66956 to 92556 ns: 5.280 mW of standard cells (5.442 mW with macros), 14.4% of full load
    power: idle gap2, 240081 to 243356 ns: 5.131 mW of standard cells (5.221 mW with macros), 14.0% of full load
    power: idle marked, 241106 to 243606 ns: 5.118 mW of standard cells (5.208 mW with macros), 14.0% of full load
    power: pass  idle gap1 14.4%, gap2 14.0%, marked 14.0% of full load, worst gap1, limit 15%

The worst window is the tile time before the first frame, in which the host writes the templates and the anchor table. In every window the tree of the free clock takes about two thirds of the power (3.5 mW) and the flip-flops on it most of the rest (1.6 mW). ``make check-power-fault`` holds every clock gate open through the idle windows and fails, as it must, at 382% to 390% of full load. Before this run the check weighed the marked window alone (14.0%, full load 36.578 mW with the SRAM models that held their read data). The register gates that brought the figure down from 23.1% are described in ``runs/luffing_apl_power.rst``.

Scan and four-state simulation
------------------------------

``make check-scan`` shifts a marker and a 256-bit pattern through all eleven chains of the final netlists: 1,711 or 1,712 flip-flops on each lane chain, 3,502 and 3,503 on chains 8 and 9 and 81 on chain 10, with every bit intact. It fails with ``scan_en`` held low.

``make check-xprop`` holds both resets low for 100 ns, then checks that no control output is unknown and that every register outside the template window reads back as 0, on the RTL and on the final netlists, from flip-flops that start unknown and from flip-flops that start at 1::

    xprop: netlists, flip-flops start unknown
    xprop: 0 unknown or wrong values
    xprop: netlists, flip-flops start ones
    xprop: 0 unknown or wrong values

In the runs before 24ddb74 the netlist half could not fail: a skipped reset started low, so the cell models cleared every flip-flop at time 0, and no register was read back. ``make check-xprop-netlist-fault`` now shows it failing on the skipped reset (412 unknown or wrong values) and on a top netlist whose ``CONTROL`` register takes no reset (read as ``0000000X`` from the unknown start and ``00000001`` from the all-ones start). In release 1.1 ``CONTROL`` sits behind a clock gate that is open in reset, so it takes its zero data during reset even without its reset pin, and that bad input passed in the first release 1.1 run. The bad input is now the ``STATUS`` write refused flag without reset, read as ``0000000X`` and ``00000004``.

Run at commit c66f722
---------------------

Flat timing passed in both modes at ss and ff (setup +0.293 ns, hold +0.085 ns, insertion 5.364 ns, skew 0.362 ns), hold buffers were 2.19%, scan and four-state simulation passed, and the idle power check failed::

    power: full load 39.390 mW of standard cells (50.131 mW with macros)
    power: idle 9.098 mW of standard cells (9.188 mW with macros)
    power: FAIL  idle standard-cell power is 23.1% of full load, limit 15%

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

In the idle window, flip-flop clock power is 8.3 mW and the clock tree 6.1 mW. The anchor table (3.2 mW), the peak collector (1.4 mW) and the sort (0.35 mW) were clocked by the free clock. The anchor table was gated by its write enables after this run.

Scan and four-state simulation, first pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-scan`` shifts a marker and a 256-bit pattern through all eleven chains of the final netlists: 1,711 or 1,712 flip-flops on each lane chain, 3,502 and 3,503 on chains 8 and 9 and 81 on chain 10, with every bit intact. It fails with ``scan_en`` held low.

``make check-xprop`` finds no unknown control output after both resets on the RTL and on the final netlist. On the RTL it fails when the reset is skipped. On the netlist the kit's cell models did not show the unknowns even then, so that half of the check is weaker than the RTL half. The cause was in the bench, as described above.
