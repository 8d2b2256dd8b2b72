Top on the slice's final views, with the collector select change
================================================================

``naturalist_ce_route_5`` rebuilt the top from synthesis on the final views
of the signed-off slice (``ce_slice_route_6``), with the collector's select
on the registered pick (commit 7229404), the tree target at the routed
slice's 184.8 ps of insertion, and the routed ECO's clock-group and
input-port changes (commit fbb7652). Placement ran on 6 threads, the tree
and global route on 8, detailed routing on 10, from commit 3fe98eb.

.. image:: naturalist_ce_route_5.png
   :width: 480

The picture shows the placed top, cells coloured by unit. The collector
(orange) stands in the spine in three blocks, the first merge stage and the
queues of columns 0 and 1 forming the dense block at x = 290 to 345 um.

Stages
------

======================  ==========  ================================================
Stage                   Time        Result
======================  ==========  ================================================
synthesis, floorplan,   13 min 44   42,141 cells in the flow's synthesis report, the
placement                           slices as black boxes; ``make top-check`` passes
                                    in every mode after the shift check's port rule
                                    (below)
tree                    5 min 58    setup +0.5 ps, hold +8.0 ps at SS and +4.6 ps at
                                    FF on estimates; 6,948 hold buffers, 4.18% of
                                    cell area (limit 10%)
global route            5 min 13    0 overflow once M2, M4 and M6 keep 10% in
                                    reserve; 1,541,513 um
======================  ==========  ================================================

Tree stage, placement estimates at SS::

    post_cts: slow setup WNS 0.5 ps TNS 0.0 ps, hold WNS 8.0 ps
    post_cts: fast setup WNS 118.7 ps TNS 0.0 ps, hold WNS 4.6 ps
    post_cts: slices' mean register arrival 680.8 ps at slow, top registers -18.4 to +17.2 ps about it
    post_cts: top registers' mean 682.4 ps, hclk registers' mean 690.2 ps at slow

The slice clock pins came at 494.6 to 498.1 ps on estimates. With the
slice's 184.8 ps to its registers' mean and up to 23.5 ps beyond it, the
latest slice register stands near 706 ps, over the 600 ps limit as before.

Placed checks
-------------

``make top-check`` failed in shift mode on 270 unconstrained endpoints,
``m_axis_tdata`` and ``m_axis_tuser``. Those outputs come through their port
buffers from the collector's ``out_beat`` registers, which sit behind a clock
gate whose SE is held at 1 in shift, so OpenSTA passes them no clock edge.
The check already left register pins behind such a gate to sign-off, which
times them, but not output ports fed by them. It now follows an output
port's net back through buffers in the same way (commit d6d4ace)::

    check_placed: 0 unconstrained endpoints, 16880 behind clock gates held open by SE
    check_placed: PASS constraints/naturalist_ce_shift.sdc

Global route
------------

With the platform's 25% reserve on every layer, global routing did not
settle. Its congestion reports placed 20 to 40 overflowing cells, 1 to 3
tracks each on M2, M4 and M6, at x = 310 to 330 um and y = 180 to 230 um:
the collector's first merge stage, whose 270-bit select takes the
queue entries of columns 0 and 1, and the gated clock trees of those
entries. In a trial on the slice's early views before the select change,
the same spot settled after three extra iterations. After it, a second
trial stayed over through 30 extra iterations and three rounds of the
router dropping the clock nets' spacing rule, and so did this run, which
was stopped after 15 minutes. Why the select change moved the spot over
its limit was not found; the placements differ throughout, since each
trial placed the top anew. The die as a whole used 15% of its
routing resources.

A region adjustment over the spot (``set_global_routing_region_adjustment``
at 0.10 on the three layers) was tried first and cut the spot's capacity to
3 tracks a cell, 857 cells over after five iterations, so the router reads
the value as the share taken away in that region as well. The hook before
global routing (``flow/naturalist_ce/pre_global_route.tcl``) now sets M2,
M4 and M6 to keep 10% in reserve over the whole die. Global routing then
ended with no overflow on any layer after its first pass::

    Total         18029127       2460722           13.65%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:01:17

Detailed route
--------------

The detailed route (``make top-route`` on 10 threads) took 1 h 30 min,
1 h 25 min of it in the router, at 18.3 GB at its peak. Its markers after
each pass fell as ``naturalist_ce_route_4``'s had::

    [INFO DRT-0199]   Number of violations = 24215.    (pass 0)
    [INFO DRT-0199]   Number of violations = 4576.
    [INFO DRT-0199]   Number of violations = 3413.
    [INFO DRT-0199]   Number of violations = 149.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 0.       (pass 5)

