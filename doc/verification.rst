Verification plan
=================

luffing-apl is verified against a bit-exact reference model written from the specification, by a self-checking top-level testbench and by a lane testbench. Neither bench looks inside the design. Every expected value comes from the model, which you find in ``model/apl_model.sv``.

Reference model
---------------

The model is a SystemVerilog package of functions and classes. It binarizes a tile, scores every offset S(x, y) of an anchor window, picks the best offset with the tie rule of the specification (first maximum in the order pass, row, offset, offsets at 24 and above never candidates), forms the neighborhood with the window border rule and the edge flag, and packs the 96-bit lane peak record. For a whole tile it sorts the anchors by y0, counts the rows of each batch's band union, and gives the search cycle count as ``PASSES`` times the sum of union rows plus L. It computes the subpixel positions, the two fits with exact centered sums in 128-bit signed words (trunc toward zero for the coefficients, floor for the predictions), the residual rejection, one refit, the status code and the 25 beats of the result record.

The fit results of two records were also checked against an independent integer computation of the same formulas.

Top testbench
-------------

The top testbench (``tb/apl_tb.sv`` with ``tb/apl_tb_pkg.sv``) drives ``luffing_apl`` as ``dut`` with ``clk`` at the period given by ``+period_ns`` (12.5 ns) and ``host_clk`` at 20 ns. The phase of ``host_clk`` is not a multiple of either period and changes with ``+seed``. Scan inputs are held at 0. The bench sets each input 1 ns after the clock edge that launches it, and the pins follow at the falling edge of their own clock (``clk`` for the swath and result ports, ``host_clk`` for the register port), where the monitors also read them. The compiled simulator left logic behind an input stale when the input changed between clock edges from a delayed assignment, and the netlists and the RTL as the mutation check reads it then failed runs that the RTL passed.

Each run starts with both resets held for 100 ns while the swath inputs toggle at random and a register write is already requested, so the design starts from whatever state the simulator gives it.

Checks made in every run:

- Every accepted swath beat is framed as the design must frame it (a missing first beat discards beats, an early first beat restarts the tile), each complete tile is binarized with the threshold in force at its first beat, and its record is predicted with the settings in force at its search start.
- Every record beat is compared with the model, ``result_last`` must be high on beat 24 only, and a beat must stay unchanged until it is taken.
- The register port handshake is checked both ways: ``reg_ack`` never rises without a request or while a reset is asserted, never falls while ``reg_req`` is high unless a reset came, ``reg_rdata`` changes only during a read, and the bench never changes an access while its request is up.
- ``swath_ready`` and ``result_valid`` are low during the main reset and at the two clock edges after ``rst_n`` rises. ``reg_ack`` and ``reg_rdata`` are 0 during the host reset.
- ``FRAME_COUNT``, ``SEARCH_CYCLES`` and ``FIT_CYCLES`` are read at the end of each run and compared with the frame count, the record's beat 7 and the formula of the document Fit unit.

A run prints its progress, each record it checks, and ``BENCH PASS`` as its last line only when every check passed. A mismatch prints what differed, then ``BENCH FAIL``, then calls ``$error``. A watchdog ends a run that passes 400,000 clock cycles, and a record that is still missing 12,000 cycles after its tile is a failure.

Runs
^^^^

==============  ==============================================================  ==========================================================
Run             What it drives                                                  What it checks beyond the common checks
==============  ==============================================================  ==========================================================
workload        16 templates, 16 anchors on a 4 x 4 grid of die features        swath_ready never low at the full rate, search cycles
                written column by column, 5 tiles at one beat a cycle, then     against the schedule, the gap from the last beat to the
                2.5 us idle with the clocks running. Tile 3 moves one feature   record exactly as the model's search and fit timing gives
                so that the refit runs                                          it (1,479 cycles), the throughput figure at most 110
spread          three tables of 16 anchors spread in y (the worst case of 397   no swath_ready stall at the full rate, each search
                rows a pass, y0 = 0 and 209 together, two clusters), two        shorter than a tile
                tiles each at the full rate
reset_main      ``rst_n`` for 100 ns during ingest, search, fit and record      outcome table of the Resets section, all registers 0,
                output with STATUS polled, then with an access and a beat in    FRAME_COUNT 0, templates kept, ingest realigned,
                the first cycle after it, then swept over one access in 5-ns    no acknowledge during a reset, each swept access served
                steps from 40 ns before the request to 455 ns after it          once with the value the table gives
reset_host      the same with ``host_rst_n``                                    registers and records of the main domain unchanged
reset_both      the same with both resets, skewed by up to 40 ns                as reset_main
host            field clamps, reserved addresses, table and template writes     refused writes not performed and flagged in STATUS[2],
                during a search with and without hold, STATUS W1C, a template   template read during a search, writes under hold with a
                read during a search, writes under hold with tiles waiting      tile waiting used whole after hold clears, STATUS[4:3]
edges           origins written over range (x0 = 89, y0 = 209), seam peaks at   accepted mask as built, status 0
                offsets 11 and 12, ties across passes and in one row, an
                empty care mask, peaks on each window border
degenerate      collinear and coincident anchors, a refit over three collinear  the model's status matches the case as built, then the
                anchors, two anchors, an outlier, n = 0, all residuals over a   record matches the model
                zero limit, an offset beyond 32 bits
