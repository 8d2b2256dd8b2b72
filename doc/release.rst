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
``ce_slice``        ``release_3`` (layout of     eafb5da          SIGNOFF PASS, 29 checks
                    ``release_2``)
``naturalist_ce``   ``release_3``                fc4201d          SIGNOFF PASS, 30 checks
                                                                  (record of commit dc6b610)
==================  ===========================  ===============  =============================

What was run
------------

Run ``release_3`` (``runs/release_3.rst``) is one ``make signoff`` of the
RTL of commit 838829a, started at that commit in the clone of
``release_2`` with the top's results cleared, and resumed across sessions
as the top's flow gained stages (the last at commit fc4201d). Every step
ran, and ``make handoff`` built the 30 views from its final databases.

- The slice, whose stages' inputs had not changed since ``release_2``,
  passed its sign-off in each slice step (``SIGNOFF PASS ce_slice: 29
  passed``), and ``make slice-measure`` passed.
- The top's sign-off step failed on ``record`` alone, whose figures were
  ``release_2``'s; after a ``--record`` run on the same layout (commit
  dc6b610), ``make top-signoff`` ended ``SIGNOFF PASS naturalist_ce: 30
  passed``. Setup is +9.4 ps at SS and hold +5.6 ps at FF in every mode,
  clock slew 59.8 ps at TT against 60 ps.
- ``make flat-timing`` passed in every mode (setup +9.4 ps at SS, hold
  +3.3 ps at FF). ``make flat-clock`` failed: 603.1 ps of insertion
  against 600 ps, and top registers at slice ports -119.7 to +55.6 ps
  about the slices' mean against 30 ps; the spread over slice registers and
  macro clock pins, 73.5 ps, is met.
- All 21 targets of ``make verif-all`` passed on the final netlists of both
  levels: scan shift through every chain, memory BIST from the TAP with
  every macro clean and with one faulty macro, and the four-state reset
  checks. ``make top-measure``, the IR power check and its case passed.

``make handoff`` ran again after the passing sign-off (16:58 to 17:09 UTC)
and wrote the same 30 views, each with the digest of the first build; its
README now marks both levels as signed off. A stage that removed a dead
clone buffer from the H-tree net of columns 0 and 1 and routed the net
anew (commit 5770f3b) made the insertion worse on a trial copy, and is out
of the flow again.

Earlier layouts: run ``release_2`` (RTL before commit 838829a) ended
SIGNOFF FAIL on its top, and the last top before it that passed, run
``naturalist_ce_split_2`` (commit 654829f, signed off at commit 3364469),
read 620.8 ps of insertion. Their databases are gone or replaced.

What stays open
---------------

===================================  ====================================================  ========================
Item                                 Figure                                                Run or record
===================================  ====================================================  ========================
clock insertion                      603.1 ps at the latest slice register against         ``release_3``
                                     600 ps at SS (``make flat-clock``)
top registers at slice ports         -119.7 to +55.6 ps about the slices' mean against     ``release_3``
                                     30 ps (``make flat-clock``)
hold margin at the top               +5.6 ps at FF in sign-off, +3.3 ps in flat timing     ``release_3``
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
