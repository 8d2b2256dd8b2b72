Repeaters on the top's long nets
================================

``naturalist_ce_split_2`` closes the slew item of run
``naturalist_ce_route_5``, whose final top had six pins over 0.32 ns at SS
(up to 0.453 ns at the end of the TCK trunk's branch). It is the split stage
of ``flow/top.mk`` (``make top-eco-split``), run from commit 654829f on the
routed ECO's database of ``naturalist_ce_route_5``, followed by the
threshold swap and the final stage.

Cause and fix
-------------

The routed ECO repairs slew on estimated wires and then routes every net
anew from its guide, so each routed net changes a little, and a net that
the estimate placed just under the limit can end over it. The clock net of
the TCK branch is not repaired by the ECO at all, only its driver sized.
``flow/common/eco_split.tcl`` reads the ECO's database with its extraction,
lists every pin whose routed slew comes within 10% of the limit
(``TOP_SPLIT_MARGIN``), and puts a BUFx12f halfway along the first
L-shaped path from the driver to those loads that lies off every slice (a
clock buffer on a clock net). It legalises the new cells alone and routes
every net anew from its guide, as the ECO does, since the trial that kept
the untouched wires (``naturalist_ce_split_1``) took 47 minutes a pass at
four threads and had not converged. The margin covers the nets that the
new route moves::

    eco_split: listing against 288 ps (limit 320 ps less 10%)
    eco_split: routed 22 pins over their slew limit
    eco_split: tck_root_branch_2_clk split at (20.4, 173.7) with BUFx12f_ASAP7_75t_SL for 1 of 1 loads
    eco_split: net15733 split at (23.9, 181.3) with BUFx12f_ASAP7_75t_R for 1 of 1 loads
    eco_split: 64791 nets to reroute

Fourteen repeaters went in: four in the west margin (the TCK branch and
three long-wire chains) and ten on nets in the spine between x = 398 and
825 um. The detailed route took 90 minutes at
ten threads (20.2 GB peak) and followed the routed ECO's marker counts
almost pass for pass::

    [INFO DRT-0199]   Number of violations = 32518.
    [INFO DRT-0199]   Number of violations = 5148.
    [INFO DRT-0199]   Number of violations = 3848.
    [INFO DRT-0199]   Number of violations = 133.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The new route cost setup at SS, which the threshold swap won back with 21
cells (15 in ``naturalist_ce_route_5``)::

    eco_vt: routed slow setup WNS -2.7 ps TNS -3.2 ps, hold WNS 9.7 ps
    eco_vt: routed fast setup WNS 159.3 ps TNS 0.0 ps, hold WNS 0.1 ps
    eco_vt: 21 cells swapped to SLVT (L 4 R 17)
    eco_vt: final slow setup WNS 5.5 ps TNS 0.0 ps, hold WNS 9.7 ps

Results
-------

=====================================  =========================  =========================
Figure                                 ``naturalist_ce_route_5``  ``naturalist_ce_split_2``
=====================================  =========================  =========================
pins over the slew limit at SS         6, up to 0.453 ns          0
setup WNS at SS (sign-off)             +1.0 ps                    +5.5 ps
hold WNS at FF (sign-off)              +0.8 ps                    +0.1 ps
router markers                         0                          0
hold buffers (``make top-measure``)    5.08%                      5.08%
SLVT cells (``make top-measure``)      9.0%                       9.1%
sign-off verdict                       SIGNOFF OPEN (slew)        SIGNOFF PASS
=====================================  =========================  =========================

The sign-off run on the final top (commit 3364469, 73 minutes at ten
cores, recorded in ``runs/signoff.csv``) passed every check::

    PASS  electrical   25 of 25 items passed, 678 s
    PASS  slack        72 of 72 items passed, 693 s
    PASS  ir           2 of 2 items passed, 1137 s
    PASS  lvs          7 of 7 items passed, 1524 s
    PASS  drc          3 of 3 items passed, 4005 s
    SIGNOFF PASS naturalist_ce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst routed slew is now 0.296 ns at SS. Hold at FF is +0.1 ps, on a
path from the hash unit of input 1 to the crossbar, and the worst setup at
SS is +5.5 ps. Static IR drop reads 1.45% on VDD and 1.29% on VSS, the
clock slew 51.8 ps at TT and the port skew 13.9 ps at SS. The DRC deck ran
on the command's 766 of 3,828 windows. A first run on commit 654829f was
stopped after its electrical check, which failed only on the pending row
for the slew that no pin broke any more.

On the same final top, ``make flat-timing`` passes in every mode: setup
+5.5 ps at SS and hold +0.3 ps at FF in func, capture and bist, with the SI
checks of the scan flip-flops set false where ``scan_en`` is held at 0
(``doc/flat_timing.rst``), and setup +1,451.7 ps and hold +8.8 ps in shift.
``make flat-clock`` reads 620.8 ps of worst insertion at SS (limit 600 ps),
591.8 ps on average, 61.8 ps of spread and the top registers at slice
ports -16.2 to +19.1 ps about the slices' mean, so the insertion stays
listed. ``make verif-all`` passed 19 of 19 on the final netlists of this
run and of ``ce_slice_route_6``.

What was not run
----------------

The split stage's route was judged only by the router's markers, the
threshold swap's timing and the sign-off run. The 10% margin was chosen,
not derived: it listed 22 pins, and no pin of the new route stands over
the limit, but a later route of a changed top could move a net by more.

Hold at FF has 0.1 ps of margin in the command's timing and 0.3 ps in flat
timing. A later route that moves a wire of those paths can break it, and
the split stage does not repair hold.