So the 10% reserve on the horizontal layers cost the router nothing that
shows at the end.

Routed ECO
----------

The routed ECO's own timing of the routed top, on its extracted wires and
the flow's SDC, before any repair::

    eco: routed slow setup WNS -76.8 ps TNS -3428.0 ps, hold WNS -8.9 ps
    eco: routed fast setup WNS 98.0 ps TNS 0.0 ps, hold WNS -10.9 ps
    eco: routed 104 pins over their slew or capacitance limit

On the routed wires the slices' mean register arrival came to 597.1 ps at
SS, 84 ps earlier than on placement estimates, and the clock groups stood
-30.4 to +44.8 ps about it. The ECO's new clock step changed 29 of the 58
delay chains, adding 13 stages and removing 17, and left the groups -8.9 to
+11.2 ps about the mean. The ECO's repair then read setup +10.3 ps at SS and
hold +9.0 ps at FF, with estimated wires on the 3,489 nets to be routed
again::

    eco_clock: 58 groups, 17429 registers, slices' mean register arrival 597.1 ps at slow, groups -30.4 to +44.8 ps about it
    eco_clock: 143 routed stages, 20.9 ps a stage at slow
    eco_clock: u_collect.gen_queue[0].gen_entry[0].u_gate.u_icg +15.8 ps before, -1.4 ps after, 3 to 2 stages
    eco_clock: 29 of 58 groups changed, 13 stages added and 17 removed, groups -8.9 to +11.2 ps about the slices' mean 597.1 ps at slow (were -30.4 to +44.8), 1 outside 10 ps
    eco: 590 input port nets kept out of the repair
    eco: repaired slow setup WNS 10.3 ps, hold WNS 17.5 ps (estimated wires on changed nets)
    eco: repaired fast setup WNS 166.6 ps, hold WNS 9.0 ps (estimated wires on changed nets)

The ECO's detailed route, which kept the wires of the nets that the repair
had not touched, stopped on DRT-1231 (a pin without an access point) in
three tries, in the router's third pass each time, and each time on a
different flip-flop pin whose net the ECO had not changed:
``u_stream_in_0.pin_data[149]`` SE, ``u_hash_0.out_data[100]`` SE and
``u_hash_1.stage1_data[247]`` D. ``scripts/eco_run.sh`` routes a listed pin's
net anew in the next try, and a net routed anew never stopped the router.
The pins had their wires from the first route, and the router stopped when
a later pass ripped up such a wire. The reading taken here is that the
router keeps no access point for a pin that an old wire reaches, so the
failure lies in the router rather than in the placement. The router's
source was not read to confirm it. The slice's ECO showed the same, on
untouched cells, in ``ce_slice_route_6``.

The top's ECO therefore routes every signal net anew from its guides
(``ECO_REROUTE_ALL``, commit 6c10870), after the same repair. That try
finished in 1 h 34 min (1 h 30 min in the router, 20.9 GB at its peak) with
no marker::

    eco: 1768 cells added, resized or moved
    eco: 64777 nets to reroute
    [INFO DRT-0199]   Number of violations = 32138.    (pass 0)
    [INFO DRT-0199]   Number of violations = 5024.
    [INFO DRT-0199]   Number of violations = 3882.
    [INFO DRT-0199]   Number of violations = 133.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.       (pass 7)

The threshold swap that follows (``make top-eco-vt``) read the ECO'd top on
its own extraction and swapped 15 cells to SLVT::

    eco_vt: routed slow setup WNS -2.9 ps TNS -2.9 ps, hold WNS 9.9 ps
    eco_vt: routed fast setup WNS 147.0 ps TNS 0.0 ps, hold WNS 0.8 ps
    eco_vt: 15 cells swapped to SLVT (L 3 R 12)
    eco_vt: final slow setup WNS 1.0 ps TNS 0.0 ps, hold WNS 9.9 ps
    eco_vt: final fast setup WNS 147.0 ps TNS 0.0 ps, hold WNS 0.8 ps

The final database (``make top-final``, 10 min) holds 8,532 hold buffers,
5.08% of the top's own cell area (limit 10%), and 9.0% SLVT cells (``make
top-measure``). Its flow report reads 1.34% of static drop on VDD.

