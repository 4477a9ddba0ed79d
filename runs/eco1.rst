ECO 1 run record
================

ECO 1 adds ``STATUS[5]`` and ``DROPPED_TILES`` to the routed top of release 1.1 (document ECO 1). ``make top-eco1`` checks that its start is release 1.1's layout, runs ``flow/scripts/top_eco1.tcl`` on the routed database of the flow variant ``eco``, and then the final stages as the flow variant ``eco1``. The layout below is that of commit 53ad31d, whose first sign-off run renewed the record of ``luffing_apl_eco1`` in ``runs/signoff.csv``.

What the script changed
-----------------------

The script draws 63 cells and repair adds 10 buffers on the new nets, 73 in all. No cell of release 1.1 moved, was removed or changed size, and fill cells were taken out and put back around the new ones.

===============================  =====  ==================================================================
Group                            Cells  Kind
===============================  =====  ==================================================================
flip-flops                       9      ``sdfrtp_1``
clock                            1      ``clkbuf_8``, a leaf beside ingest's, on its parent net
events, flag and counter         36     ``and2`` 10, ``xor2`` 8, ``mux2`` 8, ``and3`` 3, ``nand4`` 2,
                                        ``and4`` 2, ``xnor2``, ``or2``, ``a21o``
address decode and clear         8      ``nor4_2``, ``and4b``, ``nor4b``, ``and3b`` 2, ``nor3b``, ``and3``,
                                        ``nand3``
read data                        8      ``a21o`` 7, ``a221o``
``swath_first`` tap              1      ``buf_4`` (drawn as ``buf_2``, sized up by repair)
repair buffers                   10     ``buf_2`` 9, ``buf_1``, on the counter, flag and clear nets
                                        between ingest and the host port
===============================  =====  ==================================================================

The script routed 102 nets again (``eco1_nets.rpt``): the new nets, and the existing nets whose pins changed, which are the clock parent net of ingest's leaf, the reset and scan enable nets, the chain link after ``swath_ready_q``, the eight read data D nets, and the tapped register outputs and inputs. Sign-off's frozen check counts 308 nets rerouted, since the detailed router also moves the wires of neighbouring nets. Detailed routing took 3 s and ended with no violation, and the router's and the open antenna check found no fault.

Attempts
--------

Every layout of the ECO was built from the same start, whose checksum matched release 1.1's each time.

=======  ==============================================================================  =================================================
Attempt  Change                                                                          Outcome
=======  ==============================================================================  =================================================
1        events, flag and counter beside ingest, ``swath_first`` tapped where the new    built to GDS. ``input268`` (``swath_first``)
         cells are, repair on the new nets with the release held                         over its capacitance and slew limits, and the
                                                                                         release path ``swath_first`` to
                                                                                         ``u_ingest.threshold_q[4]`` at -0.464 ns after
                                                                                         repair (global route estimate)
2        ``swath_first`` through a buffer of its own beside its input buffer, the        stopped: a net that repair had merged away was
         accepted beat from ``in_valid_q``'s D net                                       looked up again
3        nets kept by name                                                               built, worst slack +0.940/+0.129 ns at global
                                                                                         route. Sign-off's netlist checks could not read
                                                                                         the netlist: a gate and a net shared a name
4        gates named ``eco1_g_*``                                                        equiv, rtl, structure, crossings, slack and
                                                                                         electrical pass. frozen failed on an exception
                                                                                         for fill cells that matched nothing. Setup
                                                                                         repair had rebuilt four cones of the counter
                                                                                         with no setup miss
5        setup repair keeps the drawn logic, fill exception dropped                      logic checks and frozen pass. The full sign-off
                                                                                         run failed clocks: slew 185.75 ps at tt on
                                                                                         ingest's leaf (limit 150 ps), 23 of 7,095 pins
6        a buffer behind ingest's leaf clocks the new flip-flops                         insertion 5.740 ns and skew 0.687 ns at ss in the
                                                                                         flow's report, 0.33 ns more than release 1.1
                                                                                         against a limit of 0.7 ns. Not signed off
7        a leaf buffer of their own beside ingest's, on its parent net                   insertion 5.407 ns, skew 0.354 ns at ss, as in
                                                                                         release 1.1. Signed off, below
=======  ==============================================================================  =================================================

Attempt 1 followed the design review, which had shown the same fault on a trial of the plan's first script, and kept the direct tap of ``swath_first`` at the new cells. The swath logic that reads it lies at the west edge, 750 um away, so the tap hung a long branch on a short net of the release that repair could not touch. The full sign-off run of attempt 5 was stopped once its clocks check had failed, and wrote no record.

Release 1.1 against the ECO
---------------------------

The sign-off figures of release 1.1 come from its release run's outputs, those of the ECO from the first sign-off run of its layout (``signoff run signoff/luffing_apl_eco1.toml --record``, SIGNOFF PASS with 31 checks, 1,671 s). Power is ``make check-power`` on the same outputs.

=================================================  ==============  ==============
Figure                                             Release 1.1     ECO 1
=================================================  ==============  ==============
Placed cells of the top (without fill and taps)    26,925          26,998
Cells added, removed, moved, resized               none            73, 0, 0, 0
Registers of the top                               7,086           7,095
Setup slack, ss, functional                        +1.056 ns       +1.064 ns
Setup slack, ss, shift                             +16.305 ns      +16.299 ns
Hold slack, ff, both modes                         +0.128 ns       +0.127 ns
Clock slew, worst                                  129.1 ps        129.3 ps
Clock latency, mean at ss                          5.025 ns        5.028 ns
Sign-off power, workload with SRAMs                83.22 mW        83.29 mW
Static drop                                        0.202%          0.202%
Full-load standard-cell power                      32.720 mW       32.785 mW
Idle power, worst frame gap                        11.5%           11.7%
Scan chain 9                                       3,503           3,512
=================================================  ==============  ==============

Report lines of the ECO's run::

    PASS  frozen       7 of 7 items passed, 262 s
            note: clock_tree: frozen.except allows 10 changes
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  slack        45 of 45 items passed, 115 s
    PASS  clocks       16 of 16 items passed, 202 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS luffing_apl_eco1: 31 passed; not applicable: rebuilt, faults, record

Not checked here
----------------

The SRAM paths at ss and ff are estimates, as in release 1.1, because the SRAM views are typical only.
