Floorplan and power grid
========================

luffing-apl is laid out from west to east in the order its data flows: the swath enters on the west edge, is written into a column of four tile SRAMs, is read out row by row into the spine, where the sequencer repeats it to a column of four correlator lanes, and the fit result leaves on the east edge. The top is built from the lane's abstract, so the lane is one macro at this level. Every position below is computed by the floorplan scripts from the macros' LEF sizes and the margins named in ``flow/luffing_apl/config.mk``. If you change a margin or the lane outline, the die, the macro positions, the channels, the pin regions and the feed points all follow, and nothing has to be retyped.

Macros
------

=====================  =====================================  ===============  =====
Instance               Macro                                  Size (um)        Count
=====================  =====================================  ===============  =====
``u_tile_sram0`` to 3  ``sky130_sram_2kbyte_1rw1r_32x512_8``  683.10 x 416.54  4
``u_tmpl_sram0``, 1    ``sky130_sram_1kbyte_1rw1r_32x256_8``  479.78 x 397.50  2
``u_lane0`` to 3       ``apl_lane`` (abstract)                760.38 x 590.24  4
=====================  =====================================  ===============  =====

The SRAM instances are the ``u_macro`` cells inside the wrappers, so their flat names are ``u_tile_sram0.u_macro`` and so on. The lane outline is the die of the lane level (below). The top is placed with the lane's abstract, and figures that rest on it are estimates. The flow reads a copy of the abstract's LEF without any met5 obstruction, because the lane routes met1 to met4 and the top's grid crosses the lanes on met5. Early abstracts blocked met5 over the whole lane. The current abstract blocks met1 to met4 only, and the copy is kept so that an abstract with the old blockage cannot stop the grid again.

SRAM pin sides
^^^^^^^^^^^^^^

The pin sides below were read from the kit's LEF, for orientation R0. MX swaps north and south and leaves east and west as they are.

=================================  ===============================  ===============================
Pins                               ``..._2kbyte_..._32x512_8``      ``..._1kbyte_..._32x256_8``
=================================  ===============================  ===============================
``dout1`` (read data)              north                            north
``clk1``                           north, 29 um from the east end   north, 29 um from the east end
``csb1``                           east, near the north end         east, near the north end
``addr1`` (read address)           bits 2 to 6 east, 0 and 1        bits 1 to 3 east, 0 north,
                                   north, 7 and 8 south             4 to 7 south
``din0``, ``wmask0``, ``dout0``    south                            south
``addr0`` (write address)          bits 2 to 8 west, 0 and 1 south  bits 1 to 7 west, 0 south
``clk0``, ``csb0``, ``web0``       west, near the south end         ``clk0`` south, others west
``vccd1``, ``vssd1``               met3 and met4 rings              met3 and met4 rings
=================================  ===============================  ===============================

The read address is not wholly on the east edge, as the first plan had it. Most of its bits are on the east edge near the write end of the macro, and the rest are on the north and south edges close to the east corner. The floorplan does not change for this, because those pins still sit at the spine side of the column. Note that ``dout0`` is unused.

Top level
---------

Outline
^^^^^^^

The core is as wide as its five columns and as tall as the lane stack, which is the tallest column.

===================  =========  ==============================================================
Margin               Value      Purpose
===================  =========  ==============================================================
die to core          10 um      pin access, rounded to the site (10.12 um) and row (10.88 um)
ingest strip         80 um      swath input register and binarizers, west of the tile column
write margin         40 um      write drivers of ``u_tile_sram0`` and ``u_tmpl_sram1``
read channel         60 um      row register slices at the ``dout1`` pins (channels A and B)
write channel        50 um      shared write drivers of ``u_tile_sram1`` and ``u_tile_sram2``
address channel      60 um      wires between ``u_tile_sram3`` and the template SRAMs
template channel     60 um      template loader registers at the template ``dout1`` pins
logic strip          240 um     repeaters and interface of lanes 2 and 3, east of the templates
lane channel         30 um      between lanes, the limit of the specification
east margin          40 um      result output register
strip mouth          120 um     soft blockage where the logic strip opens beside ``u_tmpl_sram0``
macro halo           2 um       hard placement blockage around every macro
===================  =========  ==============================================================

