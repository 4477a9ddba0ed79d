Interface
=========

luffing-apl takes a binarized swath tile over a valid/ready port, searches up to 16 anchors in it and returns one result record per tile. Everything you see at the ports and registers is described here. All data ports are synchronous to ``clk`` (80 MHz) except the register port, which is synchronous to ``host_clk`` (50 MHz). The two clocks are asynchronous to each other.

Ports
-----

========================  =====  =====  ==========  ===========================================================
Port                      Dir    Width  Clock       Function
========================  =====  =====  ==========  ===========================================================
``clk``                   in     1                  main clock, 12.5 ns
``host_clk``              in     1                  register port clock, 20 ns
``rst_n``                 in     1      async       main domain reset, active low
``host_rst_n``            in     1      async       host domain reset, active low
``swath_valid``           in     1      clk         a beat is offered
``swath_ready``           out    1      clk         the beat is accepted when both are high
``swath_first``           in     1      clk         the beat is the first of a tile
``swath_data``            in     128    clk         16 pixels of 8 bits, pixel 0 in bits 7:0
``result_valid``          out    1      clk         a record beat is offered
``result_ready``          in     1      clk         the beat is taken when both are high
``result_data``           out    32     clk         record beat
``result_last``           out    1      clk         final beat of a record
``reg_req``               in     1      host_clk    request, four-phase level
``reg_write``             in     1      host_clk    1 write, 0 read
``reg_addr``              in     8      host_clk    word address
``reg_wdata``             in     32     host_clk    write data
``reg_ack``               out    1      host_clk    acknowledge, four-phase level
``reg_rdata``             out    32     host_clk    read data, valid while ``reg_ack`` is high
``scan_en``               in     1                  scan shift enable, 0 in functional mode
``scan_mode``             in     1                  test mode, 0 in functional mode
``scan_in``               in     11                 scan chain inputs
``scan_out``              out    11                 scan chain outputs
========================  =====  =====  ==========  ===========================================================

In functional mode ``scan_en`` and ``scan_mode`` must be held at 0.

Swath ingest
------------

A tile is 128 x 256 pixels, sent as 2,048 beats in raster order, eight beats per tile row. Beat ``b`` of row ``r`` (``b`` from 0 to 7) carries tile columns 16b to 16b+15 of that row, column 16b+p in bits 8p+7 to 8p. The first beat of a tile has ``swath_first`` high and every other beat has it low. You may offer a beat in any cycle, and ``swath_valid`` may drop between beats. Until a beat is accepted, ``swath_valid``, ``swath_first`` and ``swath_data`` may change in any cycle, and a withdrawn beat is not taken.

Each pixel is binarized as it is accepted. A pixel at or above the binarize threshold reads 1, any other pixel reads 0. The threshold is the value of ``BIN_THRESHOLD`` in the cycle in which the tile's first beat is accepted, and that value is used for the whole tile, even if the register is written while the tile arrives.

The block holds two tile buffers. Ingest fills one while the search reads the other. When a tile's last beat is accepted its buffer is full, and ingest moves on to the other buffer as soon as that one is free. A buffer is released at the end of the cycle in which its search reads the tile's last row (the cycle after the start for n = 0). ``swath_ready`` is low while neither buffer can take a beat, that is while both hold tiles that have not yet been searched, and while the main domain is in reset. When ``swath_ready`` was low for want of a buffer, it is high from the second cycle after the one in which that buffer is released.

Framing rules:

- After a reset, and after each complete tile, ingest expects a first beat. Beats offered with ``swath_first`` low are then accepted and discarded, so a source that was not reset together with the block realigns at its next tile.
- A beat with ``swath_first`` high that arrives inside a tile restarts the tile in the same buffer. The partial tile is dropped and gives no result record.
- New in release 1.2: both cases leave a trace. Either sets the framing error flag ``STATUS[5]``, and each restart counts one in ``DROPPED_TILES``, from the cycle after the beat is accepted (specification, section Framing error status).

At the full rate of one beat a cycle a tile arrives every 2,048 cycles. The search and the fit of one tile each finish within 2,048 cycles for every legal anchor table, so the full rate is sustained without ``swath_ready`` going low, as long as ``result_ready`` takes the records and ``CONTROL.hold`` is clear.

