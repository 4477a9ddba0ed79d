Lane boundary budgets and floorplan
===================================

The correlator lane ``apl_lane`` is hardened once and placed four times in the top. Every lane port sits on the west edge, facing the spine across a channel of at most 30 um. Each input comes from a repeater register of the top beside that edge and goes straight into the lane's input register. Each output leaves a lane register and is captured by a register of the top beside the same edge. A boundary path is therefore one register, a short wire and one register, and its cycle is shared between the two levels.

Port budgets
------------

The budgets count from the mean clock arrival at the lane's registers (``at_mean_arrival clk`` in the constraints). The top's clock tree delivers each lane's clock port early by the lane's own insertion delay, so the top register and the lane registers meet within the skew target of the main domain. You give that skew to the side that does not own the register, and split what is left of the cycle in two.

=====================================  =========  ==========================================
Quantity                               Value      Source
=====================================  =========  ==========================================
Period, functional mode (T)            12.5 ns    main clock
Period, shift mode                     40 ns      scan shift clock
Skew across the boundary (S)           0.7 ns     skew target of the main domain
Setup uncertainty                      0.4 ns     locked limits
Hold uncertainty                       0.05 ns    locked limits
Clock to output at ff, least (tcq)     0.2 ns     sky130_fd_sc_hd__sdfrtp_1 at ff_n40C_1v95
Hold time of the capture register      0.05 ns    taken above the library's -0.08 ns
=====================================  =========  ==========================================

The latest input arrival and the latest output requirement are the outside share:

    outside = S + (T - S) / 2 = 0.7 + 11.8 / 2 = 6.6 ns

so the lane keeps 5.9 ns for its own part of each boundary path, of which the uncertainty takes 0.4 ns. The top keeps the same 5.9 ns for its register, the channel and its own uncertainty. In shift mode the same split gives 20.35 ns.

For hold you assume that the top register is clocked early by the whole skew. An input can then change as early as ``tcq - S = 0.2 - 0.7 = -0.5 ns``, and an output must hold until ``S + 0.05 = 0.75 ns`` after the lane's edge. The lane repairs both itself (about 0.5 ns of delay on each port path), because a lane whose tree is late is the case that the top cannot see.

=====================  ==========  ==========  ==========  ==========
Ports                  Input max   Input min   Output max  Output min
=====================  ==========  ==========  ==========  ==========
func, every port       6.6 ns      -0.5 ns     6.6 ns      -0.75 ns
shift, every port      20.35 ns    -0.5 ns     20.35 ns    -0.75 ns
=====================  ==========  ==========  ==========  ==========

``rst_n`` is released by the top's reset synchronizer on ``clk``, so it takes the input budget above and recovery and removal are timed at every lane register. Each input is driven by ``sky130_fd_sc_hd__buf_4`` and every port carries 20 fF, which stands for the channel wire and the pin of the other level. The constraints apply 5% early and late derates to cells and nets.

Modes
-----

=======  ========  ===========  =============  ==================================
Mode     ``clk``   ``scan_en``  ``scan_mode``  Constraints
=======  ========  ===========  =============  ==================================
func     12.5 ns   0            0              ``constraints/apl_lane.func.sdc``
shift    40 ns     1            1              ``constraints/apl_lane.shift.sdc``
flow     12.5 ns   free         free           ``constraints/apl_lane.flow.sdc``
=======  ========  ===========  =============  ==================================

The flow constraints are the functional ones with both scan pins left free. Placement and repair then buffer the scan enable, and hold repair covers the shift paths at the functional clock, which is the harder case for hold.

Outline
-------

The outline follows from the synthesized cell area with the scan flip-flops in, at 50% starting utilization. It was sized from the first synthesis (196,148 um²) and fixed at RTL freeze, where the synthesized area of the frozen RTL gives 50.4%.

===============================================  ===============  ===============
Item                                             First synthesis  RTL freeze
===============================================  ===============  ===============
Synthesized cells (3,423 flip-flops)             16,636           16,652
Synthesized area                                 196,148 um²      197,945 um²
Scan twins (6.26 um² more a flip-flop)           21,430 um²       21,428 um²
Cell area at the floorplan                       217,578 um²      219,373 um²
Core at 50%                                      435,156 um²      438,746 um²
Core, 1,633 sites x 213 rows                     751.18 x 579.36 um (435,204 um²)
Starting utilization                             50.0%            50.4%
Core margin, 10 sites and 2 rows                 4.6 um, 5.44 um
Die                                              760.38 x 590.24 um (448,807 um²)
Aspect (width over height)                       1.29
Well taps (5,805 cells)                          1.7% of the core
===============================================  ===============  ===============

The die is a whole number of sites wide and rows high (1,653 x 217), so every mirrored copy lands on the top's placement grid. It is about 20 um wider and 20 um taller than the first estimate of 740 x 570 um.

Pins
----

All 248 signal pins are on ``met3`` on the west edge, spread evenly from 10 um above the south corner to 10 um below the north corner (2.31 um apart). From south to north they follow the data flow: ``row_data[0]`` to ``row_data[127]``, ``tmpl_valid``, ``tmpl_pair``, ``tmpl_pattern``, ``tmpl_mask``, ``peak_valid``, ``peak_data``, ``row_valid``, ``row_first``, ``row_pass``, ``row_col``, ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out``, each bus in ascending bit order. ``clk`` and ``rst_n`` are inserted at the middle of that list, between ``row_data[122]`` and ``row_data[123]``, so the clock enters at the centre of the edge. A lane port that the list does not name stops the floorplan.

