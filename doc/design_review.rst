Design review
=============

The architecture plan was reviewed against the requirements before design work, and a second time by reading the plan alone. Each row gives the failing case that was shown, its severity, the fix taken into the specification and the test or run that covers it. Every bench run named below passes on the current RTL in both simulators, and from three random starts on the RTL and the netlists. A row whose check is still open says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Batches in table order: a 4 x 4 grid written column by column puts one anchor of each row band in every batch, 188 rows a pass, about 386 cycles an anchor. Mixed y0 = 0 and 209 exceed a tile time.
     - high
     - Sort by y0 and stream only rows inside some band. Batch cost stated in the specification, section Batch schedule.
     - Bench runs ``workload`` (``anchor_cycles``) and ``spread``.
   * - R2
     - A 670 x 520 um lane holds 174,200 um2 at 50%, against about 232,000 um2 of mapped cells.
     - high
     - Outline sized from the synthesized area at 50% utilization.
     - First synthesis (16,641 cells, 196,147 um2), and the RTL at freeze (197,945 um2, 50.4% starting utilization in the 760.38 x 590.24 um outline). The lane routed without violation and passed its full sign-off run (SIGNOFF PASS at 97c6b11). Closed.
   * - R3
     - Template SRAMs at the north end of a 520 um spine leave about 160 tracks for about 375 wires of lanes 2 and 3.
     - high
     - 700 um spine with the template SRAMs against its west side and a logic strip of at least 200 um. Peak records leave the lane as three 32-bit beats.
     - Global route of the top without overflow and detailed route without violation at c66f722 (placement density 0.50, ``runs/luffing_apl_cts2.rst``), and the floorplan check (34 of 34 items). The top of commit 97c6b11 also routed clean and passed sign-off. Closed.
   * - R4
     - Toggle handshake: a reset of one end alone puts the toggles out of step and replays or loses a transfer.
     - high
     - Four-phase level handshake whose idle state is the reset value at both ends, and each domain's reset state synchronized into the other.
     - Bench runs ``reset_main``, ``reset_host`` and ``reset_both``.
   * - R5
     - OFFSETS that do not divide 24 score offsets 24 to 31 and read past column 127, and a best there is accepted.
     - high
     - Offsets at 24 and above are never candidates, never enter the seam store or a neighborhood, and columns beyond 127 read 0.
     - Bench run ``edges`` and the lane bench at OFFSETS = 16.
   * - R6
     - Read data is on the north edge in R0, so a row register in the spine would sit up to 540 um from dout1, beyond its 27.6 fF.
     - medium
     - Tile SRAMs stacked R0, MX, R0, MX with two read channels holding the row register slices.
     - Floorplan check (orientations) and the top's sign-off electrical and slack checks at f6d2930 and c66f722, which found no fault on the dout1 nets. Closed.
   * - R7
     - Binarize threshold latched at search start, so frame 0 reads all ones and a later write splits a tile.
     - medium
     - Threshold latched at each accepted first beat and kept with its buffer.
     - Bench run ``backpressure`` (threshold change in mid-tile).
   * - R8
     - A template update in a search window gives new pattern rows with old mask rows, and a half-written table entry can be latched.
     - medium
     - Template and table writes during a search are refused and flagged. The fit keeps its own copy of each frame's coordinates and limits.
     - Bench run ``host``.
   * - R9
     - A shift-add multiplier makes the fit take about 5,900 cycles, three tile times.
     - medium
     - Pipelined 18 x 18 multiplier, exact cycle count in the document Fit unit.
     - Bench checks ``FIT_CYCLES`` against that count.
   * - R10
     - Three collinear anchors give a non-zero determinant after rounded centering.
     - medium
     - Exact centered sums, determinant tested for 0.
     - Bench run ``degenerate``.
   * - R11
     - Ungated register file, anchor table, row register and repeaters take 19 to 28% of full-load power while idle.
     - medium
     - Register groups clocked on their writes, row register and repeaters gated with the lanes.
     - Idle power check: 31.4% of full load at f6d2930, 23.1% at c66f722 after the anchor table, peak collector and repeaters were gated, and 14.0% at 421a144 after the port and state registers of the ingest, sort, sequencer, template store, fit and host port were gated (``runs/luffing_apl_power.rst``). Closed.
   * - C1
     - With hold set while tiles arrive, both buffers fill. When hold clears, the second search starts at once and returns its peaks while the fit still works on the first frame, so peaks or coordinates of two frames mix. A long stall of ``result_ready`` does the same.
     - high
     - The fit has two banks for positions, coordinates and limits. A search starts only when a bank is free, and a bank is freed when its record has been taken.
     - Bench run ``backpressure`` and the hold cases of ``host``.
   * - C2
     - With an auto-incrementing template data register, a host reset after the write but before the acknowledge makes the held request write the same word again at the next address, shifting the rest of the template.
     - high
     - A template select register and 16 directly addressed template words, so that repeating an access is harmless.
     - Bench run ``reset_host`` (template writes in each cycle of the access).
   * - C3
     - The plan refused writes only during a search without hold, so a write under hold during a running search could change a template that a later batch loads.
     - medium
     - Every template or table write during a search is refused and flagged, with or without hold.
     - Bench run ``host``.
   * - C4
     - After a reset of the block alone in mid-tile, the source goes on with beat 701, and tile framing was undefined when ``swath_first`` and the beat count disagree.
     - medium
     - Beats are discarded until ``swath_first`` when a tile is expected, and an early ``swath_first`` restarts the tile in the same buffer with no record for the partial tile.
     - Bench runs ``reset_main`` and ``backpressure`` (malformed tiles).

Closure to the release bars
---------------------------