The core width is 80 + 683.10 + 779.78 + 760.38 + 40 = 2,343.26 um, rounded up to 2,343.70 um (5,095 sites), where the spine is 60 + 479.78 + 240 = 779.78 um. The core height is 4 x 590.24 + 3 x 30 = 2,450.96 um, rounded up to 2,453.44 um (902 rows). The tile column needs only 2 x 40 + 4 x 416.54 + 2 x 60 + 50 = 1,916.16 um. With the die margins the die is 2,363.94 x 2,475.20 um (aspect 1.05) and the core runs from (10.12, 10.88) to (2,353.82, 2,464.32).

The address channel and the logic strip were widened from 30 and 220 um after the first global route of the synthesized top, which overflowed at the mouth of the logic strip beside ``u_lane2`` and, once the strip was wider, in the address channel. The 60 um channel carries the write port of both template SRAMs (``addr0`` on their west edges, ``din0`` of ``u_tmpl_sram1`` on its north edge) past ``u_tile_sram3``. Every wire to ``u_lane3`` and to the upper half of ``u_lane2`` turns north where the strip opens beside the south edge of ``u_tmpl_sram0``, so a soft blockage 120 um tall, centred on that edge, keeps the placer's cells out of the strip's mouth.

Each SRAM is placed so that its top edge lies 0.8 um above the nearest multiple of 6.9 um, where the kit's SRAMs route clean. The channels between SRAMs therefore differ from their nominal widths by up to 3.45 um. The lanes are placed flush with the south edge of the core, so that no row under 14 um is left below them, and the channels between them are exactly 30 um. The template SRAMs are placed from the north end, below a 40 um write margin, and the plan stops with an error if template SRAM 0 would reach below read channel B.

Regions
^^^^^^^

Coordinates are in um from the die origin, lower left corner first.

=====================  ===============================================  ================================================================
Region                 Box or origin and orientation                    Contents
=====================  ===============================================  ================================================================
ingest strip           (10.12, 10.88) to (90.12, 2,464.32)              swath pins, input register, binarizers
``u_tile_sram0``       (90.12, 53.46), R0                               write edge south, facing the write margin
read channel A         y 470.00 to 529.56                               row register, bits 0 to 63
``u_tile_sram1``       (90.12, 529.56), MX                              read edge south, write edge north
write channel          y 946.10 to 998.76                               write drivers of SRAMs 1 and 2
``u_tile_sram2``       (90.12, 998.76), R0                              read edge north
read channel B         y 1,415.30 to 1,474.86                           row register, bits 64 to 127
``u_tile_sram3``       (90.12, 1,474.86), MX                            write edge north, facing 573 um of free rows
address channel        (773.22, 1,569.80) to (833.22, 2,464.32)         soft blockage, wires only
``u_tmpl_sram0``       (833.22, 1,569.80), R0                           read edge north
template channel       y 1,967.30 to 2,025.20                           template loader registers
``u_tmpl_sram1``       (833.22, 2,025.20), MX                           read edge south, write edge north
logic strip            x 1,313.00 to 1,553.00, y above 1,569.80         repeaters and interface of lanes 2 and 3
strip mouth            (1,313.00, 1,509.80) to (1,553.00, 1,629.80)     soft blockage, wires only
spine below templates  x 773.22 to 1,553.00, y below 1,569.80           sequencer, repeaters of lanes 0 and 1, registers, host port, fit
``u_lane0`` to 3       x 1,553.00, y 10.88, 631.12, 1,251.36, 1,871.60  R0, every pin on the west edge
lane channels          30 um above lanes 0, 1 and 2                     soft blockages, the one above lane 1 carries the result
east margin            x 2,313.38 to 2,353.82                           result output register
=====================  ===============================================  ================================================================

A soft blockage keeps the placer's cells out and lets repair put buffers in. It covers the address channel, the strip's mouth and the three lane channels, so that the wires to the template SRAMs, the lanes and the east margin find room. The read, write and template channels are left open, since their registers must sit at the SRAM pins (each ``dout1`` pin drives at most 27.6 fF).

