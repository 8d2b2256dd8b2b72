Runs
====

Each run that decided something has a record here. Timing is at placement
with ideal clocks unless the stage says otherwise, and the area is the
placed standard-cell area, macros aside.

=========================  =========  ==========  ==========  =========  ========  =======  ===============
Run                        Stage      WNS (SS)    TNS (SS)    Hold (FF)  Overflow  DRC      Area
=========================  =========  ==========  ==========  =========  ========  =======  ===============
``ce_slice_place_1``       placed     -12.2 ps    -46.9 ps    -11.0 ps   not run   not run  6,743 um2
``ce_slice_place_2``       placed     -30.7 ps    -231.6 ps   -11.1 ps   not run   not run  6,560 um2
``ce_slice_cts_1``         cts        0.0 ps      0.0 ps      +1.7 ps    not run   not run  7,555 um2
``ce_slice_route_1``       grt        -13.6 ps    not read    +5.0 ps    0         not run  7,598 um2
``ce_slice_route_1``       routed     -26.7 ps    -180.2 ps   -4.3 ps    0         0        7,598 um2
``ce_slice_route_2``       placed     +23.1 ps    0.0 ps      -12.4 ps   not run   not run  not read
``ce_slice_route_2``       grt        -22.5 ps    not read    -21.5 ps   0         not run  not read
``ce_slice_route_2``       routed     -41.7 ps    -967.8 ps   -28.9 ps   0         0        7,531 um2
``ce_slice_route_3``       cts        +3.6 ps     0.0 ps      +2.9 ps    not run   not run  not read
``ce_slice_route_3``       grt        +1.0 ps     not read    -48.6 ps   0         not run  not read
``ce_slice_route_3``       routed     -85.9 ps    -986 ps     -47.6 ps   0         0        7,727 um2
``ce_slice_eco_2``         routed     -1.1 ps     -1.2 ps     -3.3 ps    0         0        7,771 um2
``naturalist_ce_place_1``  synthesis  not placed  not placed  not run    not run   not run  about 8,000 um2
``naturalist_ce_place_2``  placed     -599.9 ps   -132.9 ns   -169.0 ps  not run   not run  10,902 um2
``naturalist_ce_place_3``  placed     -749.6 ps   -52.2 ns    -1.9 ps    not run   not run  not read
``naturalist_ce_place_4``  placed     -432.1 ps   -206.1 ns   -2.1 ps    not run   not run  11,558 um2
``naturalist_ce_place_4``  repaired   -193.7 ps   -0.27 ns    -2.1 ps    not run   not run  11,558 um2
``naturalist_ce_place_5``  repaired   -62.2 ps    -0.84 ns    -2.0 ps    not run   not run  not read
``naturalist_ce_place_5``  repaired   -5.0 ps     -77.5 ps    -2.1 ps    not run   not run  11,603 um2
``naturalist_ce_route_1``  cts        -690.4 ps   -4.30 ns    -71.5 ps   not run   not run  13,331 um2
``naturalist_ce_route_1``  grt        -446.9 ps   not read    not read   0         not run  13,331 um2
``naturalist_ce_route_2``  cts        -32.4 ps    -81.5 ps    +4.6 ps    not run   not run  not read
``naturalist_ce_route_2``  grt        not read    not read    not read   0         not run  not read
``naturalist_ce_route_2``  routed     -81.1 ps    -13.08 ns   -34.9 ps   0         7        13,880 um2
``ce_slice_route_4``       cts        +2.4 ps     0.0 ps      +4.5 ps    not run   not run  not read
``ce_slice_route_4``       grt        not read    not read    -212.3 ps  0         not run  not read
``ce_slice_route_5``       cts        +11.2 ps    0.0 ps      +1.4 ps    not run   not run  not read
``ce_slice_route_5``       grt        +0.05 ps    0.0 ps      -79.6 ps   failed    not run  not read
``naturalist_ce_route_3``  cts        -0.8 ps     -0.8 ps     +4.6 ps    not run   not run  not read
``naturalist_ce_route_3``  grt        not read    not read    not read   failed    not run  not read
``naturalist_ce_route_4``  cts        +1.0 ps     0.0 ps      +4.6 ps    not run   not run  12,052 um2
``naturalist_ce_route_4``  grt        not read    not read    not read   0         not run  12,052 um2
``naturalist_ce_route_4``  routed     not read    not read    not read   0         0        not read
``ce_slice_route_6``       cts        +0.7 ps     0.0 ps      +4.7 ps    not run   not run  not read
``ce_slice_route_6``       grt        +2.4 ps     0.0 ps      +5.0 ps    0         not run  not read
``ce_slice_route_6``       routed     +15.3 ps    0.0 ps      +3.3 ps    0         0        7,399 um2
``naturalist_ce_route_5``  cts        +0.5 ps     0.0 ps      +4.6 ps    not run   not run  not read
``naturalist_ce_route_5``  grt        not read    not read    not read   0         not run  not read
``naturalist_ce_route_5``  routed     -76.8 ps    -3.43 ns    -10.9 ps   0         0        not read
``naturalist_ce_route_5``  final      +1.0 ps     0.0 ps      +0.8 ps    0         0        12,249 um2
``naturalist_ce_split_2``  final      +5.5 ps     0.0 ps      +0.1 ps    0         0        12,253 um2
``naturalist_ce_route_6``  cts        +0.2 ps     0.0 ps      +4.8 ps    not run   not run  not read
``naturalist_ce_route_6``  grt        not read    not read    not read   0         not run  not read
``naturalist_ce_route_6``  routed     -80.0 ps    -3.36 ns    -5.5 ps    0         0        not read
``release_2`` slice        final      +15.3 ps    0.0 ps      +3.3 ps    0         0        7,399 um2
``release_2`` top          cts        -0.1 ps     -0.1 ps     +4.5 ps    not run   not run  not read
``release_2`` top          grt        not read    not read    not read   0         not run  not read
``release_2`` top          routed     -102.1 ps   -3.27 ns    -6.9 ps    0         0        not read
``release_2`` top          final      +10.7 ps    0.0 ps      +1.5 ps    0         0        12,251 um2
``release_3`` top          cts        -0.3 ps     -0.3 ps     +4.8 ps    not run   not run  not read
``release_3`` top          grt        not read    not read    not read   0         not run  not read
``release_3`` top          routed     -68.1 ps    -1.00 ns    -4.8 ps    0         0        not read
``release_3`` top          threshold  +9.0 ps     0.0 ps      -45.4 ps   0         0        not read
``release_3`` top          final      +9.4 ps     0.0 ps      +5.6 ps    0         0        12,222 um2
=========================  =========  ==========  ==========  =========  ========  =======  ===============

