Floorplan and power grid
========================

luffing-apl is laid out from west to east in the order its data flows: the swath enters on the west edge, is written into a column of four tile SRAMs, is read out row by row into the spine, where the sequencer repeats it to a column of four correlator lanes, and the fit result leaves on the east edge. The top is built from the lane's abstract, so the lane is one macro at this level. Every position below is computed by the floorplan scripts from the macros' LEF sizes and the margins named in ``flow/luffing_apl/config.mk``. If you change a margin or the lane outline, the die, the macro positions, the channels, the pin regions and the feed points all follow, and nothing has to be retyped.

Macros
------

========================  ====================================  ==================  ======
Instance                  Macro                                 Size (um)           Count
========================  ====================================  ==================  ======
``u_tile_sram0`` to 3     ``sky130_sram_2kbyte_1rw1r_32x512_8``  683.10 x 416.54     4
``u_tmpl_sram0``, 1       ``sky130_sram_1kbyte_1rw1r_32x256_8``  479.78 x 397.50     2
``u_lane0`` to 3          ``apl_lane`` (abstract)               747.96 x 576.64     4
========================  ====================================  ==================  ======

The lane outline is the die of the lane level (below). The figures in this document are for that outline. A first stand-in of 740 x 570 um gives a die 27 um smaller each way and the same arrangement.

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
address channel      30 um      wires between ``u_tile_sram3`` and the template SRAMs
template channel     60 um      template loader registers at the template ``dout1`` pins
logic strip          220 um     repeaters and interface of lanes 2 and 3, east of the templates
lane channel         30 um      between lanes, the limit of the specification
east margin          40 um      result output register
macro halo           2 um       hard placement blockage around every macro
===================  =========  ==============================================================

The core width is 80 + 683.10 + 730 + 747.96 + 40 = 2,281.06 um, rounded up to the site, where the spine is 30 + 479.78 + 220 = 729.78 um. The core height is 4 x 576.64 + 3 x 30 = 2,396.56 um, rounded up to 2,399.04 um (882 rows). The tile column needs only 2 x 40 + 4 x 416.54 + 2 x 60 + 50 = 1,916.16 um. With the die margins the die is 2,301.38 x 2,420.80 um (aspect 1.05) and the core runs from (10.12, 10.88) to (2,291.26, 2,409.92).

Each SRAM is placed so that its top edge lies 0.8 um above the nearest multiple of 6.9 um, where the kit's SRAMs have been seen to route clean. The channels between SRAMs therefore differ from their nominal widths by up to 3.45 um. The lanes are placed flush with the south edge of the core, so that no row under 14 um is left below them, and the channels between them are exactly 30 um. The template SRAMs are placed from the north end, below a 40 um write margin, and the plan stops with an error if template SRAM 0 would reach below read channel B.

Regions
^^^^^^^

Coordinates are in um from the die origin, lower left corner first.

======================  ==============================================  ======================================================
Region                  Box or origin and orientation                   Contents
======================  ==============================================  ======================================================
ingest strip            (10.12, 10.88) to (90.12, 2,409.92)             swath pins, input register, binarizers
``u_tile_sram0``        (90.12, 53.46), R0                              write edge south, facing the write margin
read channel A          y 470.00 to 529.56                              row register, bits 0 to 63
``u_tile_sram1``        (90.12, 529.56), MX                             read edge south, write edge north
write channel           y 946.10 to 998.76                              write drivers of SRAMs 1 and 2
``u_tile_sram2``        (90.12, 998.76), R0                             read edge north
read channel B          y 1,415.30 to 1,474.86                          row register, bits 64 to 127
``u_tile_sram3``        (90.12, 1,474.86), MX                           write edge north, facing 518 um of free rows
address channel         (773.22, 1,514.60) to (803.22, 2,409.92)        soft blockage, wires only
``u_tmpl_sram0``        (803.22, 1,514.60), R0                          read edge north
template channel        y 1,912.10 to 1,970.00                          template loader registers
``u_tmpl_sram1``        (803.22, 1,970.00), MX                          read edge south, write edge north
logic strip             x 1,283.00 to 1,503.00, y above 1,514.60        repeaters and interface of lanes 2 and 3
spine below templates   x 773.22 to 1,503.00, y below 1,514.60          sequencer, repeaters of lanes 0 and 1, registers, host port, fit
``u_lane0`` to 3        x 1,503.00, y 10.88, 617.52, 1,224.16, 1,830.80  R0, every pin on the west edge
lane channels           30 um above lanes 0, 1 and 2                    soft blockages, the one above lane 1 carries the result
east margin             x 2,250.96 to 2,291.26                          result output register
======================  ==============================================  ======================================================

A soft blockage keeps the placer's cells out and lets repair put buffers in. It covers the address channel and the three lane channels, so that the wires to the template SRAMs, the lanes and the east margin find room. The read, write and template channels are left open, since their registers must sit at the SRAM pins (each ``dout1`` pin drives at most 27.6 fF).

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

* VSS at x = 1.0 and x = 2,300.38 um, y = 38.08 + 54.4 k um for k = 0 to 43 (88 points)
* VDD at x = 1.0 and x = 2,300.38 um, y = 65.28 + 54.4 k um for k = 0 to 43 (88 points)

The static IR-drop limit at the top is 2% per rail, with each SRAM drawing 8 mW. A strap fed at both ends drops at most I R / 8 at its middle, for a current I spread along a strap of resistance R. For a total of 150 mW, met5 at 0.0285 ohm per square and a die 2.3 mm wide, a 3.2 um strap every 54.4 um drops about 5 mV, which is 0.3% of 1.8 V and leaves the rest of the 2% for met4, met1 and the vias. The lane keeps its own 1% inside it.

Lane level
----------

The lane is a macro of 747.96 x 576.64 um (aspect 1.30), with a core of 738.76 x 565.76 um inset by 4.6 um and 5.44 um, sized at RTL freeze for 50% utilization. Every signal pin is on the west edge, in the order of the data flow (row data, template, peak, row control, scan), with ``clk`` and ``rst_n`` at the middle of the edge. The lane routes met1 to met4. Its grid has met1 rails and vertical met4 straps 1.6 um wide at a pitch of 27.14 um, and the met4 straps are the lane's supply pins, which the top joins from met5 wherever a top strap crosses them. The lane's own IR-drop limit is 1% per rail.

Building
--------

``make top-floorplan`` builds the outline, macros, taps, grid and feed points, ``make top-gpl`` the global placement and the pins, and ``make top-place`` the repaired, detailed placement with its picture (``build/luffing_apl/placed.png``). Each placement target writes ``top_STAGE.rpt`` to the reports folder with the slack at both corners and the macro positions, and fails on a macro that is not fixed inside the core, a supply pin off its net, a grid that is not connected or an illegal placement. You can place a netlist other than the synthesized one with ``TOP_NETLIST=FILE``, and a lane abstract from another folder with ``TOP_LANE_VIEWS=DIR``. The flow reads run-time copies of the SRAM views from ``build/luffing_apl/views``, which ``make top-views`` writes.
