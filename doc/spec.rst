luffing-apl specification
=========================

luffing-apl is the anchor point locator of a care-area engine. For each swath tile it finds up to 16 anchors, which are small design-derived patterns, by masked correlation, turns each best match into a subpixel position and fits the affine map between design and tile coordinates by least squares. It is a sky130hd block clocked at 80 MHz, with six SRAMs and one hardened partition, the correlator lane, placed four times. The ports, registers and result record are given in the document Interface, which you need beside this one.

Data flow
---------

A tile (128 x 256 pixels) arrives over the swath port, is binarized and is written into a double-buffered tile store of four 512 x 32 SRAMs. Tile SRAM k holds columns 32k to 32k+31 of every row at address {buffer, row}, column 32k+j at bit j, so one read of all four SRAMs at one address gives a whole 128-pixel row. The host loads templates into two 256 x 32 SRAMs (pattern and care mask) at address {template, row pair}, and writes the anchor table into registers.

When a tile is full, the sequencer sorts the anchors by y0 (ties by table index) and forms batches of four in that order, one anchor per lane. For each batch it streams, once per pass and one row per cycle, every tile row that lies inside at least one band of the batch, where anchor i's band is rows y0 to y0+46. Each lane takes the rows of its own band, scores OFFSETS horizontal offsets per row against its template, and returns one peak record at the end of the batch. The fit unit reduces each peak to a subpixel position as it arrives, and once all peaks of the tile are in, solves the map, rejects outliers, refits and hands the record to the result port.

=====================  ======  =============================================================================
Unit                   Level   Function
=====================  ======  =============================================================================
``apl_lane``           lane    shadow and active template, 16-row window, match and popcount pipeline, best score and its neighborhood, seam column store
``apl_ingest``         top     swath input register, binarize, framing, tile writes
``apl_tile_store``     top     four tile SRAMs, buffer ownership
``apl_sequencer``      top     sort, batch schedule, row reads, row register and per-lane repeaters, template load, peak collection
``apl_tmpl_store``     top     two template SRAMs, host access, template loader port
``apl_regs``           top     control, status, thresholds, anchor table, counters
``apl_host_port``      top     ``host_clk`` front end and the request and acknowledge handshake
``apl_fit``            top     subpixel peaks, score and edge test, sums, solve, residuals, refit, two result banks
``apl_result``         top     output skid buffer
=====================  ======  =============================================================================

Read data between reads
^^^^^^^^^^^^^^^^^^^^^^^

Each SRAM port registers its inputs on the rising edge of its clock and drives the read word after the falling edge. The word is promised only until the next rising edge of the same port clock (OpenRAM documentation, Control Logic and Timing, section External Control Signals). A rising edge with ``csb`` high reads nothing, but it still ends the word. The kit's Verilog model of the macros drives ``dout`` to X 1 ns after every rising edge, whatever ``csb`` is, and only the falling edge of a later read gives it a value again (OpenRAM SRAM model, the input register block of each port). The kit's Liberty view of each macro has one arc to ``dout0`` and ``dout1``, from the falling clock edge and with no ``when`` condition, so timing analysis also takes ``dout`` to change in every cycle that the port is clocked. While a port's clock is stopped, the kit's model keeps the last word, but no document promises that. You must take read data at the rising edge of ``clk`` that follows the read cycle, and never later, even when the port's clock is gated after the read. The testbench's SRAM models do the same as the kit's model. In the four-state simulator ``dout`` becomes X. In the two-state simulator it becomes the complement of the last word read, because X would turn into a constant there that can equal the old word.

Size
----

The lane synthesizes to 16,641 cells and 196,147 um2 at OFFSETS = 12 (3,423 flip-flops), close to the planned 16,000, and OFFSETS 13 to 16 would only add area without a use, so it stays at 12. The top's own logic synthesizes to 22,757 cells and 275,200 um2 (7,086 flip-flops), which corrects the planned 13,000. The fit unit alone takes about 12,300 cells, of which its two result banks, holding the positions and design coordinates of 16 anchors each, take 3,300. Both figures are from the first synthesis runs recorded in ``runs/runs.csv``.

Lane search
-----------