backpressure    beats before any first beat, an early first beat, four tiles    swath_ready low once both buffers are full with both
                with result_ready low, random result_ready, BIN_THRESHOLD       banks occupied, STATUS[4:3] = 2, no beat lost, the
                written in mid-tile                                             current tile keeps its threshold and the next uses the new
random          four tiles of random anchors, templates, thresholds and         records against the model
                limits, with gaps in swath_valid and result_ready
collide         a write whose perform cycle is predicted from the register      STATUS[2] and the register read back as the table of
                port timing, with the tile's last beat placed so that its       Requests that meet on one resource gives, the record
                search starts one cycle before, in or one cycle after that      with the written value only when the write came first,
                cycle, for a template word, an anchor origin, SCORE_THRESHOLD   no search started under hold, FRAME_COUNT
                and CONTROL.hold, then the first three under hold in the cycle
                in which the tile would have started
status          STATUS read back to back through 11 fits, one read placed in    every STATUS[1] read against the model's fit cycles in
                each of the two cycles either side of the fit's start or end,   the cycle in which the read was performed, each record's
                and four host template reads performed so that they reach the   arrival cycle against the model, the template words read
                SRAM in the cycle in which the loader reads the same word       beside the loader
==============  ==============================================================  ==========================================================

Figures
^^^^^^^

The workload run prints ``FIGURE anchor_cycles N``, the largest ceil(search cycles x 4 / 16) over its tiles, taken from beat 7 of each record, and the window figures ``load_start_ns``, ``load_end_ns`` (tiles 1 to 4 at the full rate) and ``idle_start_ns``, ``idle_end_ns`` (2.5 us with no search, fit or ingest), one of the idle windows of the power check. The spread run prints ``FIGURE spread_anchor_cycles N`` for each tile beside the model's batch cost.

Lane testbench
--------------

The lane is signed off with its own testbench (``tests/lane_tb.sv``, top ``apl_lane_tb``). It drives one ``apl_lane`` as ``dut`` and compares each peak record with the model's record for the bench parameter ``OFFSETS`` (12 unless you set it). Every run also checks that ``peak_valid`` is low during a reset, that the three beats come back to back, and that the first beat comes exactly 7 cycles after the last row of the last pass, counted at the lane's ports from the ``row_first`` of that pass. The shadow template of each batch is written while the previous one streams, after the previous batch has swapped its own template in.

Sign-off builds the bench with ``LANE_NETLIST`` defined, which leaves the lane at its default ``OFFSETS`` with no parameter override, so the same bench runs on the synthesized and final netlists. Without the define the bench passes its own ``OFFSETS`` on to the lane, and ``make test-lane`` uses this to run the lane at other sizes.

Runs
^^^^

The counts of batches are those at ``OFFSETS`` = 12.

============  ========================================================================================================
Run           What it drives
============  ========================================================================================================
workload      lane 0 of the top's workload run (below), 20 batches in five tiles
default       19 batches back to back: a centered peak, seam peaks, ties across passes and within one row, an exact
              match at offset 27 and at offset 24 past the tile edge that must never be chosen, a best at x = 23, an
              empty care mask, the origin x0 = 89 and y0 = 209, a band inside a wider union with idle rows before,
              between and after its passes, and six random batches
seams         146 batches with no idle rows: an exact match on both sides of each seam and at x = 11, 12, 15 and 16 in
              every window row, and ties between the last column of a pass and its right, lower-right or upper-right
              neighbor across the seam
junk          10 batches with idle rows and gaps, random values on every row and template input whenever its valid is
              low, and template writes at random spacing
reset         eight resets: six cut a batch short (window filling, pass 0, a half-written template, pass 1, the record
              in flight, the record beats) and are followed by a batch with 0, 5 or all template pairs written, and two
              reset an idle lane, the second with its clock stopped, and send a batch with no ``row_first`` in pass 0,
              which must score against the empty active template that the reset left
============  ========================================================================================================

The seam columns follow ``OFFSETS``: the two columns at each seam between passes, then 11, 12, 15 and 16. Sign-off runs the workload, the default run at seeds 1 and 2, and the seam, junk and reset runs at seeds 3, 4 and 5. The six runs take under a second together in the compiled simulator.

Workload run
^^^^^^^^^^^^

The workload run feeds the lane, cycle for cycle, what lane 0 sees in the top's workload run at seed 1, so that the lane's power estimate matches the lane in the top. It draws the 16 templates, the 4 x 4 grid and the five tiles in the same order as the top testbench, with the scene and template functions of ``tb/apl_tb_pkg.sv``, and binarizes the tiles at 128. Lane 0 searches anchors 0 to 3 (x0 = 4, y0 = 8, 70, 132 and 194, templates 0 to 3), one in each batch, and every batch is one band of 47 rows in each pass.

The bench gates the lane's clock as the top does, with the enable taken while the clock is low. The times come from the top's run and are given in clock edges from its start:

============================================  ===========================================
Event                                         Edge
============================================  ===========================================
Gate open through the reset                   1 to 10, ``rst_n`` released after edge 10
Last beat of tile k at the swath port         9472 + 2048 k
Gate opens for tile k                         5 edges after that last beat
Template of batch 0, pairs 0 to 7             19 to 26 edges after the gate opens
First row of batch 0                          54 edges after the gate opens
Template of batch b + 1                       from the second row of pass 1 of batch b
Gate closes                                   73 edges after the last row
Idle window                                   from edge 19289 for 2.5 us, then the run ends
============================================  ===========================================