Result records
--------------

Each searched tile gives one record of 25 beats on the result port, in the order the tiles were accepted. ``result_last`` is high on beat 24. ``result_valid`` stays high and the beat stays unchanged until it is taken. While ``result_ready`` is low, records wait, and the block stops starting searches once both result banks are occupied (see Searches below), which in turn holds ingest back through ``swath_ready``.

======  ============  ==============================================================================
Beat    Bits          Content
======  ============  ==============================================================================
0       7:0           frame number, counting searched tiles from 0 after reset, modulo 256
0       11:8          status code (table below)
0       16:12         anchors searched, ``n`` (0 to 16)
0       21:17         anchors accepted for the first fit (score and edge test passed)
0       26:22         anchors used in the final map (after residual rejection)
0       31:27         0
1 to 6  31:0          map coefficients ``a``, ``b``, ``c``, ``d``, ``e``, ``f`` (formats below), 0 unless the status is 0
7       31:0          search cycle count of this tile
8       15:0          anchors accepted for the first fit, bit i for anchor i
8       31:16         anchors used in the final map, bit i for anchor i
9+i     15:0          anchor i position ``u`` (column), unsigned Q8.8 tile pixels
9+i     31:16         anchor i position ``v`` (row), unsigned Q8.8 tile pixels
======  ============  ==============================================================================

Beats 9 to 24 are 0 for anchors that were not searched (i >= n) and for anchors that failed the score or edge test.

======  ===========================================================================
Status  Meaning
======  ===========================================================================
0       map valid
1       fewer than three anchors accepted for the first fit
2       the first fit has a zero determinant (collinear or coincident anchors)
3       fewer than three anchors left after residual rejection
4       the refit has a zero determinant
5       a coefficient does not fit its 32-bit format
======  ===========================================================================

The map is ``u = a X + b Y + c`` and ``v = d X + e Y + f`` with the anchors' design coordinates ``X`` and ``Y``. ``a``, ``b``, ``d`` and ``e`` are signed Q15.16 tile pixels per design unit, ``c`` and ``f`` signed Q23.8 tile pixels. How each figure is computed is defined in the specification, section Fit.

Register port
-------------

The host makes one access at a time with a four-phase level handshake on ``host_clk``. It drives ``reg_write``, ``reg_addr`` and ``reg_wdata``, then raises ``reg_req``. The block performs the access once, then raises ``reg_ack``, with ``reg_rdata`` valid for a read. The host then lowers ``reg_req``, and the block lowers ``reg_ack``. ``reg_write``, ``reg_addr`` and ``reg_wdata`` must stay unchanged while ``reg_req`` is high, and a new request may start only after ``reg_ack`` has gone low. ``reg_rdata`` keeps its value until the next read is acknowledged, except that a read already performed when ``rst_n`` alone comes can leave its value there with ``reg_ack`` low (section Resets). Because every register access is idempotent (no register changes on a read, and writing the same value twice has the effect of writing it once), an access that a reset makes the block perform a second time does no harm. The one exception is new in release 1.2: a write of 1 to ``STATUS[5]`` that is performed a second time also clears a framing event that came between the two, so read ``DROPPED_TILES``, which no write clears, where a restart must not go unnoticed.

An access takes about 4 ``host_clk`` cycles plus 6 ``clk`` cycles from ``reg_req`` rising to ``reg_ack`` rising, which is about 155 ns with ``clk`` at 80 MHz. The block samples ``reg_req`` on the rising edge of ``host_clk`` and performs the access in the ``clk`` cycle that ends at the fourth rising edge of ``clk`` after the first edge of ``host_clk`` that finds ``reg_req`` high. A read returns the value of that cycle, and a write takes effect from the next cycle. This count holds for the RTL with its two-flop synchronizer. In silicon a synchronizer can take one cycle more when the two edges fall close together, so do not rely on it to place an access in a given cycle.

Registers
---------

Addresses are word addresses. Reserved addresses read 0 and ignore writes, and every access is acknowledged.