The lane has one parameter, ``OFFSETS``, the number of horizontal offsets scored per row. It is 12 in this design (legal 8 to 16), and the number of passes per anchor is ``PASSES = ceil(24 / OFFSETS)``, which is 2. The compact derivative's top takes the parameter too (section Sizing parameter of the compact derivative).

For anchor origin (x0, y0), template pattern P and care mask M (16 x 16 each), the score at offset (x, y), with x from 0 to 23 and y from 0 to 31, is

    S(x, y) = number of (r, j) with r, j from 0 to 15, M[r][j] = 1 and P[r][j] = T[y0 + y + r][x0 + x + j]

where T is the binarized tile and columns beyond 127 read 0. In pass p the lane takes the slice of columns x0 + p OFFSETS to x0 + p OFFSETS + OFFSETS + 14 and scores offsets x = p OFFSETS + k for k from 0 to OFFSETS - 1. Offsets at 24 and above, which the last pass reaches when OFFSETS does not divide 24, are scored but never become a candidate, never enter the seam store and never appear as neighbors.

The best offset (xb, yb) is the first maximum of S in the order pass, row y, offset within the pass. A later score replaces the running best only when it is strictly greater, so a tie keeps the earlier position.

The neighborhood is the eight scores S(xb + dx, yb + dy) for dx, dy in {-1, 0, +1} without (0, 0), each 0 when its position lies outside the 24 x 32 window. The best is an edge peak when xb is 0 or 23, or yb is 0 or 31. The right neighbors of a best in the last column of a pass come from the next pass, and the left neighbors of a best in the first column of a pass come from the seam column store, which keeps the last column of the previous pass. With OFFSETS = 12 a centered anchor peaks at the seam between the two passes, so the seam is the normal case.

The peak record carries the best score (9 bits), xb (5 bits), yb (5 bits), the edge flag and the eight neighbor scores, in 92 bits sent as three 32-bit beats.

Row latency
^^^^^^^^^^^

==========  =====================================================================
Cycle       Stage
==========  =====================================================================
t           the sequencer presents the row address at the tile SRAMs' read port
t, falling  SRAM read data valid
t+1         row register at the SRAM read channels
t+2         per-lane repeater register beside the lane's west edge
t+3         lane input register
t+4         slice select and window shift, the row is in the window
==========  =====================================================================

The row is in every lane's window 4 cycles after its read. An assertion in the RTL holds this.

Batch schedule
--------------

At the start of a search the n latched anchors are sorted by y0, ties by table index, and batch b takes sorted anchors 4b to 4b+3 (the last batch may hold fewer). Lanes with no anchor in a batch receive no rows. For batch b, let R_b be the number of distinct tile rows inside the union of its anchors' bands. The sequencer streams those R_b rows in ascending order for pass 0, then again for each later pass, with no idle cycle between passes or between batches. The templates of batch b + 1 are loaded into the lanes' shadow templates while batch b streams, and those of batch 0 before its first row.

The search cycle count is counted from the cycle of the first row read to the cycle in which the last peak beat of the tile is collected at the top, both included:

    search cycles = PASSES x (R_0 + R_1 + ... ) + L

where L is the fixed latency from the last row read to the collection of the last peak beat, given in section Latencies below. A search with no anchor (n = 0) reads no row and counts 0 cycles. For four anchors on one row band R_b = 47, so a batch costs 94 row cycles. Anchors spread in y cost up to 4 x 47 + 209 = 397 rows a pass over the four batches.

Latencies
^^^^^^^^^

================================================================  ======================================
Interval                                                          Cycles
================================================================  ======================================
last beat of the tile accepted to the search start                3
search start to the first row read                                n + 8 min(n, 4) + 7 (55 for n = 16)
last row read to the collection of the last peak beat, L          11
row on the lane's ports to the lane's first peak beat             7
collection of a peak to its offer to the fit unit                 2
last peak taken by the fit unit to the first cycle of the fit     11
================================================================  ======================================

The search start is the cycle in which the sequencer claims a result bank. The sort takes n cycles and the templates of batch 0 take 8 reads per lane, followed by 4 cycles so that the last shadow template word is in place before the swap. With L = 11 a search of four anchors on one row band takes 2 x 47 + 11 = 105 cycles, and one of 16 anchors in four such batches 4 x 94 + 11 = 387 cycles, which gives ``anchor_cycles`` = 97.

