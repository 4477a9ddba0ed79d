Top area and power recovery
===========================

Release 1.0 signed off with 35,592 placed cells at the top, 12,231 of them repair buffers and inverters, while its setup slack was 1.6 ns at ss. The worst frame gap drew 14.4% of full-load power, and most of it went into the free clock's tree. The runs below found the cause of each, and the table at the end sets release 1.0 beside the layouts that were built.

Repair buffers
--------------

Timing-driven global placement added 24% of cell area in its first repair (``GPL-0107``), and the later stages kept it. The repair worked to the constraints' design limit of 0.5 ns, a third of the cells' own 1.5 ns. That limit had been set only to stand in for the SRAM address and mask pins, whose 0.04 ns limit no cell meets. A placement with the limit at 1.5 ns kept 4% instead of 24%::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 75910.305 um^2 (+24.28%)    limit 0.5 ns
    [INFO GPL-0107] Timing-driven: repair_design delta area: 12899.872 um^2 (+4.13%)     limit 1.5 ns

The placed top fell from 33,830 to 24,104 cells, and setup at placement rose from 0.924 to 1.146 ns. At 1.0 ns it placed 26,252 cells. The constraints now set 1.5 ns. The first full layout at 1.5 ns left the SRAM data inputs at up to 1.023 ns at ss, since neither the flow nor sign-off reads the SRAM view's default limit of 0.5 ns. The flow's copy of the SRAM view now puts 0.5 ns on every SRAM input, and ``make check-flat`` holds every one of them to it (0.335 ns at most at ss). Two nets along the lanes came out of extraction at 1.645 and 1.542 ns, over the limit, after a repair 20% inside it at global route, so that repair now works 35% inside.

The tree script also had to follow ``bufbuf`` cells, which the tree builder now uses. One lane gate stayed at its leaf without that, and the root took 16 delay cells in place of 8.

Idle power
----------

In the worst frame gap of release 1.0, the ungated part of the ``clk`` tree took 3.28 mW of 5.28 mW. It reached 105 clock gates and 396 flip-flops of the top, and the branches that fed only those flip-flops took 1.22 mW, with the flip-flops' own clock pins about 0.75 mW more. Nine clock gates now take 251 of them off the free clock: the register file's settings and counters, the result stage's beat and skid registers, and the sequencer's search counters, band columns, sort and collector index registers. Each gate opens on every condition that can change its registers (design review rows D1 to D10). The gates and the lower slew limit together brought the worst gap to 3.58 mW, 10.5% of full load.

Full-load power
---------------

The lower slew limit and the first nine gates brought full load from 36.602 to 34.1 mW, and holding the SRAM inputs to 0.5 ns cost 0.2 mW of that back. Under load the four lanes take about 20 mW, the top's flip-flops 6.0 mW, its clock trees about 5.2 mW and its repair buffers 2.0 mW (``make check-power`` load window, by cell). The top's flip-flops drew about as much as if every one were clocked in every cycle. By register group, the fit solver's words (273 flip-flops, 0.541 mW), coefficients (192, 0.386 mW), plain sums (84, 0.136 mW) and divisor (76, 0.123 mW) were clocked in every cycle of a fit but written in few. Four gates behind the solver's engine gate now clock them only as they are written (design review rows F1 to F11), and full load fell to 32.857 mW.

That layout left one net into the lane repeaters at 1.541 ns at ss in sign-off's extraction, over the 1.5 ns limit, after the repair 35% inside the limit at global route. The flow's constraints now set 1.2 ns for every stage, with the margin after global route back at 20%. The layout built that way is the one signed off.

Layouts
-------

===========================================================  ==========  ===========  ==========  =============
Layout                                                       Top cells   Full load    Worst gap   Setup at ss
===========================================================  ==========  ===========  ==========  =============
Release 1.0                                                  35,592      36.602 mW    14.4%       +1.600 ns
Slew limit 1.5 ns and nine gates, SRAM inputs not held       25,846      34.118 mW    10.5%       +1.497 ns
Same with the SRAM inputs held to 0.5 ns                     26,590      34.325 mW    10.6%       +0.542 ns
Same without the timing-driven repairs kept                  25,222      34.792 mW    11.1%       +0.250 ns
Solver gates (slew over the limit on one pin)                26,648      32.857 mW    11.9%       +0.939 ns
Solver gates, flow slew limit 1.2 ns (signed off)            26,921      32.720 mW    11.5%       +1.056 ns
===========================================================  ==========  ===========  ==========  =============

The cell counts are the flow's final reports without taps, fill and decap cells. Setup is sign-off's ``slack`` group. Power is ``make check-power`` on the sign-off command's netlist and typical parasitics of each layout, with the method of release 1.0. The layout without the kept repairs had fewer cells and more cell area (355,189 against 347,496 um2), and drew more power, so it was dropped. Clock trees built from the ``clkbuf`` family alone drew the same clock power at the clock tree stage, 5.57 against 5.58 mW in the lane and 9.72 against 9.70 mW at the top (estimated with placement parasitics and default activity), so neither was routed.

Not done
--------

The die was not narrowed. Its height is set by the four lanes stacked in the east column and its width by the tile SRAM column, the spine and the lane column. The spine's logic now fills about 350,000 um2 of cells at roughly a third of the spine's area, so a narrower spine looks possible, but it moves the template SRAMs and every channel of the floorplan, and it was not tried in this release.