===========  ====================  ======  ===========================================================================
Address      Name                  Access  Fields
===========  ====================  ======  ===========================================================================
0x00         ``CONTROL``           RW      [0] hold: no new search starts while it is set
0x01         ``STATUS``            RO/W1C  [0] search running, [1] fit running, [2] write refused (write 1 to clear), [4:3] full tile buffers, [5] framing error (write 1 to clear; new in release 1.2)
0x02         ``BIN_THRESHOLD``     RW      [7:0] binarize threshold
0x03         ``SCORE_THRESHOLD``   RW      [8:0] least score that an anchor must reach
0x04         ``RESIDUAL_LIMIT``    RW      [15:0] residual limit, unsigned Q8.8 tile pixels
0x05         ``ANCHOR_COUNT``      RW      [4:0] anchors in the table, 0 to 16 (17 to 31 are stored as 16)
0x06         ``TEMPLATE_SELECT``   RW      [4:0] template reached through ``TEMPLATE_PATTERN`` and ``TEMPLATE_MASK``
0x08         ``FRAME_COUNT``       RO      [7:0] searches started since reset
0x09         ``SEARCH_CYCLES``     RO      [15:0] search cycle count of the last finished search
0x0A         ``FIT_CYCLES``        RO      [15:0] cycle count of the last finished fit
0x0B         ``DROPPED_TILES``     RO      [7:0] partial tiles dropped by a restart since ``rst_n``, holding at 255; writes are ignored (new in release 1.2)
0x10 + k     ``TEMPLATE_PATTERN``  RW      row pair k (0 to 7) of the selected template: [15:0] row 2k, [31:16] row 2k+1
0x18 + k     ``TEMPLATE_MASK``     RW      care mask of row pair k, same layout, 1 where the pixel counts
0x20 + 2i    ``ANCHOR_ORIGIN``     RW      anchor i (0 to 15): [6:0] x0, [15:8] y0, [20:16] template
0x21 + 2i    ``ANCHOR_DESIGN``     RW      anchor i: [15:0] X, [31:16] Y, design coordinates, signed
===========  ====================  ======  ===========================================================================

Every field resets to 0, and bits outside the listed fields read 0 and ignore writes. Template column j of a row is bit j of its half word. Template rows and masks are held in SRAM and keep their contents through a reset. A template write that a reset meets is either completed as sent or not performed. An origin is legal for x0 from 0 to 89 and y0 from 0 to 209. A larger x0 or y0 written to ``ANCHOR_ORIGIN`` is stored as 89 or 209, so the search window always lies inside the tile.

``STATUS[4:3]`` counts a tile from the third cycle after its last beat is accepted to the cycle in which its search reads the tile's last row (the cycle after the start for n = 0), both included. ``FRAME_COUNT`` counts a search from the cycle after its start. ``SEARCH_CYCLES`` takes its new value in the first cycle after the search in which ``STATUS[0]`` reads 0, and ``FIT_CYCLES`` in the cycle after the record's first beat is offered to the output stage.

Searches
--------

A search starts when a full tile buffer is waiting, ``CONTROL.hold`` is clear and one of the two result banks is free. When all three already hold, the search starts 3 ``clk`` cycles after the tile's last beat is accepted (specification, section Latencies). At the start the block latches ``ANCHOR_COUNT``, ``SCORE_THRESHOLD`` and ``RESIDUAL_LIMIT`` into the bank that the tile will use. ``STATUS[0]`` is high from the cycle after the start of the search through the second cycle after the one in which the fit unit takes the last peak, and 0 from the third (for a search of no anchor, in the cycle after the start only). Writes are refused from the start cycle itself. The bank is freed in the cycle in which the last beat of the tile's record leaves the fit unit for the result output stage. With ``result_ready`` high that is the cycle in which the beat is taken at the result port. While ``result_ready`` is low the output stage can still hold the record's last two beats, so a third search can start before they are taken.

``STATUS[1]`` is high from the first cycle of a fit until the record's last beat has left the fit unit for the output stage. With ``result_ready`` high that is the cycle before the last beat appears at the result port, and while ``result_ready`` is low and the record waits, ``STATUS[1]`` stays high.

Requests that meet on one resource
----------------------------------

