Top bump map trial
==================

``naturalist_ce_bumps_1`` judges the top's static IR drop with the bumps on
one 50 um array, VDD and VSS alternating, against the plan's map, in which
each rail has its own 50 um array and VSS stands 25 um from VDD in both
directions. The plan's map puts a VDD and a VSS bump 35.4 um apart, under the
specification's 50 um pitch if that pitch is read as the distance between
any two bumps (design review row C5). The alternating map keeps the plan's
VDD sites, 77 for VDD and 76 for VSS, where the plan's map has 153 and 136.

The run is the sign-off ``ir`` check alone on the routed top of run
``naturalist_ce_route_5`` before its ECO (commit 3fe98eb), with a copy of
the top's sign-off configuration whose power sources came from
``scripts/top_floorplan.py sources --alternate``. Nothing else changed, so
the grid and the loads are those of the plan's figures. It took 915 s.

================================  ==========  ==========  ==========================
Bump map                          VDD         VSS         Run
================================  ==========  ==========  ==========================
the plan's, each rail at 50 um    1.45%       1.29%       ``naturalist_ce_route_5``
alternating on one 50 um array    1.93%       1.67%       ``naturalist_ce_bumps_1``
================================  ==========  ==========  ==========================

::

    FAIL  ir           1 of 2 items passed, 915 s
            fail drop/VDD: 1.9313 % (at most 1.8), 13.5 mV at u_slice_3 (746.982, 340.287)
            pass drop/VSS: 1.669 % (at most 1.8), 11.7 mV at u_slice_7 (746.982, 93.987)

The worst points lie in the slices of the east column, as on the plan's map.
The estimate of the review (about 1.9% on VDD and 1.6% on VSS) holds. On
the alternating map the top misses its 1.8% share by 0.13 points on VDD.
With the slice's 0.35% (run ``ce_slice_route_6``) the block's drop would be
2.28%, inside the 2.4% that the 3% allows at the design point, but the
top's limit is 1.8%.

The plan keeps its map, and the integration notes ask for it. The design
review keeps row C5 open with this figure. Not tried: more M9 straps at the
bump columns, which would change the grid and mean routing the top again.