The rows below were found while the design was taken to the release bars, after RTL freeze. None of them needed an RTL change. Each was settled in the specification or the tests, and each names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A search start and a register write in the same cycle were reached only by chance. The interface gave every write in the start cycle as refused and flagged, which holds only for template, anchor table and ``ANCHOR_COUNT`` writes. A plain register write (``SCORE_THRESHOLD``) in that cycle is performed, and the starting search keeps the old value.
     - medium
     - The interface (Requests that meet on one resource) states the outcome of each kind of write in the start cycle, with and without ``CONTROL.hold``. No design change, because the search start is decided first, as the interface already said.
     - Bench run ``collide`` (writes one cycle before, in and after the start, under hold and without).
   * - G2
     - ``STATUS[1]`` (fit running) and a host template read on the cycle of the loader's read of the same word were never checked.
     - low
     - Checks added. No design change.
     - Bench run ``status`` (STATUS read back to back through 11 fits, four timed template reads).
   * - G3
     - The latency from a tile's last accepted beat to its search start was not specified, so the bench's gap check allowed 64 spare cycles.
     - medium
     - Specified as 3 cycles when the sequencer is idle, hold is clear and a bank is free (specification, Latencies), modelled, and the gap check held to the exact 1,479 cycles.
     - Bench runs ``workload``, ``collide`` and ``status``.
   * - G4
     - ``OFFSETS`` was tested at 12 and 16 only, never at a value that gives three passes.
     - medium
     - Lane bench runs at 8, 10, 12 and 16 against the model. The top's sequencer is built for two passes at a 12-column step, so the top has no ``OFFSETS`` parameter and is built at 12 only.
     - ``make test-lane`` (22 runs, and the workload at 8 shows 144 cycles an anchor against 97).
   * - G5
     - The testbench's SRAM models held ``dout`` between reads, where the kit's model drops it 1 ns after every rising edge of the port clock. A design that took read data late would have passed.
     - medium
     - The specification (Data flow, SRAM read data) states that read data holds only to the next edge, with its sources, and the models drop the word. No design fault was found, because every SRAM port clock is gated with its select and every consumer captures at the next edge.
     - Every bench run and the netlist runs of sign-off with the new models. A template store that takes its read word a cycle late fails three runs.
   * - G6
     - The netlist half of the four-state reset check could not fail. A skipped reset started low, so the cell models cleared every flip-flop at time 0, and no register was read back.
     - medium
     - Skipped resets start high, every register outside the template window is read back as 0, and the netlists run from unknown and from all-ones starts.
     - ``make check-xprop``, and ``make check-xprop-netlist-fault`` with a top netlist whose ``STATUS`` write refused flag takes no reset (``tests/cases/status_no_reset.sed``). Up to release 1.0 the bad input was the ``CONTROL`` register without reset. Since release 1.1 that register sits behind a gate that is open in reset and takes its zero data then, so the bad input no longer showed an unknown.
   * - G7
     - The idle power figure (14.0% against 15%) came from one 2.5 us window.
     - low
     - Every quiet span of the workload run is weighed, and the worst is held to 15%. The specification (Power) states what runs in a frame gap.
     - ``make check-power``: worst 14.4%, in the tile time before the first frame. ``make check-power-fault`` holds the gates open and fails.
   * - G8
     - The lane's mutants in control logic met their bar only with the lane bench counted as an extra bench, which a release does not count.
     - medium
     - The lane bench is the lane's sign-off bench, with a workload run that replays lane 0's view of the top's workload, so the lane's power is unchanged.
     - Lane sign-off: 29 of 30 mutants and 16 of 20 in control.
   * - G9
     - The specification said that the register file is clocked only when written. Its control words are enabled flip-flops on the free clock.
     - low
     - The specification describes the design as built. The idle figure includes these flip-flops.
     - ``make check-power``.

Power and area recovery
-----------------------

Release 1.1 puts nine more register groups of the top behind clock gates, because 396 flip-flops of the top sat on the free clock and the branches that fed only them took 1.22 mW of the 5.28 mW in the worst frame gap (release 1.0 power report). The change was reviewed before it was built, by reading the requirements, the plan and the RTL change, and by running the old and the new units side by side in the simulator (700,000 random cycles over three seeds with random resets, 1,682 searches, no mismatch with ``scan_mode`` low).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case or property
     - Severity
     - Fix
     - Covered by
   * - D1
     - Every gated register takes the same next value as before in every cycle. The sort's gate opens while ``done_q`` is set, so the clear of ``done_q`` is kept. The search gate opens on every term that can change one of its registers.
     - none
     - None needed.
     - Side-by-side simulation, every bench run, and sign-off equivalence of the netlist with the RTL.
   * - D2
     - In scan capture every gate is open, so the gated groups load on every capture cycle, as the existing gates do. Their enable logic is not tested in capture.
     - low
     - None. The chains keep their length.
     - ``make check-scan``.
   * - D3
     - The gate latches its enable before the rising edge, so an enable path has one period less the gate's own clock delay. The search and index gates take their enable from the lanes' peak outputs through the collector.
     - low
     - Timed by the flow and sign-off as clock-gating checks.
     - Sign-off slack at ss and ff, and ``make check-flat``.
   * - D4
     - ``result_data`` and ``result_last`` now sit behind a gate while ``result_valid`` does not, so the gate's delay shows at the output port registers.
     - medium
     - The tree balances the gated branch.
     - Sign-off port budgets and skew at port registers.
   * - D5
     - The settings gate opened on every performed write, also on every template and anchor table write in the frame gap before the first frame.
     - low
     - Its enable decodes the six settings addresses.
     - ``make check-power``, window gap1.
   * - D6
     - The idle target depends on the tree builder taking the leaf buffers of the gated flip-flops behind their gates.
     - low
     - None.
     - ``make check-power`` on the routed layout, all windows.
   * - D7
     - Where a process still tests the condition that its gate carries (search, count, pending, index, column, sort and skid gates), an enable held at 1 changes no output, so such a mutant survives. The search counter's increment condition is one (``rtl/apl_sequencer.sv``, ``cycles_q``).
     - low
     - Listed in the verification plan's known weaknesses. ``make check-power-fault`` shows what open gates cost.
     - Sign-off mutants, 27 of 30 and 16 of 20 in control.
   * - D8
     - Nine gates join the free tree in place of the leaves of 251 flip-flops. The pending, index and search gates add clock nets beside the lanes' peak pins, where the collector's gates once crowded the routing.
     - medium
     - The collector padding and the met2 to met4 reserve are kept.
     - Global route without overflow, insertion report and skew.
   * - D9
     - Every new enable comes from reset flip-flops of the ``clk`` domain. No enable uses a port or a ``host_clk`` signal, so no crossing is added.
     - none
     - None needed.
     - ``make check-xprop``, sign-off crossings.
   * - D10
     - Register names and polarity are unchanged, and ``apl_result`` gains only an internal ``scan_mode`` input.
     - none
     - None needed.
     - Sign-off equivalence.

