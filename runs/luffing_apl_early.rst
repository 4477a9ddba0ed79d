Early sign-off of the top constraints
=====================================

``signoff run signoff/luffing_apl.toml --early`` was run on the placed DEF of the top on 2026-12-23, first with the stand-in lane (no lane Liberty, so paths into the lanes were not judged) and last with the lane abstract.

Failures
--------

The first run failed ``constrained``::

    fail input_delay/func: 3 inputs have no set_input_delay: scan_in[10], scan_in[8], scan_in[9]
    fail output_delay/func: 3 outputs have no set_output_delay: scan_out[10], scan_out[8], scan_out[9]
    fail input_delay/shift: 173 inputs have no set_input_delay: reg_addr[0], reg_addr[1], ...
    fail output_delay/shift: 68 outputs have no set_output_delay: reg_ack, reg_rdata[0], ...

A false path alone leaves a port without a clock. The functional constraints now give every scan port a delay (half the clock period on ``clk`` for chains 0 to 9, 10 ns on ``host_clk`` for chain 10) and keep the false paths, since the chains carry nothing in functional mode. The shift constraints first gave the functional ports their functional delays without false paths, which failed ``sdc``::

    fail input_delay/shift: ... swath_data[0] ... no [[timing.port]] gives input_ns (the SDC has [0, 5.6] ns ...)

The limits give those ports no budget in shift mode. They keep the delays and their false paths, because no functional port carries anything that is captured or sent while the chains shift.

Result
------

=================  ============  ============  ============
Item               First run     Second run    Last run
=================  ============  ============  ============
placement          PASS          PASS          PASS
constrained        FAIL (4)      PASS          PASS
exceptions         PASS          PASS          PASS
sdc                PASS          FAIL (2)      PASS
verdict            FAIL          FAIL          PARTIAL
=================  ============  ============  ============

The last run, with the lane abstract, timed 39,486 endpoints and reported the reset ports as bounded by ``set_max_delay`` alone, with no port budget, which the limits allow. The crossings between ``clk`` and ``host_clk`` use ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` and passed ``constrained`` and ``exceptions``. Whether each false path matches a path, and the port budgets counted from the tree, are judged only by a whole run, which was not made.
