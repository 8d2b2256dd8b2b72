Naturalist-CE release notes
===========================

Release 1.0 is not yet named. It will be the first commit on which one
``make signoff`` from a clean checkout has run through, and this note will
then give that run's commit, duration and verdicts. Until then it describes
the layouts that the hand-off is built from.

The run takes about eleven hours on this machine (slice flow about four
in run ``release_1``, top flow about seven with its three detailed routes,
checks and hand-off about two), which is longer than one working session. A run that is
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
``naturalist_ce``   ``naturalist_ce_split_2``    654829f          SIGNOFF PASS, 29 checks
==================  ===========================  ===============  =============================

What was run
------------

The top in the table was built stage by stage, and each stage's database
was kept until the machine was replaced. Its final database was
the routed ECO of run ``naturalist_ce_route_5`` (commit 6c10870) with the
split stage of run ``naturalist_ce_split_2``, and its sign-off run on
commit 3364469 passed every check (``runs/naturalist_ce_split_2.rst``).
``make flat-timing`` passed on it in every mode.

Run ``release_1`` (``runs/release_1.rst``) is the release run: one
``make signoff`` from a clean clone of commit 457f0c2, on a machine whose
build folder was empty. Its slice flow passed in 4 h 10 min, with the same
threshold swap and figures as ``ce_slice_route_6``, and the slice's
sign-off passed again, but the top's flow stopped at its floorplan: under
``make signoff``'s ``-j2`` the stock flow's make ran its stages out of
order. Commit 551eced gives the stock flow ``-j1``, and the run goes on at
that commit with ``SIGNOFF_RESUME=1``. With the release bars and the lock
compared, the slice's sign-off passed (``SIGNOFF PASS ce_slice: 29
passed``). The top has been routed and taken through its routed ECO with
0 markers. After its split stage it missed hold at FF by 0.8 ps, so the
top's threshold-swap stage now also swaps the launching registers of paths
under a 1 ps hold target to a slower flavour (+1.2 ps on that database),
and the top was redone from that stage at commit e5c1576. On that final
top ``make flat-clock`` passes with 592.1 ps of worst insertion at SS,
``make flat-timing`` passes and the sign-off command's slack check passes
(setup +0.2 ps, hold +1.2 ps), but its electrical check fails on one pin
over the slew limit (0.350 ns against 0.32 ns, the load of the input port
``scan_mode``), so the split stage now splits port-driven nets too and the
top is redone from that stage. Its full sign-off had not run when the
machine was replaced, and its databases went with the machine's build
folder.

The top RTL and both levels' constraints have changed since (commits
eafb5da, 06137c4 and 5418dc8). The release run ``release_2``
(``runs/release_2.rst``) is one ``make signoff`` of the current RTL from a
clean clone. Its slice, with the threshold swap of commit 4c2314c, passed
its sign-off with the release bars and the locked limits compared
(commit 6f6d77b), and is the slice in the table above. The top in the
table is still of the earlier RTL and constraints; the top of
``release_2`` is being built.

Before it, a clean ``make signoff`` of commit d293524 ran its slice to the final views
(about three hours with one resume) and was then stopped, because the top's
H-tree had been redrawn against the insertion limit and the release should
carry it. Its final slice netlist, LEF, the three Liberty views and the SPEF
equal those of ``ce_slice_route_6`` byte for byte, the SPEF but its date
line, and its GDS holds the same records but the library's and cells' date
stamps (``scripts/gds_compare.py``, which fails on the top's GDS against the
slice's). On the final netlists of both runs,
``make verif-all`` passed all 19 targets: scan shift through every chain,
memory BIST from the TAP with every macro clean and with one faulty macro,
and the four-state reset checks. ``make top-measure`` and ``make
slice-measure`` pass.

What stays open
---------------

===================================  ====================================================  ========================
Item                                 Figure                                                Run or record
===================================  ====================================================  ========================
clock insertion                      620.8 ps at the latest slice register against         ``naturalist_ce_split_2``
                                     600 ps at SS; 592.1 ps on the final top with the
                                     redrawn H-tree, not yet signed off in full            ``release_1``
hold margin at the top               +0.1 ps at FF                                         ``naturalist_ce_split_2``
bump map                             1.93% on VDD with the rails alternating on one        ``naturalist_ce_bumps_1``
                                     50 um array, against the top's 1.8%
top mutant survivor 13               its extra writes checked in twelve bench runs, not    ``runs/mutants.rst``
                                     proved
top control survivors 95 and 98      port behaviour that the specification leaves free,    ``runs/mutants.rst``
                                     argued and simulated, not proved
release run                          ``release_2`` under way on the current RTL; no        ``release_2``
                                     layout of it has been signed off
``scan_en`` in shift                 timed in sign-off from commit eafb5da, not yet on     ``release_2``
                                     any layout
===================================  ====================================================  ========================

The SRAM macros are empty cells in every GDS, and their timing and power
come from a typical-only view, so every figure on a macro path is an
estimate.
