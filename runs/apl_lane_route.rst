Lane routing
============

The lane was taken from detailed placement through the clock tree to global route on 2026-12-23, then to detailed route, extraction, GDS and the abstract. The clock tree and its repair first closed with 0.029 ns of setup slack at the slow corner and 0.100 ns of hold slack at the fast corner. Global routing overflowed over the popcount trees of ``u_score``, and every run stopped at the global route gate (``flow/scripts/lane_grt_check.tcl``), which allows no overflowing edge.

Cause
-----

The first global route used the layer reserves of 0.6, 0.45, 0.2 and 0.15 on ``met1`` to ``met4``. It left 2,376 edges over their reduced capacity by 3,163 tracks, 2,276 of them on ``met1`` and 917 on ``met2``, while ``met4`` was 51% used. The congested edges lie round (250 to 415, 220 to 295) um, where the score registers and their adder trees are placed. Every report names ``u_score.score_q`` and ``u_score.row_count_q`` among the nets on the edge, and every edge left over is horizontal. The placer judged congestion by the platform's reserve of 0.2, so it saw none of this and packed the cells to its target density of 0.60 against a least feasible density of 0.53.

Fix
---

The reserves were first lowered to a common 0.15 and the placement density was set to ``uniform``, which left one edge. The remaining edges were then cleared in placement, by spreading the score area. Each step was judged at global route:

==================================================  ==========  ===============  ==========
Setting                                             Overflow    Setup WNS (ns)   Area (um²)
==================================================  ==========  ===============  ==========
density 0.60, reserves 0.6/0.45/0.2/0.15            2,376       0.104
density 0.60, reserves 0.4/0.3/0.15/0.1             360
density 0.60, reserves 0.2                          46          0.453
uniform, reserves 0.2                               5           0.248            247,061
uniform, reserves 0.15                              1           0.189
uniform, 0.15, no clock NDR                         3           0.372            248,276
adder padding 1 site                                2           0.458            247,427
adder padding 2 sites                               2           0.403            247,883
padding 1 or 2, routability target 0.9              2           0.145, 0.455
padding 1, target 0.9, cap 80% over 120 x 110 um    1           0.356            248,991
padding 2, target 0.9, cap 80% over 120 x 110 um    0           0.524            247,089
the same with the cap removed after placement       1           0.369            245,724
padding 2, target 0.9, cap 80% over 170 x 150 um    0           0.445            246,515
==================================================  ==========  ===============  ==========

Padding alone did not lower the first route's overflow (2,300 tracks before the extra passes). A lower routing target for the placer took it to 1,760, and a density cap over the score area took the remaining edges away from ``u_score``. With the small box the leftover edges moved to its edges, at (441 to 455, 255 to 290) um. The last row is the one in use: 2 sites of padding on every full adder, a routing target of 0.9 and a soft partial blockage of 80% over (300, 180) to (470, 330) um, removed right after global placement. Its neighbours are close: caps of 75% and 85% over the same box, and 80% over (310, 190) to (460, 320) um, each left one to three edges. The result is therefore sensitive to the netlist, and a change to ``u_score`` needs a new look at the box.

The blockage is removed after global placement because the DEF writer gives it both ``SOFT`` and ``PARTIAL``, which the DEF reader of the picture step refused (DEFPARS-6543). Removing it changed the later repair, so the box was widened and judged again with the removal in place. The gate's report of the run in use::

    lane_grt_check: 0 overflowing edges in no congestion report, setup WNS 0.445 ns (floor -0.100 ns)
    lane_grt_check: PASS

Detailed route and final
------------------------

Detailed routing on 8 threads converged in 5 iterations (788, 215, 56, 8, 2, 0 violations) and took 2.5 s. Antenna repair after global route found 83 violations and added 7 diodes and a repeater. On the detailed wires it found 184 more, which 11 diodes and a second detailed route cleared, and the check after that found none. The lane has 15 diodes.

=================  ===========  ===========  ==========  =========  ====  ===========
Stage              Setup WNS    Setup TNS    Hold WNS    Overflow   DRC   Area (um²)
=================  ===========  ===========  ==========  =========  ====  ===========
3_place            0.820        0.000        (no tree)                    233,176
4_cts              0.119        0.000        0.102                        244,100
5_1_grt            0.429        0.000        0.087       0                246,515
6_final            0.372        0.000        0.061                  0     246,544
=================  ===========  ===========  ==========  =========  ====  ===========

Setup is at the slow corner and hold at the fast corner, in ns, from ``lane_STAGE.rpt``. The final row uses extracted parasitics, with the calibre rules for each corner. Area counts cells and taps, without filler cells. Utilization is 56.7%, and the wire length is 1,011 mm with 169,624 vias.

The ``rst_n`` recovery check was the worst setup path after the tree (0.12 ns). After global route repair its hold delay is one ``dlygate4sd3_1`` (1.21 ns at the slow corner) ahead of the input buffer, and the final slack is 0.58 ns, so routing did not eat the margin and the reset budget was left as it is. The worst path at the end is ``peak_data[16]``, an output whose hold buffers meet the 0.75 ns output hold.

Insertion delay from the ``clk`` pin, with extracted parasitics:

=========  =========  ==========  =========  =========
Corner     Min (ns)   Mean (ns)   Max (ns)   Skew (ns)
=========  =========  ==========  =========  =========
slow       2.590      2.652       2.721      0.131
typical    1.392      1.432       1.463      0.071
fast       0.915      0.944       0.971      0.056
=========  =========  ==========  =========  =========

Fill
----

Filler cells fill the rows. The flow's metal fill was tried and then turned off (``USE_FILL = 0``), for two reasons. It drew 36,419 shapes on ``met5``, which the LEF abstract then blocked over the whole lane, where the top's ``met5`` straps must cross it. And the GDS merge dropped every fill shape of the database, so sign-off's ``gds/wires`` item failed in ``lvs`` and ``drc`` with "met2 fill ... met5 fill" missing from the GDS. The sign-off deck does not check density at the lane level, so metal fill is left to the top.

Not checked
-----------

Power and IR drop wait for the top's bench. The result of sign-off is in ``runs/apl_lane_signoff.rst``.
