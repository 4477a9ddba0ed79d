Top clock tree and global route after the RTL fixes
===================================================

The RTL fixes of the first full pass (clock gates open in reset, the gated peak collector and anchor table) were taken through the top on 2026-12-24. Each trial ran ``make top-grt`` from the stage that changed, about three minutes on eight threads, and is a row of ``runs.csv``.

Global route below the template SRAMs
-------------------------------------

At a placement density of 0.55 the global route after repair left four met3 gcell edges one track over at x 1,040 to 1,160 um and y 1,359 to 1,442 um, where the anchor table and its 32 word gates sit below the template SRAMs::

    top_grt_check: 4 tracks over capacity, 3441141 um of wire, 0 antenna nets, setup WNS 1.598 ns (floor 0.000 ns)

The cells there are at 55 to 74% of the area in 30 um bins. A density of 0.50 routed without overflow. Two other ideas made it worse and were dropped: the tree's wide rule on its root nets only (187 tracks over), and no wide rule behind gates of up to 64 flip-flops (214 tracks over). Why the overflow rose without the rule was not traced.

Clock insertion delay
---------------------

With the gates open in reset the lane's insertion delay rose from 2.654 to 2.814 ns at the slow corner, and the top missed its target at the tile SRAMs' ``clk0`` pins::

    top_clock: 4_cts slow: SRAM clock pins    12, arrival 5.832 to 6.166 ns
    top_clock: insertion delay 6.165970 ns is over 6.0 ns

The clock path report gave three causes:

- The lane gates and the SRAM gates were ``sdlclkp_1``, which the flow's repair had chosen, with 0.5 ns from CLK to GCLK at ss.
- The tile write gate sat on a leaf of the tree, and three levels of buffers below it reached the four SRAMs 1.9 mm apart, so those pins came 0.35 ns after the latest flop.
- The delay at the root of the other branches was aimed at the mean of all top flops, including the 824 repeaters behind the lane gates, which are clocked early until their own chains delay them. The mean came out 0.3 ns late.

``top_cts.tcl`` now makes those gates ``sdlclkp_4`` and keeps them through repair, clocks an SRAM gate from higher up the tree while its pins are late, and aims the root delay at the top's flops without the repeaters.

The repeaters still needed 13 to 16 delay cells behind each lane gate, and those chains crowded the gcells at the lane pins (one track over beside ``u_lane1`` in the trial with a met3 reserve of 0.10). The repeaters were then given clock gates of their own in the RTL (commit c66f722), which the tree builds like any other gate.

=====================================  ==============  =========  ===============
Run                                    Insertion (ns)  Skew (ns)  Overflow
=====================================  ==============  =========  ===============
density 0.55, before the fixes         5.516           0.505      4 tracks
gates open in reset, density 0.50      6.166           0.534      stopped at CTS
strong gates, late SRAM gates higher   5.904           0.272      2 tracks
root delay without the repeaters       5.478           0.263      2 tracks
repeaters on gates of their own        5.070           0.123      0
routed and extracted                   5.327           0.357      0 violations
=====================================  ==============  =========  ===============

Insertion and skew are at the slow corner, with placement parasitics up to the last row. From the tree step of the last run::

    top_cts: latest lane pin at 2.226 ns, 7 delay cells at the root of the other branches
    top_cts: top flops from 4.937 to 5.039 ns, lanes and SRAMs aimed at 4.988 ns
    top_cts: u_tile_store.u_read_gate.u_cell clocked 2 levels higher, 4 SRAM clock pins by 4.996 ns
    top_cts: slow: clk insertion delay min 4.925 max 5.052 ns, skew 0.126 ns over 7021 sinks (lanes by their insertion delay)

After routing and extraction::

    6_final slow: top flops        7005, arrival 5.066 to 5.327 ns
    6_final slow: SRAM clock pins    12, arrival 5.040 to 5.170 ns
    6_final slow: lane flops          4, arrival 4.970 to 5.023 ns
    6_final slow: clk insertion delay at most 5.327 ns, skew 0.357 ns

Not checked
-----------

The delay cells are matched at the slow corner only. The fast corner came out at 1.933 ns and 0.147 ns of skew in the same run, and the flat timing check in ``make signoff`` covers both corners (``runs/checks.rst``).
