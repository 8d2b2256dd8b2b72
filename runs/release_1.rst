Release run 1
=============

``release_1`` is one ``make signoff`` from a clean clone of commit 457f0c2,
started at 01:31 UTC on 2026-12-27 on a machine whose build cache was empty.
It rebuilds both levels from committed files: the slice flow and its views,
the slice's sign-off and ``make slice-measure`` beside the top's flow, then
the top's sign-off, ``make flat-timing``, ``make flat-clock`` and ``make
verif-all`` on the final netlists, ``make top-measure``, the IR and power
script with its bad-input case, and ``make handoff``. Each step's verdict
and duration is written to the run's ``build/signoff/steps.txt``.

The run takes longer than one working session (about ten hours by the stage
times of the runs before it), so it goes on with ``make signoff
SIGNOFF_RESUME=1`` in the same clone after a stop. This record holds what
had run when it was written.

Progress
--------

==============================  ==========  =============  ===========================================
Step                            Commit      Result         Time
==============================  ==========  =============  ===========================================
slice-flow                      457f0c2     PASS           15,013 s (4 h 10 min)
slice-checks-and-top-flow       457f0c2     FAIL           1,549 s: the slice's sign-off passed
                                                           (``SIGNOFF PASS ce_slice: 28 passed``) and
                                                           ``make slice-measure`` read 184.8 ps, but the
                                                           top's flow stopped at its floorplan
top-signoff-flat-verif          457f0c2     stopped        stopped by hand, since it had no top
slice-flow                      551eced     PASS           1 s: every stage's stamp held
slice-checks-and-top-flow       551eced     stopped        at 07:12 UTC the slice's sign-off had passed
                                                           again (``SIGNOFF PASS ce_slice: 28
                                                           passed``), the top had been placed
                                                           (floorplan from 06:19, placed database at
                                                           06:38) and its placed checks of the func,
                                                           shift, capture and bist constraints had
                                                           passed; the top's detailed route started at
                                                           07:33 and was ended by the session's stop
                                                           at 09:05, before it wrote its database
slice-flow                      551eced     PASS           0 s, resumed at 09:27 UTC: every stage's
                                                           stamp held
slice-checks-and-top-flow       551eced     PASS           23,767 s (09:27 to 16:03): the slice's
                                                           sign-off passed a third time (``SIGNOFF
                                                           PASS ce_slice: 28 passed``) and ``make
                                                           slice-measure`` ran again; the top's
                                                           placement, tree and global route stood on
                                                           their stamps, its placed checks passed again
                                                           in every mode, and its detailed route, ECO,
                                                           split stage, threshold swap and final stage
                                                           ran (sections below)
top-signoff-flat-verif          551eced     stopped        stopped by hand at 16:08, 5 minutes in,
                                                           since the final top missed hold at FF by
                                                           0.8 ps (section below)
make top-final, by hand         e5c1576     running        the clone was brought to commit e5c1576,
                                                           which adds the hold swap, and ``make
                                                           top-final`` redoes the top from its
                                                           threshold-swap stage
==============================  ==========  =============  ===========================================

The top's floorplan failed because ``make signoff`` runs the top's flow
under ``-j2``, beside the slice's checks, and the stock flow's make took
that ``-j2`` too. Its ``floorplan`` target needs ``2_1_floorplan.sdc``,
which only the floorplan stage writes, and in parallel make looked for it
before that stage had run: ``No rule to make target
.../2_1_floorplan.sdc``. The runs before built the top stage by stage
without ``-j``, and the clean run of commit d293524 stopped after its
slice, so this is the first time the top's flow ran under ``make
signoff``. The stage lists of the routed and final stages (``do-5_2_route
do-5_3_fillcell ...``) would have run out of order the same way.

