Top clock tree
==============

The top's clock tree was built on the placed top on 2026-12-23 (``make top-cts``), first with the stand-in lane and the lane's insertion delay of its clock tree stage, last with the lane abstract and the insertion delay of its final layout (2.687 ns slow, 0.949 ns fast). The targets are an insertion delay of at most 6.0 ns from the ``clk`` port and at most 0.7 ns of skew across top flip-flops, SRAM clock pins and lane flip-flops. The figures are from placement parasitics.

Cause and fix
-------------

The lane's flip-flops must be clocked with the top's, so its ``clk`` pin must arrive earlier by the lane's own insertion delay. The lane's root gate sits on a leaf of the top's tree and cannot clock it that early. The lane pins are held out of the tree, each lane gate is moved beside its lane and clocked from a tap high in the tree, and buffers bring the gate's own flip-flops and the lane pin to their aims. The first versions of the script missed in five ways, and the check in ``make top-cts`` stopped each of them:

=============================================================  ==============  ==========  ==========================================
Version                                                        Insertion (ns)  Skew (ns)   Cause
=============================================================  ==============  ==========  ==========================================
gates wired straight onto upper nets                           5.84            0.53        long wires loaded the tree's root (+1.4 ns)
tap beside the tapped cell, buffers only                       4.32            0.52        met, but the walk stopped at inverters
same on a tree of inverters                                    7.03            2.17        lanes 2 ns late, the root delay hit the taps
inverters passed in pairs, aim at the flops' mean              5.39            0.76        SRAM branches 0.4 ns later than the flops
aim between the first flop and the last SRAM pin               5.54            0.47        met (stand-in lane)
same, lane abstract                                            5.83            0.59        met
same, tree of mixed buffers and inverters (new fit RTL)        6.14            0.48        pairs of inverters stopped the tap low
taps of either polarity (``clkinv_16`` on inverted nets)       5.33            0.44        met
=============================================================  ==============  ==========  ==========================================

Moving the gates of the SRAM clocks next to their SRAMs before the tree was tried too, and raised the skew from 0.73 to 0.82 ns, so it was dropped. The tree is built with ``-max_skew 0.25``, which kept the top's own flip-flops within 0.6 ns.

Result
------

From the last run::

    top_cts: latest lane pin at 1.976 ns, 6 delay cells at the root of the other branches
    top_cts: top flops and SRAM clock pins from 4.856 to 5.236 ns, lanes aimed at 5.046 ns
    top_clock: 4_cts slow: clk insertion delay at most 5.331 ns, skew 0.444 ns
    top_clock: 4_cts fast: clk insertion delay at most 2.035 ns, skew 0.195 ns
    4_cts slow: setup WNS 1.749 ns, TNS 0.000 ns, hold WNS 0.434 ns
    4_cts fast: setup WNS 4.464 ns, TNS 0.000 ns, hold WNS 0.150 ns

Not done
--------

The tree was not routed or extracted, and flat timing through the lanes was not run. The delay buffers are matched at the slow corner only, and 0.67 ns of the insertion limit is left for routing. The lane pins are held out of the tree although the lane's Liberty view carries ``min_clock_tree_path`` and ``max_clock_tree_path``, which the tree builder could use directly; that was not tried.