A tile whose last beat is accepted in cycle t starts its search in cycle t + 3 when the sequencer is idle, ``CONTROL.hold`` is clear and a result bank is free, and otherwise in the first later cycle in which all three hold. The three are registered, so a register write performed in the start cycle has no effect on that start. Each lane's peak is collected L cycles after the last row of its band is read in the last pass, and the fit unit takes one peak at a time, no sooner than 9 cycles after the one before (document Fit unit, section Peak reduction). The fit starts once the last peak is reduced and the solver is free. A fit that waits for the solver starts no sooner than the second cycle after the previous record's last beat leaves the fit unit, so ``STATUS[1]`` reads 0 for at least one cycle between two fits. A search of no anchor has no peak, and its fit starts 3 cycles after the search start, or later if the solver is busy. The record's first beat reaches the result port ``FIT_CYCLES`` cycles after the first cycle of the fit. For a workload tile of 16 anchors, whose last four peaks are collected together, the record follows the last beat by 3 cycles to the start, 55 to the first row read, 386 to the collection of the last peaks, 2 + 3 x 9 + 11 = 40 to the first cycle of the fit and 995 for the fit, 1,479 cycles in all.

The throughput figure of the workload is ``anchor_cycles = ceil(search cycles x 4 / n)`` over tiles of 16 anchors on a 4 x 4 grid of die features, and must be at most 110.

Framing error status
^^^^^^^^^^^^^^^^^^^^

New in release 1.2. A beat is accepted in a ``clk`` cycle in which ``swath_valid`` and ``swath_ready`` are both high at the pins. Ingest expects a first beat after ``rst_n`` and after each tile whose last beat (beat 2,047) it has accepted, and is inside a tile from an accepted first beat until that tile's last beat is accepted. Each accepted beat is one of four kinds, decided from its ``swath_first`` and that state in the cycle in which it is accepted:

================================  ============================  ==============================================================
``swath_first``                   ingest                        Event
================================  ============================  ==============================================================
high                              expects a first beat          none: the tile starts
low                               inside a tile                 none: the beat is written
low                               expects a first beat          discard: the beat is dropped, ``STATUS[5]`` is set
high                              inside a tile                 restart: the partial tile is dropped and the tile starts again
                                                                in the same buffer, ``STATUS[5]`` is set and ``DROPPED_TILES``
                                                                counts one, holding at 255
================================  ============================  ==============================================================

For an event in cycle t, both fields change at the rising edge of ``clk`` that ends cycle t. A register read performed in cycle t returns the value before the event, and a read performed in cycle t + 1 or later returns the new value (document Interface, section Register port, gives the cycle in which an access is performed). A write to ``STATUS`` with bit 5 set, performed in cycle t, clears ``STATUS[5]`` from cycle t + 1, unless an event falls in cycle t too: the set wins, and the field reads 1 from cycle t + 1. An event in cycle t + 1 sets it again from cycle t + 2. A write to ``STATUS`` with bit 5 clear leaves it. ``DROPPED_TILES`` changes only on a restart and at 255 it stays at 255; a write to it is performed, acknowledged and changes nothing, and does not set ``STATUS[2]``. No read changes either field.

Both fields are registers of the main domain. ``rst_n`` clears them as it clears every other field, and the first beat can be accepted in the cycle that starts at the third rising edge of ``clk`` after ``rst_n`` rises (document Interface, section Resets), so a read returns 0 in both unless a beat with a framing event was accepted between the end of the reset and the read. Such a beat can come before the first access, because ``swath_ready`` rises long before a request passes the synchronizers. ``host_rst_n`` alone leaves both as they are, and the first read after it returns the values that they held before it, updated by any event since.

Fit
---

Each peak record arrives with its anchor's table index i. The anchor is accepted for the first fit when its score is at least the latched ``SCORE_THRESHOLD`` and it is not an edge peak.

Subpixel position
^^^^^^^^^^^^^^^^^

On each axis the position is refined by a parabola through the best score s0 and its two neighbors on that axis, the lower one sl and the upper one sh (left and right for u, above and below for v). With

    N = sh - sl,    D = 2 s0 - sl - sh