.. image:: naturalist_ce_route_5_routed.png
   :width: 480

The picture shows the final top's own wires from M1 to M7
(``scripts/top_layout_picture.py``): the spine's logic between the slice
rows and the M7 supply pairs (red) over each slice, whose own layout is
left out.

The routed top before its ECO
-----------------------------

A final database was made from the routed top without its ECO (``make
top-final -o build/naturalist_ce/eco_vt.odb``, 8 min 25 s), for the
measurements that the ECO hardly changes. ``make flat-clock`` on it, with the
final slice's netlist and parasitics, at SS::

    flat: clock slow insertion max 624.7 mean 594.5 ps (limit 600 at slow, plan 540) (sign-off)
    flat: clock slow spread of slice register and macro clock pins 64.6 ps (limit 100, plan 95) (sign-off)
    flat: clock slow spread of slice clock pins 3.4 ps (plan 20) (sign-off)
    flat: clock slow 11016 top registers at slice ports -29.8 to +24.2 ps about the slices' mean (limit 30) (sign-off)

============================================  ==============  ==============
Clock figure at SS (``make flat-clock``)      route_2         route_5
============================================  ==============  ==============
insertion, worst slice register or macro      800.2 ps        624.7 ps
insertion, slices' mean register arrival      652.1 ps        594.5 ps
spread over slice registers and macros        185.9 ps        64.6 ps
top registers at slice ports                  -70.6 to +69.2  -29.8 to +24.2
============================================  ==============  ==============

The spread and the top registers' balance now meet their limits (100 ps and
30 ps), and the insertion misses 600 ps by 24.7 ps. The clock wires on M6
and M7 and the slice's shorter tree (184.8 ps from its pin) made the
difference; the ECO moves the top's groups only.

The same database went through the sign-off checks that do not need the
RTL runs or the DRC deck (``signoff run signoff/naturalist_ce.toml --only
lock,placement,size,structure,grid,macros,routing,parasitics,corners,slack,
clocks,electrical,power,ir,lvs,goals`` with the final slice views, 33
minutes on 4 threads)::

    SIGNOFF FAIL naturalist_ce (not signed off): 8 passed; failed: macros, routing, ir, lvs, clocks, goals; open: slack, electrical

Macros, routing, IR drop, LVS and clocks failed only on pending rows that
nothing matched any more, and goals on the workload figure of the bench,
which this run left out. Their items:

=====================  =====================================================
Check                  Figure on the routed top before its ECO
=====================  =====================================================
macros                 the slice's final abstract, LEF and GDS agree
routing                no router marker, no short
lvs                    no short, no open (traced to the cells' and the
                       slices' pins)
ir                     1.45% on VDD and 1.29% on VSS against 1.8%, at the
                       459 and 816 bump points of ``power.sources``
clocks                 clock slew 50.6 ps at TT (0 of 17,571 pins over),
                       port skew 20.0 ps at SS on ``clk``
power                  524.3 mW at TT on the workload run
slack                  setup -76.8 ps at SS on 103 endpoints (worst
                       ``u_stream_in_1.skid_valid`` into
                       ``u_hash_1.stage1_row``), hold -11.2 ps at FF on 35
                       (``m_axis_tready`` into ``u_collect.skid_valid``)
electrical             104 pins over the slew limit at SS, up to 0.510 ns
=====================  =====================================================

The collector's stage select, route_4's worst setup path, is no longer
among the misses. The slack and slew misses are what the routed ECO
repairs; its run on this database was killed in its second try, for memory,
while the flat clock measurement and this sign-off run shared the machine
with it, so no ECO'd top exists yet. DRC, the RTL-level checks and the
final-netlist simulations were not run on this database.

Sign-off of the final top
-------------------------

The ECO'd final top went through every sign-off check (``signoff run
signoff/naturalist_ce.toml`` with the final slice views, ``-j 10
--record``, 72 minutes, nearly all of it in drc) at commit 77fa2c1::

    SIGNOFF FAIL naturalist_ce (not signed off): 26 passed; failed: drc, slack; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