Power grid and rows
-------------------

Rows are ``unithd`` with a ``sky130_fd_sc_hd__tapvpwrvgnd_1`` checkerboard at 14 um, which keeps every cell within 15 um of a tap on both wells. The rails are ``met1`` followpins (0.48 um). Upright ``met4`` straps, 1.6 um wide at a pitch of 27.14 um, join the rails and are the ``VDD`` and ``VSS`` pins of the lane. The top crosses them with its ``met5`` straps. Signals route on ``met1`` to ``met4``.

Scan
----

After the floorplan every flip-flop is replaced by its scan twin under the same name (``sdfrtp`` for ``dfrtp``, ``sdfxtp`` for ``dfxtp``, ``sedfxtp`` for ``edfxtp``). After a first global placement the flip-flops are grouped by the clock that reaches them, and the flip-flops of each clock are split by height into bands of equal count, one band per chain. ``SCAN_CHAINS`` in the lane config gives one ``clock:index`` word per chain (``clk:0 clk:1``), so chain 0 takes the south half and chain 1 the north half. Each chain runs as a serpentine of 20 um stripes from the north end of its band, starting at the west edge, from ``scan_in[i]`` to ``scan_out[i]``. Macros are left out of every chain. A chain never ends on the first stage of a synchronizer. ``scan_en`` drives every scan enable through the buffer tree that repair builds, and the clock gates take their test enable from ``scan_mode`` in the RTL. The flip-flop order of each chain is written to ``scan_chains.txt`` in the reports folder.

Clock tree and routing
----------------------

The tree is built from the ``clk`` pin with its skew bounded at 0.1 ns, and the top's tree delivers the lane's clock early by the lane's insertion delay. ``make lane-cts`` writes the insertion delay (least, mean and largest arrival at the flip-flops) and the skew for each corner to ``lane_clock_4_cts_CORNER.rpt`` in the reports folder, and ``make lane-final`` does the same with extracted parasitics.

Global routing reserves 0.15 of the tracks on ``met1`` to ``met4``. The popcount trees of ``u_score`` and the ``score_q`` wires that leave them crowd the horizontal tracks in the middle of the core, so placement spreads that area with three settings:

==============================================  =====================================  ==========================
Setting                                         Value                                  Config variable
==============================================  =====================================  ==========================
Density over the whole core                     uniform (least feasible)               ``PLACE_DENSITY``
Padding on each side of a full adder            2 sites                                ``LANE_ADDER_PAD``
Density cap over the score area                 80%, (300, 180) to (470, 330) um       ``LANE_SCORE_AREA``
Routing demand aimed at by the placer           0.9 of capacity                        ``GLOBAL_PLACEMENT_ARGS``
==============================================  =====================================  ==========================

The cap is a soft partial blockage that only global placement sees. It is removed right after global placement, because a DEF blockage can't be both soft and partial, and every later DEF would be unreadable. Detailed routing starts only from a global route with no overflowing edge and a setup slack of at least -0.1 ns at the slow corner. If you move logic between modules, check the cap's box against the congestion report first, because a box whose edge cuts through the trees moves the overflow to that edge.

After routing and extraction the tree has this insertion delay from the ``clk`` pin to the 3,423 flip-flops:

=========  =========  ==========  =========  =========
Corner     Min (ns)   Mean (ns)   Max (ns)   Skew (ns)
=========  =========  ==========  =========  =========
slow       2.613      2.687       2.749      0.136
typical    1.400      1.444       1.472      0.072
fast       0.919      0.949       0.976      0.057
=========  =========  ==========  =========  =========

The skew at the slow corner exceeds the tree's 0.1 ns bound because the bound is met on placement parasitics, and the maximum RC rules stretch the longer branches more.

Abstract
--------

``make lane-abstract`` writes the views that the top reads into ``build/apl_lane/abstract``:

========================  ==============================================================
File                      Content
========================  ==============================================================
``apl_lane.lef``          Outline, ``met3`` signal pins on the west edge, ``met4`` supply pins
``apl_lane_slow.lib``     Timing view at ``ss_100C_1v60`` with maximum RC parasitics
``apl_lane_typical.lib``  Timing view at ``tt_025C_1v80`` with nominal RC parasitics
``apl_lane_fast.lib``     Timing view at ``ff_n40C_1v95`` with minimum RC parasitics
``apl_lane.gds``          Final layout, pin shapes also drawn on datatype 20
========================  ==============================================================

Each timing view is written from the routed database and that corner's parasitics, in a session that loads that corner's library alone, because with several corners loaded every view takes the slow clock-to-output and hides hold misses at the top. The views are written from ``constraints/apl_lane.abstract.sdc``, which has no port drivers, because a timing model adds the driver of ``clk`` to every arc. The clock tree's insertion delay is inside the arcs, so the top balances its own tree against the latencies above.

Every input pin of the LEF carries a gate area of 0.06 um², in place of the 0.13 to 0.99 um² of the lane's input buffers. The smaller area makes the top's antenna repair conservative on the nets that end on lane pins.

The GDS copies each pin shape from datatype 16 to the drawing datatype 20 of its metal. The top's wires that end on a lane pin then touch drawn metal.