the offset in 1/256 pixel is q = 0 when D = 0, and otherwise q = sign(N) floor(128 ``|N|`` / D). Because s0 is the largest score in the window, ``|N| <= D`` and q lies in -128 to 128. The positions are

    u = 256 (x0 + xb) + qx,    v = 256 (y0 + yb) + qy

in unsigned Q8.8 tile pixels. For an accepted anchor xb and yb are at least 1, so u and v are positive.

Map
^^^

For a set A of m accepted anchors with design coordinates (X, Y), all sums run over A and are exact integers:

    Cxx = m sum(X X) - sum(X) sum(X)
    Cxy = m sum(X Y) - sum(X) sum(Y)
    Cyy = m sum(Y Y) - sum(Y) sum(Y)
    Cxu = m sum(X u) - sum(X) sum(u),  and alike Cyu, Cxv, Cyv
    det = Cxx Cyy - Cxy Cxy

A fit with m < 3 or det = 0 gives no map. Otherwise, with trunc() rounding toward zero,

    a = trunc(256 (Cxu Cyy - Cyu Cxy) / det)
    b = trunc(256 (Cyu Cxx - Cxu Cxy) / det)
    d = trunc(256 (Cxv Cyy - Cyv Cxy) / det)
    e = trunc(256 (Cyv Cxx - Cxv Cxy) / det)
    c = trunc((256 sum(u) - a sum(X) - b sum(Y)) / (256 m))
    f = trunc((256 sum(v) - d sum(X) - e sum(Y)) / (256 m))

a, b, d and e are in Q15.16 and c and f in Q23.8, each a signed 32-bit word. A value outside its word gives status 5.

Because the centered sums are formed exactly, a collinear or coincident set gives det exactly 0.

Residuals and refit
^^^^^^^^^^^^^^^^^^^

For each anchor of A the predicted position is

    pu = floor((a X + b Y + 256 c) / 256),    pv = floor((d X + e Y + 256 f) / 256)

and its residual is ``|u - pu| + |v - pv|`` in 1/256 pixel. Anchors whose residual is greater than the latched ``RESIDUAL_LIMIT`` are dropped. If none is dropped, the first map is final. Otherwise the map is computed once more over the remaining anchors, and that refit gives the record (status 3 for fewer than three anchors, 4 for a zero determinant). There is no second round of rejection.

The anchors reported in the record (beat 0 bits 26:22 and beat 8 bits 31:16) are those of the last fit that ran: the accepted set when no refit runs, and the remaining set after a refit. A first fit that ends with status 1, 2 or 5 is final, and residual rejection follows only a first fit with status 0.

The fit's arithmetic, word widths and cycle count are derived in the document Fit unit. A fit takes 328 + 15 m cycles, plus 315 + 7 m when a refit runs, which is 995 cycles for 16 anchors with a refit.

Clocks and resets
-----------------

``clk`` drives the main domain. Root clock gates on ``sky130_fd_sc_hd__sdlclkp`` idle each lane, the tile SRAM read clocks, the template SRAMs and the fit unit when they have no work, and the ingest write register and the anchor table are clocked only when they are written. The register file's control, threshold, limit and template select registers are clocked only when one of them is written, and its frame and cycle counters only as a search starts or ends. The result stage clocks its output beat and its skid register only while a beat is offered or waits, and the sequencer's search counters, band columns, sort and collector index registers only while they can change. While the fit solver runs, its words, coefficients, plain sums and divisor are clocked only as they are written. Each lane's input register, which takes its data straight from the lane's ports, is made of plain flip-flops with enables, so that no clock gate in the lane takes its enable from a port. The swath input register is clocked only on accepted beats, through a gate whose enable is ``swath_valid`` with the registered ``swath_ready``, and that enable is timed from the port within the swath budget. The sequencer's control and the synchronizers are never gated. ``host_clk`` drives the host end of the register port. The only crossings are the register handshake, the two reset synchronizers and each domain's reset state synchronized into the other. The register handshake is a four-phase level handshake through two-flop synchronizers, with address, data and read data held stable while the request is up. These three have no reset, so they also hold through a reset of either domain, and a reset of either end alone returns both ends to idle without replaying or losing a transfer that the host still holds.

In ``shift`` mode both clocks run at 25 MHz, ``scan_en`` and ``scan_mode`` are 1, every clock gate is open and each reset synchronizer is bypassed.

