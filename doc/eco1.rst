ECO 1: framing error status
===========================

Release 1.2 adds two register fields of the main domain to the routed top of release 1.1 by a functional ECO. ``STATUS[5]`` flags a framing error and ``DROPPED_TILES`` (0x0B) counts the partial tiles that a restart dropped. The specification, section Framing error status, defines both, and the document Interface gives the register table, the requests that meet and the resets. No port, result record or existing field changes. The lane, the top's placement, its clock tree and its closure stand as released.

Design sources
--------------

The frozen design of release 1.1 stays as it is in ``rtl/``, ``model/``, ``tb/`` and ``design.json``. The change is kept as patches for ``patch -p1``:

=====================  ================================================================================
Patch                  Change
=====================  ================================================================================
``eco/rtl.patch``      ``apl_ingest`` gives the two events, ``apl_regs`` holds the flag and the counter
                       and reads them back, ``luffing_apl`` joins the two
``eco/model.patch``    the reference model's registers follow
``eco/bench.patch``    the testbench checks every case of the new fields
=====================  ================================================================================

``make eco1-src`` copies the frozen files to ``build/eco1/src`` and applies the patches in that order, and ``make eco1-synth`` synthesizes the patched RTL with the top's own script and constraints into ``build/eco1/synth``. That netlist is the reference of the ECO's equivalence proof. ``designs/luffing_apl_eco1.json`` is the design file of the patched sources.

Function
--------

Both events are decided in the cycle in which ingest accepts a beat (``swath_valid`` and ``swath_ready`` high), from the beat's ``swath_first`` and ingest's ``in_tile_q``:

===============  =====================================================================
Event            Condition
===============  =====================================================================
discard          ``swath_valid & swath_ready_q & !swath_first & !in_tile_q``
restart          ``swath_valid & swath_ready_q & swath_first & in_tile_q``
===============  =====================================================================

The flag's next state is ``set | (framing_error_q & !clear)``, where ``set`` is either event and ``clear`` is a performed write to ``STATUS`` with bit 5 at 1, so a set wins over a clear. At address 0x01 no write is refused, so ``clear`` is ``access_valid & access_write & (address == 0x01) & write_data[5]``. The counter adds one on a restart unless it holds 255. The read mux gives the flag at bit 5 of 0x01 and the counter at 0x0B. Both fields read 0 at those places in release 1.1, and the template read data takes the mux over whenever ``tmpl_read_done`` is high, so each of the eight read data bits becomes ``old | (select & field)`` ahead of the host port's ``read_data_q``.

Netlist change
--------------

No tool computes a functional patch, so the change is drawn by hand from existing register outputs and nets, and the equivalence check proves it against the patched RTL's synthesis. The events are decided beside ingest's registers, 750 um east of the swath pins, and the read and clear decode beside the host port, 500 um further east. The accepted beat is the D net of ingest's ``in_valid_q``, whose next state it is, so the event logic needs no long branch of ``swath_valid``. ``swath_first`` is taken by a buffer of its own beside its input buffer, because the logic that reads it lies at the west edge and its net is short. The counter's next value is prepared from the counter alone, and the restart only selects it, so that the late swath inputs pass one gate after the event. The ECO draws 63 cells:

=======================================  =====  ================================================================
Function                                 Cells  Kind
=======================================  =====  ================================================================
clock of the new flip-flops              1      ``clkbuf_8``, a leaf buffer beside ingest's
``swath_first`` tap                      1      ``buf_2``
address 0x0B and 0x01, not a template    5      ``nor4_2``, ``and4b``, ``nor4b``, two ``and3b``
read
read data bits 0 to 7                    8      seven ``a21o``, one ``a221o`` (bit 5 also takes the flag)
access cycle and clear                   3      ``nor3b`` (state ISSUE), ``and3``, ``nand3``
framing events and flag                  4      ``xnor2``, ``and2`` (either event), ``a21o`` (next flag),
                                                ``and3`` (restart)
counter                                  32     two ``nand4`` and an ``or2`` (not at 255), six ``and`` for the
                                                runs of ones, seven ``and2`` and eight ``xor2`` for the counted
                                                value, eight ``mux2`` selected by the restart
flip-flops                               9      ``sdfrtp_1``: ``u_regs.framing_error_q`` and
                                                ``u_regs.dropped_tiles_q[7:0]``, named as synthesis names them
=======================================  =====  ================================================================

Each ``read_data_q[b]`` flip-flop keeps its place. Its D pin moves to the new ``a21o`` (``a221o`` for bit 5) beside it, which takes the old D net as its OR input. The counter and flag outputs and the clear run 500 um between the two groups. With every cell and net of the release held (dont_touch), repair buffers the new nets against the flow's slew margin and repairs setup and hold on them, so that no path of the release changes. On the signed-off layout repair added 10 buffers, 73 cells in all, against a target of at most 200 without fill, decap and tap cells (``runs/eco1.rst``).

Clock, reset and scan
---------------------

The nine flip-flops are clocked by a new leaf buffer, the same cell as the ``clk`` leaf buffer of ingest's ``swath_ready_q`` (a flip-flop on the free clock beside them), placed beside it and fed by the same parent net, so their clock is as deep in the tree as that flip-flop's. The tree is not built again. Hung on that leaf itself, the nine sinks took its slew at tt from under 129 ps to 186 ps, over the limit of 150 ps, and a buffer behind the leaf put them 0.33 ns late at ss (``runs/eco1.rst``). They take ``RESET_B`` from ``swath_ready_q``'s reset net, so ``rst_n`` clears them through the main reset synchronizer and ``host_rst_n`` does not reach them. They are scan flip-flops spliced into that flip-flop's chain right after it: ``swath_ready_q`` now shifts into ``framing_error_q``, then ``dropped_tiles_q[0]`` to ``[7]``, and ``dropped_tiles_q[7]`` shifts into ``in_keep_q``, which followed ``swath_ready_q`` before. Chain 9 becomes nine flip-flops longer (3,512) and every chain stays complete, so full scan stays full. ``SCE`` comes from the scan enable net of ``swath_ready_q``.

Layout
------

The ECO is the flow variant ``eco1`` of the top, made by ``make top-eco1`` from the routed database of the variant ``eco`` (release 1.1). It first checks that this start is release 1.1's layout: the final DEF, comment lines aside, must have the checksum in ``eco/release_1_1.sha1``, which is that of the release 1.1 release run (``make check-eco1-base``, and ``make check-eco1-base-fault`` shows it failing on a layout with one cell moved). The script takes out the fill cells, locks every placed cell, puts the new cells in free sites beside their groups and legalizes them alone, so that no cell of the release moves. It routes the new nets and every net whose pins changed (the clock leaf, the reset and scan enable nets, the chain link, the read data D nets and the tapped nets) again by incremental global and detailed routing, then puts the fill cells back. The final stages of the flow (metal fill, extraction at each corner, reports, GDS merged with the lane and SRAMs, the open antenna check) then run as for the variant ``eco``.

Frozen table
------------

``signoff/luffing_apl_eco1.toml`` names release 1.1's final layout as ``[frozen] start`` and keeps ports, pin shapes, pin order, outline, placement and clock tree. Its exceptions, each for a stated reason:

============================  ================================================================================
Entry                         Reason
============================  ================================================================================
``eco1_g_clock``               new leaf buffer of the new flip-flops on an existing parent net of the tree
``u_regs.framing_error_q*``   new flip-flop, a new sink of the existing ``clk`` leaf net
``u_regs.dropped_tiles_q*``   new flip-flops, new sinks of the same leaf net
============================  ================================================================================
