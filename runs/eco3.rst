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
