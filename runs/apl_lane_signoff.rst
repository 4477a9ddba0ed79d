Lane sign-off
=============

The routed lane (no metal fill, ``make lane-abstract``) was run through the timing, layout, logic and deck groups of sign-off on 2026-12-24:

    signoff run signoff/apl_lane.toml --only timing,layout,logic,decks --out build/signoff/apl_lane_part

It took 6 minutes. Every check that can run on the lane alone passed. Power and IR drop could not run, because the lane's workload comes from the top's bench, which is not written yet. Both stand in ``signoff/pending``, and a run of those two alone then reads OPEN.

Excerpt of the report::

    PASS  equiv        5 of 5 items passed, 36 s
    PASS  antenna      1 of 1 items passed, 47 s
    PASS  slack        42 of 42 items passed, 52 s
    PASS  clocks       10 of 10 items passed, 94 s
    PASS  sdc          20 of 20 items passed, 94 s
    PASS  routing      6 of 6 items passed, 110 s
    PASS  lvs          8 of 8 items passed, 193 s
    PASS  rtl          6 of 6 items passed, 236 s
    PASS  drc          3 of 3 items passed, 353 s
            note: density was not checked
    ERROR power        0 of 1 items passed, 36 s
            error run: the design's bench needs "top" and "files"; for a hardened block see 'signoff help levels'
    SIGNOFF FAIL apl_lane (not signed off): 19 passed; failed: power, ir

Timing
------

=========  ============  ===========
Corner     Setup (ns)    Hold (ns)
=========  ============  ===========
ss         0.512         0.518
tt         2.833         0.222
ff         3.706         0.052
=========  ============  ===========

The worst setup path runs from ``u_score.row_count_q[746]`` to ``u_score.score_q[88]`` at ss, and the worst hold path from ``row_valid`` to the enable of the clock gate ``u_gate_row_in`` at ff. The functional and shift modes give the same hold figures. The ``rst_n`` recovery slack is 0.65 ns at ss, and its removal slack is 0.17 ns at ff. Sign-off measures a mean clock arrival of 2.735, 1.495 and 0.987 ns at ss, tt and ff, with 0.138 ns of skew, 0.084 ns of port skew and a clock slew of 105 ps.

Fill
----

The first run, with the flow's metal fill in the database, failed ``gds/wires`` in ``lvs`` and ``drc``::

    fail gds/wires: 4 shapes of the database are missing from the GDS: met2 fill, which belongs on layer 41/28, met3 fill, ...

The GDS merge had dropped every fill shape, and the fill on ``met5`` had also made the LEF abstract block ``met5`` over the lane. Metal fill was turned off (``USE_FILL = 0``), and the second run passed both checks.

Not checked
-----------

Power, IR drop, the bench checks and the level checks were not run. The rtl check proves 9,412 of 10,302 compare points. The other 890, all in ``u_score.row_count_q``, rest on 20,000 random cycles. Density is left to the top.
