ECO 2: spare cells and the result stall flag
============================================

Release 2.2 places spare cells in the compact derivative's base layout and signs that base off, then adds ``STATUS[6]``, the result stall flag, as a metal-only change that connects some of the spares. The base layers of the derivative (cells, their places, the fill cells) and its upper metal (met4, via3, via4, met5) stay as the base has them, so a later fix of the same kind needs new masks for met1 to met3 and their vias alone. The lane is reused as released and has no spares. Release 1.2 and release 1.1's top stay as released and do not get the flag. The specification, section Result stall flag of the compact derivative, defines the flag, and the document Interface gives the register view, the requests that meet and the resets.

Design sources
--------------

The derivative's sources stay as release 2.1 has them. The change is kept as patches for ``patch -p1``, applied after the derivative's:

=====================  ================================================================================
Patch                  Change
=====================  ================================================================================
``eco2/rtl.patch``     ``apl_sequencer`` gives the stall term beside its start term, ``apl_regs`` holds
                       the flag and reads it back, ``luffing_apl`` joins the two
``eco2/model.patch``   the reference model steps the flag once a ``clk`` cycle
``eco2/bench.patch``   every ``STATUS`` read is compared with the model's flag, and the stall cases run
                       in the backpressure run (document Verification plan)
=====================  ================================================================================

``make compact-eco2-src`` copies the derivative's patched tree to ``build/compact_eco2/src`` and applies the three patches. ``make compact-eco2-synth`` synthesizes the patched RTL into ``build/compact_eco2/synth``, the reference of the ECO's equivalence proof. ``designs/luffing_apl_compact_eco2.json`` is the design file of the patched sources.

Function
--------

A search starts in the cycle in which ``start = idle & buffer_waiting & !control_hold & bank_free`` holds. The flag's set term is the same with the last factor inverted:

=============  ==========================================================
Term           Source
=============  ==========================================================
set            ``idle & buffer_waiting & !control_hold & !bank_free``
clear          performed write of ``STATUS`` with bit 6 at 1
next state     ``set | (flag & !clear)``, so a set wins over a clear
read           bit 6 of ``STATUS``, ahead of the host port's ``read_data_q``
=============  ==========================================================

``bank_free`` is whether the bank that the next search claims is free. Banks are claimed and freed in order, so in every reachable state it is clear exactly when both banks are occupied. The flag is on ``clk`` with no clock gate and takes ``rst_n`` through the main reset synchronizer, as ``STATUS[5]`` does.

Spare cells
-----------

A cluster holds 15 cells, all of them cells that the base netlist already uses:

==================  =====  ================================================================
Cell                Count  Use
==================  =====  ================================================================
``sdfrtp_1``        2      the design's scan flip-flop with asynchronous reset
``nand2_2``         2
``nor2_2``          2
``a21oi_2``         1
``o21ai_2``         1
``mux2_2``          1
``xnor2_1``         1
``inv_2``           2
``buf_4``           1      a repeater for a long new net
``dlygate4sd3_1``   1      hold repair on a new path
``conb_1``          1      the tie cell of the cluster
==================  =====  ================================================================

The mix was kept as planned. ECO 2 used a flip-flop, both ``nand2``, both ``nor2``, the ``o21ai`` and both inverters of one cluster, and a ``nor2`` or an inverter of three others.

The spare stage runs after global placement and before repair and detailed placement (``flow/scripts/compact_spares.tcl``). It reads the places of the SRAMs, the lanes and the top's placed cells from the database and puts clusters where the top has logic:

=============================  ========  ===================================================================
Place                          Clusters  Derivation
=============================  ========  ===================================================================
spine                          24        2 columns by 12 rows over the 390 x 2,453 um between the SRAM
                                         column (east edge 773.2 um) and the lanes (1,163.2 um): a pitch of
                                         195.0 x 204.5 um, so no spine cell is more than 200 um from a cluster
ingest strip                   12        the same rows, at x = 50.1 um between the core edge and the SRAMs
SRAM column channels           10        each of the six gaps of the column that holds placed cells: one
                                         cluster at the median of their x, or two at the quartiles where
                                         these lie more than 150 um apart (gaps 1 to 4)
