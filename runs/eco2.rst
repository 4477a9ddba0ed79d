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
