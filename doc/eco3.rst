ECO 3: reset mend of the register port and the template store
=============================================================

Release 1.3 and release 2.3 mend two reset faults of release 1.2 and release 2.2 by a functional ECO on each routed top. The speed grade takes the same mend in its own RTL patch and a new layout run (document Speed grade). The ports, the registers, the result record and every cycle count stay as they are. What changes is what a reset does while the other domain, or the template SRAM, still samples:

- ``host_rst_n`` alone cleared the host side's held command at once, while the main side could still capture it for two ``clk`` edges. It could perform an access that the host never sent, such as a read of address 0x00, or a write of the mask word into a pattern row.
- ``rst_n`` alone cleared the read data in the main domain and the host side's view of it through different branches of its net, so ``reg_ack`` could rise over cleared read data. The port flip-flop of ``reg_ack`` also sampled that falling view with no synchronizer.
- ``rst_n`` at the template SRAM's clock edge cleared the write request's address and data while the macro was still clocked, so a write could land at another address.

The document Interface, section Resets, gives the outcome of a reset in each phase of an access, and the specification, section Clocks and resets, the crossing.

Design sources
--------------

The frozen sources stay as released. The change is one patch for each tree, applied with ``patch -p1``:

===========================  ================================================================
Patch                        Applied to
===========================  ================================================================
``eco3/rtl.patch``           release 1.2's tree (``make eco1-src``), giving ``build/eco3/src``
``eco3/compact_rtl.patch``   release 2.2's tree (``make compact-eco2-src``), giving
                             ``build/compact_eco3/src``
===========================  ================================================================

``make eco3-synth`` and ``make compact-eco3-synth`` synthesize the patched RTL with the top's script, the reference of each ECO's equivalence proof. ``designs/luffing_apl_eco3.json`` and ``designs/luffing_apl_compact_eco3.json`` are the design files of the patched sources. The model and the bench need no change.

Function
--------

=======================================  ==========================================  ==========================================
Register                                 Before                                      After
=======================================  ==========================================  ==========================================
``host_write_q``, ``host_address_q``,    cleared by the host reset, loaded while     no reset, loaded while ``reg_req`` is high
``host_write_data_q``                    ``request_q`` is low                        and ``request_q`` is low
``read_data_q`` of the host port         cleared by the main reset, its gate open    no reset, its gate shut in reset
                                         in reset
``reg_ack_q``                            D is ``acknowledge_host`` and               D is ``acknowledge_host``, cleared by
                                         ``main_alive_host``, cleared by the host    ``host_rst_n`` and (``main_alive_host`` or
                                         reset                                       ``scan_mode``)
``reg_rdata_q`` enable                   acknowledge rise and ``main_alive_host``    acknowledge rise
port 0 request of the template store     cleared by the main reset                   no reset
=======================================  ==========================================  ==========================================

The command registers now hold the command from before the request rises until the main side has seen it fall, through a reset of either domain, so the main side performs the access that the host holds or none. A host that drops ``reg_req`` as its reset comes leaves the registers as they were. ``reg_ack`` is cleared at once by a main reset and released with the main domain's view on ``host_clk``, so it never rises in a main reset and its flip-flop samples nothing that falls asynchronously. ``port0_valid_q`` keeps its reset and decides through the port 0 clock gate whether the SRAM is clocked, so a main reset cancels a template write or lets it complete as sent. A clear that reaches the gate's latch inside its setup window as the clock rises can still shorten that edge's pulse at the SRAM. No check covers that window.

Netlist change
--------------

``flow/scripts/top_eco3.tcl`` edits each base's routed database by name and fails on any instance or net it does not find:

===========================================  ===============  ===============
Edit                                         Release 1.3      Release 2.3
===========================================  ===============  ===============
registers swapped from sdfrtp to sdfxtp of   116              116
the same drive, in place
cells added                                  4                4
cells removed, left without a load           4                2
pins connected again                         85               85
nets routed again                            339              383
===========================================  ===============  ===============

The swapped registers are the 41 host command registers, the 32 bits of ``read_data_q`` and the 43 port 0 request registers. An sdfxtp is narrower than its sdfrtp, so it takes the same origin and the freed sites are filled. The four new cells are ``eco3_g_command_load`` (and2b_4) and ``eco3_g_command_hold`` (or2b_4), the command registers' load and hold terms on ``reg_req``, ``eco3_g_acknowledge_reset_n`` (o21a_1), the reset of ``reg_ack_q``, and ``eco3_g_read_enable``, the read gate's enable without the reset term (an inverter in release 1.3, a nor2 in release 2.3). The edit record is written to ``build/eco3/edit.txt`` and ``build/compact_eco3/edit.txt``.

The base's fill and metal fill are taken out, the new cells are placed with every other cell locked, the touched nets are routed incrementally with the router ending at no violation, and the final stages (fill, extraction at each corner, reports, GDS, the open antenna check) run as the flow variants ``eco3`` and ``compact_eco3``. Release 2.2 kept its base layers so that a metal-only fix could follow, but this one changes 116 registers, which no spare cell can take, so release 2.3 needs every mask again.

Frozen table
------------

``signoff/luffing_apl_eco3.toml`` and ``signoff/luffing_apl_compact_eco3.toml`` include the base levels' limits unchanged, name each base's final DEF as ``[frozen] start``, and keep ports, pin shapes, pin order, outline, placement and the clock tree. The removed cells are listed with their reasons, and the goals bound added, removed, resized and moved cells to the edit.

Checks
------

- ``make test-host-port-reset`` sweeps ``host_rst_n`` in 1 ns steps across the command capture of a write and of a read, with the host keeping its request or dropping it, at ``clk`` 12.5 ns and 10 ns, and checks that the main side performs the held access or none. ``make test-host-port-reset-fault`` sees the frozen port perform a read of 0x00 that the host never sent.
- ``make check-resets`` traces the reset set of every flip-flop in a final netlist and fails on a reset-domain crossing that ``constraints/reset_crossings.txt`` gives no reason for. The sign-off command does not judge such crossings. ``make check-resets-fault`` sees release 1.2 fail on the three faults above.
- The sign-off configurations give the two register port crossings reasons that hold under either reset.
