Lane global route congestion
============================

The lane was taken from detailed placement through the clock tree to global route on 2026-12-23. The clock tree and its repair closed with 0.029 ns of setup slack at the slow corner and 0.100 ns of hold slack at the fast corner. Global routing then overflowed over the popcount trees of ``u_score``, and every run stopped at the global route gate (``flow/scripts/lane_grt_check.tcl``), which allows no overflowing edge.

Cause
-----

The first global route used the layer reserves of 0.6, 0.45, 0.2 and 0.15 on ``met1`` to ``met4``. It left 2,376 edges over their reduced capacity by 3,163 tracks, 2,276 of them on ``met1`` and 917 on ``met2``, while ``met4`` was 51% used. The congested edges lie round (250 to 415, 220 to 275) um, where the score registers and their adder trees are placed, and the nets named there are ``u_score.row_count_q`` and ``u_score.score_q``. The placer judged congestion by the platform's reserve of 0.2, so it saw none of this and packed the cells to its target density of 0.60 against a least feasible density of 0.53.

Fix
---

The reserves were lowered to a common value, and the placement density was set to ``uniform``, so the cells spread at the least feasible density over the whole core. Each step was judged at global route:

======================================  ==================  ===============  ==========
Setting                                 Overflowing edges   Setup WNS (ns)   Area (um²)
======================================  ==================  ===============  ==========
density 0.60, reserves 0.6/0.45/0.2/0.15  2,376             0.104
density 0.60, reserves 0.4/0.3/0.15/0.1   360
density 0.60, reserves 0.2                46                0.453
uniform, reserves 0.2                     5                 0.248            247,061
uniform, reserves 0.15                    1                 0.189
uniform, 0.15, no clock NDR               3                 0.372            248,276
======================================  ==================  ===============  ==========

The last row dropped the non-default rules of the clock tree, because the one edge left carried the root clock nets. It gave no gain and was reverted. The gate's report of the best run::

    lane_grt_check: 1 overflowing edges in congestion_post_recover_power.rpt, setup WNS 0.189 ns (floor -0.100 ns)
    lane_grt_check: FAIL, detailed routing would not converge or not meet timing

Clock tree
----------

The tree is bounded at 0.1 ns of skew. Insertion delay from the ``clk`` pin to the 3,423 flip-flops, with the SDC's 5% derates and placement parasitics:

=========  =========  ==========  =========  =========
Corner     Min (ns)   Mean (ns)   Max (ns)   Skew (ns)
=========  =========  ==========  =========  =========
slow       2.222      2.251       2.296      0.074
typical    1.243      1.278       1.296      0.053
fast       0.845      0.878       0.895      0.050
=========  =========  ==========  =========  =========

The setup path that binds after the tree is the recovery check of ``rst_n``. Hold repair puts about 1.6 ns of delay cells at the slow corner on the input, ahead of its buffer tree of about 3.2 ns to every register, against the 6.6 ns input budget. The slack of the adder paths of ``u_score`` is 0.35 ns.

Not done
--------

Detailed routing, fill, extraction, the GDS and the abstract were not run, and neither was sign-off. The remaining overflow lies on one edge over the popcount trees. The next step is to spread those cells in placement, for example by padding the full adders of ``u_score``, and not by lowering the reserves further.