Release 1.2 keeps every region. Its ECO adds 73 cells in free sites of two of them, with no cell of release 1.1 moved: the framing flag, the dropped tile counter and their logic beside ingest's registers at the west edge of the spine, where read channel B meets it, and the read data gates beside the host port in the spine below the templates (document ECO 1).

Pins
^^^^

The pins are placed by ``flow/scripts/top_pins.tcl`` into regions that it finds from the placed macros.

==================================================  ======  ==================================================
Ports                                               Edge    Span
==================================================  ======  ==================================================
``swath_*``                                         west    from the south to the north end of the tile column
``result_*``                                        east    160 um centred on the channel between lanes 1 and 2
``clk``, ``rst_n``                                  south   20 um at the middle of the spine
``host_clk``, ``host_rst_n``, ``reg_*``             south   east half of the spine
``scan_*``                                          south   west half of the spine
==================================================  ======  ==================================================

Horizontal pins are on met3 and vertical pins on met2.

Power grid
^^^^^^^^^^

The top routes met1 to met5. Its grid is built by ``flow/scripts/top_pdn.tcl``.

=======  =========  =========  ===========  ==================================================
Layer    Direction  Width      Pitch        Where
=======  =========  =========  ===========  ==================================================
met1     rows       0.48 um    2.72 um      followpins on every row
met4     vertical   1.6 um     27.14 um     standard cell areas only
met5     east-west  3.2 um     54.4 um      the whole die, over the SRAMs and the lanes
=======  =========  =========  ===========  ==================================================

The met5 straps alternate VSS and VDD every 27.2 um, starting 27.2 um above the south edge of the core, and run out to the die's west and east edges. The SRAMs and the lanes block met1 to met4, so the grid crosses them on met5 only. A macro grid joins met5 to each SRAM's met4 rings (``vccd1`` to VDD and ``vssd1`` to VSS) and to each lane's met4 straps, which are the lane's supply pins.

The grid is fed at both ends of every met5 strap, where a chip-level ring would join it. After the grid is built, ``flow/scripts/top_power_sources.tcl`` writes these feed points to ``power_sources.toml`` in the results folder, as a ``[power]`` table that you can paste into the sign-off configuration. Each point lies 1 um inside the die edge at the centre of its strap:

* VSS at x = 1.0 and x = 2,362.94 um, y = 38.08 + 54.4 k um for k = 0 to 44 (90 points)
* VDD at x = 1.0 and x = 2,362.94 um, y = 65.28 + 54.4 k um for k = 0 to 44 (90 points)

The static IR-drop limit at the top is 2% per rail, with each SRAM drawing 8 mW. A strap fed at both ends drops at most I R / 8 at its middle, for a current I spread along a strap of resistance R. For a total of 150 mW, met5 at 0.0285 ohm per square and a die 2.4 mm wide, a 3.2 um strap every 54.4 um drops about 5 mV, which is 0.3% of 1.8 V and leaves the rest of the 2% for met4, met1 and the vias. The lane keeps its own 1% inside it.

Compact derivative
------------------

The compact derivative (release 2.0) has one template SRAM, which shares the tiles' 2 KB macro, and no macro in the spine (document Compact derivative). ``flow/scripts/compact_plan.tcl`` derives its outline and regions from the LEF sizes and the margins of ``flow/luffing_apl/compact_config.mk``, and ``compact_macros.tcl`` finds the SRAMs by name, since the tile and template SRAMs share a master. The pins, the power grid, the clock scripts and the scan chains are the top's.

===================  =========  ==============================================================
Margin               Value      Purpose
===================  =========  ==============================================================
die to core          10 um      as the top
ingest strip         80 um      as the top
write margin         40 um      write drivers of ``u_tile_sram0``
read channel         60 um      row register at the ``dout1`` pins (channels A and B)
write channel        50 um      between tile SRAMs 1 and 2, and between tile SRAM 3 and the
                                template SRAM, whose write edges face each other
template channel     60 um      at least, template register at the template ``dout1`` pins
spine                390 um     all logic and the wires to the lanes' west edges
lane channel         30 um      between lanes, the limit of the specification
east margin          40 um      as the top
===================  =========  ==============================================================

