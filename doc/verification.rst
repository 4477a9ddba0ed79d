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
                2.5 us idle with the clocks running. Tile 3 moves one feature   record against row start plus search plus fit, the
                so that the refit runs                                          throughput figure at most 110
spread          three tables of 16 anchors spread in y (the worst case of 397   no swath_ready stall at the full rate, each search
                rows a pass, y0 = 0 and 209 together, two clusters), two        shorter than a tile
                tiles each at the full rate
reset_main      ``rst_n`` for 100 ns during ingest, search, fit and record       outcome table of the Resets section, all registers 0,
                output with STATUS polled, then with an access and a beat in     FRAME_COUNT 0, templates kept, ingest realigned,
                the first cycle after it, then swept over one access in 5-ns     no acknowledge during a reset, each swept access served
                steps from 40 ns before the request to 455 ns after it           once with the value the table gives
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
backpressure    beats before any first beat, an early first beat, four tiles     swath_ready low once both buffers are full with both
                with result_ready low, random result_ready, BIN_THRESHOLD        banks occupied, STATUS[4:3] = 2, no beat lost, the
                written in mid-tile                                             current tile keeps its threshold and the next uses the new
random          four tiles of random anchors, templates, thresholds and limits,  records against the model
                with gaps in swath_valid and result_ready
==============  ==============================================================  ==========================================================

Figures
^^^^^^^

The workload run prints ``FIGURE anchor_cycles N``, the largest ceil(search cycles x 4 / 16) over its tiles, taken from beat 7 of each record, and the window figures ``load_start_ns``, ``load_end_ns`` (tiles 1 to 4 at the full rate) and ``idle_start_ns``, ``idle_end_ns`` (2.5 us with no search, fit or ingest) for the power estimate. The spread run prints ``FIGURE spread_anchor_cycles N`` for each tile beside the model's batch cost.

Lane testbench
--------------

The lane testbench (``tests/lane_tb.sv``, top ``apl_lane_tb``) drives two ``apl_lane`` instances, one with ``OFFSETS`` = 16 and one with the default of 12, from the same rows and templates, and compares each peak record with the model. The lanes' outputs must be low during a reset. The default run streams 19 batches back to back: a centered peak, seam peaks at offsets 11, 12, 15 and 16, ties across passes and within one row, an exact match at offset 27 and at offset 24 past the tile edge that must never be chosen, a best at x = 23, an empty care mask, the origin x0 = 89 and y0 = 209, a band inside a wider union with idle rows before, between and after its passes, and six random batches. The shadow template of each batch is written while the previous one streams, after the previous batch has swapped its own template in.

=========  ===================================================================================================
Run        What it adds
=========  ===================================================================================================
seams      146 batches with no idle rows: an exact match at x = 11, 12, 15 and 16 in every window row, and ties
           between x = 11 or 15 and the right, lower-right or upper-right neighbour across the seam
junk       10 batches with idle rows and gaps, random values on every row and template input whenever its valid
           is low, and template writes at random spacing
reset      six resets that cut a batch short (window filling, pass 0, a half-written template, pass 1, the record
           in flight, the record beats), each followed by a batch checked against the model with 0, 5 or all
           template pairs written
=========  ===================================================================================================

The lane's sign-off counts this bench as an extra bench at the default ``OFFSETS`` (``LANE_NETLIST`` leaves out the 16-offset lane, since a lane netlist takes no parameter), beside the top bench through the four lane instances.

Running the benches
-------------------

Both benches build with the simulator in its two-state compiled mode (``--binary --timing``) and in the four-state simulator, from the file list in ``design.json`` with the two SRAM models of ``tb/models``. You select a run with ``+test=NAME +seed=N``, and the lane bench's default run with ``+seed=N`` alone. Sign-off also runs the top bench on the netlists from three random starts and from all ones. The commands for each simulator are listed in ``tools/``.

The SRAM models in ``tb/models`` sample every input on the rising edge and perform the write and the read after the falling edge, with read data 3 ns after it. A read on port 1 of the word that port 0 writes in the same cycle returns X. Their contents are not initialised.

Known weaknesses
----------------

- The bench cannot see when a search starts, so it applies settings written without hold to the tile that completes next. The runs never change settings between a tile's last beat and its search start except under hold.
- A search start and a register write in the same cycle is not forced. The case is reached only by chance.
- The exact-once rule for a held access is checked through the acknowledge count and the register value. Every register is idempotent, so a second perform that leaves no acknowledge is not seen.
- The gap check allows 64 cycles beyond row start, search and fit, because the latency from a tile's last beat to its search start is not specified.
- The lane is tested at ``OFFSETS`` 12 and 16 only, not at a value that gives three passes.
- ``STATUS[1]`` (fit running) and the collision of a host template access with the template loader are not checked.
- Scan paths are not exercised by this bench. The scan shift check on the final netlists (``tests/scan_tb.sv``) covers every chain.
- The SRAM models hold ``dout`` between reads. A design that relies on that would pass here.
- The lane's mutants in control logic are caught only with the lane bench: the top bench alone catches 10 of 20, because the sequencer changes the lane's inputs only with their valids and resets it with the whole block. A release run of sign-off, which counts no extra bench, would fail that bar.
- Mutants that survive the benches and are not proved equivalent: in the lane, the seam entry 16 rewrite, the template load condition and the ``row_first_q`` reset (no change at the pins with ``scan_mode`` at 0), and the lost resets of ``active_zero_q`` and ``window_valid_q`` (every reset spans clock edges while the gates are open, and both reload cleared values); at the top, the lost resets of the fit's ``mask_q`` and ``valid1_q``, the reset term of one clock gate, the host reset synchronizer's bypass input (scan mode only), a seam gate enable stuck at 1 in a lane, and one bit of the fit's cycle-count load.