The next commit calls the stock flow's make with ``-j1`` at both levels,
whatever the caller's ``-j``. A small pair of makefiles shows the fault
and the fix: under ``make -j2``, a sub-make given goals ``a b`` finished
``b`` before ``a``, and with ``-j1`` it ran them in order. The run goes on
in the same clone at that commit with ``make signoff SIGNOFF_RESUME=1``.
No stage input of either level changes (the makefiles are not among the
content stamps' inputs), so the slice's stages stand and the top's flow
starts from its synthesis.

Slice flow
----------

The slice's stages, from the flow's logs and the databases' times:

========================  ==========  =====================================================
Stage                     Time        Result
========================  ==========  =====================================================
synthesis and scan        1.5 min
floorplan and grid        2.5 min
placement                 7 min
tree                      23 min
global route              10 min
detailed route            69 min
routed ECO                125 min     its detailed route stopped twice on DRT-1231 and
                                      went on with the pins' nets listed, as in
                                      ``ce_slice_route_6``
threshold swap            2 min       11 cells to SLVT; setup -4.9 ps to +9.8 ps at SS,
                                      hold +13.6 ps at SS and +3.3 ps at FF
final stage and views     9 min       GDS merge, then the Liberty view of each corner
                                      in a session of its own
========================  ==========  =====================================================

The threshold swap's figures and its eleven cells are those of run
``ce_slice_route_6``, which the same committed inputs built at the same
thread counts. The slice's sign-off runs beside the top's flow.

Top flow
--------

The top's tree stage (9 min) repeated that of run
``naturalist_ce_route_6``: slice pins 480.9 to 483.7 ps at SS on the
placement estimate, 7,085 hold buffers, setup +0.2 ps at SS and hold
+4.8 ps at FF after repair. Its global route (7 min) ended with no
overflow on any layer and 1,541,237 um of estimated wire. The detailed
route started at 07:33 UTC. Its first pass left 31,899 markers, where
``naturalist_ce_route_6``'s left 31,576, so this route does not repeat that
run's exactly, though the tree stage did; the cause was not looked into.
Its second pass left 5,285, and at 09:03 UTC, 90 minutes in, it was in its
third pass, slower than ``naturalist_ce_route_6``'s whole route of
92 minutes. The working session's stop ends it before the routed database
is written, so the resumed run starts the top again at its detailed route.

When the run was resumed at 09:27 UTC, the top's placement, tree stage and
global route stood on their stamps, so the detailed route started again at
10:06, after the placed checks had run again. Its first pass left 31,899
markers again, and its second 5,285, as in the stopped try, so at one
thread count the route repeats itself from the same global route. It ended
at 12:20 after 2 h 4 min (10 threads, 15 h 52 min of processor time) with
0 markers, 1,413,702 um of wire and 817,264 vias, against 1,413,732 um in
``naturalist_ce_route_6``'s 92 minutes. The routed ECO, which routes every
net anew from its guides, started at 12:20.

The routed ECO read setup -77.7 ps (TNS -3.09 ns) at SS and hold -4.7 ps
at FF on the extracted wires before its repair, against -80.0 ps and
-5.5 ps in ``naturalist_ce_route_6``. Its clock step found 58 groups of
17,430 registers at -29.8 to +53.3 ps about the slices' mean register
arrival (565.5 ps at SS) and changed the delay chains of 24 groups (13 stages
added, 14 removed), leaving the groups at
-8.7 to +10.1 ps, one of them outside 10 ps. Its repair reached setup +11.3 ps at SS and hold +9.0 ps
at FF on estimated wires for the changed nets, with 1,616 cells added,
resized or moved (1,689 in ``naturalist_ce_route_6``). Its detailed route
of all 64,753 nets took 1 h 46 min and ended with 0 markers after six
passes (32,661 after the first), 1,414,721 um of wire and 825,181 vias. The
ECO database was written at 14:18, 1 h 58 min after the stage started,
with no stop on a pin without an access point.

The split stage started at 14:21: against 288 ps (the 320 ps slew limit
less 10%) it listed 26 routed pins, put a repeater on 14 nets
(``scan_mode`` has no single driver and was left) and routes all
64,767 nets again.

Slice sign-off with the release bars
------------------------------------

``signoff run signoff/ce_slice.toml --release -j 6 --out
build/signoff_release/ce_slice``, run in the same clone at commit 551eced
from 10:04 to 10:29 UTC on the slice's final database of this run, ended::

    PASS  lock         2 of 2 items passed, 0 s
    ...
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +15.3 ps and hold +3.3 ps in its figures
(``setup_slack_ns=0.015267 hold_slack_ns=0.003253``). Its 29 checks are the
28 of the slice's sign-off under ``make signoff`` and the lock check. The
three slice sign-offs inside ``make signoff`` list the lock check as not
applicable: the clone had no copy of the specification's locked limit files
beside it to compare against. One was put beside it before the release run,
and the lock check passed on it.

Clock insertion on the routed top, before the ECO
-------------------------------------------------

As in ``naturalist_ce_route_6``, ``make flat-clock`` was run on the routed
database before its ECO, from main's checkout in a folder of its own: the
netlist written from ``routed.odb`` (physical-only cells left out) and the
ECO stage's extracted ``routed.spef`` for both corners, with the slice's
final views of this run. It is an early read, not the final top's figure,
though the script labels its lines "sign-off":

==============================================  ===================  ===================
Figure                                          SS                   FF
==============================================  ===================  ===================
worst slice register or macro clock pin         592.1 ps             424.3 ps
mean                                            563.0 ps             394.8 ps
spread over slice registers and macros          63.7 ps              49.6 ps
spread of the slice clock pins                  3.5 ps               2.3 ps
top registers at slice ports about the mean     -29.0 to +22.5 ps    -23.3 to +4.6 ps
==============================================  ===================  ===================

The script passes (``flat clock: PASS``). The figures are within 0.6 ps of
``naturalist_ce_route_6``'s early read (591.5 ps, -29.5 to +23.7 ps), and
the earliest top register at a slice port is again within 1 ps of its
30 ps limit before the ECO moves any cell.

Split stage, threshold swap and a hold miss
-------------------------------------------

The split stage's route of all nets took 1 h 25 min and ended with
0 markers and 1,414,872 um of wire; its database was written at 15:52. On
its extracted wires the threshold swap read::

    eco_vt: routed slow setup WNS -6.3 ps TNS -12.5 ps, hold WNS 9.3 ps
    eco_vt: routed fast setup WNS 156.5 ps TNS 0.0 ps, hold WNS -0.8 ps
    eco_vt: 23 cells swapped to SLVT (L 1 R 22)
    eco_vt: final slow setup WNS 0.2 ps TNS 0.0 ps, hold WNS 9.3 ps
    eco_vt: final fast setup WNS 156.5 ps TNS 0.0 ps, hold WNS -0.8 ps

so the final top of this run misses hold at FF by 0.8 ps, which the swap
does not repair (in ``naturalist_ce_split_2`` the same stage read +0.1 ps).
The three paths under 0 ps run from a register straight to another with no
cell between them: ``u_hash_1.out_bucket[9]`` to crossbar register
``u_xbar.gen_bus[1].bus_word[265]`` (-0.8 ps, the capture clock 51 ps later
than the launch), ``u_hash_1.out_data[188]`` to ``bus_word[188]`` (-0.3 ps)
and ``u_job.snap_stalls[55]`` to the SI pin of ``u_mbist_ctl.result[8]``
(-0.2 ps). The final stage was built from this database, and the step
with the top's sign-off, which would have failed on it, was stopped at
16:08, five minutes in.

A new script, ``flow/common/eco_hold.tcl``, now runs in the top's
threshold-swap stage after the setup swap. For each path under a 1.0 ps
hold target at either corner it swaps one cell of the path, the launching
register first, to the next slower flavour of the same function, size and
pin shapes (SLVT to LVT, LVT to RVT), and keeps the swap only if that
path's hold slack grows and the worst setup slack at SS does not fall, so
no net is routed again. It was run from main's checkout on this run's
threshold-swapped database and the split stage's SPEF, in a folder of its
own (1 min 21 s at 4 threads), and read::

    eco_hold: routed fast setup WNS 156.5 ps TNS 0.0 ps, hold WNS -0.8 ps
    eco_hold: u_xbar.gen_bus[1].bus_word[265]$_DFF_P_/D -0.8 to +8.0 ps, ... SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
    ...
    eco_hold: 10 cells swapped to a slower flavour
    eco_hold: final slow setup WNS 0.2 ps TNS 0.0 ps, hold WNS 9.3 ps
    eco_hold: final fast setup WNS 156.5 ps TNS 0.0 ps, hold WNS 1.2 ps

Ten launching registers went from LVT to RVT, and hold at FF came to
+1.2 ps with setup at SS unchanged at +0.2 ps, on the flow's own timing of
the func constraints. The sign-off command's timing of that database was
not run. The change alters the threshold-swap stage's stamp, so the top
is redone from that stage: the clone was brought to commit e5c1576 and
``make top-final``, the last part of the top's flow step, was started in
it at 16:09. The next ``make signoff SIGNOFF_RESUME=1`` finds the top's
stages on their stamps and goes on to the sign-off step.

Also seen while reading the threshold-swap script: its setup margin
(``ECO_VT_SETUP_MARGIN``, 5 ps by its comment) is divided by 1,000 before
it is given to the timer, which takes the kit's unit, picoseconds, so the
swap stops at 0.005 ps rather than 5 ps. On this run's swapped database
the timer finds no setup path under ``-slack_max 0.005`` and four under
``-slack_max 5.0``, so the top's swap stopped at +0.2 ps with four paths
under the intended margin. It is left as it is for this release,
since a change would rebuild the slice's final stage too, and stands as an
open item.

The final top from commit e5c1576
---------------------------------

``make top-final`` in the clone at commit e5c1576 (16:09 to 16:21) redid
the threshold-swap stage, whose setup swap repeated the one above (23 cells
to SLVT) and whose hold swap, at the flow's 10 threads, repeated the probe
exactly (10 registers LVT to RVT; hold at FF +1.2 ps, setup at SS
+0.2 ps), and then the final stage and GDS. On that final top, by hand in
the same clone before the stop:

``make -j5 flat-timing flat-clock`` (16:27 to 16:38) passed both::

    flat: func slow setup wns 4.8 tns 0.0 violations 0 (sign-off)
    flat: func fast hold wns 1.2 tns 0.0 violations 0 (sign-off)
    flat: shift slow setup wns 1442.4 tns 0.0 violations 0 (sign-off)
    flat: shift fast hold wns 8.6 tns 0.0 violations 0 (sign-off)
    flat: capture ... and bist ...: setup 4.8, hold 1.2, no violation
    flat timing: PASS
    flat: clock slow insertion max 592.1 mean 562.4 ps (limit 600 at slow, plan 540) (sign-off)
    flat: clock slow spread of slice register and macro clock pins 65.1 ps (limit 100, plan 95) (sign-off)
    flat: clock slow 11017 top registers at slice ports -15.0 to +19.6 ps about the slices' mean (limit 30) (sign-off)
    flat: clock fast insertion max 424.7 mean 394.8 ps (limit 600 at slow, plan 540) (sign-off)
    flat clock: PASS

so the clock insertion is within its 600 ps limit on a final top for the
first time, with the top registers at the slice ports well inside their
30 ps (the ECO's clock step moved them from -29.0 ps before the ECO).

``signoff run signoff/naturalist_ce.toml`` with the slice's views of this
run and ``--only slack`` (a partial run, no sign-off) passed its 72 items
in 354 s, with setup +0.2 ps at SS and hold +1.2 ps at FF in its figures
(``setup_slack_ns=0.000211 hold_slack_ns=0.001154``). The top's full
sign-off, ``make verif-all`` on its netlists, ``make top-measure``, the IR
script and ``make handoff`` had not run at the stop; the next ``make
signoff SIGNOFF_RESUME=1`` runs them.

A second partial sign-off run, ``--only electrical,clocks,corners,parasitics``
with ``-j 8`` (16:41 to 16:48), failed the electrical check on one pin::

    FAIL  electrical   17 of 25 items passed, 376 s
            fail slew/func/SS: 1 pins over; worst _51610_/A 0.3501 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst _51610_/A 0.3223 ns (at most 0.32)
            (the same pin in shift, capture and bist)
    PASS  parasitics   3 of 3 items passed, 378 s
    PASS  corners      17 of 17 items passed, 379 s

``_51610_`` is the one load of the input port ``scan_mode``, an inverter
on the west side (the halfway point from the port's pin to it lies on the
die's west edge, at y = 146.6 um). The
split stage had listed the pin, but it splits only nets with a single cell
driver and logged ``scan_mode has no single cell driver, left``; the routed
ECO marks input port nets dont-touch to keep its hold repair off them. The
same run's clocks check passed (``PASS  clocks  44 of 44 items passed,
1493 s``), and it ended ``SIGNOFF FAIL naturalist_ce (not signed off): 3
passed; failed: electrical``, the other checks not run.

The split stage (``flow/common/eco_split.tcl``) now also splits a net
driven by one input port, from the port's pin location, after taking the
dont-touch mark off that net, and keeps every repeater's point at least
2 um inside the core so that the legaliser can place it. Its listing and
insertion part, cut off before legalisation and routing, was run from
main's checkout on this run's ECO database: it put the same 14 repeaters
at the same points as before and a fifteenth on ``scan_mode`` at
(3.1, 146.6) um. The legalisation, route and slew of the changed stage
have not run. The change alters the split stage's stamp, so the next
resume redoes the top from its split stage (about 1 h 50 min with the
threshold swap and final stage) before the sign-off step.

End of the run
--------------

The run did not go on. The machine was replaced before the next resume,
and its build folder went with it, so no database of this run remains.
The top RTL and both levels' constraints changed after it (commits
eafb5da, 06137c4 and 5418dc8), so the next release run, ``release_2``
(``runs/release_2.rst``), starts from an empty build folder on the new RTL.
The split stage's handling of port-driven nets runs for the first time
there.