Between the windows every input holds its last value, as the top's repeaters do. A trace of the lane's clock edges and ports in both runs, sampled 2 ns after each edge of ``clk``, matched line for line (2,531 lines) in the compiled simulator. The final netlist then gives the same power in sign-off as the lane inside the top, 2.649 mW over the 243.6 us of the run.

The run also checks that each tile takes exactly 4 x ``PASSES`` x 47 + 9 cycles from its first row to its last peak beat at the lane's ports (385 at ``OFFSETS`` = 12), and prints these figures:

=======================  ========================================================================================
Figure                   At the lane
=======================  ========================================================================================
``anchor_cycles``        ceil(385 / 4) = 97, the cycles from the first row to the last peak beat over the lane's 4
                         anchors. The top counts the same search from the row read two cycles earlier (387), which
                         gives the same 97.
``load_start_ns``        118394, ``load_end_ns`` 220794: the top's full-rate window, in which the lane searches
                         tiles 0 to 3. The lane doesn't see the swath port, so these are times of the replay.
``idle_start_ns``        241106, ``idle_end_ns`` 243606: the top's idle window, with the lane's clock stopped
=======================  ========================================================================================

``spread_anchor_cycles`` does not apply. It comes from the top's spread run, whose cost depends on how the sequencer packs anchors spread in y into batches, and the lane bench has no such run.

Other sizes
^^^^^^^^^^^

``OFFSETS`` is legal from 8 to 16. ``make test-lane`` runs the lane at ``OFFSETS`` 8 and 10 (three passes) and at 12 and 16 (two passes), each with the default run at seeds 1 and 2 and the seam, junk and reset runs, and checks every record against the model for that size. At 10 the last pass scores offsets 20 to 29, of which 24 to 29 must never be chosen. The target also runs the workload at 12 and at 8 to show the cost of a third pass:

=========  ======  ========================================  ================
OFFSETS    Passes  First row to last peak beat, one tile     ``anchor_cycles``
=========  ======  ========================================  ================
12         2       4 x 94 + 9 = 385                          97
8          3       4 x 141 + 9 = 573                         144
=========  ======  ========================================  ================

A batch of one band costs 141 row cycles at 8 against 94 at 12, which breaks the target of 110 cycles per anchor. Release 1.2's top can't be simulated at another ``OFFSETS``, because its sequencer streams two passes with a fixed 12-column step. The compact derivative's top takes ``OFFSETS`` from release 2.1 on, and its top testbench runs at every size (section Compact derivative at other sizes).

Framing error status
--------------------

Release 1.2 adds ``STATUS[5]`` and ``DROPPED_TILES`` by a functional ECO, so the frozen bench and model stay as they are and the changes are patches (``eco/model.patch``, ``eco/bench.patch``), applied with the RTL patch by ``make eco1-src``. The patched model sorts every accepted beat into a start, a written beat, a discard or a restart and updates both fields at the end of its cycle, an event winning over a clear in the same cycle and the count holding at 255. The patched bench checks every read of ``STATUS`` and ``DROPPED_TILES`` against the model's value in the cycle in which the read is performed. A read that a reset interrupted, or that started within 200 ns of one, is not checked, because its cycle is not known. The twelve runs stay as they are, and four of them drive the new cases:

==============  ==========================================================================================================
Run             Framing cases
==============  ==========================================================================================================
edges           discards after ``rst_n`` with idle gaps and after a whole tile, whole tiles that change neither field, a
                clear with no event, a ``STATUS`` write with bit 5 at 0 that leaves the flag, a restart at beat 2047,
                discards and restarts (one at beat 1) while a search and a fit run, ``DROPPED_TILES`` at 254, 255 and held at
                255 over 297 restarts, and a write of 0 to it
host            ``DROPPED_TILES`` off the list of reserved addresses, writes to it with and without a search running,
                ignored and leaving ``STATUS[2]`` clear
collide         reads in the cycle of a discard or a restart (old value) and one cycle later (new value), a write of 1 to
                ``STATUS[5]`` one cycle after, in the cycle of, and one cycle before a discard (0, 1 and 1 afterwards), a
                write of 1 in the cycle of a restart, a write to ``DROPPED_TILES`` in the cycle of a restart
reset_main,     both fields made non-zero before each reset in mid-traffic. ``rst_n`` clears both and ``host_rst_n`` alone
reset_host,     clears neither. A read of each field is held through the reset and performed as soon as both domains are up,
reset_both      with plain beats from the end of the reset
==============  ==========================================================================================================

Two altered copies of the register file made the patched bench fail: with a clear that wins over a set, the collide run (``STATUS[5]`` read 0 where the model gave 1), and without saturation, the edges run (``DROPPED_TILES`` read 0 where the model gave 255). The twelve runs take 16.3 s together in the compiled simulator. On the patched RTL, sign-off measured 99.68% of lines and 99.27% of branches, and the benches caught 27 of 30 mutants and 16 of 20 in control logic, as in release 1.1. The one mutant drawn in the new logic, the counter's adder, is caught by the host run.

Compact derivative
------------------

The compact derivative (release 2.0) changes the template loader (document Compact derivative), so its bench is the frozen bench with ECO 1's patch and ``compact/bench.patch``, applied by ``make compact-src`` after the RTL and model patches. The patched model gives the start latency n + 16 min(n, 4) + 7. The patch adds checks and cases and removes none, and the twelve runs stay the twelve runs of sign-off. Every record is checked against the model and its arrival cycle against the model's search and fit timing (1,511 cycles for the workload tile). The loader's schedule is written into the bench, which times stimulus from it, since the bench does not look inside the design:

