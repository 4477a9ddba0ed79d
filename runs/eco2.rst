Spare cells and ECO 2 run record
================================

Release 2.2 places 780 spare cells in the compact derivative's base and adds ``STATUS[6]`` on ten of them by a metal-only ECO (document ECO 2). Every figure below names the run that made it.

Base with spares
----------------

The spare stage runs after global placement of the flow variant ``compact`` (``flow/scripts/compact_spares.tcl``); the rest of release 2.1's flow is unchanged. Three layouts were built:

=======  ==================================================  ================================================================
Layout   Change                                              Result
=======  ==================================================  ================================================================
1        52 clusters placed by the units' cells              the open antenna check after the antenna ECO still found a lane
                                                             3 pin at a met3 side-area ratio of 3,583 against 2,774 with its
                                                             one diode. The spare flip-flops' ``CLK`` pins were on no net:
                                                             the stage tied the pins of use ``SIGNAL`` and left ``CLOCK``
2        ``CLK`` tied too                                    stopped at placement once the antenna fault was understood
3        and two diodes at each faulty lane pin in the       routed with no violation, no antenna fault; the base
         antenna ECO (``TOP_ECO_MACRO_DIODES``)
=======  ==================================================  ================================================================

``make check-spares CHECK_VARIANT=compact`` on layout 3::

    spares: 780 of 780 spare cells of 52 clusters in the final layout
    spares: largest distance inside the spine: 199.4 um, from _20887_ to cluster spine10e
    spares: largest distance west of the spine: 379.5 um, from rebuffer989 to cluster channel5
    spares: largest distance east of the spine: 992.0 um, from rebuffer2860 to cluster spine07e
    spares: 27638 placed cells of the top, spares included, at most 29000

West of the spine the farthest cell is a repeater in the channel north of the template SRAM. East of it, the top's only cells are the repeaters between the lanes, which have no cluster. The first sign-off run of layout 3 gave ``SIGNOFF PASS luffing_apl_compact`` (30 checks) and wrote its record with ``--record`` (commit 40374bf). ``structure``, ``constrained``, ``equiv`` and ``rtl`` passed with the 104 tied spare flip-flops and no entry for them. The project's checks (``CHECK_VARIANT=compact``) passed, after the floorplan check had been taught to list the spare flip-flops outside the chains as the scan trace does.

Against release 2.1:

=========================================  ==================  ==================
Figure                                     Release 2.1         Base with spares
=========================================  ==================  ==================
placed cells of the top                    27,561              27,638 (780 spares)
cell area of the top                       358,237 um²         358,680 um²
wire length of the top                     2,472,075 um        2,465,448 um
setup, hold (sign-off, top)                +1.123, +0.096 ns   +0.388, +0.083 ns
flat setup, hold (both modes, ss, ff)      +0.293, +0.077 ns   +0.293, +0.061 ns
insertion, skew (flat, ss)                 5.533, 0.477 ns     5.190, 0.527 ns
SRAM input slew (flat)                     0.337 ns            0.321 ns
hold buffers, both levels                  2.28%               2.28%
static IR drop, top                        0.151%              0.150%
full-load power, worst idle gap            33.521 mW, 12.8%    33.098 mW, 12.0%
scan chains 8, 9, 10                       3,497, 3,498, 81    3,497, 3,498, 81
mutants (all, control), coverage           27/30, 15/20,       27/30, 15/20,
                                           99.69/99.29%        99.69/99.29%
=========================================  ==================  ==================