The routed figures of ``ce_slice_route_3``, ``ce_slice_route_6`` and
``naturalist_ce_route_2`` come from their sign-off runs, and those of
``naturalist_ce_route_5`` from its routed ECO's timing before repair with extracted parasitics (routed) and from its sign-off run
(final, after the ECO and the threshold swap), and those of
``naturalist_ce_split_2`` from the sign-off run of the final top after the
split stage; the top's hold
figure is function mode's, and shift's is worse (-84.1 ps at SS). The DRC
column of a routed row counts the router's markers.

The slice's hold at global route is the flow's repair's last figure at SS
(``ce_slice_route_4`` stopped there; ``ce_slice_route_5``'s incremental
route after repair failed on congestion). The top's area at the tree stage
is the standard-cell area that ``scripts/slice_cells.py`` reads.

The tree-stage figures of ``naturalist_ce_route_1`` come from the flow's
own report, before the reset inputs lost their reference pin, on placement
parasitics. Its global-route figure is the first line of the stalled repair.

The tree trials ``naturalist_ce_tree_1`` and ``naturalist_ce_tree_2`` ran
the tree stage alone on a placed top and have no row here.

The rows of ``naturalist_ce_route_6`` hold what had run when they were
written (``runs/naturalist_ce_route_6.rst``); its routed row, like
``naturalist_ce_route_5``'s, is its routed ECO's timing before repair.
Its databases were lost with the machine before the ECO finished.

The release run ``release_1`` (``runs/release_1.rst``) was one ``make
signoff`` from a clean clone; its databases were lost with the machine
before it ended. The release run ``release_2`` (``runs/release_2.rst``) is
one ``make signoff`` of the current RTL. Its slice row comes from the
slice's sign-off run with the release bars, and its top rows from the flow's
tree stage, global route, the routed ECO's timing before repair and the
sign-off run of the final top, which failed on crossings, clock slew and
one pin's slew. The release run ``release_3`` (``runs/release_3.rst``) is
one ``make signoff`` of the RTL of commit 838829a; its rows hold what had
run when they were written, the routed row being its routed ECO's timing
before repair and the threshold row the threshold stages' last reading on
the split stage's extracted wires, which the stopped sign-off of that
layout matched (hold -45.4 ps at FF on four scan-in paths), and the final
row the signed-off top after the last stage (``SIGNOFF PASS naturalist_ce:
30 passed``). Its slice row would repeat ``release_2``'s, since the slice
stages' inputs did not change.

The power trials ``naturalist_ce_grid_1`` (top grids on a placed top) and
``naturalist_ce_bumps_1`` (an alternating bump map on the routed top)
judge static IR drop only and have no row here, and neither has the
unfinished slew trial ``naturalist_ce_split_1``.