register block                 2         beside the median of ``u_regs``
read data register             2         beside the median of ``u_host_port.read_data_q``
result output stage            2         beside the median of ``u_result.result_data``
=============================  ========  ===================================================================

That makes 52 clusters and 780 cells. Every input of a spare, ``CLK``, ``SCE``, ``SCD``, ``RESET_B``, data and select, is tied to the LO output of its cluster's ``conb_1``, so each flip-flop is held in reset with a constant output, and every output is left open. Cells are named ``spare_<cluster>_<cell>`` (``spare_spine05w_nand0``). The gates and the tie nets are ``dont_touch``, so that no repair removes, resizes or buffers them. The flip-flops are not, since a ``dont_touch`` flip-flop stops the clock tree builder. The stage writes its list of clusters and cells to ``spares.txt`` beside the database.

``make check-spares`` finds every listed spare in the final layout, with its cell and no input left unconnected, lists the spares that an ECO has used, counts the placed cells of the top and measures the Manhattan distance from every placed cell of the top to the nearest cluster's centre. ``make check-spares-fault`` shows it failing on a layout with one spare gate missing. The scan check and the floorplan check list the unused spare flip-flops by name as outside the chains, and the placed-cell count includes the spares.

Netlist change
--------------

No tool computes a functional patch, so the change is drawn by hand on the base netlist, and sign-off's equivalence check proves it against the patched RTL's synthesis (``make compact-eco2-synth``). ``flow/scripts/compact_eco2.tcl`` finds every net it needs by query and prints what it found:

- ``STATUS[5]``'s flip-flop, ``u_regs.framing_error_q``, its clock leaf, reset and scan enable nets, and the flip-flop that shifts into it.
- The ``STATUS`` read select and the write strobe, as the nets beside ``STATUS[5]``'s read mux and next-state gates. Both exist in the base netlist (``_11496_``, the 0x01 decode, and ``_13630_``, the strobe, low), so no decode from the address flip-flops was needed.
- The start logic's ``nand3b`` (``_00754_``, low when idle, waiting and not held) and its ``nand2`` (``_00761_``, start, low). Since ``start = ready & bank_free``, ``set = ready & !start``, which a single ``nor2`` of ``_00754_`` and start draws. The base has no ``bank_free`` net of its own.
- ``command_write_data_q[6]``, ``u_tmpl_store.read_done_q``, and the D net of ``u_host_port.read_data_q[6]``.

A tapped signal is taken from its repeater tree: the net of the right polarity, wired on met1 to met3 alone, whose nearest pin comes nearest the spare. Each spare is the nearest unused one of its cell to the cells whose pins it joins, and a gate that only taps existing signals sits by the first such net of its tree, so that its own output makes the long run. The first layout took the nearest spares to the flag and loaded the start path's ``nand2_1`` with a 327 um branch: setup fell to -0.880 ns at ss (``runs/eco2.rst``).

=======================  =================  =============  =============================================
Spare                    Cell               Function       Inputs
=======================  =================  =============  =============================================
``spare_spine05w_flop0`` ``sdfrtp_1``       the flag       ``eco2_next``; clock, reset, scan as below
``spare_spine05w_nor1``  ``nor2_2``         set            ``_00754_``, ``_00762_`` (start)
``spare_spine05w_inv1``  ``inv_2``          set, low       ``eco2_set``
``spare_host1_inv0``     ``inv_2``          bit 6, low     ``net1393`` (``command_write_data_q[6]``)
``spare_spine05w_oai``   ``o21ai_2``        keep, low      ``_13630_``, ``eco2_write6_n``, the flag
``spare_spine05w_nand1`` ``nand2_2``        next state     ``eco2_set_n``, ``eco2_keep_n``
``spare_spine05w_nand0`` ``nand2_2``        read term, low ``_11496_`` (select), the flag
``spare_spine03w_nor0``  ``nor2_2``         read term      ``net676`` (``read_done_q``), ``eco2_read_n``
``spare_host0_nor1``     ``nor2_2``         bit 6 OR, low  ``_11774_`` (old D net), ``eco2_read_term``
``spare_spine03w_inv1``  ``inv_2``          bit 6 OR       ``eco2_read_or_n``, to ``read_data_q[6]``/D
=======================  =================  =============  =============================================