A second change puts the fit solver's words (273 flip-flops), coefficients (192), plain sums (84) and divisor (76) behind gates of their own, cascaded after the solver's engine gate, because they changed in few cycles of a fit but were clocked in every one (0.541, 0.386, 0.136 and 0.123 mW at full load). It was reviewed in the same way before it was built, with the old and new solver run side by side for 300 fits, 93 refits and 6 resets in mid-fit, comparing every output and the gated registers, unknowns included, with no mismatch. The side-by-side bench failed on two versions with a term taken out of an enable.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case or property
     - Severity
     - Fix
     - Covered by
   * - F1
     - Each enable is the union of its process's own conditions, and each process still tests them, so every gated register takes the same value in every cycle, also around ``start``, ``PC_DECIDE``, ``PC_SUMS`` with ``dropped`` and ``divider_done``.
     - none
     - None needed.
     - Side-by-side simulation, every bench run, sign-off equivalence.
   * - F2
     - Every enable comes from registers of the solver, its accumulator and its divider. ``start`` is the net that the engine gate already uses, and no chip port is in any cone.
     - none
     - None needed.
     - Review of the RTL.
   * - F3
     - A gate behind the engine gate latches its enable while the engine clock is low, also in cycles with the engine gate closed, so it cannot glitch and takes the clear on ``start``.
     - none
     - None needed.
     - Side-by-side simulation.
   * - F4
     - The gates' setup checks are taken at an earlier clock than their launching flip-flops, by the depth of the new subtrees.
     - low
     - None expected.
     - Sign-off slack at ss and ff in both modes.
   * - F5
     - ``scan_mode`` opens the new gates in shift and capture, and no flip-flop is added, so the chains keep their length.
     - low
     - None.
     - ``make check-scan``.
   * - F6
     - The gated arrays have no reset, as before, and show the same unknowns after reset.
     - none
     - None needed.
     - ``make check-xprop`` on the RTL and the netlists.
   * - F7
     - Register names are unchanged, also of ``det_zero_q`` and ``pending_tag_q``, which left the shared processes.
     - low
     - None.
     - Sign-off equivalence.
   * - F8
     - The enables are high in 10.4% (sums), 3.1% (words) and 1.4% (coefficients) of engine cycles, so the saving of the first three gates was estimated at 1.0 to 1.6 mW, close to what the target needs.
     - medium
     - The divisor got a gate too.
     - ``make check-power``.
   * - F9
     - One more gate stage in front of 549 flip-flops can make the fit branch the latest and move the aim of the lanes and SRAMs in the tree script.
     - medium
     - Check the insertion delay of the fit branch after the tree is built.
     - ``make insertion-report``, flat timing, skew.
   * - F10
     - The new gates sit behind the engine gate, which is closed in a frame gap, so they cost nothing there.
     - none
     - None needed.
     - ``make check-power``.
   * - F11
     - The specification and the floorplan document did not name the new gates.
     - low
     - Both updated.
     - Review.

ECO 1: framing error status
---------------------------

