Naturalist-CE release notes
===========================

Release 1.0 is not yet named. It will be the first commit on which one
``make signoff`` from a clean checkout has run through, and this note will
then give that run's commit, duration and verdicts. Until then it describes
the layouts that the hand-off is built from.

Contents
--------

Release 1.0 holds the RTL and both testbenches, the constraints of the four
modes, the synthesis, scan, floorplan, power grid, placement, clock tree,
routing and ECO scripts of both levels, the sign-off configurations, the
plan, the interface specification, the integration notes and the run
records. ``make handoff`` builds the hand-off views from the final databases
(GDS, LEF, Liberty at three corners, netlist, SPEF, the SDC of each mode,
the scan chain order and the BIST sequence, with a manifest). No view is
committed.

==================  ===========================  ===============  =============================
Level               Layout run                   Layout commit    Sign-off
==================  ===========================  ===============  =============================
``ce_slice``        ``ce_slice_route_6``         90bd415          SIGNOFF PASS, 28 checks
``naturalist_ce``   ``naturalist_ce_route_5``    6c10870          SIGNOFF OPEN, 28 checks
==================  ===========================  ===============  =============================

What was run
------------

Each level was built stage by stage, and each stage's database was kept.
The slice's sign-off run passed every check. The top's sign-off run on its
final database ended ``SIGNOFF OPEN``: 28 checks passed and slew is open at
6 pins (``runs/naturalist_ce_route_5.rst``). On the final netlists of both runs,
``make verif-all`` passed all 19 targets: scan shift through every chain,
memory BIST from the TAP with every macro clean and with one faulty macro,
and the four-state reset checks. ``make top-measure`` and ``make
slice-measure`` pass.

What stays open
---------------

===================================  ====================================================  ========================
Item                                 Figure                                                Run or record
===================================  ====================================================  ========================
slew at the top                      6 pins up to 0.453 ns at SS against 0.32 ns           ``naturalist_ce_route_5``
clock insertion                      622.7 ps at the latest slice register against         ``naturalist_ce_route_5``
                                     600 ps at SS
flat setup at slice chain crossings  -27.5 ps at SS on five scan inputs in func,           ``naturalist_ce_route_5``
                                     capture and bist
bump map                             1.93% on VDD with the rails alternating on one        ``naturalist_ce_bumps_1``
                                     50 um array, against the top's 1.8%
top mutant survivor 13               its extra writes checked in twelve bench runs, not    ``runs/mutants.rst``
                                     proved
release run                          one clean ``make signoff``, not yet made
===================================  ====================================================  ========================

The SRAM macros are empty cells in every GDS, and their timing and power
come from a typical-only view, so every figure on a macro path is an
estimate.