===================================================  ======================================================================================
Case                                                 Outcome
===================================================  ======================================================================================
write to ``TEMPLATE_PATTERN``, ``TEMPLATE_MASK``,    not performed, acknowledged, and ``STATUS[2]`` is set, whether or not ``CONTROL.hold``
``ANCHOR_*`` or ``ANCHOR_COUNT`` while a search      is set
runs (``STATUS[0]`` high)
the same write with no search running                performed. A write made under hold, also in the cycle in which a waiting tile would have started
                                                     its search, is used whole by the first search that starts after hold clears
the same write after ``STATUS[0]`` has fallen,       performed. A record uses the anchor table as it stood during its search, so the write
while the fit of that search still runs              applies from the next search on
search start and such a write in one cycle           the search start is decided first, so the write is refused and flagged. A write performed one
                                                     cycle before the start is used by that search
search start and a write to ``SCORE_THRESHOLD`` or   performed. The starting search latches the previous value, and the new value applies from the
``RESIDUAL_LIMIT`` in one cycle                      next search
search start and a write that sets ``CONTROL.hold``  performed. The search starts all the same, and hold stops the searches after it
read of any register during a search                 performed. A template read returns the stored words, which no search can change
host template access and template loader on one      cannot meet on a write, because template writes are refused while the loader runs.
SRAM address                                         Reads on both ports in one cycle are both served
ingest and search on one tile buffer                 cannot meet: a buffer is written only between its release and its last beat, and read only after that
result back-pressure and ingest                      ingest goes on until both buffers are full, then ``swath_ready`` goes low, and no beat is lost
``swath_first`` early or missing                     framing rules in Swath ingest
framing event and a write of 1 to ``STATUS[5]`` in     both performed; the set wins and ``STATUS[5]`` reads 1 from the next cycle (new in release 1.2)
one cycle
framing event and a read of ``STATUS`` or             the read returns the value before the event; the event shows from the next cycle (new in
``DROPPED_TILES`` in one cycle                        release 1.2)
restart with ``DROPPED_TILES`` at 255                 ``DROPPED_TILES`` stays at 255 and ``STATUS[5]`` is set (new in release 1.2)
===================================================  ======================================================================================

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own domain. Each domain's reset state is also synchronized into the other domain. A reset must be held low for at least 100 ns, which is 8 ``clk`` cycles and 5 ``host_clk`` cycles, so that both synchronizers of the other domain have seen it. The two resets may be asserted in any order and overlap in any way.

``rst_n`` clears every register of the main domain: both tile buffers become empty, any search, fit and record in progress is dropped, both result banks become free, every register field returns to 0, the frame number restarts at 0, and ingest expects a first beat. ``swath_ready`` and ``result_valid`` are low while the main domain is in reset. ``swath_ready`` rises at the third rising edge of ``clk`` after ``rst_n`` rises, so the cycle that this edge starts is the first in which a beat can be accepted, and ``result_valid`` stays low at least as long. Template SRAM contents are kept.

``host_rst_n`` clears the host domain (``reg_ack`` and ``reg_rdata`` go to 0) and returns the handshake to idle at both ends. Nothing else in the main domain changes, except that the access the host holds can still be performed as the reset comes (table below). In particular ``STATUS[5]`` and ``DROPPED_TILES`` keep their values through ``host_rst_n`` alone, and ``rst_n`` clears them.

No request is acknowledged while either domain is in reset. A request still held at the port when both domains are out of reset is served exactly once more, whatever phase it was in when the reset came.

========================================  ===============================================  ===============================================
Phase of the access when a reset comes    ``host_rst_n`` alone                             ``rst_n`` alone
========================================  ===============================================  ===============================================
request up, not yet performed             performed as held or not at all as the reset     performed once after the reset if still held
                                          comes, and once after the reset if still held
performed, ``reg_ack`` not yet high       ``reg_ack`` stays low. Performed again after     ``reg_ack`` stays low, and a read can leave its
                                          the reset if still held                          value in ``reg_rdata``. Performed again after
                                                                                           the reset if still held, on the reset registers
``reg_ack`` high, request still up        ``reg_ack`` falls. Performed again and           ``reg_ack`` falls. Performed again and
                                          acknowledged after the reset if still held       acknowledged after the reset if still held
