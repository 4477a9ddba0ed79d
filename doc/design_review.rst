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
