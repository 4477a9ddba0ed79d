Idle power: register gates at the top
=====================================

The idle power check of the full sign-off at commit c66f722 failed (``runs/checks.rst``)::

    power: full load 39.390 mW of standard cells (50.131 mW with macros)
    power: idle 9.098 mW of standard cells (9.188 mW with macros)
    power: FAIL  idle standard-cell power is 23.1% of full load, limit 15%

Cause
-----

A breakdown of the idle window by instance, with the same netlists, parasitics and activity, gave 4.4 mW in the clock tree (2.5 mW of it in 523 leaf buffers) and most of the rest in enabled flip-flops on the free clock:

==========================================  ==========  =======
Registers                                   Bits        Idle
==========================================  ==========  =======
``u_ingest.in_data_q``                      128         0.48 mW
``u_sequencer.u_sort.order_q``              64          0.24 mW
``u_sequencer`` band registers              7 x 16-32   0.70 mW
``u_tmpl_store`` port and load registers    4 x 32, 8   0.52 mW
``u_fit`` bank settings and counts          2 x 16 x 3  0.44 mW
``u_host_port`` command and read data       3 x 32      0.32 mW
==========================================  ==========  =======

Their flip-flops keep their value in idle, but each takes its clock. A synthesis trial with automatic clock gating added no gate: it took the enables of 211 bits as late or untimed and left 8 more in small sets.

Fix
---

Commit 421a144 clocks each of these groups through an ``apl_clock_gate`` on its own load condition, and the flip-flops lose their enable. All ten bench runs passed in both simulators and from two random starts, and coverage and mutants of the top still passed.

The layout then needed three changes before it routed and passed sign-off's electrical check:

=============================================================  =========================================================
Run                                                            Result
=============================================================  =========================================================
new RTL, met1 to met4 reserve 0.15                             one met3 edge over below the template SRAMs
met3 reserve 0.10                                              one edge over at lane1's peak pins (clock roots of the
                                                               collector's hold gates)
met2 to met4 reserve 0.10                                      one edge over at the same pins, routed anyway for the
                                                               power figure: idle 13.4%
placement density 0.48                                         221 tracks over at the template SRAMs' south-west corner
padding on the collector's hold registers, met2 to met4 0.10   no overflow, no router violation; sign-off electrical
                                                               failed 10 pins, worst 0.576 ns against 0.5 ns
same, slew repair with a 20% margin after the antenna diodes   electrical and slack pass
=============================================================  =========================================================

The slew misses were long nets into lane pins (``u_lane2/tmpl_pattern[16]``, ``u_lane0/tmpl_mask[21]``), loaded by the diodes that the global route's antenna repair had placed after the flow's own slew repair. Sign-off's extraction read them up to 15% slower than the global route's estimate.

On the trial layout with the new RTL (met2 to met4 at 0.10)::

    power: full load 36.306 mW of standard cells (47.047 mW with macros)
    power: idle 4.875 mW of standard cells (4.965 mW with macros)
    power: pass  idle standard-cell power is 13.4% of full load, limit 15%

The figure of the final layout is in ``runs/checks.rst``.