The core width is 80 + 683.10 + 390 + 760.38 + 40 = 1,953.48 um, rounded up to 1,953.62 um (4,247 sites). The core height is the lane stack's, 2,453.44 um, and the SRAM column needs 40 + 5 x 416.54 + 2 x 60 + 2 x 50 + 60 = 2,402.70 um of it. With the die margins the die is 1,973.86 x 2,475.20 um (4,885,698 um², aspect 1.25) and the core runs from (10.12, 10.88) to (1,963.74, 2,464.32). The spine is placed at a density of 0.45, not the top's 0.50. The spine's width was judged at global route (document Compact derivative, section Floorplan, and ``runs/compact.rst``).

=====================  ===============================================  ================================================================
Region                 Box or origin and orientation                    Contents
=====================  ===============================================  ================================================================
``u_tile_sram0`` to 3  x 90.12, y 53.46, 529.56, 998.76, 1,474.86        as the top: R0, MX, R0, MX
column channels        between the five SRAMs of the column             soft blockages
``u_tmpl_sram``        (90.12, 1,944.06), R0                            write edge south, read edge north
template channel       y 2,360.60 to 2,464.32, x 90.12 to 773.22        template register
spine                  x 773.22 to 1,163.22                             every unit but ingest's input register
``u_lane0`` to 3       x 1,163.22, y 10.88, 631.12, 1,251.36, 1,871.60  R0, every pin on the west edge
lane channels          30 um above lanes 0, 1 and 2                     soft blockages
=====================  ===============================================  ================================================================

The soft blockages over the channels between the column's SRAMs keep the global placer's cells out of them, so that the wires that cross the column (swath and write data westward, read data eastward) find room at the channel mouths. Repair may still put buffers in them, and the row and template registers sit at the channels' east mouths, within reach of the ``dout1`` pins (sign-off's ``electrical`` checks their load).

The grid is the top's. The met5 straps run to the die's west and east edges, so the feed points are at x = 1.0 and x = 1,972.86 um, at the same y as in the top (180 points, ``signoff/luffing_apl_compact.toml``).

Lane level
----------

The lane is a macro of 760.38 x 590.24 um (aspect 1.29), with a core of 751.18 x 579.36 um inset by 4.6 um and 5.44 um, sized at RTL freeze for 50% utilization. Its 248 signal pins are on the west edge on met3, 2.31 um apart, in the order of the data flow (row data, template, peak, row control, scan), with ``clk`` and ``rst_n`` at the middle of the edge. The lane routes met1 to met4. Its grid has met1 rails and vertical met4 straps 1.6 um wide at a pitch of 27.14 um, and the met4 straps are the lane's supply pins, which the top joins from met5 wherever a top strap crosses them. The lane's own IR-drop limit is 1% per rail.

Clock
-----

``clk`` enters on the south edge at the middle of the spine. Its gates (``sky130_fd_sc_hd__sdlclkp_2`` in the RTL) idle the lanes and their repeaters, the tile SRAM read and write clocks, the template SRAM ports, the port and state registers of ingest, sort, sequencer, template store, fit and host port, the anchor table, the peak collector and the fit bank, the register file's settings and counters, the result stage's beat and skid registers, the sequencer's search counters, band columns and collector index registers, and the fit solver's words, coefficients, sums and divisor, which sit behind the solver's own gate. Each gate is open while the block's reset is asserted, except those in front of an SRAM or of the fit bank, which have no reset behind them. The tree is built once over the top's flip-flops and the 12 SRAM clock pins, through every gate, with the four lane ``clk`` pins held out and the skew bounded at 0.25 ns. It is then completed by ``flow/scripts/top_cts.tcl``, so that three kinds of sink arrive together: the top's flip-flops, the SRAM clock pins and the lanes' own flip-flops.

