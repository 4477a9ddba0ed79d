Sizing parameter run record
===========================

Release 2.1 makes the compact derivative's top generic in ``OFFSETS`` (specification, section Sizing parameter of the compact derivative). The RTL change is ``compact/offsets.patch``, applied after release 2.0's ``compact/rtl.patch``, so release 2.0's derivative RTL can still be built as the reference of the equivalence check. Every figure below names the command that made it.

RTL at 12
---------

``make compact-synth`` on the generic RTL at the default of 12 (commit 251828c) wrote a netlist byte-identical to release 2.0's (``1_2_yosys.v``, 20,061 instances with the nine macros). The pass counter is one bit at 12, as in release 2.0, so synthesis has nothing to remove.

``make compact-equivalence`` then proved the netlist equal to release 2.0's derivative RTL from every power-up state, with no reset assumed, in about 5 seconds::

    compact_eqcheck: exit 0, EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), ... boxes, compared at their pins alone: 9
    compact_eqcheck: PASS

``make compact-equivalence-fault`` synthesized two bad copies. The row pass driven one bit up at the lanes' port came out ``NOT-EQUIVALENT (exit 1)``. The pass counter of two bits came out ``INCONCLUSIVE (exit 2): no-reset the designs differ from some power-up, but no difference was found after a reset``, which the check reads as a power-up difference and fails. A first version of the check, which proved again with the resets named whenever the first proof gave no answer, spent its 900-second budget on both faults without an answer, and was replaced by the reading of the first proof's verdict.

Sizes
-----

``make test-compact-sizes`` ran the workload, spread, reset, edges, degenerate and random runs at ``OFFSETS`` 8, 10, 11, 12 and 16, 40 runs, all passing against the model at each size (49 s of wall time with a layout running beside it)::

    compact sizes: OFFSETS 8, FIGURE anchor_cycles_offsets_8 144
    compact sizes: OFFSETS 12, FIGURE anchor_cycles 97
    compact sizes: OFFSETS 16, FIGURE anchor_cycles_offsets_16 97
    compact sizes: 40 runs at OFFSETS 8 10 11 12 16 passed

The workload record follows the tile's last beat by 1,699 cycles at three passes (search 575 cycles) and 1,511 at two (search 387). The spread run's longest search takes 1,202 cycles at three passes and 805 at two, with its record 2,299 and 1,902 cycles after the tile's last beat, and ingest took the next tiles with no stall at every size. ``make test-compact-elab`` elaborated 8 to 16 and saw the range check stop 7 and 17. ``make test-lane`` passed at 8, 10, 11, 12 and 16 (27 runs).

``make compact-sizes-synth`` gave the size table of the specification:

=======  ==========================  ==========================
OFFSETS  Lane                        Top, without lanes and SRAMs
=======  ==========================  ==========================
8        12,311 cells, 150,957 um2   19,807 cells, 256,557 um2
12       16,652 cells, 197,945 um2   20,052 cells, 257,239 um2
16       21,158 cells, 244,906 um2   20,054 cells, 256,849 um2
=======  ==========================  ==========================

Bench and mutants
-----------------

The bench patch parameterizes the bench through the define ``APL_OFFSETS`` and adds the pass-boundary cases to the edges run, searches of one and two anchors and a batch at y0 = 0, 30, 30, 30 to the degenerate run, and withdrawn template writes to the host run. The twelve runs took 16.2 s together in sign-off's compiled build (40 s allowed). ``make test-compact-mutants`` shows the host run failing with the template store's read-cycle flag stuck on a write. ``make probe-compact-lane-template`` ran the twelve runs with the lane's template input register loading in every cycle, with equal traces of every output port, and the lane bench, all passing, so that mutant stays listed (document Verification plan).

Layout
------

The layout was built twice from the generic RTL with release 2.0's floorplan, flow variant and scripts (``make top-compact``): once at commit 251828c, and again after the synthesis script took parameters, which changed the synthesis stamp. Both final DEFs (``compact_eco/6_final.def``) were byte-identical to release 2.0's, so no placement or global-route judgment was needed. The lane's abstract was written again in the second build, so the lane was signed off again first (``SIGNOFF PASS apl_lane``, 29 checks).

``signoff run signoff/luffing_apl_compact.toml --record`` on that layout was the first sign-off run of it::

    PASS  mutants      2 of 2 items passed, 546 s
    PASS  lvs          11 of 11 items passed, 644 s
    PASS  drc          3 of 3 items passed, 974 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS luffing_apl_compact: 30 passed; not applicable: frozen, rebuilt, faults, record

The 19 recorded figures came out equal to release 2.0's, so ``runs/signoff.csv`` did not change. A first attempt of this run was stopped before its end and wrote nothing that was kept: a make target whose inputs had changed had written the lane's abstract again, and the lane had not yet been signed off on it.

=================================================  ======================  ======================
Figure                                             Release 2.0             Release 2.1
=================================================  ======================  ======================
Final DEF                                          sha1 91454756...        the same file
Setup, hold, top, both modes, ss and ff            +1.123, +0.096 ns       +1.123, +0.096 ns
Static IR drop                                     0.151%                  0.151%
Placed cells of the top                            27,561                  27,561
Coverage of lines and branches                     99.69, 99.29%           99.69, 99.29%
Mutants caught, all and control                    26/30, 15/20            27/30, 15/20
``anchor_cycles``, spread figure                   97, 113                 97, 113
=================================================  ======================  ======================

Full-load power is a figure of the layout and the workload run, both unchanged, so it stays at 33.521 mW, over the target of 33.0 mW, in ``signoff/pending``. No new attempt was made in this release.