The sign-off setup figure fell from +1.123 to +0.388 ns. Its path is now the reset distribution from the main reset synchronizer to lane 1's ``rst_n``, a chain of buffers across the spine, which met the flow's target at global route (+0.363 ns in the flow's report) and was not repaired further. From placement to global route the tree and the repairs added 1,311 cells here against 2,056 in release 2.1, so the base also draws less: 33.098 mW at full load, still over the 33.0 mW target (``signoff/pending``).

ECO 2
-----

``make top-compact-eco2`` starts from layout 3, whose final DEF has the checksum in ``eco2/base.sha1``. Seven ECO layouts were built:

=======  ==================================================  ================================================================
Layout   Change                                              Result
=======  ==================================================  ================================================================
1        spares nearest the flag, the flag spliced behind    the stub cut stopped: ``STATUS[5]``'s branch to its next scan
         ``STATUS[5]`` in its chain                          input runs on met4
2        the flag spliced ahead of ``STATUS[5]``             the router found no access to the used spares' pins, which their
                                                             tie net crosses as a met1 comb
3        used clusters' tie nets taken up and routed         a branch that ended on an old pin's access left two cuts on one
         again; each tapped net in a session of its own,     spot (cut short), and pins routed over in one session had no
         to its nearest old pin                              access in the next
4        one session for every ECO net, the tapped nets'     routed with no violation; setup -0.880 ns at ss in the flow's
         old wire held under another name                    report: a 327 um branch on the start logic's ``nand2_1``
                                                             (slew 1.47 ns) slowed the sort's start path
5        taps from the repeater tree nearest each spare      setup +0.294 ns (flow). Sign-off failed ``electrical`` (the flag
                                                             flip-flop drove 400 um at 1.624 ns and 126.1 fF at ss, limits
                                                             1.5 ns and 115.4 fF) and ``routing`` and ``drc`` (mcon and met1
                                                             spacing at the old access of ``net676``'s target pin, which the
                                                             held wire had left out)
6        taps only on nets wired on met1 to met3, each       sign-off failed ``parasitics`` on ``net1393``: its branch began
         tapping gate by its tap, tapped nets kept and       inside an old segment, and the splice kept that segment whole
         extended by the router
7        the router's wire of each tapped net taken, with    ``SIGNOFF PASS``, below
         the old one split at the joint
=======  ==================================================  ================================================================

The first sign-off run of layout 7 gave ``SIGNOFF PASS luffing_apl_compact_eco2`` (31 checks) and wrote its record with ``--record`` (commit 9e8791b). Its ``frozen`` check::

    PASS  frozen       12 of 12 items passed
          ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
          layer/met4, layer/via3, layer/via4, layer/met5: 0 changes
          cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 25

The ECO added 2,690 um of wire (met1 +7 um, met2 +1,884 um, met3 +799 um) and 244 vias. The touched nets, from ``build/compact_eco2/layout/touched.txt``:

===================================  =============  ==============================  =====================================
Net                                  Kind           Base layers                     Change
===================================  =============  ==============================  =====================================
``eco2_*`` (10 nets)                 new            -                               routed on li1 to met3
``_00754_``, ``_11496_``,            tapped         li1 to met2                     branch on li1 to met3
``_13630_``, ``clknet_leaf_107_clk``,
``net1393``,
``u_regs.bin_threshold_q[4]``
``_00762_``, ``_11774_``,            tapped         li1 to met3                     branch on li1 to met3; ``net4917``
``net4521``, ``net4917``,                                                           keeps 2 old met1 pieces that the
``net676``                                                                          router had moved
``_11774_``                          stub cut       li1 to met3                     10 pieces at ``read_data_q[6]``/D
``u_regs.bin_threshold_q[4]``        stub cut       li1 to met2                     4 pieces at ``framing_error_q``/SCD
tie nets of ``host0``, ``host1``,    routed again   li1 to met2                     on li1 to met3
``spine03w``, ``spine05w``
===================================  =============  ==============================  =====================================

``make check-flat CHECK_VARIANT=compact_eco2`` measured the flag's leaf against every other leaf::

    flat: pass  clock_leaf/func/ss_100C_1v60  clock pins of clknet_leaf_107_clk at 0.203 ns at most, 0.260 ns on the other leaves
    flat: pass  clock_leaf/func/ff_n40C_1v95  clock pins of clknet_leaf_107_clk at 0.082 ns at most, 0.101 ns on the other leaves

and the same in shift mode, so the leaf's ``buf_4`` drives the flag with no spare buffer. Every project check passed on layout 7: flat timing, hold buffers, power, the scan shift with the flag in chain 8 (3,498 flip-flops), the four-state check and its netlist faults, the floorplan, the spares (10 used, listed in document ECO 2), the start checksum and the 24 mutants of the flag.

========================================  ==================  ==================
Figure                                    Base with spares    ECO 2
========================================  ==================  ==================
setup, hold (sign-off, top)               +0.388, +0.083 ns   +0.385, +0.083 ns
flat setup, hold (both modes, ss, ff)     +0.293, +0.061 ns   +0.293, +0.061 ns
insertion, skew (flat, ss)                5.190, 0.527 ns     5.239, 0.576 ns
SRAM input slew (flat)                    0.321 ns            0.321 ns
clock slew at register pins (tt)          139.9 ps            139.9 ps
hold buffers, both levels                 2.28%               2.28%
static IR drop, top                       0.150%              0.150%
placed cells of the top                   27,638              27,638
full-load power, worst idle gap           33.098 mW, 12.0%    33.109 mW, 12.0%
registers in the netlist                  7,076               7,077
scan chains 8, 9, 10                      3,497, 3,498, 81    3,498, 3,498, 81
mutants (all, control), coverage          27/30, 15/20,       27/30, 15/20,
                                          99.69/99.29%        99.69/99.29%
========================================  ==================  ==================

The largest insertion delay and the skew at ss grew by 0.049 ns, the 115 um branch of the flag's leaf, within 6.0 and 0.7 ns. Full-load power stays over 33.0 mW and stands in ``signoff/pending`` with the ECO's figure.