* Each lane's root gate (``u_sequencer.u_rows.u_lane_gateK``) becomes an ``sdlclkp_4``, is moved beside its lane's ``clk`` pin and is clocked from a tap of its own high in the tree, placed next to the cell that it taps, so that the long wire to the gate does not load the tree above it. The tap climbs the tree until the gate is early enough or reaches the first cell behind the ``clk`` port. It is a ``clkbuf_16``, or a ``clkinv_16`` where the tapped net has the opposite polarity, since the tree mixes buffers and inverters.
* A tap wire longer than 1,000 um (``TOP_TAP_REPEATER_SPACING``) is split evenly by ``clkbuf_16`` repeaters. The taps sit near the middle of the spine, so the wires to the gates of ``u_lane3`` (1.8 mm) and ``u_lane2`` (1.2 mm) get one repeater each. Without them the routed wire to ``u_lane3`` missed the 0.5 ns slew limit of release 1.0, and repair put plain buffers into the clock.
* Each lane's ``clk`` pin hangs on its gate through a ``clkbuf_8`` at the pin.
* Where even the highest tap leaves a lane too late, the other branches of the root net are delayed until the top's flip-flops trail the latest lane pin by the lane's insertion delay. The mean is taken over the top's flip-flops alone.
* The lanes and the SRAM clock pins are then aimed at the middle between the earliest and the latest top flip-flop. An SRAM gate whose pins come later than that becomes an ``sdlclkp_4`` and is clocked from higher up the tree, as the lane gates are. Clock buffers (``clkbuf_4``, about 0.25 ns each at the slow corner) are added in front of each lane pin and in front of any SRAM clock pin that is early, until each is within 0.1 ns of its aim. The lanes' repeaters have gates of their own in the main tree, so they need no chain.
* Each such chain is laid out in a line, 3.68 um a cell, so that every net of it is one short hop. A chain into one pin runs straight out of the macro from the pin, with its last cell next to the pin. A chain into many loads runs west from the gate or the root. The last cell of every chain, which drives the loads, is a ``clkbuf_16``.
* The last hop into each lane ``clk`` pin carries no non-default rule. The lane's blockage leaves four horizontal tracks at the pin for ``clk``, ``rst_n`` and a data pin, and the tree's double spacing does not fit there.

