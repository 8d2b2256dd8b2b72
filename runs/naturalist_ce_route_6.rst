Top with the redrawn H-tree
===========================

``naturalist_ce_route_6`` runs ``make top-final`` on commit 4e35524, whose
only change from the signed-off top of ``naturalist_ce_split_2`` is the
H-tree of the top's clock (tree trial 8 of ``naturalist_ce_tree_2``). The
placed top is that of ``naturalist_ce_split_2`` (its stamps unchanged), so
the run starts at the tree stage, with the thread counts of the flow (8 for
the tree and global route, 10 for detailed route). This record holds what
had run when it was written; the stages still to come are listed at the
end.

Stages run
----------

==================  ===========  =================================================
Stage               Time         Result
==================  ===========  =================================================
tree and repair     6 min 10 s   slice pins 480.9 to 483.7 ps at SS on the flow's
                                 placement estimate (494.6 to 498.1 ps in
                                 ``naturalist_ce_route_5``); setup +0.2 ps at SS,
                                 hold +4.8 ps at FF; top registers -18.3 to
                                 +15.8 ps about the slices' mean
global route        4 min 48 s   no overflow on any layer
detailed route      91 min 37 s  0 markers after the last pass (31,576 after the
                                 first), 1,413,732 um of wire
==================  ===========  =================================================

The routed ECO's timing on the extracted wires before its repair reads
setup -80.0 ps (TNS -3.36 ns) at SS and hold -5.5 ps at FF, against
-76.8 ps, -3.43 ns and -10.9 ps on the routed top of
``naturalist_ce_route_5``, and 109 pins over their slew or capacitance
limit. Its repair, on estimated wires for the changed nets, reached setup
+10.5 ps at SS and hold +9.0 ps at FF with 1,689 cells added, resized or
moved, and every net is being routed anew.

Clock insertion on the routed top
---------------------------------

``make flat-clock`` was run on the routed database before its ECO (the
routed netlist written from it and the ECO stage's extracted SPEF, in a
folder of its own), as an early read. The figures carry the flat script's
"sign-off" label, but they are not the final top's:

==============================================  ===================  =====================
Figure at SS                                    Routed, route_6      Final, split_2
==============================================  ===================  =====================
worst slice register or macro clock pin         591.5 ps             620.8 ps
mean                                            562.6 ps             591.8 ps
slice clock pins                                379.4 to 382.7 ps    410.4 to 411.3 ps
spread over slice registers and macros          63.4 ps              61.8 ps
top registers at slice ports about the mean     -29.5 to +23.7 ps    -16.2 to +19.1 ps
==============================================  ===================  =====================

The limit is 600 ps and the script passes both corners (424.0 ps worst at
FF). The insertion gain, 29.3 ps, matches the probe's 31 to 38 ps less its
shortfall. The top registers at the slice ports come within 0.5 ps of their
30 ps limit before the ECO, whose clock step moves registers between tree
nets on the routed wires; the final top is measured again.

Still to run
------------

The routed ECO was in the first pass of its detailed route when the machine
was shut down, and the replacement machine started with an empty build
folder, so this run's databases are lost. Its ECO, split stage, threshold
swap and final stage, and the checks on the final top, were not run. The
clean ``make signoff`` of run ``release_1`` (commit 457f0c2) builds the
same top from the same committed inputs with the same thread counts, and
its record gives the final top's figures.