==============  ==========================================================================================================
Run             Derivative cases
==============  ==========================================================================================================
status          six host template reads performed so that they reach the SRAM in the cycle in which the loader reads the
                same word, the pattern and the mask word of a pair, in each lane of batch 0 and in lanes 0 and 3 of batch 1
spread          a batch at y0 = 0, 50, 100, 150, so that lane 3 copies its template 141 rows into the pass and the loads of
                the next batch wait for each lane's copy, followed by one anchor and by three random batches
reset_main      ``rst_n`` in the middle of the loads of batch 0, batch 1 and batch 2, each placed after a chosen read, the
                cut word read back through the host port, and the next search against the model
edges           n = 7 on one band and with batch 0 spread in y, a last batch of three lanes, and the pass boundary cases
                of section Compact derivative at other sizes
degenerate      last batches of one, two and three lanes (n = 9, 14, 11), searches of exactly one and exactly two
                anchors, and a batch at y0 = 0, 30, 30, 30 followed by a second batch, so that lane 3 waits for lanes 1
                and 2 as well as for its own copy (review row D3)
host            ten template writes of the stored word, each withdrawn after one ``host_clk`` edge and followed at the
                next edge by a read of ``BIN_THRESHOLD``, which must return the register with one acknowledge
==============  ==========================================================================================================

Each case is checked against the model, its arrival cycle against the model's timing, and its peaks or counts as built. The host case places the read three ``clk`` cycles after the withdrawn write is performed, which is the cycle in which the template store would raise its read-done flag had it taken the write for a read. A withdrawn request is performed once and never acknowledged. The interface allows the host to lower ``reg_req`` before the acknowledge, but its tables do not list that case, so the bench writes a word's own value and checks only the read behind it.

The RTL's assertion in ``apl_sequencer_rows`` holds the shadow order at each lane's inputs: exactly the row pairs 0 to 7, in order, between two copies. Sign-off builds the bench without assertions, so ``make test-compact`` runs the twelve runs again in the four-state simulator, where the assertions are checked (18 s), and ``make test-compact-fault`` shows the spread run failing on the assertion with a loader that does not wait for each lane's copy (``tests/cases/loader_no_wait.sed``). With that loader, the assertion fired in eight of the twelve runs, and the model comparison alone failed the spread, host, edges, degenerate, backpressure, random and status runs. With the cases of release 2.1, the twelve runs take 16.2 s together in sign-off's compiled build and pass there.

Weaknesses of the derivative's bench:

- No check at the ports sees the loader's read cycles and addresses, or that a host read met a loader read in one cycle. Those follow from the schedule written into the bench and are only seen through the records and the data read back.
- A loader that ran on through ``rst_n`` would not be seen, because the lanes' clocks stop in reset and the next search starts every load from its first word.
- The staggered lane clocks are seen only in the power check. A lane woken one cycle late passes at the ports and fires the margin assertion in ``apl_sequencer_rows``. A wake flag that is never cleared, or an enable that ignores it, passes everything and only costs power.
- Sign-off's mutant draw on the derivative (first sign-off run of its final layout) caught 26 of 30 and 15 of 20 in control logic, with 99.69% of lines and 99.29% of branches. Two survivors were new. The template store's read-cycle flag stuck at 1 on a write (``apl_tmpl_store``, the ``port0_write_n_q`` term of ``read_cycle_q``) is now caught by the host run's withdrawn writes, and ``make test-compact-mutants`` shows it (``tests/cases/tmpl_read_on_write.sed``). The lane's template input register loading in every cycle (``apl_lane``, ``tmpl_valid`` as its enable) changes no output in functional mode and stays a survivor. Only the shadow banks read that register, through gates enabled by the registered ``tmpl_valid`` and the pair, so a bank takes its value only in the cycle after a ``tmpl_valid``, when both versions loaded it. This holds for any input sequence, whatever the repeaters drive between valid words. With ``scan_mode`` at 1 the test enables open every bank gate and the mutant changes the shadow, which is why no proof removes it. ``make probe-compact-lane-template`` runs the twelve runs with and without it, which pass with equal traces of every output port, and the lane bench's runs, whose junk run drives random template words while ``tmpl_valid`` is low. The others are those of release 1.1 listed below.
- The cases folded into existing runs were cut to keep the twelve runs within sign-off's time: six timed template reads, two n = 7 tables, two y-spread tables, three last-batch tables and three reset points.

Compact derivative at other sizes
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.1 gives the compact derivative's top the parameter ``OFFSETS`` (8 to 16). The bench takes its own ``OFFSETS`` from the define ``APL_OFFSETS`` and passes it on to the top. Without the define, as in sign-off, it instantiates ``luffing_apl`` with no parameter and runs at 12. Every record, search cycle count and arrival cycle is checked against the model at the bench's ``OFFSETS`` and never at another size, because a tie between passes can resolve differently.

The edges run places, at every size, an exact peak on both sides of each seam between passes, one inside the last pass at x0 = 89 and one at offset 23:

=========  ======  ==================  ==========================================
OFFSETS    Passes  Seam peaks          Last pass
=========  ======  ==================  ==========================================
8          3       7, 8, 15, 16        offsets 16 to 23
10         3       9, 10, 19, 20       offsets 20 to 29, of which 24 to 29 are
                                       discarded