``keep`` is ``flag & !clear``: the ``o21ai`` gives ``!((strobe_n | !write6) & flag)``. The read term is ``select & flag & !read_done``, since the template read data takes the read mux over whenever ``read_done_q`` is high. ``read_data_q[6]`` keeps its place, and its D pin moves from the old mux output to the new OR.

Clock, reset and scan
---------------------

The flag's ``CLK`` is on ``clknet_leaf_107_clk``, the leaf that clocks ``STATUS[5]``'s flip-flop. The script walks it back to the ``clk`` port through 20 buffers and inverters and fails if it meets anything else, so the flag samples in every cycle, also when the host makes no access. The leaf's ``buf_4`` drives the new sink without a spare buffer. ``RESET_B`` takes ``STATUS[5]``'s reset net and ``SCE`` its scan enable net. The flag joins ``STATUS[5]``'s chain just ahead of it: ``u_regs.bin_threshold_q[4]`` shifts into the flag, and the flag into ``STATUS[5]``. The branch from ``STATUS[5]``'s own output to the next scan input runs on met4, so the flag could not join behind it without new met4. Chain 8 becomes one flip-flop longer (3,498).

Layout
------

``make top-compact-eco2`` first checks that its start is the base: the final DEF, comment lines aside, must have the checksum in ``eco2/base.sha1`` (``make check-compact-eco2-base``; ``make check-compact-eco2-base-fault`` shows it failing on a layout with one cell moved). The netlist edit writes a patched DEF whose wires are the base's. ``scripts/eco_wires.py`` then wires it:

1. At each pin that left a net, the access and every piece of that net's wire that then leads nowhere are cut (the old D net of ``read_data_q[6]``, and the scan link into ``STATUS[5]``). It fails if a cut piece lies on met4 or above.
2. A spare's tie net runs as a met1 comb over the pins that it ties, so cutting stubs leaves a used spare's pins covered. The tie nets of the four used clusters, which lie on li1 to met2, are taken up whole and routed again, which changes no held layer.
3. The new nets, the tapped nets and those tie nets are routed in one session (``flow/scripts/eco_route.tcl``), from the DEF, in which every other net is made special with its shapes as special wires, so that the router can neither move nor reroute them, and with the routing layers set to met1 to met3. A tapped net keeps its wire in that session and the router extends it to the new pins. The router is seen to leave no violation.
4. Only the ECO's nets are taken back into the DEF. It fails if any of their wiring lies on met4 or above. A tapped net takes the router's wire, which holds its old one split where the branch joins, and any old shape that the router moved is put back as it was.

Every net that the ECO touched, with the layers of its base wire:

===================================  =============  ==============  =====================================
Net                                  Kind           Base layers     Change
===================================  =============  ==============  =====================================
``eco2_*`` (10 nets)                 new            -               routed on li1 to met3
``_00754_``, ``_11496_``,            tapped         li1 to met2     branch on li1 to met3
``_13630_``, ``clknet_leaf_107_clk``,
``net1393``,
``u_regs.bin_threshold_q[4]``
``_00762_``, ``_11774_``,            tapped         li1 to met3     branch on li1 to met3
``net4521``, ``net4917``, ``net676``
``_11774_``                          stub cut       li1 to met3     10 pieces at ``read_data_q[6]``/D
``u_regs.bin_threshold_q[4]``        stub cut       li1 to met2     4 pieces at ``framing_error_q``/SCD
tie nets of ``host0``, ``host1``,    routed again   li1 to met2     on li1 to met3
``spine03w``, ``spine05w``
===================================  =============  ==============  =====================================

The stage writes this table to ``build/compact_eco2/layout/touched.txt`` on every run.

The wired DEF becomes the filled database of the flow variant ``compact_eco2``, since the base's metal fill stays, and the final stages (extraction at each corner, reports, GDS merged with the lane and the SRAMs, the open antenna check) run from it. The router treats the fill as obstacles, so no fill is drawn again.

Frozen table
------------

``signoff/luffing_apl_compact_eco2.toml`` names the base's final DEF as ``[frozen] start`` and keeps ports, pin shapes, pin order, outline, placement, base layers and the clock tree, holds met4, via3, via4 and met5, and sets goals of 0 on added, removed, moved and resized cells. Its one exception is ``spare_spine05w_flop0``, the flag, a new sink of an existing leaf.
