ECO 3 run record
================

Release 1.3 and release 2.3 mend the reset faults of the register port and the template store by ECO 3 on the routed tops of release 1.2 and release 2.2 (document ECO 3). Every figure below names the run that made it.

Edit and routing
----------------

``make top-eco3`` and ``make top-compact-eco3`` ran the edit of ``flow/scripts/top_eco3.tcl`` on each base's routed database, then routed the touched nets incrementally and ran the final stages:

=====================================  ==============================  ==============================
Figure                                 Release 1.3                     Release 2.3
=====================================  ==============================  ==============================
Registers swapped to sdfxtp            116                             116
Cells added, removed                   4, 4                            4, 2
Pins connected again                   85                              85
Nets routed again                      339                             383
Router violations by pass              119, 12, 0                      235, ..., 15, 0
Antenna nets, router and open check    0, 0                            0, 0
=====================================  ==============================  ==============================

The router warned that some clock wiring near pins could not keep the tree's wider rule, about 310 um on 55 nets in release 1.3 and 138 um on 40 nets in release 2.3. The first run of release 2.3 stopped in the final report with 620,608 supply pins on no supply net: its start database is read from a DEF, which holds no global connection rules, so the script now states them before the edit, and both levels were run again from their start. A copy of the script pointed at the other level's database stopped with ``no register u_tmpl_store.port0_select_n_q[0]``, as it must.

Partial sign-off runs
---------------------

Before the whole runs, each level was checked in parts:

===========================================  ==============================  ==============================
Run                                          Release 1.3                     Release 2.3
===========================================  ==============================  ==============================
Logic: equiv, rtl, structure, crossings,     5 of 5 passed                   5 of 5 passed
frozen
Timing: slack, electrical                    2 of 2 passed, setup +1.064 ns  2 of 2 passed, setup +0.383 ns
                                             hold +0.075 ns                  hold +0.041 ns
===========================================  ==============================  ==============================

The rtl check notes on both levels that 41 compare points of ``u_fit.u_solve.u_mul.high_q`` rest on random cycles, as on the base levels. The hold figure of each run is the removal check of the new reset path from ``main_alive_host`` through ``eco3_g_acknowledge_reset_n`` to ``reg_ack_q``, the worst hold-type path of both levels at ff (0.075 and 0.041 ns). Setup equals the base levels' record (1.064 and 0.385 ns).

Project checks
--------------

``make check-resets`` passes on both final netlists (213 crossings, each with its listed reason), and ``make test-host-port-reset`` passes on both patched ports (1,516 steps at 12.5 ns and 256 at 10 ns, no error).

Whole sign-off runs
-------------------

Each level was signed off in the working checkout, one whole run at a time, after ``signoff run signoff/apl_lane.toml`` (``SIGNOFF PASS apl_lane: 29 passed``, record compared) at commit eb75767:

- ``signoff run signoff/luffing_apl_eco3.toml --record`` at commit af6919d, recorded at 42c38f4: ``SIGNOFF PASS luffing_apl_eco3: 31 passed; not applicable: rebuilt, faults, record``. Setup +1.064 ns, hold +0.075 ns, coverage 99.68% of lines and 99.27% of branches, mutants 26 of 30 and 16 of 20, IR drop 0.202%, frozen with 0 changes of ports, pins, pin order, outline, placement and clock tree, goals 4 added, 4 removed, 0 moved and 116 resized.
- ``signoff run signoff/luffing_apl_compact_eco3.toml --record`` at commit af6919d, recorded at 88664f8: ``SIGNOFF PASS luffing_apl_compact_eco3: 31 passed; not applicable: rebuilt, faults, record``. Setup +0.383 ns, hold +0.041 ns, coverage 99.69% and 99.29%, mutants 26 of 30 and 15 of 20, IR drop 0.150%, goals 4 added, 2 removed, 0 moved and 116 resized, die area 4,885,698 um².

The project's checks on the same layouts all passed:

===========================================  ==============================  ==============================
Check                                        Release 1.3                     Release 2.3
===========================================  ==============================  ==============================
``make check-flat``, setup ss, hold ff       +0.293, +0.075 ns               +0.293, +0.041 ns
insertion delay, skew, SRAM slew at ss       5.400, 0.346, 0.349 ns          5.231, 0.567, 0.321 ns
``make check-hold``                          2.34%                           2.28%
``make check-power``, full load at tt        32.764 mW (33.0 met)            33.088 mW (33.0 missed)
idle, worst gap, at ss and at tt             14.4%, 11.6%                    14.7%, 11.9%
``make check-scan``, chains 8 to 10          3,502, 3,512, 81                3,498, 3,498, 81
``make check-xprop``                         pass                            pass
``make check-floorplan-top-final``           pass                            pass
``make check-resets``                        213 crossings, all listed       213 crossings, all listed
===========================================  ==============================  ==============================

At the release bars
-------------------

``signoff run signoff/luffing_apl_eco3.toml --release``, started at 01:29 on 2026-12-27 at commit 49a8117, gave ``SIGNOFF PASS luffing_apl_eco3: 32 passed; not applicable: rebuilt, faults``, with ``record`` passing. ``signoff run signoff/luffing_apl_compact_eco3.toml --release``, started at 02:00 at commit 49a8117, gave ``SIGNOFF PASS luffing_apl_compact_eco3: 32 passed; not applicable: rebuilt, faults``, with ``record`` passing. These are runs of each level alone in the working checkout, not a release run of every level in a fresh clone.

Hand-off views
--------------

``make handoff-eco3`` and ``make handoff-compact-eco3`` built 54 files each at commit 49a8117 with a clean tree, each listed in its manifest. On both, the Liberty check passed at ss and ff (964 figures a corner, 0 failed) and all 23 constraint checks passed.
