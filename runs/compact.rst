Compact derivative run record
=============================

The compact derivative (release 2.0, document Compact derivative) is built by ``make top-compact`` from the patched RTL's synthesis (``make compact-synth``) on a floorplan of its own, as the flow variants ``compact`` and ``compact_eco`` of the top's work folder. This record gives the floorplan's derivation as it was judged at global route, every layout that was built with its cause and fix, and the figures against release 1.2.

Floorplan
---------

The plan (document Compact derivative, section Floorplan) sized the die from the LEF sizes and named margins, with the spine width as the one free figure. The column of five SRAMs needs 2,402.7 of the 2,453.44-um core height that the lane stack sets, and the die is 1,583.5 um plus the spine wide. The spine was judged at global route with the flow's own check (``top_grt_check.tcl``: no gcell edge over capacity after repair, setup met):

========  ================================================  ==========  ===========  =======================================
Attempt   Floorplan and netlist                             Overflow    Setup (grt)  Where
========  ================================================  ==========  ===========  =======================================
1         350 um, template register of two words (64-bit    2,440       +0.369 ns    the mouth of read channel B (horizontal,
          bus to the repeaters), channels open to the                                the placer's fit bank in it) and the
          placer                                                                     spine beside lane 2 (vertical)
2         350 um, one-word template bus paired in the       289         +0.828 ns    vertical, the spine beside lanes 2 and 3
          repeaters, soft blockages over the four channels                           (y 1,200 to 1,800 um)
          between the column's SRAMs
3         380 um, as attempt 2                              0           +0.947 ns    none; tightest gcell at 112% of what
                                                                                     detailed routing fills, 2.9% of the
                                                                                     die over 100%
========  ================================================  ==========  ===========  =======================================

Attempt 1 placed the fit unit's 13,000 cells over the north half of the spine, and its result bank filled the east mouth of read channel B, where the tile SRAMs' read data, the swath data and the write data cross. The soft blockages of attempt 2 cleared the horizontal overflow. The reviewed plan had also found that 350 um leaves no margin of vertical tracks (document Design review, row D4), and cutting the template bus from 64 to 32 data bits by pairing the words in the lanes' repeaters took off about a third of the long nets from the north. The 289 tracks that were left lay on met2 and met4 in the spine beside lanes 2 and 3, so attempt 3 widened it by 30 um, inside the area target (at most 396 um).

Layouts
-------

=======  ===================================================  ==============================================================
Layout   Change                                               Outcome
=======  ===================================================  ==============================================================
1        attempt 3 built to GDS, with the antenna ECO stage   routed with no violation; no antenna fault, so no diode; setup
                                                              +0.922 ns at ss, hold +0.127 ns at ff (flow, extracted);
                                                              27,832 cells. Sign-off: 28 checks passed, ``lvs`` and
                                                              ``levels`` failed on a lane GDS that no lane run had judged
                                                              (the lane's abstract had been written again in this checkout;
                                                              the lane's own sign-off then passed on it). Project checks:
                                                              flat setup +0.293 ns, hold +0.085 ns, skew 0.675 ns at ss;
                                                              full load 33.458 mW, over the 33.0 mW target
2        staggered lane clocks (RTL), hold margin 0.10 ns,    global route 1,148 tracks over beside lanes 2 and 3; at 385
         380 um                                               and 390 um 693 and 1,095, at 380 um with the top's hold margin
                                                              1,185
3        as 2, with the fit unit in a region south of the     the clock tree builder could not place its buffers inside the
         spine                                                region: skew 1.79 ns at the tree stage, stopped
4        as 2, placement density 0.45, 390 um                 global route with none over (380 um: 2 tracks over); routed
                                                              with no violation, no antenna fault; setup +1.083 ns, hold
                                                              +0.107 ns (flow); 27,561 cells; the final layout
=======  ===================================================  ==============================================================

Layout 4 is commit 0498319. Its first sign-off run gave ``SIGNOFF PASS luffing_apl_compact`` (30 checks) and renewed the record in ``runs/signoff.csv`` (committed as 1bcdc9a):

::

    PASS  slack        45 of 45 items passed
    PASS  ir           2 of 2 items passed   (0.151% on VDD, 0.150% on VSS, at most 2)
    PASS  mutants      2 of 2 items passed   (26 of 30, 15 of 20 in control)
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS luffing_apl_compact: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's checks on it (``CHECK_VARIANT=compact``) all passed: flat setup +0.293 ns and hold +0.077 ns over both modes at ss and ff, insertion 5.533 ns and skew 0.477 ns at ss, SRAM input slew 0.337 ns, hold buffers 2.28% of both levels' cell area, scan chains of 3,497, 3,498 and 81 flip-flops equal to the netlist's trace, the four-state check and its netlist faults, and the floorplan checks (34 of 34). Full-load power is 33.521 mW, over the target, and the worst frame gap 12.8%.

Before and after
----------------

=========================================  ==============  ==============
Figure                                     Release 1.2     Release 2.0
=========================================  ==============  ==============
die                                        2,363.94 x      1,973.86 x
                                           2,475.20 um     2,475.20 um
die area                                   5,851,224 um²   4,885,698 um²
spine                                      780 um, two     390 um, no
                                           SRAMs in it     macro
placed cells of the top                    26,998          27,561
cell area of the top                       351,197 um²     358,237 um²
wire length of the top                     2,476,350 um    2,472,075 um
setup, hold (sign-off, top)                +1.064, +0.127  +1.123, +0.096
flat skew and insertion at ss              0.352, 5.406    0.477, 5.533
full-load power, worst idle gap            32.785 mW,      33.521 mW,
                                           11.7%           12.8%
static IR drop                             0.202%          0.151%
=========================================  ==============  ==============

Full-load power
---------------

Layout 1 drew 33.458 mW of standard-cell power at full load (``make check-power CHECK_VARIANT=compact``), 0.673 mW more than release 1.2 and over the target of 33.0 mW. The same method, run on the flow's final database with its own nominal extraction, gave 33.464 mW, so the layouts below were compared that way before any of them was signed off. Split by unit against release 1.2 (load window, same workload run):

======================================  ===========  ========  =======
Group                                   Release 1.2  Layout 1  Change
======================================  ===========  ========  =======
logic outside registers and clocks      2.850        3.052     +0.202
free-running clock tree                 2.724        2.900     +0.176
sequencer registers                     1.668        1.783     +0.115
ingest registers                        1.050        1.125     +0.075
tile store's gated clock tree           0.133        0.209     +0.076
four lanes, registers and clock trees   11.880       11.993    +0.113
ingest's gated clock tree               0.481        0.349     -0.132
======================================  ===========  ========  =======

The lanes are the released macro, so their share grew only because their clocks ran longer: the derivative's load of batch 0 is 32 cycles longer, and lane k's clock ran from the search start while it waited 16 k cycles for its turn. The sequencer's new loader registers took about 0.07 mW. The rest came from the layout: cell area grew by 3.4% (363,013 against 351,197 um²) at the same wire length, with 1,016 hold buffers in place of 512 and some 4,000 cells resized upward by the timing repair of the clock tree and global route stages.

Flow settings were tried on variants of layout 1, each built from its floorplan to the final database:

==========  ==================================================  =================================================
Variant     Change                                              Outcome
==========  ==================================================  =================================================
xa          placement density 0.60 in place of 0.50             global route 330 tracks over, stopped
xb          hold margin 0.10 ns in place of 0.15 ns             routed; 33.398 mW, skew 0.489 ns (flow), setup
                                                                +0.443 ns
xc          clock clusters of 30 sinks and 80 um                1,858 clock buffers in place of 945; global route
                                                                169 tracks over, stopped
xd, xe      setup margin -0.01 ns (repair gives no slack        global route 811 and 743 tracks over, stopped
            away), with and without xb
xf, xg      hold repair alone at global route, without and      xf 4 tracks over; xg routed, 33.397 mW
            with xb
xh          as xg, slew repair after the antenna diodes         setup -0.228 ns at ss; 33.396 mW
            without its 20% margin
xi          as xg, placement density 0.55                       global route 93 tracks over, stopped
rp30, rp70  power recovery at global route                      the flow's own power recovery stops with several
                                                                corners loaded; with the project's call, 0.1% less
                                                                area and 1 track over, stopped
==========  ==================================================  =================================================

No flow setting moved full-load power by more than 0.06 mW, because the cells that repair resizes and the buffers it adds toggle little. What remains is the lanes' clocks and the loader's activity.

The final layout (layout 4) adds the staggered lane clocks and a placement density of 0.45, which was what routed with them. Against the best of the variants above (xg, 33.397 mW) it saves about 0.2 mW in the lanes, their repeaters and the sequencer's gated tree, and loses about 0.35 mW in the free-running clock tree and its logic, which are spread over more rows. Three different attempts (flow settings, placement, staggered lane clocks) left the target missed by 0.40 to 0.54 mW, so it stands in ``signoff/pending`` with the final layout's 33.521 mW.

