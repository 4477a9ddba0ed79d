Compact derivative: one template SRAM (release 2.0)
===================================================

Release 2.0 is a derivative of release 1.2 with one 2 KB template SRAM in the west column, a spine without macros and a die of at most 4.9 mm². Function, ports, registers, result records, the lane (the hardened ``apl_lane`` and its abstract, placed four times, not rebuilt) and the tile store are release 1.2's. This document is the derivative's plan: memory map, loader and host access schedule, lane port timing, floorplan, clock and power. The specification, section Compact derivative, states the derivative's differences beside release 1.2's. From release 2.2 the derivative's base also holds 780 spare cells, and ``STATUS[6]`` is added on some of them by a metal-only ECO (document ECO 2).

Design sources
--------------

Release 1.2 stays buildable as released: the frozen design stays in ``rtl/``, ``model/``, ``tb/`` and ``design.json``, and ECO 1's patches in ``eco/``. The derivative's changes are patches in ``compact/``, applied after ECO 1's:

========================  ================================================================================
Patch                     Change
========================  ================================================================================
``compact/rtl.patch``     one template SRAM and its wrapper, the loader's 16 reads a lane and its
                          schedule, word pairing in each lane's repeater, the shadow-order assertion
``compact/model.patch``   the reference model's start latency
``compact/bench.patch``   the testbench's timed template read follows the loader, and new runs and checks
                          (section Verification); no check is removed or loosened
========================  ================================================================================

``make compact-src`` copies the frozen files to ``build/compact/src`` and applies ECO 1's patches and then the derivative's. ``designs/luffing_apl_compact.json`` is the design file of the patched sources.

Memory map
----------

One ``sky130_sram_2kbyte_1rw1r_32x512_8`` (``u_tmpl_sram.u_macro``) holds the pattern and the care-mask words of all 32 templates, one word an address:

==========  ================================================
Address     Word
==========  ================================================
[8]         0 pattern, 1 care mask
[7:3]       template (0 to 31)
[2:0]       row pair k: [15:0] row 2k, [31:16] row 2k+1
==========  ================================================

Port 0 (read and write) serves the host, port 1 (read) the loader, as the two 1 KB SRAMs' ports did. A host access to ``TEMPLATE_PATTERN + k`` of the selected template t is address {0, t, k}, to ``TEMPLATE_MASK + k`` is {1, t, k}. Writes are whole words (``wmask0`` tied to 1111). Addresses, data, read-back, the hold rules and the error bit that the host sees are release 1.2's.

Loader
------

The loader reads 16 words a lane, step s = 0 to 15: row pair s / 2, pattern (s even) then mask (s odd). Each word goes through the 32-bit template register at the SRAM's ``dout1`` pins to the target lane's repeater, with its kind, lane and pair. The repeater holds a pattern word in its pattern half until the mask word of the pair arrives, and takes the mask word, the pair number and the valid flag together. So the lane gets one ``tmpl_valid`` every other cycle, with ``tmpl_pair``, ``tmpl_pattern`` and ``tmpl_mask`` as in release 1.2, and the bus from the template register to the four repeaters is 32 data bits wide, not 64.

