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

Full run, commit c66f722
------------------------

``make signoff`` ran the whole command on the lane of the current RTL (clock gates open in reset, the lane's bench as all ten runs of the top bench through ``dut.u_lane0`` to ``u_lane3``). It took six and a half minutes::

    PASS  slack        42 of 42 items passed, 49 s
    PASS  power        3 of 3 items passed, 223 s
    PASS  ir           2 of 2 items passed, 240 s
    PASS  lvs          9 of 9 items passed, 256 s
    PASS  drc          3 of 3 items passed, 382 s
    FAIL  gatesim      20 of 21 items passed, 169 s
            fail pending/*: nothing fails under the pending row apl_lane:gatesim:*: remove the row
    FAIL  coverage     3 of 4 items passed, 178 s
            fail pending/*: nothing fails under the pending row apl_lane:coverage:*: remove the row
    OPEN  mutants      1 of 2 items passed, 325 s
            fail control: 50 % (at least 70), 10 of 20 caught (2 others proved equivalent)
    SIGNOFF FAIL apl_lane (not signed off): 24 passed; failed: coverage, gatesim; open: mutants, record

The gate-level runs now pass from every start, and coverage of the lane is 100% of lines and branches, so both old rows were removed. The row-latency assertion of the first full run had fired from random starts because a repeater behind a closed lane gate kept its random start: a reset net that starts low shows the simulator no falling edge. The RTL failed the same way from those starts, and the gates now open in reset.

The mutants in control logic stay open. The top bench reaches the lane only through the sequencer, which changes the lane's template inputs only with ``tmpl_valid`` and resets the lane with the whole block, so a lost reset or an enable stuck at 1 inside the lane does not show at the top's ports. The survivors are the seam and neighbour gate enables of the peak search, three lost resets, the template load condition and the reset term of the clock gates.

=====================================  ============  ============
Figure                                 Earlier run   This run
=====================================  ============  ============
setup slack, ss (ns)                   0.305         0.293
hold slack, ff (ns)                    0.090         0.085
clock latency, ss (ns)                 2.732         2.861
clock skew (ns)                        0.110         0.100
IR drop (%)                            0.001         0.001
power, workload (mW)                   2.66          2.65
=====================================  ============  ============

The rtl check proves 9,438 of 10,302 compare points, and the other 864, all in ``u_score.row_count_q``, rest on 20,000 random cycles. DRC did not check density, which is left to the top.

Full run with the lane bench, commit 97c6b11
--------------------------------------------

With the lane bench as an extra bench (seam, junk-input and mid-batch reset runs, ``doc/verification.rst``), ``SIGNOFF_ARGS=--record make signoff`` gave::

    PASS  coverage     3 of 3 items passed, 133 s
    PASS  gatesim      20 of 20 items passed, 174 s
    PASS  mutants      2 of 2 items passed, 299 s
    SIGNOFF PASS apl_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The mutants are 28 of 30 and 17 of 20 in control logic. The layout and its figures are those of the run above (setup +0.293 ns, hold +0.085 ns). Its figures are written to ``runs/signoff.csv``. The control bar is met only with the extra bench, which a release run does not count.
