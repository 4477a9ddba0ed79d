Top placement of the synthesized RTL
====================================

The top was synthesized from ``rtl/`` with the lanes and SRAMs as black boxes and placed to detailed placement on 2026-12-23, first with a stand-in lane of the frozen outline (760.38 x 590.24 um, pins as the lane's pin script places them, a Liberty view that times every port at its budget) and then with the lane's abstract. Every figure rests on the SRAMs' typical-only model and on the lane's abstract or stand-in, so all are estimates. Hold before the clock tree is with ideal clocks.

Synthesis
---------

The six SRAMs come out as ``u_tile_sram0.u_macro`` to ``u_tile_sram3.u_macro`` and ``u_tmpl_sram0.u_macro``, ``u_tmpl_sram1.u_macro``, and the lanes as ``u_lane0`` to ``u_lane3``. The macro placement finds them by master, and the constraints name only ports and library cells, so no name had to change.

==================================  =============
Item                                Value
==================================  =============
Cells of the top's own logic        22,757
Flip-flops                          7,086
Root clock gates                    45
Area of the top's own logic         275,200 um²
Flip-flops in ``u_fit``             3,811
Flip-flops in ``u_sequencer``       1,796
==================================  =============

The count is 1.75 times the plan's 13,000. More than half of the flip-flops are in the fit unit, whose RTL changed between the runs (the first synthesis gave 22,560 cells).

Congestion
----------

The first placement of the real netlist met timing in the clock groups, and a global route with the flow's reserve of 0.2 left 15 edges over capacity, in the logic strip where it opens beside the south edge of ``u_tmpl_sram0``::

    [INFO GRT-9011] Tightest area (1490.4, 952.2) (1518.0, 979.8) um: 107% of what detailed routing can fill; 0.2% of the die is above 100%.

Every wire to ``u_lane3`` and to the upper half of ``u_lane2`` turns north there. A wider strip alone moved the worst spot into the 30 um address channel, which carries the write port of both template SRAMs past ``u_tile_sram3``. Lower or higher placement density, and a keep-out along the lanes' west edges, made it worse. The address channel was widened to 60 um, the strip to 240 um, and a soft blockage 120 um tall now keeps cells out of the strip's mouth.

=======================================  ==============  ===============  ==============
Floorplan (stand-in lane unless noted)   Overflow edges  Placed WNS slow  After the tree
=======================================  ==============  ===============  ==============
address 30, strip 220                    15              0.68 ns (clk)
address 30, strip 260                    18              0.44 ns
address 30, strip 220, density 0.45      69              0.73 ns
address 30, strip 220, lane keep-out 10  195             -0.08 ns
address 60, strip 240                    4               0.61 ns          112
address 60, strip 240, mouth 120         52              0.57 ns          8
same, lane abstract                      2               0.69 ns          3
=======================================  ==============  ===============  ==============

The counts move by tens from one placement to the next, and the worst spots lie in the gcells that straddle a lane's west edge, where the lane's obstruction halves the capacity. In the last run the three edges left after the tree are such gcells, at the west edges of ``u_lane1`` (y 925 um) and ``u_lane2`` (y 1,539 um)::

    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1545.6, 1531.8) (1573.2, 1559.4) um: 112% of what detailed routing can fill; 0.2% of the die is above 100%.

Reset bound
-----------

The placed WNS of the first run was -0.709 ns, on the bound of the ``rst_n`` port::

    u_lane2/rst_n (apl_lane)                4.10    4.81   -0.71 (VIOLATED)

The bound was 10 ns, and the stand-in lane takes 5.9 ns of it for recovery. Assertion runs through the synchronizer's clear arc to every register and to each lane's ``rst_n``, so the bound covers the whole reset tree. It is now one main clock period (12.5 ns), and the reset is held for 8 periods.

Results
-------

With the lane abstract, at detailed placement::

    3_place slow: setup WNS 0.685 ns, TNS 0.000 ns, hold WNS 0.401 ns
    3_place fast: setup WNS 4.182 ns, TNS 0.000 ns, hold WNS 0.087 ns

Every macro is fixed inside the core, every supply pin is on its net, the grid passes ``check_power_grid`` and the placement is legal. The floorplan check fails 10 of 34 items: the eight lane chains, which it expects to find unbuffered between the port and the lane, and chain 9, which it loses after 269 flip-flops, at the link from ``u_host_port.read_data_q[2]`` to ``u_sequencer.u_rows.repeat_row_valid_q[3]``. That link runs through two inverters of the repair (``rebuffer1079``, ``rebuffer1080``), and why the check loses it was not found.

Not done
--------

Global placement runs timing driven and keeps its buffers: about 13,000 of them (+27% area), so the placed top has 36,705 cells, over the ceiling of 26,000 if the ceiling counts placed cells. Without timing-driven placement the slow WNS fell to -1.86 ns. With the resized cells dropped after timing-driven placement (``GPL_KEEP_OVERFLOW = 0``) the placed top had 29,171 cells and a slow WNS of -0.189 ns, but the tree built on it reached 6.10 ns of insertion delay, and a global route after it overflowed 105 edges, so it was not adopted. Detailed routing, extraction and the whole sign-off run were not done. The lane abstract's LEF has a met5 obstruction over the whole lane, which stops the top's grid (PDN-0006), so the flow reads a run-time copy without it.