Release 1.2 adds ``STATUS[5]`` and ``DROPPED_TILES`` by a functional ECO on the routed top of release 1.1 (document ECO 1). The plan (function, netlist change, clock, reset and scan hook-up, frozen table) was reviewed before it was built, by reading the requirements, the plan, the RTL patch and release 1.1's layout, by comparing the plan's gate equations with the patched RTL over every address, state code and field value (no mismatch), and by a trial of the first layout script on a copy of the routed database, stopped before detailed routing. The layout was then changed as the rows say. The figures of the layout that followed are in ``runs/eco1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case or property
     - Severity
     - Fix
     - Covered by
   * - E1
     - The first layout script reused the name of its signal array as a loop variable and stopped before routing.
     - high
     - Renamed.
     - ``make top-eco1`` runs to the GDS.
   * - E2
     - The swath pins lie at the west edge, 750 um from ingest's registers and 1.3 mm from the register file. Tapping the short ``swath_first`` net at the new cells put 0.25 pF on its input buffer and took an existing path of the release, ``swath_first`` to ``u_ingest.threshold_q[4]``, from +7.49 ns to -2.12 ns in the trial. Nothing repaired the new nets.
     - high
     - The events, flag and counter sit beside ingest's registers. ``swath_first`` is taken by a buffer of its own beside its input buffer, and the accepted beat from the D net of ``in_valid_q``, which already runs there. Every cell and net of the release is held while repair buffers and sizes the new nets alone.
     - Sign-off slack and electrical checks on the ECO's layout; the first layout with the direct tap is attempt 1 in ``runs/eco1.rst``.
   * - E3
     - A half-adder carry chain behind the restart left about 0.2 ns of setup from the swath pins at ss.
     - high
     - Each counter bit's next value is prepared from the counter alone and the restart selects it by a ``mux2``, one gate after the event.
     - Sign-off slack at ss, both modes.
   * - E4
     - The new flip-flops' leaf net is routed again whole, which moves its other sinks and adds load to its buffer.
     - low
     - The leaf is ingest's, beside the new flip-flops. Insertion delay and skew are compared before and after.
     - Clock reports of the flow, ``make insertion-report``, ``make check-flat``.
   * - E5
     - The frozen table's exceptions might not match what the clock tree and placement comparisons report.
     - low
     - Checked on the first layout: the clock tree comparison allows exactly the nine new flip-flops, and the entry for fill cells matched nothing and was removed.
     - Sign-off ``frozen``.
   * - E6
     - The ECO path has no antenna repair, and new nets run 500 um into small gate inputs.
     - low
     - Repair buffers break the long nets. The router's check and the open antenna check run after the ECO, and ``make top-eco1`` fails on any fault.
     - ``make top-eco1``, sign-off ``antenna``.
   * - E7
     - The ECO's start is rebuilt from the frozen files, so a rebuild that differed from release 1.1 would pass the frozen check against itself.
     - high
     - ``make top-eco1`` first compares the checksum of the start's DEF with release 1.1's, recorded in ``eco/release_1_1.sha1``.
     - ``make check-eco1-base`` and ``make check-eco1-base-fault``.
   * - E8
     - The model and bench patches were missing, and make would have skipped them.
     - medium
     - Both written, and make now requires every patch.
     - Sign-off ``bench``, ``coverage`` and ``mutants`` on the ECO's configuration.
   * - E9
     - The plan's equations equal the patched RTL in every case, also the clear, which has no template term.
     - none
     - None needed.
     - Sign-off ``equiv`` and ``rtl`` on the ECO's layout.
   * - E10
     - The specification said that the first read after a reset returns 0 in both fields, but a discarded beat can be accepted before the first access.
     - low
     - Reworded in the specification, section Framing error status.
     - Bench run ``reset_main``.
   * - E11
     - A write of 1 to ``STATUS[5]`` performed a second time after a reset can clear an event that came between, unlike every other access.
     - low
     - The interface document states the exception and points to ``DROPPED_TILES``.
     - Review.
   * - E12
     - The RTL patch meets the requirements: both events, a restart at beat 2047, set over clear, saturation, and the resets.
     - none
     - None needed.
     - The bench patch.
   * - E13
     - The script routes every net that a new cell touches again, more than the plan listed, and one decode gate drove 1.34 ns of slew.
     - low
     - The plan names the tapped nets. The decode gate is a ``nor4_2`` and repair sizes the new gates.
     - ``eco1_nets.rpt`` of the layout, sign-off ``electrical``.
   * - E14
     - Hold across the chain splice and from the swath pins, and recovery and removal of the new flip-flops, were met in the trial.
     - none
     - None needed.
     - Sign-off slack in shift and functional mode at ff.
   * - E15
     - Nine free-running flip-flops add about 0.05 mW, against a full-load margin of 0.28 mW.
     - medium
     - None needed if measured within the target.
     - ``make check-power``.
   * - E16
     - The project's own checks and the documents still named release 1.1's layout, the scan check only printed chain lengths, and the four-state check did not test the new flip-flops' reset.
     - medium
     - The checks and the hand-off read the ECO's layout. The scan check compares each chain with a trace of the netlist, and the four-state fault check also ties off a new flip-flop's reset.
     - ``make signoff`` steps on the ECO's layout and their fault targets.

Compact derivative
------------------

