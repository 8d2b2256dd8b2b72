Repeaters on the final top's long nets (trial)
==============================================

``naturalist_ce_split_1`` tries a small routed ECO for the six slew pins that
keep the top's sign-off open (run ``naturalist_ce_route_5``). The routed
ECO of that run judged its repair on estimated wires, and once it had
routed every net anew these pins stood over 0.32 ns at SS::

    tck_root_branch_3/A                     0.320000    0.452806   -0.132806 (VIOLATED)
    wire8589/A                              0.320000    0.389039   -0.069039 (VIOLATED)
    wire8592/A                              0.320000    0.371374   -0.051374 (VIOLATED)
    wire6899/A                              0.320000    0.335237   -0.015237 (VIOLATED)
    _44766_/B1                              0.320000    0.331926   -0.011926 (VIOLATED)
    _44765_/Y                               0.320000    0.325336   -0.005336 (VIOLATED)

Each is the far end of one long net: the TCK trunk's branch from the
southwest corner up the west margin to the spine, three buffers of long
wire chains between the west margin and the spine, and one AO21x1 that
drives 85 um. The full ECO (``flow/common/eco.tcl``) would repair every net
on Steiner estimates and repair timing to its margins again, so
``flow/common/eco_split.tcl`` does only this: it reads the routed database
with its extraction, lists the pins over the slew limit, puts a BUFx12f
halfway along the first L-shaped path from each driver to its loads that
lies off every slice (a clock buffer on the TCK net), legalises the new
cells alone, and routes only their nets again. It reads the net guides
that the routed ECO wrote into the database, since the flow's
``route.guide`` names nets that the ECO removed (GRT-0234).

A first version moved a halfway point that fell on a slice to the slice's
edge at the driver's x, which put the TCK repeater next to its driver and
two others 100 um short of halfway. It was stopped before routing, and the
script now takes the other L-shaped path instead. The run on ``eco_vt.odb`` (4 threads)
placed the five repeaters::

    eco_split: routed 6 pins over their slew limit
    eco_split: _22526_ split at (709.3, 204.2) with BUFx12f_ASAP7_75t_R for 1 of 1 loads
    eco_split: tck_root_branch_2_clk split at (20.4, 173.7) with BUFx12f_ASAP7_75t_SL for 1 of 1 loads
    eco_split: net15733 split at (23.9, 181.3) with BUFx12f_ASAP7_75t_R for 1 of 1 loads
    eco_split: net15768 split at (34.4, 180.8) with BUFx12f_ASAP7_75t_R for 1 of 1 loads
    eco_split: net15767 split at (31.0, 180.8) with BUFx12f_ASAP7_75t_R for 1 of 1 loads
    eco_split: 10 nets to reroute

The detailed route's first pass took 47 minutes over the whole die and
ended with 770 markers::

    [INFO DRT-0199]   Number of violations = 770.

The second pass stood at 639 markers halfway through, 20 minutes in, when
the route was stopped with the rest of the work, so this trial
has no routed database, no slew figure and no timing. Routing ten nets
this way costs as much per pass as routing the whole top. The stage is not part of
``make`` yet. Not known: whether the later passes clear the markers, and
whether the router stops on DRT-1231 here as in the ECOs that kept the
untouched wires.