=====  ======================================================================================
Cycle  Step s of a lane (s odd is the mask word of the pair whose pattern word was step s - 1)
=====  ======================================================================================
c      step issued: address {s[0], template of the lane's anchor, s / 2} decided
c + 1  address and request at the port 1 pins (``load_address_q``, ``load_request_q``)
c + 2  SRAM port 1 clock edge; the word is valid after the falling edge
c + 3  word in the template register, with its kind, lane and pair
c + 4  word in the lane's repeater; for s odd, the whole pair and ``tmpl_valid`` at the lane's inputs
=====  ======================================================================================

Batch 0 is loaded after the sort with the 16 min(n, 4) reads back to back, and the row stream starts after the gap of 3 cycles as in release 1.2, so the interval from the search start to the first row read is n + 16 min(n, 4) + 7 cycles (87 for n = 16, from 55).

Loads of batch b + 1 while batch b streams
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 starts the loads of batch b + 1 at the end of pass 0 of batch b, which leaves one pass (at least 47 cycles) for them: enough for 32 reads, not for 64. Lane k copies its shadow template into its active template at the first row of its band in pass 0 (the lane's ``template_copy``), so the shadow is free from then. The derivative loads lane k's shadow from the cycle after lane k's copy row is read, lanes in sorted order:

* When batch b enters the stream and is not the last batch, the loader is armed for batch b + 1 at lane 0.
* A flag ``copied[k]`` is set in the cycle after the pass-0 read of row y0 of lane k's band (the row that makes lane k copy) and cleared when a batch enters.
* The loader issues lane k's 16 steps when ``copied[k]`` is set and lane k - 1's steps are done. Batch 0 waits for no flag.
* Lanes with no anchor in batch b + 1 (the last batch may hold fewer) are not loaded.

Ordering at the lane's inputs. Here t is the cycle in which the copy row's read is requested (``read_request_q``), one cycle before the tile SRAM's clock edge. That row reaches the lane's inputs in t + 3 (row control, row register, repeater), and the lane copies at the edge after. Lane k's first step is issued in t + 1 at the earliest, so its first pair reaches the lane's inputs in t + 1 + 1 + 4 = t + 6, three cycles after the copy row. A shadow write in the same cycle as the copy row would still be safe (the copy takes the shadow's old value), and the schedule keeps three cycles.

No stall. Let batch b's first row be requested in cycle t0, let p_k be the place of lane k's first row in pass 0 (p_0 = 0, p_k ≤ p_3), and R_b ≥ max(47, p_3 + 47) the rows of a pass. Steps are issued one a cycle from t0 + 1, lane k waiting for ``copied[k]`` and for lane k - 1, so the last step is issued by t0 + max over k of (p_k + 16 (4 - k)). For y0 = 0, 30, 30, 30 that is t0 + 78, not t0 + 64. Its pair reaches lane 3 four cycles later. Batch b + 1's first row is requested in t0 + 2 R_b and reaches the lanes in t0 + 2 R_b + 3 (t0 + 3 R_b at three passes, from release 2.1 on, which only adds slack). Since p_k + 16 (4 - k) ≤ p_3 + 48 and R_b ≥ p_3 + 47, the last shadow write comes at least 29 cycles before the copy that uses it (29 for the workload, 75 for y0 = 0, 30, 30, 30), with no stall of the stream, so ``anchor_cycles`` stays 97 and the row-to-window latency 4 cycles. The next batch's band registers (``next_*``), filled at each lane's first step, are complete by then too.

An assertion in the RTL (``apl_sequencer_rows``) checks the order at each lane's inputs: the lane receives exactly the eight pairs 0 to 7 in order between two copies, so every shadow write follows its lane's copy of the batch before and precedes the copy that uses it.

Host and loader on one SRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host uses port 0 and the loader port 1. Template writes are refused while a search runs (``STATUS[0]``), and the loader reads only while a search runs, so a host write and a loader read cannot meet on one address. A write performed in the cycle before the search start S is written at the edge that ends S, and the loader's first read is at the edge that ends S + n + 3, at least four edges later (n ≥ 1 for a search that loads). A refused write never reaches port 0. A host read and a loader read in one cycle are both served, at one address or two, as on the released SRAMs. The testbench times a host read of each word kind against the loader's read of the same word.

Reset in mid-load
~~~~~~~~~~~~~~~~~

``rst_n`` clears the loader, its flags, the template register and the lanes' shadow and active templates, as in release 1.2, and drops the search. Template SRAM contents are kept. The next search loads every lane it uses from step 0.

Lane port timing
----------------

The lane's ports, their timing budgets (document Lane budgets) and its abstract are unchanged. The template inputs come from the repeater beside each lane's west edge, registered, as in release 1.2. The template register is now at the template SRAM's ``dout1`` pins in the north of the west column, 2.35 to 3.0 mm (Manhattan) from lane 0's template pins. A word stands in the register for one cycle only, since reads run back to back, so the path from the template register to each repeater is a one-cycle path with no timing exception. Repair buffers it, and the derivative's sign-off and the flat timing report it.

Floorplan
---------

The die and every region are derived in ``flow/scripts/compact_plan.tcl`` from the LEF sizes and named margins (``flow/luffing_apl/compact_config.mk``), and the macros are found by their masters.

* West edge: swath pins along the tile column, the ingest strip (80 um).
* West column, from the south: write margin 40 um, tile SRAM 0 (R0), read channel A 60 um, tile SRAM 1 (MX), write channel 50 um, tile SRAM 2 (R0), read channel B 60 um, tile SRAM 3 (MX), write channel 50 um, template SRAM (R0, write edge south, read edge north), template channel of at least 60 um to the core's north edge for the template register at ``dout1``. That is 40 + 4 x 416.54 + 60 + 50 + 60 + 50 + 416.54 + 60 = 2,402.7 um of the 2,453.44-um core height that the lane stack (4 x 590.24 + 3 x 30, on rows) sets; the remainder widens the template channel.
* Spine between the west column and the lanes: no macro. Row register, loader, sequencer, fit, result, registers, the lanes' repeaters.
* Lane column: four lanes with 30-um channels (soft blockages), flush with the core's south edge, 40-um east margin.
* Channels between the column's SRAMs: soft blockages, so that global placement leaves them to the wires that cross them (swath and write data westward, read data eastward) and the row register sits at their east mouths.
* Pins: results east at the channel between lanes 1 and 2; clocks, resets, register and scan south under the spine.

Spine width. Release 1.2 placed 351,197 um² of cells (26,998 cells, ``runs/release_1_2.rst``). In the derivative the spine, the ingest strip and the column's channels hold them all. A spine W um wide gives W x 2,453 um², so at W = 350 um the cells alone would fill 41% of it, and the flow's placement density of 0.50 leaves the ingest strip and the channels nearly empty. The width is set by the wires, not the cells. Each lane has 248 signal pins on met3 on its west edge, and the row bus (128 bits to four repeaters), the template bus (32 bits and its flags to four repeaters, from the north), the peak buses and the host's template port run north and south in the spine on met2 and met4. At 350 um that is about 760 + 380 tracks, of which the global router's reserve, the met4 straps and the local wiring of the logic leave about half, against some 440 long vertical nets at the busiest height. The width was judged at global route (``runs/compact.rst``): 350 um left 2,440 tracks over capacity, most at the mouth of read channel B, where the placer had put the fit unit's bank. With the channels kept free and the template bus cut from 64 to 32 data bits, 289 were left, all vertical in the spine beside lanes 2 and 3. 380 um routed with none. The netlist with the staggered lane clocks (section Clock) overflowed again at 380 um, by 1,148 tracks in the same place, and at 385 and 390 um, as did 380 um with the top's hold margin: the band beside lanes 2 and 3 sits at the edge of what the spine can carry, and small changes of the netlist move the fit unit's cells into it. A placement density of 0.45 in place of 0.50 spreads them into the empty rows south of it, and with that 390 um routed with none (380 um left 2 tracks over). The derivative uses 390 um at a density of 0.45.

Die: 10 + 80 + 683.1 + 390 + 760.38 + 40 + 10 = 1,973.48 um, on the site grid 1,973.86 um, by 2,475.2 um: 4,885,698 um² (aspect 1.25), 16.5% below release 1.2's 5,851,224 um² and 14,302 um² inside the target of 4,900,000 um². The area target allows at most about 396 um.

Clock
-----

The project's clock scripts (``top_cts_detach.tcl``, ``top_cts.tcl``, ``top_clock.tcl``) build the tree as in release 1.2: lanes' clock pins early by the lane's insertion delay, SRAM gates clocked higher where their pins come late, SRAM pins aimed at the middle of the top's flops. There are ten SRAM clock pins (four tile SRAMs and the template SRAM, two ports each) in place of twelve. The template SRAM and its register sit at the north end of the west column, the farthest sinks from the south-edge clock pin, as the template SRAMs were at the north end of the spine. Targets: insertion at most 6.0 ns and skew at most 0.7 ns (flat, ss).

Each lane's clock enable (``lane_enable_q``, which also clocks the lane's repeater) rises when the loader issues the lane's first read of batch 0, not at the search start, because lane k waits 16 k cycles for its turn in the load. The enable is high two cycles after that read is issued, one cycle before the repeater takes the first word, and stays high until 31 cycles after the search ends. Lanes of later batches are loaded while their clocks run from batch 0. A search that starts within the 31 cycles after the previous one ends keeps the lanes' clocks running, and saves nothing. An assertion in ``apl_sequencer_rows`` holds the cycle of margin: a template word reaches a repeater only if the lane's enable was already up in the cycle before.

Power
-----

The grid is release 1.2's (met1 rails, met4 straps at 27.14 um, met5 straps at 54.4 um run to the die's west and east edges, macro grids joining the SRAMs' and lanes' met4 from met5), fed at both ends of every met5 strap. The die is 1.97 mm wide in place of 2.36 mm, so each strap is shorter and, at the same current a strap, its drop falls with it. Five SRAMs draw 40 mW of macro power in place of 48.

Verification
------------

The bench is the locked bench with ECO 1's patch and the derivative's patch, which adds checks only. Beside release 1.2's runs (workload, spread, resets, host, edges, degenerate, backpressure, random, collide, status), the derivative is run with n = 7, with a batch spread in y (y0 = 0, 50, 100, 150), with a reset in mid-load, with host template reads timed to the loader's reads of the same word (pattern and mask), with a last batch of one to three lanes, all against the reference model, and with the shadow-order assertion on in every run.
