Runs
====

``runs.csv`` is the table of every layout run that decided something, for both levels, with the stage reached, setup WNS and TNS at the slow corner, hold at the fast corner, global-route overflow, router violations, cell area and the commit it ran on. The records beside it give the failing paths or report lines of each decisive run, the diagnosis and the fix that followed:

===============================  ==========================================================
Record                           Subject
===============================  ==========================================================
``apl_lane_route.rst``           lane placement, clock tree, global and detailed routing
``apl_lane_signoff.rst``         lane sign-off
``luffing_apl_place.rst``        top floorplan and placement
``luffing_apl_early.rst``        top constraints before routing
``luffing_apl_cts.rst``          top clock tree with the lanes led by their insertion delay
``luffing_apl_cts2.rst``         top clock tree and global route after the RTL fixes
``luffing_apl_power.rst``        idle power: register gates at the top, and the route they needed
``luffing_apl_route.rst``        top routing, antenna ECO and GDS
``luffing_apl_signoff.rst``      top sign-off
``checks.rst``                   the project's own checks on the final layouts
``release_1_0.rst``               the release 1.0 run: both levels at the release bars, project checks, hand-off
``luffing_apl_recovery.rst``      release 1.1: repair buffers, idle and full-load power of the top, with each layout built
``release_1_1.rst``               the release 1.1 run: both levels at the release bars, project checks, hand-off
``eco1.rst``                      release 1.2: ECO 1 on the routed top, each attempt and the figures against release 1.1
``release_1_2.rst``               the release 1.2 run: both levels and the ECO at the release bars, project checks, hand-off
``compact.rst``                   release 2.0: the compact derivative's floorplan, every layout and its power, against release 1.2
``release_2_0.rst``               the release 2.0 run: both levels, the ECO and the compact derivative at the release bars, checks, hand-off
``offsets.rst``                   release 2.1: the derivative generic in ``OFFSETS``, its sizes, equivalence at 12 and its layout
``release_2_1.rst``               the release 2.1 run: both levels, the ECO and the derivative at the release bars, checks, hand-off
``eco2.rst``                      release 2.2: the derivative's base with spares and ECO 2 on it, each layout and its figures
``release_2_2.rst``               the release 2.2 run: both levels, both ECOs and the derivative's base at the release bars, checks, hand-off
``speed.rst``                     release 3.0: the speed grade at 100 MHz, its trials at 10 ns, the first full pass and RTL freeze
===============================  ==========================================================