Release 2.0 replaces the two template SRAMs by one and takes the macros out of the spine (document Compact derivative). Its plan (memory map, loader and host access schedule, lane port timing, floorplan with its derived sizes, clock and power) was reviewed before it was built, by reading the requirements and the plan and working the cases below through it by hand. Rows D1 and D2 come from a first reading of the plan, the others from the review that followed. The plan was then changed as the rows say.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case or property
     - Severity
     - Fix
     - Covered by
   * - D1
     - The released loader starts the loads of batch b + 1 at the end of pass 0, because lane k copies its shadow at its first row of pass 0, so they get one pass (at least 47 cycles). With 16 reads a lane the workload leaves lane 3 without rows in batches 1 to 3, lane 2 searches with row pairs 7 of the old template, and n = 7, 11 and 15 score wrongly. Stalling the stream costs 51 to 54 cycles a search, and starting every load at the start of batch b overwrites a shadow before a late lane copies it.
     - high
     - Lane k's shadow is loaded from the cycle after lane k's copy row of batch b is requested, lanes in sorted order, so the 64 reads end with no stall.
     - The shadow-order assertion in ``apl_sequencer_rows`` (every lane gets pairs 0 to 7 in order between two copies), on in every bench run; with the loader made not to wait it fails in the spread and random runs. Bench runs against the model: workload, n = 7, y0 = 0, 50, 100, 150.
   * - D2
     - The template SRAM's read pins sit 2.35 to 3.0 mm from lane 0's template pins, and back-to-back reads leave a word valid for one cycle only, so a two-cycle exception on that path would be false.
     - high
     - The path is timed as one cycle, with no exception, and buffered. The template register holds one word, and each lane's repeater pairs a pattern word with its mask word.
     - Sign-off timing and ``make check-flat`` on the derivative's layout.
   * - D3
     - The plan bounded the last load at row max(64, p3 + 16) of the batch. For y0 = 0, 30, 30, 30 lane 3 waits for lanes 1 and 2 and ends at row 78.
     - low
     - The bound is max over k of (p_k + 16 (4 - k)), at least 29 cycles ahead of the next copy. The conclusion stood.
     - The plan's proof; the assertion in every run. No run places a batch at exactly y0 = 0, 30, 30, 30.
   * - D4
     - At a 350-um spine the plan's own figures give about 570 free vertical tracks for about 600 needed, and it left out the host's template port, the loader address, the lanes' row control, scan and the tile read addresses, some 440 long vertical nets at y = 1,000 um. The area target allows at most 396 um.
     - high
     - The width is derived at global route: the template bus carries one 32-bit word in place of a 64-bit pair, the channels between the column's SRAMs are kept free of logic, and the spine is 390 um placed at a density of 0.45 (4.886 mm²).
     - Global routes of the derivative at 350 to 390 um, ``runs/compact.rst``; the final layout's global route has no edge over capacity.
   * - D5
     - The plan put the spine's density at about 45%, but 351,197 um² in a 350 x 2,453 um spine is 41% at most.
     - low
     - Restated: the width is set by the wires, not the cells.
     - Document Compact derivative, section Floorplan.
   * - D6
     - The power section gave release 1.2's die as 2.42 mm wide. It is 2.36 mm.
     - low
     - Corrected. The conclusion stands.
     - Sign-off IR drop.
   * - D7
     - Loader cases worked cycle by cycle: workload, n = 5, 7, 11, 15, and y0 = 0, 50, 100, 150. The first pair reaches lane k three cycles after its copy row, the stream never stalls, and the next batch's band registers are full before it enters.
     - none
     - None needed. The assertion's count restarts with ``rst_n``, so a reset in mid-load does not fire it.
     - Bench runs with the assertion on, including resets in mid-load.
   * - D8
     - The start interval n + 16 min(n, 4) + 7 gives 24, 75, 76 and 87 for n = 1, 4, 5 and 16, and the workload record comes 1,511 cycles after the last beat. The longest search, 892 cycles, stays within 2,048.
     - none
     - None needed.
     - The model's ``first_row_delay`` in every bench run; the workload run's record timing.
   * - D9
     - Host and loader on one SRAM: a write performed in the cycle before the start is written four or more edges before the first load, a refused write never reaches the SRAM, and two reads in one cycle are legal on the macro.
     - none
     - None needed.
     - The status run's host reads timed to the loader's reads of the same words.
   * - D10
     - Column and die sums, pins on their edges, the farthest SRAM clock pin (2,837 um from the clock pin, against 2,923 um in release 1.2) and the grid's drop.
     - none
     - None needed.
     - ``make check-floorplan-compact``, the flow's clock reports, sign-off IR drop.
   * - D11
     - Full load came out 0.46 to 0.67 mW over the target on the first layouts. Each lane's clock ran from the search start while the lane waited 16 k cycles for its turn in the load. The change that starts each lane's clock at its first read of batch 0 was reviewed before it was built, by working the workload, n = 0 to 3, 5 and 7, a reset in mid-load, scan mode and a search that starts in the previous search's tail through it, and by running the bench with a checker that compared every lane's ports, records and end cycles with the old logic (no difference in 14 runs).
     - high
     - Lane enables rise when the loader issues the lane's first read of batch 0, one cycle ahead of need.
     - ``runs/compact.rst``, section Full-load power; ``make check-power CHECK_VARIANT=compact``.
   * - D12
     - A search that starts within the 31-cycle tail of the previous one keeps all lanes clocked, so it saves nothing, which the plan did not say.
     - low
     - Stated in the specification and the plan. Power is measured at the full rate, where searches start 2,048 cycles apart.
     - The host and backpressure runs start such searches and pass.
   * - D13
     - The one cycle of margin and the saving itself are not seen at the ports: a lane woken one cycle later, a wake flag that is never cleared, or an enable that ignores it all pass the bench with the same outputs.
     - low
     - An assertion holds the margin (a template word at a repeater needs the lane's enable one cycle before). The saving is seen only in the power check.
     - ``make test-compact``; a copy woken one cycle later fires the assertion in the workload run.
   * - D14
     - No bench run searches one or two anchors; the degenerate run's two-anchor case sets a count of 3.
     - low
     - Listed as a weakness of the bench (document Verification plan).
     - Reviewed by a checker run with n = 1 and 2, which matched the old logic.


Release 2.1
-----------

Release 2.1 makes the compact derivative's top generic in ``OFFSETS`` (specification, section Sizing parameter of the compact derivative). The change was reviewed by reading the requirements, the plan, the RTL patch, the model and the bench, and by running a copy of the bench at other sizes. Rows S1 to S4 come from a first reading of the plan, rows S5 to S13 from the review of the change, which found no serious fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case or property
     - Severity
     - Fix
     - Covered by
   * - S1
     - A two-bit pass counter at 12 leaves a bit stuck at 0 that an equivalence proof against release 2.0's one-bit ``pass_q`` takes as free (at 2 the top would drive ``row_pass`` 2 and column x0 + 24), and whose mutants no run can kill.
     - medium
     - ``pass_q`` has ``$clog2(PASSES)`` bits, one at 12 to 16.
     - ``make compact-equivalence`` proves the netlist at 12 equal to release 2.0's RTL from every power-up with no reset assumed. ``make compact-equivalence-fault`` shows that a two-bit counter is not proved (the designs differ from a power-up state) and that a pass driven one bit up is found not equivalent.
   * - S2
     - No planned run reached what only other sizes have: the workload peaks at the seam at 12 but inside a pass at 8, 10 and 16, at 8 the second seam needs offset 15 in the seam store from pass 1, and at 16 with x0 = 89 pass 1 reads the zero-filled columns 128 to 135, whose offsets 24 to 31 must be discarded.
     - medium
     - Directed cases sized from ``OFFSETS`` in the edges run.
     - Peaks at k ``OFFSETS`` - 1 and k ``OFFSETS`` for each pass boundary, one in a partial last pass at x0 = 89 where a discarded offset scores above the peak, and one at offset 23, against the model at 8, 10, 11, 12 and 16 (``make test-compact-sizes``). A lane that kept offsets of 24 and above failed at 10 and 16.
   * - S3
     - Runs at 8 and 10 give ``anchor_cycles`` 144, above the limit of 110 that sign-off compares.
     - low
     - Only the default size prints ``anchor_cycles``. The others print ``anchor_cycles_offsets_N`` and check it against the model's schedule.
     - ``make test-compact-sizes``: 144 at 8, 10 and 11, 97 at 12 and 16.
   * - S4
     - The largest column is 111, at ``OFFSETS`` = 11, which also discards 9 of its last pass's 11 offsets.
     - low
     - Size 11 is run.
     - ``make test-compact-sizes`` and ``make test-lane`` at 11.
   * - S5
     - The range check stops synthesis and the simulator at 7 and 17. Verilator reports it as warning USERERROR, and ``$fatal`` does the same, so a build with warnings made non-fatal elaborates at 7. The sequencer's and the lane's own checks are simulation assertions.
     - low
     - Stated in the specification.
     - ``make test-compact-elab`` elaborates 8 to 16 and expects the range check to stop 7 and 17.
   * - S6
     - Synthesis at a size other than 12 keeps the lanes as black boxes with the parameter, named as the lane hardened at 12, so such a netlist can't be laid out.
     - low
     - The size table counts the lane and the top in runs of their own.
     - ``make compact-sizes-synth``; the specification says that those netlists serve for counting alone.
   * - S7
     - The documents still described two passes (specification, the derivative's plan, the integration guide), and no review rows stood for release 2.1.
     - low
     - Updated, and these rows added.
     - None needed.
   * - S8
     - The plan and the specification give no record latency at three passes. At 8 the workload record comes 1,699 cycles after the last beat (1,511 at 12), and the spread run's longest search 2,299 cycles after it, later than the next tile's last beat.
     - low
     - Both stated in the specification.
     - ``make test-compact-sizes`` checks each record's cycle against the model, and the spread run's stall check passes at 8, 10 and 11.
   * - S9
     - The top takes a parameter, but every hand-off view is at 12 and the netlist has none, so a chip simulation that sets ``OFFSETS`` would not match the delivered netlist.
     - low
     - The integration guide says that ``OFFSETS`` stays at its default.
     - None needed.
   * - S10
     - The plan's search cycles of a batch, PASSES R_b + L, count L for every batch, where it is paid once a search.
     - note
     - The specification gives PASSES (R_0 + R_1 + ...) + L.
     - None needed.
   * - S11
     - The sequencer's column check repeats the largest x0, 89, as a literal, and its pass-count property can't fail at two passes.
     - note
     - None needed.
     - None needed.
   * - S12
     - The lane bench left out 11, the only size with 2 of 11 candidates in its last pass, and no size of 9, 13, 14 and 15 was elaborated.
     - note
     - 11 added to the lane bench, and every size elaborated.
     - ``make test-lane``, ``make test-compact-elab``.
   * - S13
     - At 12 the netlist is release 2.0's, so the rebuilt layout should be release 2.0's and its open full-load power item carries over.
     - note
     - Compare the final DEF with release 2.0's before signing off again.
     - The rebuilt final DEF was byte-identical to release 2.0's (``runs/offsets.rst``).

Release 2.2
-----------

Release 2.2 places spare cells in the compact derivative's base and adds ``STATUS[6]`` by a metal-only ECO on them (document ECO 2). Rows H1 to H5 come from a first review of the plan, which was changed for each before anything was built. Rows R1 to R8 come from a second review by a fresh reviewer, who read the requirements, the plan, the RTL as released and release 2.1's netlist and layout, and tried a netlist with one tied spare flip-flop in the timer. The plan and the ECO script were then changed as the rows say.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case or property
     - Severity
     - Fix
     - Covered by
   * - H1
     - Spares in the spine alone do not reach the ingest strip or the logic in the SRAM column's channels, where a fix would need a 683 um run with no repeater. The plan also miscounted the cluster size, the spine distance and the cluster count.
     - high
     - 12 clusters in the ingest strip and one or two in each channel that holds logic: 52 clusters, 780 cells.
     - ``make check-spares``: the largest distance from a top cell to a cluster is 199.4 um inside the spine, 379.5 um west of it (a repeater in the channel north of the template SRAM) and 992.0 um east of it (repeaters between the lanes, where no cluster stands); 27,638 placed cells against 29,000.
   * - H2
     - A flag clocked from a gated leaf of the register block samples only on host writes and never sets in a real stall, and scan mode, which opens every gate, hides it.
     - medium
     - The flag's ``CLK`` is on the leaf of ``STATUS[5]``'s flip-flop, which the ECO script walks back to the ``clk`` port through buffers and inverters alone.
     - The script's record (20 buffers and inverters, no gate); sign-off's ``equiv`` on the ECO; the bench's stall with no host access for 2,052 cycles before it.
   * - H3
     - A new sink on a leaf can break the clock slew at ss, which a metal-only change cannot mend by resizing.
     - medium
     - Check the leaf at ss and ff in both modes, and drive the flag through a spare ``buf_4`` if it has no room.
     - ``make check-flat`` on the ECO compares the slew at the leaf's clock pins with every other leaf's at ss and ff in both modes; sign-off's ``clocks``. No buffer was needed.
   * - H4
     - Rerouting a net whose pins change drops its met4 segments and via3 cuts, which the ECO must keep.
     - medium
     - Stubs are cut and new branches added, with every other shape kept. The cut fails on a held layer, and taps are only taken on nets wired on met1 to met3. The flag joins ``STATUS[5]``'s chain ahead of it, since the branch behind it runs on met4.
     - Sign-off's ``frozen`` (layers met4, via3, via4, met5; base layers); the table of touched nets in ``runs/eco2.rst``.
   * - H5
     - The base reads ``STATUS[6]`` as 0, so synthesis need not have kept a ``STATUS`` read select or write strobe.
     - low
     - Find both in the base netlist first.
     - Both exist (``_11496_``, ``_13630_``), found by query beside ``STATUS[5]``; no decode was drawn (document ECO 2).
   * - R1
     - A spare flip-flop with its clock tied low may leave an unclocked register pin, which sign-off's ``constrained`` check could fail.
     - high
     - Kept as planned, and tried on the base's first sign-off run.
     - ``constrained`` passed on the base (19 of 19) and on the ECO with the 103 unused spare flip-flops tied.
   * - R2
     - Drawing the fill again after the ECO changes met4 and met5 fill, and the new routes must get past the base's fill.
     - high
     - The ECO starts from the filled final layout, the router treats the fill as obstacles, and no fill is drawn again.
     - Sign-off's ``frozen``: layers met4, via3, via4, met5 and base layers unchanged.
   * - R3
     - The plan's set terms (full buffer count, bank-occupied flags) are not the RTL's, and the base has no ``bank_free`` net.
     - medium
     - The RTL's set is the start term with ``!bank_free``. In the netlist it is a ``nor2`` of the start logic's ``nand3b`` output and start itself.
     - Sign-off's ``equiv`` on the ECO against the patched RTL's synthesis; the bench's set-cycle cases.
   * - R4
     - "The read data register" and "the held address flip-flops" each fit a register in either clock domain, and the ``host_clk`` ones would make an unsynchronized crossing.
     - medium
     - The OR feeds ``read_data_q[6]`` on ``clk``, and the clear uses the ``clk`` strobe and ``command_write_data_q[6]``.
     - Sign-off's ``crossings`` on the ECO with no new entry.
   * - R5
     - Several new nets are 400 to 850 um long, with one ``buf_4`` a cluster, and a metal-only change cannot add a diode.
     - medium
     - Taps come from the repeater tree nearest the spare, and each tapping gate sits by its tap.
     - The first layout's flag net broke the slew and load limits (1.62 ns, 126 fF at ss). On the final one, sign-off's ``electrical`` and ``antenna`` and the open antenna check pass.
   * - R6
     - Unused spares have constant outputs, which ``structure`` may fail, and the equivalence checks meet registers with no partner.
     - medium
     - Tried on the base's first sign-off run before adding any entry.
     - ``structure``, ``equiv`` and ``rtl`` passed on the base and on the ECO with no entry for the spares.
   * - R7
     - The new scan links cross clock branches in shift mode.
     - low
     - Time them, with a spare delay cell where short.
     - Sign-off's ``slack`` and ``make check-flat`` in shift mode; ``make check-scan`` shifts every chain with the flag in it. No delay cell was needed.
   * - R8
     - The bench left out a tile waiting in the hand-over cycle and one cycle later, full-rate runs ending with the flag at 0, hold cleared while both banks are occupied, a ``STATUS`` write with bit 6 at 0, and a frame of no anchors.
     - low
     - Added: every run reads ``STATUS`` at its end and checks every read against the model, hold is cleared while both banks are occupied, a write sets every bit but 6, and a tile waits behind a running search with reads one cycle either side of the search's end.
     - The backpressure run's stall cases (document Verification plan). A stall that ends in a bank's hand-over cycle with the beats still in the output stage, and a frame of no anchors under a stall, are not run, and are listed there as weaknesses.

Release 3.0
-----------

Release 3.0 is the speed grade at 100 MHz (document Speed grade at 100 MHz). One fresh reviewer read the requirements and the plan. Rows J1 to J4 were accepted and the plan was changed for each before anything was built. Row J5 was accepted in part: the port budgets count from the mean clock arrival at the port registers, so insertion delay cancels, and only the outside delays were restored to the requirements' figures.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - A lane's reset release register as a plain flip-flop sits on a scan chain, so shifting pulls a lane's ``rst_n`` low and the lane chains unload zeros. On a lane's gated branch it would hold the lane in reset until the gate opens.
     - high
     - A reset stage per lane (``apl_reset_stage``) on the never-gated ``clk`` with the ``scan_mode`` bypass after its flip-flop.
     - ``make check-scan`` and ``make check-xprop`` on the speed grade; the reset runs of the bench at the specification's minimum length; the RTL assertion on each stage's release.
   * - J2
     - The hop from the row register in read channel A to a repeater beside lane 3 is about 2.8 mm, which can miss the 8.4 ns stage.
     - medium
     - Each repeater stands between the read channels and its lane, and both hops of every lane are in the trial placement's path table.
     - The path table (run record Speed grade, longest hops 1,685 and 1,363 um with 6.5 and 3.9 ns of slack); sign-off's ``slack`` on ``luffing_apl_100`` and ``make check-flat``.
   * - J3
     - Static IR drop was set with each SRAM at 8 mW, its figure at 80 MHz; at 100 MHz it draws about 10 mW.
     - medium
     - The speed grade's limits take 10 mW per SRAM.
     - Sign-off's ``ir`` on ``luffing_apl_100``.
   * - J4
     - Four stacked square lanes take the die to an aspect of 1.52, over the top's 1.5.
     - medium
     - The lane's aspect is held to 1.1 to 1.3.
     - ``make check-floorplan-lane CHECK_VARIANT=speed`` in CI (lane aspect 1.29) and the top's floorplan check (1.27).
   * - J5
     - A 6.0 ns insertion delay does not fit port budgets at 10 ns (not accepted, see above). The plan had scaled the outside delays to 4.5 and 4.0 ns, more time for the block than the requirements give.
     - medium, in part
     - The speed grade keeps 5.6 and 5.0 ns outside, with the port registers in strips by the west and east edges.
     - Sign-off's port budgets on ``luffing_apl_100``; ``make check-ports`` on the final layout.

Rows K1 to K5 come from a second fresh reviewer, who read the requirements, the plan, rows J1 to J5, the speed grade's patches, document and run record, and the final layout, and checked the changes that went beyond the reviewed plan: the carry-save score cut, the result edge stage, the registered framing events, the lane reset assertions and the antenna ECO's buffer.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - With the edge stage, ``STATUS[1]`` and the result bank go free one cycle before the port takes the last beat (workload seed 1: cycles 12,256 and 12,257), and the first beat reaches the port ``FIT_CYCLES`` + 1 cycles after the fit starts. The interface guide's hand-over rules, which the speed grade's document applied as they stand, say otherwise.
     - medium
     - The speed grade's cycle table gives the hand-over of the speed grade in place of the guide's.
     - The bench's ``OUTPUT_STAGES`` cases on the hand-over cycle (``STATUS[1]``, ``STATUS[6]``, bank free) in every top run.
   * - K2
     - The framing event registers stand in the spine, 730 um from the ingest strip, so ``swath_valid`` and ``swath_first`` still cross the SRAM column to a register, while ``STATUS[5]`` and ``DROPPED_TILES`` now update a cycle later.
     - medium
     - Kept in the frozen RTL, since they remove the logic path from the pins to the register block. Their place by the west edge is closure work, with the ingest's other control registers.
     - ``make check-ports CHECK_VARIANT=speed`` (a listed miss in ``signoff/pending``).
   * - K3
     - The lane reset assertion fails on a legal sequence: ``rst_n`` asserted again 24 to 32 ns after its release, before the cycle after ``main_rst_n`` rises.
     - low
     - The assertion is disabled while ``main_rst_n`` is low.
     - ``make test-speed-reset-gap`` (16 gaps from 1 to 46 ns) and its fault target, where the old assertion fails.
   * - K4
     - The scan stitch in stripes crosses the lane column twelve times to reach the edge stage, and one of those links (783 um on met5) broke the antenna rule, which led to the antenna ECO's buffer on any faulty cell pin.
     - low
     - Closure: stitch the edge stage as one segment through the channel between lanes 1 and 2, then narrow the buffer rule to scan inputs or drop it.
     - ``make check-scan`` and the open antenna check on the closed layout.
   * - K5
     - The edge stage's region takes only its flip-flops, so its 76 fan-in gates sit outside over about 350 um, and no spare can stand inside it; the result spare clusters still follow the result stage into the spine.
     - low
     - Closure: a region that takes the stage's fan-in too, and the result clusters moved to the east strip.
     - ``make check-spares`` with the distance from the result pins' registers.


Rows L1 to L7 come from a third fresh reviewer, who read the requirements, the plan and the ingest's change after the RTL freeze (the input stage by the swath pins, with the framing state behind it), ran the speed grade's benches and mutants, proved the new ingest against the old one at its ports, and ran the port register check on a global route of the change.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The change alone did not bring every register behind the swath pins to the west strip: on a global route of its first version, ``swath_ready_q``, ``in_valid_q``, ``stage_buffer_q`` and ``threshold_q`` stood 692 to 747 um east of it.
     - serious
     - No region was needed in the end: the layouts after the framing state became a copy of the stage (L5) keep every such register in the strip. A region over the strip was tried and dropped, because it crowded the strip and moved the spine's units (the speed grade's run record).
     - ``make check-ports CHECK_VARIANT=speed`` on the final layout, both sides.
   * - L2
     - Two new ingest mutants survived every run: ready decided from the framing state's buffer, a cycle late, and the threshold latched when the first beat leaves the stage. The bench never offered a beat in the cycle after a tile's last beat with the other buffer full, and no anchor read a tile's first beat with a changed threshold.
     - serious
     - A ``swath_ready`` check against the model's waiting tiles in every run, back-to-back tiles under back-pressure, and threshold cases in the collide run whose first beat tells the old threshold from the new one.
     - ``make test-speed-mutants`` (22 of 22 caught, each of the two by its new check).
   * - L3
     - The reset gap's fault case was named like a mutant, so ``make test-speed-mutants`` stopped on it (0 lines changed in ``apl_reset_stage.sv``) before its summary, already at the freeze.
     - moderate
     - The fault case is renamed out of the mutant set.
     - ``make test-speed-mutants`` and ``make test-speed-reset-gap-fault``.
   * - L4
     - The RTL changed after the freeze, while the documents still described the registered framing events and the frozen RTL.
     - moderate
     - The speed grade's document gives the new hunk and its reason, and the release records the new RTL's commit.
     - The release run of both levels on the new RTL.
   * - L5
     - The first version counted the tile position again behind the stage. A single cycle of ``scan_mode`` without a reset after it left that count a beat behind the stage, so ``swath_ready`` could check one buffer while the writes went to the other.
     - minor
     - The framing state copies the stage's tile position while a beat is staged, and the copy follows the stage in every cycle in scan mode. The reviewer proved the copy equal to the old ingest at its ports in functional mode by k-induction, and bounded in any ``scan_mode`` sequence.
     - The RTL assertion on every staged beat, which fails on the mutant whose copy runs a beat ahead.
   * - L6
     - The assertion on the copy was disabled in scan mode and could fire on a reset pulse that starts and ends between two clock edges.
     - minor
     - It now checks only staged beats, with the reset and scan mode disabling it. The reset synchronizer keeps the main domain's reset at least a cycle long.
     - ``make test-speed-reset-gap`` (16 gaps, no assertion fires).
   * - L7
     - The specification says that no clock gate takes its enable from a port, but the swath input register's gate takes ``swath_valid`` through one AND gate, in every release since 1.0.
     - minor
     - The gate stays, since the stage is clocked only on accepted beats, and the specification now says so. Its enable is timed from the port within the swath budget at sign-off.
     - Sign-off's ``slack`` and ``clocks`` on ``luffing_apl_100``.

Closure answered rows K2, K4 and K5 on the final layout. K2: only the ingest's input stage stands behind the swath pins, and ``make check-ports`` passes on both sides. K4: the chains are stitched again on the placement with pins, with the flip-flops east of the lanes as one segment through the channel between lanes 1 and 2, and ``make check-scan-links`` finds no link over a lane. The antenna ECO still protects four lane pin nets with diodes, and its buffer rule found no cell pin to serve. K5: two spare clusters stand in the edge stage's region, and its farthest cell is 69.1 um from one (``make check-spares``).