11         3       10, 11, 21, 22      offsets 22 to 32, of which 24 to 32 are
                                       discarded
12         2       11, 12              offsets 12 to 23
16         2       15, 16              offsets 16 to 31, of which 24 to 31 are
                                       discarded
=========  ======  ==================  ==========================================

For the case in the last pass, columns 89 to 127 of the anchor's band read 1 except four 0 pixels in column 126, and its template matches 1 everywhere but in its last column. Offset 22 then scores 244 and no other offset below 24 more than 240, while offset 24, whose last column falls on the zero fill beyond column 127, scores 252 or 256. Wherever the size scores offsets of 24 and above, the bench checks that one of them scores above the peak, so a lane that took it for a candidate fails the record. A copy of the lane that keeps every offset of the last pass failed the edges run at 10 and at 16 on this case alone. The peak at offset 23 is an edge peak, which the fit rejects.

The workload run at 12 prints ``FIGURE anchor_cycles``, and at other sizes ``FIGURE anchor_cycles_offsets_N`` (N is ``OFFSETS``), as the spread run prints ``spread_anchor_cycles_offsets_N``. At every size the figure must equal ceil(4 (4 x 47 x PASSES + 11) / 16), which is 97 with two passes and 144 with three, and with two passes it must be at most 110.

======================================  ===================================================================  =========
Command                                 Runs                                                                 Time
======================================  ===================================================================  =========
``make test-compact-sizes``             workload, spread, reset_main, reset_host, reset_both, edges,         27 s
                                        degenerate and random at ``OFFSETS`` 8, 10, 11, 12 and 16, with
                                        the seeds of the design file, two at a time (40 runs)
``make test-compact-sizes-short``       workload and edges at 8, 11 and 16 (6 runs)                          8 s
======================================  ===================================================================  =========

Both run in the four-state simulator with the RTL's assertions and fail on any failed run. All 40 runs pass. The times are wall-clock times on this machine.

``make test-compact-elab`` elaborates the top at every ``OFFSETS`` from 7 to 17 and expects the range check to stop 7 and 17 and nothing else.

At 12 the generic RTL must be release 2.0's derivative. ``make compact-equivalence`` synthesizes it and proves the netlist equal to release 2.0's derivative RTL (the ECO's and the derivative's patches without ``compact/offsets.patch``), with the SRAMs and the lanes compared at their pins, both clocks and no reset assumed, so the proof holds from every power-up state of the netlist. It passes in about 5 seconds. ``make compact-equivalence-fault`` synthesizes two bad copies and expects each to be caught: a row pass driven one bit up at the lanes' port (``tests/cases/offsets_row_pass.sed``) is found not equivalent, and a pass counter of two bits at 12 (``tests/cases/offsets_wide_pass.sed``), equal to the good one after a reset, is not proved, because its spare bit can power up at 1. A proof that ends with no answer fails both targets.

Weaknesses of the runs at other sizes:

- The size targets leave out the host, collide, status and backpressure runs, whose timed placements were written for 12 and were not checked at three passes. The withdrawn-write case of the host run is run at 12 only.
- Sizes 8, 10, 11 and 16 run on the RTL only. No netlist at those sizes is simulated or laid out.
- The last-pass case checks that a discarded offset scores above the peak with the model's own score function.
- The offset-23 case shows little at the ports, since the fit rejects an edge peak and the record only shows the accepted bit cleared.
- Sizes 9, 13, 14 and 15 are elaborated but not run.

Result stall flag (ECO 2)
^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.2 adds ``STATUS[6]`` to the compact derivative as ECO 2. Its RTL, model and bench changes are patches (``eco2/rtl.patch``, ``eco2/model.patch``, ``eco2/bench.patch``), which ``make compact-eco2-src`` applies after the derivative's, and ``designs/luffing_apl_compact_eco2.json`` keeps the twelve runs and seeds of the derivative. The bench patch adds checks and cases and removes none.

The bench steps the model's ``apl_result_stall`` once in every ``clk`` cycle with what it sees at the ports. A tile waits from 3 cycles after its last beat, and a performed write of ``CONTROL`` sets or clears hold from the next cycle. A search ends in the last cycle of the model's timeline for its tile, counted from the cycle in which the model started it. A result bank is free from the cycle after the record's last beat leaves the fit unit. The output stage holds two beats, so that is the cycle after beat 22 is taken at the port, whatever ``result_ready`` does. Every ``STATUS`` read whose cycle is known is checked against the model's flag in that cycle, and every run reads ``STATUS`` once more at its end and prints how many reads it checked. No run but backpressure has a stall, so all other runs check that the flag reads 0 (1,615 reads in the status run, 340 in each reset run).

The stall cases follow the release 1.2 cases of the backpressure run. ``result_ready`` is held low, so that two records fill both result banks, and each stall is ended by taking beats up to a record's beat 22. Every timed read is compared with the case as built, with the model and with the design:

=============================================  ==========================================================================
Case                                           Checks
=============================================  ==========================================================================
flag left by the earlier backpressure cases    reads 1, a write of every bit but 6 leaves it at 1, a write of 1 clears it
two records held, no tile waiting              reads 0
third tile, last beat timed to a read          the read in the cycle in which the tile starts to wait reads 0 and the
                                               model sets the flag in that cycle, the next read gives 1