Power
-----

Between frames, when no tile is being taken in, searched or fitted and no record beat waits at the result port, the block idles with both clocks running. In such a frame gap the lanes, the SRAM ports and the data registers of every unit are gated, and only the control state, the synchronizers and a few enabled registers take their clock, as the table shows.

======================  ====================================================================  =====================================================================
Unit                    Clocked in a frame gap                                                Gated in a frame gap
======================  ====================================================================  =====================================================================
``apl_lane`` (four)     nothing                                                               whole lane, from 31 cycles after the search ends
``apl_sequencer``       state, loader and row control, lane clock enables                     lane repeaters, row register, band registers, search counters, sort,
                                                                                              collector beat and index registers
``apl_ingest``          ready, valid and threshold registers                                  input register and SRAM write register, until a beat is accepted
``apl_tile_store``      buffer flags                                                          both SRAM port clocks
``apl_tmpl_store``      valid and read flags                                                  request, read data and capture registers, both SRAM port clocks
``apl_regs``            write refused flag                                                    anchor table, word by word, settings, frame and cycle counters
``apl_fit``             bank and engine state                                                 peak unit, solver, bank settings, accept masks and anchor banks
``apl_result``          valid flags                                                           output beat and skid buffer, holding the last beat
``apl_host_port``       handshake state and both two-flop synchronizers (``clk``), request,   command and read data registers (``clk``), ``reg_rdata`` (``host_clk``)
                        held command, acknowledge synchronizer, main reset state and
                        ``reg_ack`` (``host_clk``)
reset synchronizers     both, each on its own clock                                           nothing
======================  ====================================================================  =====================================================================

The host can use the register port in a gap. An access crosses the request synchronizer and opens the command gate for one cycle. A write then clocks only its target, which is one register of the file, one word of the anchor table, or the template store's request register and the host port of the template SRAMs for one cycle each. The host end loads the command only while ``reg_req`` is high and the request is not yet up, so its flip-flops are idle in a gap with no access.

In every frame gap the standard-cell power must be at most 15% of the standard-cell power at full load. Full load is one tile time of the workload at one beat a cycle, with the search and fit of the previous tile running behind the ingest. For this limit both are taken at the slow corner (ss, 1.60 V, 100 C) with parasitics extracted at maximum RC, because leakage, which goes on through a frame gap, is largest there. Full-load power in mW, which each release targets, is given at the typical corner (tt, 1.80 V, 25 C) with typical parasitics. The SRAMs are left out of every figure. Most of the idle power is in the tree of the free clock and the flip-flops on it, so a register added on ``clk`` without a gate counts against this limit even when its value never changes.

Timing targets
--------------

The block is signed off at ss, 1.60 V, 100 C and at ff, 1.95 V, -40 C, with 5% OCV, extracted parasitics, 0.4 ns of setup and 50 ps of hold uncertainty.

=============================  ====================================================
Interface                      Budget outside the block
=============================  ====================================================
swath ports                    5.6 ns (image preprocessor), inputs and outputs
result ports                   5.0 ns (mapper), inputs and outputs
register port                  10 ns of the 20 ns ``host_clk`` period, each way
scan ports                     16 ns of the 40 ns shift period
=============================  ====================================================

The clock reaches every flip-flop and SRAM clock pin at most 6.0 ns after the ``clk`` port, with at most 0.7 ns of skew across lane flip-flops, top flip-flops and SRAM clock pins together.

Compact derivative
------------------

New in release 2.0. The compact derivative has one template SRAM, a ``sky130_sram_2kbyte_1rw1r_32x512_8`` that holds the pattern and care-mask words of all 32 templates at address {mask, template, row pair}, in place of release 1.2's two 256 x 32 SRAMs. Its function, ports, registers and result records are release 1.2's, and so is everything in this document that the table below does not name. The document Compact derivative gives its plan.

==========================================  ====================================  ==========================================
Item                                        Release 1.2                           Compact derivative
==========================================  ====================================  ==========================================
template memory                             pattern and mask SRAMs, read          one SRAM, pattern and mask words at
                                            together                              addresses of their own
template reads a lane                       8, one a row pair                     16, the pattern then the mask of each
                                                                                  row pair, one a cycle
