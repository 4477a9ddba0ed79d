Top routing
===========

The top was routed on 2026-12-24, from the clock tree through global and detailed routing, fill, extraction at both corners, the merged GDS and an antenna ECO (``make top-cts`` to ``make top-eco``). It was placed with the lane abstract of the lane's final layout, whose insertion delay is 2.652 ns slow and 0.944 ns fast. The abstract now blocks met1 to met4 only, so the run-time copy of its LEF that drops a met5 blockage changes nothing at present.

Overflow at the lane clock pins
-------------------------------

The tree of the last placement run left three gcell edges over capacity, at the west edges of ``u_lane1`` and ``u_lane2``. All three sit at the ``clk`` pin, in the middle of the lane edge::

    violation type: Horizontal congestion
        srcs: net:net13543 net:top_cts_lane_net17877 net:u_sequencer.u_rows.repeat_row_data_q\[251\]
        comment: capacity:4 usage:5 congestion:1
        bbox = (1545.6000, 924.6000) - (1552.5000, 931.5000) on Layer -

Two faults of the tree script met there. Each delay chain in front of a lane pin and of a gate's flip-flops was inserted at one point, and the legalizer scattered its five to fifteen buffers over about 25 um, so that their nets ran back and forth across the gcells beside the pin. The chains are now laid out in lines, 3.68 um a cell, so that each net is one hop. That cleared the vertical edge, but the two horizontal edges stayed: the gcell that holds ``clk``, ``rst_n`` and one data pin has four tracks left beside the lane's blockage, and the last hop into ``clk`` carried the tree's double-spaced rule. With the rule taken off that hop the route has no overflow.

Repair after the first route
----------------------------

In the flow's global route step the first route had no overflow, but the incremental routes after repair (123 slew buffers, 382 hold buffers) left 121, 68 and finally 37 edges over. The step now routes every net again after repair, with a reserve of 15% on met1 to met4 as in the lane. A reserve of 20% left one or two edges over by a track in the fit unit's clock trees, in some runs and not in others.

Clock after routing
-------------------

The first routed top missed both clock limits at the slow corner::

    top_clock: 6_final slow: top flops        7005, arrival 4.947 to 6.046 ns
    top_clock: 6_final slow: clk insertion delay at most 6.046 ns, skew 1.099 ns

The flip-flops behind the gate of ``u_lane3`` and its lane pin came 0.8 ns late. The gate is clocked from a tap near the middle of the spine over a 1.8 mm wire, whose slew was 0.507 ns after the tree, just over the limit. Repair at global route then strung a ``buf_6``, a ``buf_1`` and two antenna buffers into that wire. The tree script now splits every tap wire longer than 1,000 um with ``clkbuf_16`` repeaters, one each for ``u_lane2`` and ``u_lane3``. A spacing of 900 um gave ``u_lane3`` two repeaters, which made the whole tree later (6.006 ns at the pin of the last SRAM after routing).

Sign-off then found 0.62 ns of slew at the end of the root's delay chain, a ``clkbuf_4`` that had taken over the root net's long wire. The last cell of every delay chain is now a ``clkbuf_16``.

==========================  ==============  ============  ==================  =============
Version                     Insertion (ns)  Skew (ns)     Setup WNS slow      Result
==========================  ==============  ============  ==================  =============
no repeaters                6.046           1.099         0.590 ns            missed
repeaters every 900 um      5.936           0.527         1.648 ns            met
same, chain ends clkbuf_16  6.006           0.521         0.928 ns            missed
repeaters every 1,000 um    5.782           0.528         1.143 ns            met
==========================  ==============  ============  ==================  =============

Results
-------

Figures at the slow corner (ss, 1.60 V, 100 C) and the fast corner (ff, 1.95 V, -40 C). Placement and global route stages use estimated parasitics, the final stages extracted ones (the kit's max and min calibre rules).

==========  ==========  =====  ==========  ==========  ==========  ========  =====  ===========
Stage       Setup slow  TNS    Hold slow   Setup fast  Hold fast   Overflow  DRC    Cell area
==========  ==========  =====  ==========  ==========  ==========  ========  =====  ===========
4_cts       1.961       0      0.428       4.531       0.150       \-        \-     427,696 um²
5_1_grt     0.805       0      0.466       4.421       0.141       0         \-     431,951 um²
5_route     \-          \-     \-          \-          \-          \-        0      \-
6_final     1.143       0      0.472       4.525       0.126       0         0      432,684 um²
eco         1.143       0      0.472       4.525       0.126       0         0      432,704 um²
==========  ==========  =====  ==========  ==========  ==========  ========  =====  ===========

Slacks are in ns. The detailed route converged in five iterations (4,542, 1,028, 489, 124, 54, 0 violations) and repaired the antennas that were left with two diodes. The final top holds 38,769 cells. Each stage took 10 to 35 s on eight threads, and the ECO with its final stages two minutes.

::

    top_clock: 6_final slow: clk insertion delay at most 5.782 ns, skew 0.528 ns
    top_clock: 6_final fast: clk insertion delay at most 2.101 ns, skew 0.187 ns

Antenna ECO
-----------

The router's antenna check found nothing after detailed routing, but the open tool's check, which sign-off runs, failed nets into the lanes on met3::

    fail nets: 5 nets break an antenna rule: net15666 on met3 at u_lane0/tmpl_pattern[30] (ratio 1598.53, at most 400.00), ...

The lane's abstract gives such a pin up to 38 um² of met3 inside the lane that joins its gate only on met4, and the router's check leaves that metal out. ``make top-eco`` puts a ``diode_2`` beside each pin that the open check flags (eight in the last layout), routes the eight nets again on the routed database, and runs the final stages once more. The open check then finds no net, and timing did not move.

GDS
---

``build/luffing_apl/results/sky130hd/luffing_apl/eco/6_final.gds`` holds the four tile SRAMs, the two template SRAMs and the four lanes from their own GDS. The merge wrote none of the DEF's 632,953 fill shapes, which sign-off reported as ``gds/wires``. The GDS step now draws them on the kit's fill layers. The picture is ``build/luffing_apl/final.png``.

Not checked
-----------

The clock delay buffers are still matched at the slow corner only. Flat timing through the lanes was not run. The kit's DRC and LVS decks have not run on the top inside sign-off, which needs the lane's own report first (``runs/luffing_apl_signoff.rst``). A run of the kit's DRC deck by hand, without density, found no violation. LVS of the top was not run.