tile waiting behind a search                   a write of 1 while the search runs clears the flag, a read in the cycle
                                               after the search's last cycle reads 0 where the model sets it, and a
                                               second case reads 1 one cycle later
write of 1 in the last cycle of a stall        the set wins, the flag reads 1
write of 1 in the cycle after a stall ends     the flag reads 0
tile arriving, read one cycle after the set    reads 1, set cycle as the model gives it
two tiles under hold, both banks occupied      reads 0, and the flag sets in the cycle after hold is written 0
stall with no host access                      no host request from about 2,000 cycles before the stall to 300 cycles
                                               after it ends, then a read gives 1
``host_rst_n`` alone in mid-stall              a ``STATUS`` read held through the reset reads 1 in the first access after
                                               it, and again with the tile under hold, so that nothing sets the flag again
``CONTROL`` written with every bit set, and a  the flag stays at 1, a write of 1 under hold clears it although a tile
``STATUS`` read with every write data bit set  waits with both banks occupied, and hold written 0 sets it again
``rst_n`` alone in mid-stall                   the held read and the next read give 0
=============================================  ==========================================================================

``make test-compact-eco2`` runs the twelve runs in the four-state simulator with the RTL's assertions (11 to 16 s). The stall cases add 310 us of simulated time, 6,266 us over the twelve runs against 5,956 us. Built with sign-off's options in the compiled simulator, the twelve runs took 26 to 29 s on a loaded machine, where release 2.1's bench took 26 to 27.5 s in the same build at the same times. At the speed of release 2.1's sign-off run (16.2 s) that is about 17 s.

``make test-compact-eco2-mutants`` applies each script ``tests/cases/stall_*.sed`` to a copy of the patched RTL, checks that it changes one line, and runs the backpressure run and then the others until one fails. The 24 scripts cover each input of the set term (sequencer idle, tile waiting, hold, bank free) stuck at 0, stuck at 1 and inverted, the set stuck at 0 and at 1, a set sampled only in cycles with a host access, the clear stuck at 0 and at 1, decoded from any address, from bit 5 or from a read, a clear that wins over a set, the lost reset, a reset to 1 and the read data bit stuck at 0. The backpressure run catches all 24. ``make test-compact-eco2-fault`` shows the stall case failing on a register file whose flag never sets (``tests/cases/stall_never_set.sed``).

Weaknesses of the stall cases:

- The bench follows the model, which frees a result bank when its record's last beat leaves the fit unit for the output stage. The document Interface, section Searches, had the bank freed when that beat is taken at the port; the two rules differ in the case of a write of 1 in the cycle after a stall ends, and the guide now states the RTL's rule. With ``result_ready`` low after beat 22, the waiting tile's search started 4,370 cycles before that record's last beat was taken in the backpressure run at seed 9, with three tiles between search start and record end.
- The bench takes a bank as free from the cycle after beat 22 is taken at the port. This rests on the output stage holding two beats and on the fit unit offering the beats of a record back to back.
- The sequencer's idle cycle after a search comes from the model's timeline. It is checked only by the two cases of a tile waiting behind a search, at one table of four anchors.
- Every stall case is in the backpressure run, so only that run can catch a fault that sets the flag late or keeps it set.
- A write of 1 to ``STATUS[6]`` that a reset makes the block perform a second time is not run.
- A stall that ends in a bank's hand-over cycle while the record's last beats still wait in the output stage, and a frame of no anchors under a stall (which also claims a bank), are not run.
- The stall cases were run on the RTL. The netlists of ECO 2 are left to sign-off's gate runs.

Running the benches
-------------------

Both benches build with the simulator in its two-state compiled mode (``--binary --timing``) and in the four-state simulator, the top bench from the file list in ``design.json`` with the two SRAM models of ``tb/models``, and the lane bench from the file list in ``designs/apl_lane.json``. You select a run with ``+test=NAME +seed=N``, and the lane bench's default run with ``+seed=N`` alone. Sign-off also runs each bench on its level's netlists from three random starts and from all ones. The commands for each simulator are listed in ``tools/``.

The SRAM models in ``tb/models`` sample every input on the rising edge and perform the write and the read after the falling edge, with read data 3 ns after it. 1 ns after every rising edge of a port's clock, read or not, they drop the port's read word, as the kit's model does: to X in the four-state simulator, and to the complement of the last word read in the two-state one, where X would become a constant that can equal the old word. A read on port 1 of the word that port 0 writes in the same cycle returns X. Their contents are not initialised.

Speed grade
-----------