template words to a lane                    one pair a cycle                      one pair every other cycle
search start to the first row read          n + 8 min(n, 4) + 7 (55 for n = 16)   n + 16 min(n, 4) + 7 (87 for n = 16)
loads of batch b + 1                        from the end of pass 0 of batch b     lane k from the cycle after its copy
                                                                                  row of batch b is requested, lanes in
                                                                                  sorted order
workload record after the last beat         1,479 cycles                          1,511 cycles
``anchor_cycles``, row to window            97, 4 cycles                          97, 4 cycles
==========================================  ====================================  ==========================================

A lane copies its shadow template at the first row of its band in pass 0. The loads of batch b + 1 into lane k start only after lane k's copy row of batch b has been requested, and end at least 29 cycles before batch b + 1's first row reaches the lanes, so the stream never waits for a load. An assertion in the RTL holds that each lane receives exactly row pairs 0 to 7, in order, between two copies.

Each lane's clock starts two cycles after the loader issues that lane's first read of batch 0, one cycle before the lane's repeater takes the first template word, and stops 31 cycles after the search ends, as in release 1.2. Lane k would otherwise run 16 k idle cycles while the lanes before it load. A search that starts within the 31 cycles after the previous one ends finds the lanes' clocks still running and keeps them running.

The last batch may hold one to three anchors. Its lanes without an anchor are neither loaded nor sent rows, as in release 1.2. A search of fewer than four anchors loads only the lanes it uses before its first row, which the start latency above counts.

The host reaches the template SRAM on its read and write port and the loader on its read port. A template write is refused while a search runs, and the loader reads only while a search runs, so a write never meets a load. A write performed in the cycle before a search start reaches the SRAM at the edge that ends the start cycle, at least four edges before the loader's first read. A host read and a loader read in one cycle are both served, at one address or at two. ``rst_n`` in the middle of a load stops the loader and clears the lanes' templates, and the next search loads every lane it uses from row pair 0. Template SRAM contents are kept.

Sizing parameter of the compact derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

New in release 2.1. The compact derivative's top ``luffing_apl`` takes the parameter ``OFFSETS`` (default 12) and passes it to the four lanes and the sequencer. Elaboration stops outside 8 to 16. The simulator and synthesis stop on the range check, and Verilator reports it as warning USERERROR, which stops the build unless warnings are made non-fatal. Release 1.2's top has no parameter and stays at 12.

The sequencer streams ``PASSES = ceil(24 / OFFSETS)`` passes of each batch's rows, pass p at column x0 + p ``OFFSETS``. Its pass counter has ``$clog2(PASSES)`` bits and is zero-extended onto the lanes' 2-bit ``row_pass`` port, so at 12 it is the single bit of release 2.0 and the synthesized netlist is release 2.0's. The last pass ends the band, the batch and the stream. The loader keeps its schedule, so at three passes the loads of batch b + 1 have one more pass of slack. The search takes

    search cycles = PASSES x (R_0 + R_1 + ... ) + L

with L = 11, and the start latency, the row latency and the fit are as at 12.

=======  ======  ==================  ==============  =================  ================  ================
OFFSETS  Passes  Offsets of the      Largest column  ``anchor_cycles``  Workload record   Longest search,
                 last pass           (x0 = 89)       (workload)         after the last    its record after
                                                                        beat              the last beat
=======  ======  ==================  ==============  =================  ================  ================
8        3       16 to 23            105             144                1,699             1,202, 2,299
10       3       20 to 29 (24 to 29  109             144                1,699             1,202, 2,299
                 discarded)
11       3       22 to 32 (24 to 32  111             144                1,699             1,202, 2,299
                 discarded)
12       2       12 to 23            101             97                 1,511             805, 1,902
16       2       16 to 31 (24 to 31  105             97                 1,511             805, 1,902
                 discarded)
=======  ======  ==================  ==============  =================  ================  ================

Columns above 127 read 0. The longest search is that of anchors spread in y, 397 rows a pass, and takes 87 + 1,202 = 1,289 cycles from its start at three passes, inside the 2,048-cycle period of a tile. Its record then comes 2,299 cycles after the tile's last beat, later than the next tile's last beat, and ingest still accepts the next tile without a stall. The throughput target of 110 cycles an anchor holds at 12 to 16. At 8 to 11 the third pass costs 144 cycles an anchor, the price of the smaller lane. The figures are from ``make test-compact-sizes``, which checks each against the model at that size.