The lane's insertion delay is read from the lane's own clock report at each corner (``lane_clock_STAGE_CORNER.rpt`` in the lane's reports folder), from its final layout once that exists, else from its clock tree stage. The lane balances its own tree to within 0.08 ns, so the top treats each lane as one sink at its pin plus that delay. ``host_clk`` gets a tree of its own over its 81 flip-flops from the same build.

``flow/scripts/top_clock.tcl`` measures the result at each corner in a session of its own, and ``make top-cts`` and ``make top-final`` fail when the insertion delay from the ``clk`` port exceeds 6.0 ns or the skew across top flip-flops, SRAM clock pins and lane flip-flops exceeds 0.7 ns. The figures below are from the routed top of commit 25f3a13 with extracted parasitics, and the insertion delay of the lane's final layout (2.814 ns slow, 1.021 ns fast).

===============================  ==================  ==================
Sinks                            Slow (ns)           Fast (ns)
===============================  ==================  ==================
top flip-flops (7,005)           5.003 to 5.269      1.819 to 1.945
SRAM clock pins (12)             5.023 to 5.138      1.829 to 1.878
lane flip-flops (4 lanes)        4.786 to 5.139      1.738 to 1.859
insertion delay, most            5.269               1.945
skew                             0.483               0.207
``host_clk`` flip-flops (81)     1.276 to 1.298      0.456 to 0.470
===============================  ==================  ==================

The buffers are matched at the slow corner only. The fast corner follows because the lane's tree and the top's scale alike. Note that the root delay (six ``clkbuf_4`` and a ``clkbuf_16``) and the tap repeaters make the top's tree about 1.7 ns deeper than it would be alone, which leaves 0.73 ns of the 6.0 ns limit. The lane rows in the table are the lane pins plus the lane's mean insertion delay.

The lane's Liberty view carries its insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk`` (2.49 to 2.62 ns at the slow corner, by the input slew). The tree builder would read these as sink delays if the lane pins were left in the tree, which has not been tried.

Routing
-------

The top routes signals on met1 to met5 and clocks on met3 to met5. The global route step routes with the platform's reserve of 20% on every layer, repairs slew and hold with global route parasitics and then, in ``flow/scripts/top_grt_post.tcl``, routes every net again from scratch with a reserve of 15% on met1 and 10% on met2 to met4 (the lane keeps 5% on met3). The incremental routes after repair place the new buffers' wires without rip-up, and left 37 to 121 gcell edges over capacity, and the full route with higher reserves left single edges over by a track among the gate trees of the fit bank, the anchor table and the peak collector. The same script repairs antennas with a 30% margin on the ratios, then repairs slew once more with a 20% margin, since the diodes load long nets into the lane pins. The flow's constraints set the design slew limit to 1.2 ns, 20% inside sign-off's 1.5 ns, because sign-off's extraction read single long nets along the lanes up to 37% slower than the repair's target at global route. Placement runs at a density of 0.50, and the peak collector's hold registers, which sit at each lane's peak pins, are padded by a site on each side. ``flow/scripts/top_grt_check.tcl`` stops the flow before detailed routing on any overflow in the last full route, or on negative setup slack. The detailed router repairs the antennas that are left after it, with diodes and jumpers, in up to five rounds.

The antenna rules can only protect a net that ends on a macro pin if the pin has a gate area. The kit's SRAM LEFs have none, so the run-time copies give every SRAM input 0.06 um², and the lane's abstract gives its inputs the same.

The top is filled with filler cells after detailed routing and with metal on met2 to met5 (the platform's ``fill.json``) before the final report. The lane's abstract blocks met1 to met4 only, so the met5 fill and straps cross the lanes. The GDS merge writes no shapes for the DEF's fill, so ``flow/scripts/top_gds.py`` draws it on the kit's fill layers (41/28, 34/28, 51/28 and 59/28 for met2 to met5).

ECO
^^^

The router's antenna check passes nets into the lanes that the open tool's check, which sign-off runs, fails on met3. The lane's abstract gives each input pin up to 38 um² of met3 inside the lane that reaches its gate only on met4, and the router's check does not count it. ``make top-eco`` runs the open check on the routed top, puts a ``sky130_fd_sc_hd__diode_2`` beside each pin that it flags, legalizes only the new cells, routes the touched nets again on the routed database (``flow/scripts/top_eco.tcl``), and runs the final stages and the GDS again as the flow variant ``eco``. It fails when the router leaves a violation or the open check still finds a net. The sign-off configuration reads the ``eco`` variant.

Building
--------

``make top-floorplan`` builds the outline, macros, scan swap, taps, grid and feed points, ``make top-gpl`` the global placement with the top's scan chains and the pins, ``make top-place`` the repaired, detailed placement with its picture (``build/luffing_apl/placed.png``), and ``make top-cts`` the clock tree and the repair after it. The top's chains are stitched after a first global placement, 8 and 9 on ``clk`` and 10 on ``host_clk`` (``SCAN_CHAINS``), and the lane chains 0 to 7 pass through the top as wires. Each placement target writes ``top_STAGE.rpt`` to the reports folder with the slack at both corners and the macro positions, and fails on a macro that is not fixed inside the core, a supply pin off its net, a grid that is not connected or an illegal placement. You can place a netlist other than the synthesized one with ``TOP_NETLIST=FILE``, and a lane abstract from another folder with ``TOP_LANE_VIEWS=DIR``. The flow reads run-time copies of the SRAM views and of the lane LEF from ``build/luffing_apl/views``, which ``make top-views`` writes.

``make top-grt`` runs the global route with its repairs and the check, ``make top-route`` the detailed route and filler cells, and fails on any router or antenna violation that is left. ``make top-final`` adds metal fill, writes the final database, extracts parasitics at each corner (the kit's ``max`` and ``min`` calibre rules, ``6_final_slow.spef`` and ``6_final_fast.spef``), and reports slack and the clock with them. ``make top-gds`` merges the top with the SRAMs' and the lane's GDS into ``6_final.gds``, copies the top's pins to the drawing datatype, adds the metal fill, stops if a macro is missing from the merge, and draws ``build/luffing_apl/final.png``. ``make top-eco`` follows, as described above, and writes the final layout to ``results/sky130hd/luffing_apl/eco``.