drc and slack failed only on seven pending rows that nothing matched any
more (setup at SS, hold at FF, SS and TT, and the DRC rules M4.S.2, M6.W.2
and M7.W.2). With those rows removed (commit 8e30ab1), a second run of the
same database and views (71 minutes) ended::

    SIGNOFF OPEN naturalist_ce (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The one open item is slew. The figures below are the same in both runs.

=============  =====================================================================
Check          Figure on the final top
=============  =====================================================================
slack          setup +1.0 ps at SS (``u_stream_in_1.skid_valid`` into
               ``u_hash_1.stage1_row``), hold +0.8 ps at FF and +9.9 ps at SS,
               in every mode; shift setup +1,445 ps
electrical     6 pins over 0.32 ns at SS, up to 0.453 ns at
               ``tck_root_branch_3/A`` (open)
clocks         clock slew 51.6 ps at TT (0 of 17,571 pins over), port skew 13.7 ps
               on ``clk`` at SS (limit 50)
drc            0 markers in judged rules on 766 of 3,828 windows; 459,702
               markers in 18 rules that stock blocks break too
lvs, routing   no short, no open, no router marker
ir             1.45% on VDD and 1.29% on VSS against 1.8%
power          524.4 mW at TT on the workload run, 504.3 mW of it in the slices
bench          17 of 17 runs, 2,000 records per 1,000 cycles
coverage       98.9% lines, 94.3% branches
mutants        27 of 30 (survivors 11, 13 and 16, as in ``runs/mutants.rst``)
               and 17 of 20 on the control draw
gatesim,       24 of 24 gate-level runs; the final netlist equals the
equiv, rtl     synthesised one with ``scan_en`` low
levels, goals  the slice's run passes on the same GDS; the workload goals met
=============  =====================================================================

The six slew pins are the input of the TCK trunk's branch buffer at the end
of its longest wire, which the ECO does not repair since it is a clock net,
the inputs of three long-wire buffers, and both ends of one AO21x1 net. The
ECO judged its repair on estimated wires, and routing every net anew left
these over the limit. Fixing them needs another routed ECO, which was not
run.

Own checks on the final top
---------------------------

``make top-measure``: 8,532 hold buffers, 5.08% of the top's own cell area
(11.81% in ``naturalist_ce_route_2``), and 9.0% SLVT cells.

``make flat-clock`` with the final slice's netlist and parasitics::

    flat_timing: RESULT clock slow insertion max 622.7 mean 592.8 ps (limit 600 at slow, plan 540) (sign-off)
    flat_timing: RESULT clock slow spread of slice register and macro clock pins 63.9 ps (limit 100, plan 95) (sign-off)
    flat_timing: RESULT clock slow 11016 top registers at slice ports -15.5 to +19.4 ps about the slices' mean (limit 30) (sign-off)
    flat_timing: RESULT clock fast insertion max 436.0 mean 410.8 ps (limit 600 at slow, plan 540) (sign-off)

The insertion misses 600 ps by 22.7 ps, as before the ECO, and the spread
and the top registers' balance stay within their limits.

``make flat-timing`` fails on setup at SS in func, capture and bist,
-27.5 ps on 5 endpoints; hold passes in every mode (+0.8 ps at FF) and shift
setup too (+1,445.1 ps). Every failing endpoint is the first scan
flip-flop's SI of a slice chain, fed from the previous slice's lockup latch
over the top's wire::

    u_slice_5/gen_bank[2].u_bank/slot_value[124]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 1545.0 1572.5  -27.5 (VIOLATED)
    u_slice_0/gen_bank[2].u_bank/slot_value[124]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 1550.4 1563.1  -12.8 (VIOLATED)
    u_slice_5/gen_bank[0].u_bank/slot_value[118]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 1523.0 1535.5  -12.5 (VIOLATED)

The latch opens on the falling edge, so at 1 GHz the path has half a cycle,
and the receiving slice's own hold buffers on its ``scan_in`` take 128 ps
of it. The kit's scan flip-flop keeps a setup check on SI that no SE value
turns off, so the path is timed in every mode, although with ``scan_en``
low the flip-flop takes D. The top's sign-off, which times the slices by
their Liberty views, passes these paths. The miss stays listed; no
exception was added.

``make verif-all VERIF_SLICE_STAGE=final VERIF_TOP_STAGE=final`` passes all
19 targets on the final netlists of this run and of ``ce_slice_route_6``:
scan shift through the four top chains of 26,714 to 26,724 flip-flops and
the four slice chains, memory BIST from the TAP with every macro clean and
with one faulty macro reported alone, and the four-state reset checks,
including the top with its resets released one after another (``irq``
unknown from 548 ns in ``naturalist_ce_route_2``).