The speed grade at 100 MHz runs the same benches at a 10 ns clock (``make test-speed`` for the twelve top runs of ``designs/luffing_apl_100.json``, ``make test-speed-lane`` for the lane's six). Its bench patch changes counts that the bench states itself (the search latency (12), the lane's peak latency (8), the result path's two output stages and the framing event's one cycle of delay), the lane bench's instance name and the lane bench's workload run, which replays the speed grade's own top (below), and adds three checks of its own. The ``reset_main`` run starts with a scan phase: with ``scan_mode`` and ``scan_en`` at 1 and both clocks running it shifts 4,000 patterns through every chain with ``rst_n`` high and holds ``rst_n`` low for 10 cycles. With ``+scan_release``, which the project's own runs give (``make test-speed``, ``make test-speed-mutants``), it then releases ``rst_n`` and shifts again. It then leaves scan mode and resets both domains before its own checks. At the RTL, the lane reset assertions (a lane's reset follows ``rst_n`` in scan mode) judge the phase, and on the netlists the run must still pass after it. The sign-off command's simulator fails the correct design at the first edge after a release of ``rst_n`` in scan mode, so its runs leave scan mode with ``rst_n`` low (``signoff/pending``). Every run checks that ``swath_ready`` is low while both tile buffers hold tiles whose searches have not started (the model's waiting queue), the ``backpressure`` run offers a tile from the cycle after the previous tile's last beat while both buffers are full, and the ``collide`` run binarizes three tiles against ``BIN_THRESHOLD`` writes that land between tiles, in a first beat's cycle and one cycle before it, with an anchor whose result tells the two thresholds apart by the first beat's pixels. Every check that the benches make of the derivative still runs. ``make test-speed-mutants`` runs 22 one-line mutants of the speed grade's new logic (score stage, lane reset stages, template pipeline register, result edge stage, framing events and the ingest's input stage) against the top bench and fails on any survivor. All 22 are caught: the reset stage without its bypass by the scan phase's release of ``rst_n``, the ready decided a cycle late by the ready check, the threshold latched as the first beat leaves the stage by the threshold cases, and the framing copy a beat ahead by the RTL assertion on the copy. ``make test-speed-reset-gap`` asserts ``rst_n`` again at sixteen gaps from 1 to 46 ns after its release and must fire no assertion; its fault target shows that the lane reset assertion without its reset term fails there.

Lane replay
^^^^^^^^^^^

The speed grade's lane bench replays lane 0 of the speed grade's top. The replay is generated, so it follows the top when the top changes. ``make speed-lane-replay`` runs the top bench's workload run at seed 1 and 10 ns with a trace of lane 0's ports (``tests/cases/lane_trace.sv``), and ``scripts/lane_replay.py`` writes ``tests/cases/apl_lane_100_replay.svh`` from it. The file holds the edges of the reset, of each tile's clock gate, first row and templates, and the windows of the top's figures, and the x0, template words and 47 band rows of each batch. The bench patch includes it in place of release 1.2's schedule, and ``designs/apl_lane_100.json`` lists its folder under the bench's ``inc``. The lane sees no y0, so each batch's band is placed at the tile's first row, where the model scores it. The script fails rather than write a schedule that the bench cannot replay: inputs that change while the gate is closed, rows that are not back to back, passes of a batch with different rows, or template pairs out of order or at uneven steps. Run the target again after every change of the top, its bench or the script, and commit the file that it writes.

In the speed grade's top, lane 0 sees this schedule, in ``clk`` edges from the start of the run:

============================================  ============================================================
Event                                         Edge
============================================  ============================================================
Gate open through the reset                   1 to 12, ``rst_n`` high from edge 13 with the gate closed
Last beat of tile k at the swath port         10720 + 2048 k
Gate opens for tile k                         23 edges after that last beat
Template of batch 0, pairs 0 to 7             pattern words 2, 4, ... 16 edges after the gate opens
First row of batch 0                          68 edges after the gate opens
Template of batch b + 1                       pattern word of pair 0 at the fourth row of pass 0 of batch b
Gate closes                                   74 edges after the last row
Idle window                                   from edge 20583 for 2.5 us, then the run ends
============================================  ============================================================

A pair's mask word, pair number and its one edge of ``tmpl_valid`` follow its pattern word by one edge, and the pairs of a template come every second edge. This differs from release 1.2's replay, whose pairs came on consecutive edges with both words at once. The lane reset stage releases the lane one edge after the main reset, when the gate has already closed, so the lane leaves reset without a clock edge.

``make check-speed-lane-replay`` writes the file again into ``build/tests/speed_replay/check`` and fails if it differs from the committed one. ``make check-speed-lane-trace`` runs the lane bench's workload run with the same trace and compares it with the top's at every edge, together with the figures that both print. The lane's clock, reset, inputs and peak outputs matched at all 20,832 edges of the lane run, and the figures are the top's: ``anchor_cycles`` 97 (386 edges from the first row to the last peak beat), ``load_start_ns`` 107195, ``load_end_ns`` 189115, ``idle_start_ns`` 205825 and ``idle_end_ns`` 208325. The lane bench built in the compiled simulator gives the same trace. The top bench built there draws its random templates and tiles in another order, so in that build lane 0 sees the same edges with other data. Over the lane run its pattern and mask words then toggle 2,416 and 930 times against the replay's 2,671 and 1,070, its row data 120,050 times against 120,333, and every other input exactly as often. Both fault targets use a copy of the file made by ``tests/cases/replay_pattern_with_mask.sed``, which moves each pattern word onto its mask word. The first check then reports the changed line, and the trace check reports the pattern words that differ from edge 10745 on, although the lane bench itself still passes with that copy.

Resets of the register port and the template store
---------------------------------------------------

A zero-delay simulation shows only the edge of a reset-domain crossing's window, so the reset mend of release 1.3, release 2.3 and the speed grade (document ECO 3) is covered by a module bench and by a check of the netlists.

``tests/host_port_reset_tb.sv`` runs ``apl_host_port`` alone with a host model and a register file model that records every access performed. For a write of 0x0000ffff to 0x18 and for a read of 0x21 it first finds the capture edge in a run without reset, then lets ``host_rst_n`` fall at 1 ns steps from 1 ns after ``reg_req`` rises to two ``clk`` periods after the capture, once with the host keeping its request and command through the reset and once with ``reg_req`` and the bus dropped to 0 at the reset. Each step must perform the held access or none, keep ``reg_ack`` as the phase table of the Interface says, and then serve a different access once with its own data. ``make test-host-port-reset`` runs it at ``clk`` 12.5 ns (five phases of ``host_clk`` against ``clk``, 1,516 steps) and 10 ns (256 steps) on a mended port, and ``make test-host-port-reset-fault`` requires the frozen port to fail: it performs a read of 0x00 that the host never sent when the reset falls 0.25 to 24.25 ns before the capture edge at 12.5 ns. The bench also runs in the compiled simulator. Its sweep ends before ``reg_ack`` rises, so it reaches the first two rows of the phase table only, and it does not sweep ``rst_n``.

``make check-resets`` reads a final netlist and gives each flip-flop the set of resets that can clear it, traced through its reset pin to the reset synchronizers, with ``scan_mode`` and ``scan_en`` at 0. It fails on every path from a register into one whose set lacks a reset of the source's, or into the template SRAMs' write port, unless ``constraints/reset_crossings.txt`` gives that crossing's reason. Synchronizer first stages are counted apart. ``make check-resets-fault`` requires release 1.2 to fail on the host command registers, the read data, ``main_alive_host`` at ``reg_ack_q`` and the template request registers.

Known weaknesses
----------------

- The bench cannot see when a search starts, so it applies settings written without hold to the tile that completes next. The runs never change settings between a tile's last beat and its search start except under hold.
- The collide and status runs place accesses through the register port timing of the RTL and the model's latencies. A change of either moves the accesses off their cycle, which the bench reports as a failure of the prediction, not as a design fault.
- The exact-once rule for a held access is checked through the acknowledge count and the register value. Every register is idempotent, so a second perform that leaves no acknowledge is not seen.
- ``STATUS[1]`` is checked only with ``result_ready`` high through the record, and ``STATUS[0]`` is not checked cycle by cycle. A read samples one cycle in about 18, so each fit is checked at its start or its end in the cycles placed on purpose, and elsewhere wherever the reads fall.
- The framing checks cannot place a read in the cycle right after a clear, since the register port serves one access at a time, and the exact-cycle cases of a clear against an event one cycle apart use discards only.
- Scan paths are not exercised by the released levels' benches. The speed grade's ``reset_main`` run shifts in scan mode, which moves data along the chains only in the netlists, where nothing is compared but the run's later checks. The scan shift check on the final netlists (``tests/scan_tb.sv``) covers every chain.
- Release 1.2's top is built at ``OFFSETS`` = 12 only, because its sequencer is fixed at two passes with a 12-column step. Its three-pass schedules (``OFFSETS`` 8, 10 and 11) are run on the lane alone by ``make test-lane``. The compact derivative is run at every size by ``make test-compact-sizes``.
- Mutants that survive the benches and are not proved equivalent (sign-off's draw, each level with its own bench): in the lane, the seam entry 16 gate enable stuck at 1, the template load condition stuck at 1, and the lost resets of ``window_valid_q`` and ``row_first_q``, which only change registers that are reloaded or cleared before any output uses them. The lost reset of ``score_valid_q`` was proved equivalent in one run and left undecided in another, so the lane's control count is 16 or 17 of 20. At the top: the lost resets of the fit's ``mask_q`` and ``valid1_q``, the reset term of one clock gate, the host reset synchronizer's bypass input (scan mode only), a seam gate enable stuck at 1 in a lane, and one bit of the fit's cycle-count load. Release 1.1 adds one at the top: the search counter's increment condition stuck at 1 (``rtl/apl_sequencer.sv``, ``cycles_q``). The counter now sits behind a gate that opens only on its update conditions, so the stuck condition changes the count only in the rare cycles where the gate opens for another register of the group, and no run reaches one. The top's control count fell from 17 to 16 of 20. Release 1.2 looked for a test and found none: with ``scan_mode`` at 0 the gate opens after the last peak is collected only on a start, which clears the count, on a lane's collection, of which none follows the last one since that one ends the count, or on a row read, of which none comes 11 cycles after the last row. A copy of the bench that looked inside the design counted no such opening in any of the twelve runs. The mutant shows only with ``scan_mode`` at 1, which functional mode excludes.
- An enable of the clock gates added in release 1.1 that is held at 1 changes no output wherever the process behind the gate still tests the same condition (search, count, pending, index, column, sort, skid, word, coefficient, sums and divisor gates). Such a mutant survives whenever sign-off draws one. ``make check-power-fault`` shows what open gates cost, and the power check's figures would show such a fault in a layout.
- At 10 ns the top runs cover fewer cycles of host traffic than at 12.5 ns, so fewer ``STATUS`` reads are checked: 1,389 in the status run against 1,615, and 292 in each reset run against 340.
- The speed grade's lane replay takes its templates and rows from the four-state simulator's run of the top. Sign-off runs the top in the compiled simulator, which draws other random data, so the lane's power comes from the top's schedule with data of the same kind, not from the bits that lane 0 sees in that run. Its input toggles differ by 0.55% in all (124,891 against 124,213).
- The released lane's workload run follows release 1.2's top (template words every cycle, the clock opened 5 edges after the last beat), and no longer matches lane 0 of the derivative. The speed grade's lane bench replays its own top, from a generated file.
