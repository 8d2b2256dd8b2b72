Naturalist-CE release notes
===========================

Release 1.0 is not yet named. It will be the first commit on which one
``make signoff`` from a clean checkout passes every step, with SIGNOFF PASS
at both levels, and this note will then give that run's commit, duration
and verdicts. Until then it describes
the layouts that the hand-off is built from.

One run takes longer than a working session on this machine: in run
``release_2`` the slice flow took about three and a half hours, the top's
flow about eight with its three detailed routes, and the top's sign-off,
flat checks, simulations and hand-off about two more. A run that is
stopped goes on with ``make signoff SIGNOFF_RESUME=1`` in the same
checkout, which keeps the step list and the results of every stage whose
inputs have not changed, and the record gives the time of each part.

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
``ce_slice``        ``release_2``                eafb5da          SIGNOFF PASS, 29 checks
``naturalist_ce``   ``release_2``                dbfb54b          SIGNOFF FAIL: crossings,
                                                                  clocks, electrical
==================  ===========================  ===============  =============================

What was run
------------

Run ``release_2`` (``runs/release_2.rst``) is one ``make signoff`` from a
clean clone on an empty build folder, resumed across three sessions: the
slice from commit eafb5da with the threshold swap of commit 4c2314c, the
top from commit dbfb54b (RTL of commit 06137c4), resumed at faaedfc. Every
step ran, and ``make handoff`` built the 30 views from its final databases.

- The slice passed its sign-off with the release bars and the locked limits
  compared (``SIGNOFF PASS ce_slice: 29 passed``, recorded at commit
  6f6d77b), and ``make slice-measure`` passed.
- The top ended ``SIGNOFF FAIL naturalist_ce: 27 passed; failed: crossings,
  clocks, electrical``: the shift mode's reset bypass was not listed, one
  branch net of a clock gate's tree read 140.5 ps of clock slew at TT
  against 60 ps, and one pin read 406.8 ps against the 320 ps slew limit.
  Setup is +10.7 ps at SS and hold +1.5 ps at FF in every mode.
- ``make flat-timing`` missed setup by 13.3 ps at SS into slice 4's reset
  register, and ``make flat-clock`` read one top register at a slice port
  +30.1 ps off the slices' mean against 30 ps; its insertion was 596.4 ps
  against 600 ps.
- All 19 targets of ``make verif-all`` passed on the final netlists of both
  levels: scan shift through every chain, memory BIST from the TAP with
  every macro clean and with one faulty macro, and the four-state reset
  checks. ``make top-measure``, the IR power check and its case passed.

The hand-off's README marks the top as not signed off. Since the run the
top RTL has changed (commit 838829a), and run ``release_3``
(``runs/release_3.rst``) builds the top anew with that RTL and the flow
changes that answer the misses above.

The last top that passed its sign-off is of the earlier RTL: run
``naturalist_ce_split_2`` (commit 654829f, signed off at commit 3364469,
``runs/naturalist_ce_split_2.rst``), on which ``make flat-clock`` read
620.8 ps of insertion against 600 ps. Its databases went with the machine
that was replaced, as did those of the unfinished release run
``release_1`` (``runs/release_1.rst``).

What stays open
---------------

===================================  ====================================================  ========================
Item                                 Figure                                                Run or record
===================================  ====================================================  ========================
top sign-off                         SIGNOFF FAIL on crossings, clock slew (140.5 ps at    ``release_2``
                                     TT against 60 ps) and one pin's slew (406.8 ps
                                     against 320 ps); the new top is being built           ``release_3``
flat setup at SS                     -13.3 ps into slice 4's reset register                ``release_2``
top registers at slice ports         +30.1 ps at worst against 30 ps (``make               ``release_2``
                                     flat-clock``)
clock insertion                      596.4 ps at the latest slice register against         ``release_2``
                                     600 ps at SS; 620.8 ps on the last signed-off top     ``naturalist_ce_split_2``
hold margin at the top               +1.5 ps at FF                                         ``release_2``
bump map                             1.93% on VDD with the rails alternating on one        ``naturalist_ce_bumps_1``
                                     50 um array, against the top's 1.8%
top mutant survivor 13               its extra writes checked in twelve bench runs, not    ``runs/mutants.rst``
                                     proved
top control survivors 95 and 98      port behaviour that the specification leaves free,    ``runs/mutants.rst``
                                     argued and simulated, not proved
===================================  ====================================================  ========================

The SRAM macros are empty cells in every GDS, and their timing and power
come from a typical-only view, so every figure on a macro path is an
estimate.