request down, ``reg_ack`` still high      ``reg_ack`` falls, idle                          ``reg_ack`` falls, idle
========================================  ===============================================  ===============================================

A host must therefore treat a fall of ``reg_ack`` that it did not cause as the end of the access, and keep ``reg_req`` up only while it still wants the access done. A request that the host lowers before its acknowledge may still be performed once, and is then never acknowledged, so the next request is answered for itself alone.

Scan
----

With ``scan_mode`` at 1 every clock gate is open and each reset synchronizer passes its reset input straight through. With ``scan_en`` at 1 every flip-flop shifts. The eleven chains are listed below. Each chain shifts on the rising edge of its clock.

=====  ============  ================================
Chain  Clock         Flip-flops
=====  ============  ================================
0, 1   ``clk``       ``u_lane0``
2, 3   ``clk``       ``u_lane1``
4, 5   ``clk``       ``u_lane2``
6, 7   ``clk``       ``u_lane3``
8, 9   ``clk``       main domain flip-flops of the top
10     ``host_clk``  host domain flip-flops
=====  ============  ================================

Compact derivative
------------------

The compact derivative (release 2.0) has the ports, registers, result record, resets and scan chains given above, and its chains hold the same groups of flip-flops, in lengths of their own. Two intervals that you can see at the ports are longer, because the derivative loads each lane's template in 16 reads of one template SRAM in place of 8 reads of two:

===============================================  =====================  ======================
Interval                                         Release 1.2            Compact derivative
===============================================  =====================  ======================
search start to the first row read, n anchors    n + 8 min(n, 4) + 7    n + 16 min(n, 4) + 7
last beat of a workload tile to its record       1,479                  1,511
===============================================  =====================  ======================

The search of every legal anchor table still ends within 2,048 cycles, so the full swath rate is kept. ``STATUS[0]`` rises and falls at the same points of a search as in release 1.2. A template read during a search returns the stored word, and a template write during a search is refused and flagged, as in release 1.2.

Result stall flag
^^^^^^^^^^^^^^^^^

New in release 2.2, in the compact derivative only. ``STATUS`` gains one field, and every other field and address stays as given above:

===========  ==========  ======  ===========================================================================
Address      Name        Access  Fields
===========  ==========  ======  ===========================================================================
0x01         ``STATUS``  RO/W1C  [0] search running, [1] fit running, [2] write refused (write 1 to clear),
                                 [4:3] full tile buffers, [5] framing error (write 1 to clear), [6] result
                                 stall (write 1 to clear; new in release 2.2)
===========  ==========  ======  ===========================================================================

``STATUS[6]`` is set in every ``clk`` cycle in which a search would start but for a free result bank: a full tile buffer is waiting, ``CONTROL.hold`` is clear, no search runs and both result banks are occupied. You see it when ``result_ready`` has held back two records and a third tile is complete. Ingest then takes one more tile before ``swath_ready`` falls. It shows from the cycle after each set and stays 1 until you write 1 to it. The specification, section Result stall flag of the compact derivative, gives the cycles in which each term changes and the cycle of the first set after a tile's last beat.

============================================================  ========================================================================
Case                                                          Outcome
============================================================  ========================================================================
a set of ``STATUS[6]`` and a write of 1 to it in one cycle    both performed; the set wins and ``STATUS[6]`` reads 1 from the next
                                                              cycle. A stall sets it in every cycle, so a write of 1 during a stall
                                                              leaves it at 1
a set of ``STATUS[6]`` and a read of ``STATUS`` in one cycle  the read returns the value before the set, which shows from the next
                                                              cycle
a write of 1 to ``STATUS[6]`` with ``CONTROL.hold`` set       performed; hold stops every set, so the flag reads 0 from the next cycle
                                                              even while a tile waits and both banks are occupied
a stall with no register access around it                     ``STATUS[6]`` is set all the same and stays set
============================================================  ========================================================================

``rst_n`` clears ``STATUS[6]`` and frees both banks. ``host_rst_n`` alone leaves it as it is, and the first read after it returns the value that it held before, updated by any stall since. As for ``STATUS[5]``, a write of 1 to ``STATUS[6]`` that a reset makes the block perform a second time also clears a set that came between the two, unless the stall still lasts.