The best is the first maximum in the order pass, row, offset, so two equal scores in different passes at one size can lie in one pass at another, and a tie can resolve to a different position. Each size is checked against the model at that size only.

Synthesized cells at three sizes (``make compact-sizes-synth``, the run of release 2.1 in ``runs/runs.csv``), the top's own logic without the lanes and the SRAMs:

=======  ===========================  ===========================
OFFSETS  Lane                         Top
=======  ===========================  ===========================
8        12,311 cells, 150,957 um2    19,807 cells, 256,557 um2
12       16,652 cells, 197,945 um2    20,052 cells, 257,239 um2
16       21,158 cells, 244,906 um2    20,054 cells, 256,849 um2
=======  ===========================  ===========================

Only 12 is hardened. The lane's outline is sized for its logic at 12, and the lane at 16 has 27% more cells with no gain in throughput, while 8 to 11 miss the throughput target. The other sizes are run in the top testbench and synthesized, but not laid out, and every hand-off view is at 12.

Result stall flag of the compact derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

New in release 2.2. The compact derivative sets ``STATUS[6]`` when a waiting tile is held back by the result banks alone, which tells you that the mapper is holding back records while ingest can still take tiles. Release 1.2 does not have it, and its ``STATUS[6]`` reads 0. The derivative's ``STATUS`` register (0x01) holds:

=====  ====================  ======
Bits   Field                 Access
=====  ====================  ======
0      search running        RO
1      fit running           RO
2      write refused         W1C
4:3    full tile buffers     RO
5      framing error         W1C
6      result stall          W1C
31:7   0                     RO
=====  ====================  ======

A search starts in the first cycle in which a tile waits, ``CONTROL.hold`` is clear, the sequencer is idle and a result bank is free (section Latencies). ``STATUS[6]`` is set at the rising edge of ``clk`` that ends every cycle in which the first three hold but neither bank is free. Each term comes from registers and changes only at a clock edge:

- a tile whose last beat is accepted in cycle t waits from cycle t + 3 until its search starts,
- hold takes a written value from the cycle after the one in which the write of ``CONTROL`` is performed,
- the sequencer is idle in exactly the cycles in which ``STATUS[0]`` reads 0,
- a bank is occupied from the cycle after its search start until the cycle in which its record's last beat leaves the fit unit, and is free from the cycle in which ``STATUS[1]`` falls.

With ``result_ready`` high, a bank is free from the cycle in which its record's last beat is taken at the result port. While ``result_ready`` is low, the record's last two beats can wait in the output stage after they have left the fit unit, so the bank is free before they are taken.

In the usual case ``result_ready`` is held low through two records, the sequencer is idle, and a third tile completes. Its last beat, accepted in cycle t, sets the flag at the end of cycle t + 3, the cycle in which its search would otherwise have started. With the flag at 0 before, a read performed in cycle t + 3 returns 0, and a read performed in cycle t + 4 or later returns 1. The stall ends in the cycle in which a bank becomes free. The waiting tile's search starts in that cycle, and the last set is in the cycle before. The flag stays 1 after the stall until you clear it.

A write to ``STATUS`` with bit 6 set, performed in cycle t, clears ``STATUS[6]`` from cycle t + 1, unless the flag is set in cycle t too: the set wins, and the field reads 1 from cycle t + 1. A stall sets the flag in every one of its cycles, so a write of 1 during a stall leaves it at 1, and you can clear it only once the stall is over. Nothing sets it while hold is set, so a write of 1 under hold clears it even while a tile waits and both banks are occupied. If the stall is still there when a write clearing hold is performed in cycle t, the flag is set again at the end of cycle t + 1. A write with bit 6 clear leaves the flag, and no read changes it.

The flag is a register of the main domain on ``clk`` with no clock gate, so a stall sets it whether or not the host makes an access. ``rst_n`` clears it as it clears every other field, and also empties both tile buffers and frees both banks, so the flag stays 0 until the next stall. ``host_rst_n`` alone leaves it as it is, and the first read after it returns the value that the flag held before, updated by any stall since.
