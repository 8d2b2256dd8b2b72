ECO on the routed top
=====================

``naturalist_ce_eco_1`` ran ``make top-eco`` (``flow/common/eco.tcl`` with
``flow/naturalist_ce/eco_pre.tcl`` and ``eco_post.tcl``, 5 threads, from
commit c68dd77) on the routed database of ``naturalist_ce_route_2``, with
the slice views of ``ce_slice_route_3``. It is the top's first ECO.

What it does
------------

- The power grid's stacked vias get at most four rows or columns of cuts.
  The drc of ``naturalist_ce_route_2`` found 529 M6 and 1,252 M7 pads over
  the 0.64 um width limit on them. Seven via definitions change, and with
  them every via that uses them; no wire moves::

      eco: via VIA56_14_1_114_114 from 14 x 1 cuts to 4 x 1: M5 0.120 x 0.396, M6 0.046 x 0.396
      eco: via via6_7_120_1600_14_1_114_114 from 14 x 1 cuts to 4 x 1: M6 0.054 x 0.374, M7 0.032 x 0.396
      eco: via via6_7_1600_288_3_12_114_114 from 3 x 12 cuts to 3 x 4: M6 0.688 x 0.288, M7 0.630 x 0.260
      eco: via via6_7_1002_288_3_7_114_114 from 3 x 7 cuts to 3 x 4: M6 0.660 x 0.288, M7 0.630 x 0.260

  The grid script of the flow takes the same limit (``-max_rows 4`` and
  ``-max_columns 4``) for a rebuilt top; that has not run.
- The five nets of the router's seven markers lose their wires and are
  routed again.
- scan_out[0] to scan_out[3], driven straight from their flip-flops, get a
  BUFx4f beside their pins.
- The common part repaired slew (74 buffers in 76 nets, 25 resized),
  setup (177 cells resized, 121 of them by Vt, 29 pin swaps) and hold in
  function (50 hold buffers for 2,639 endpoints), then hold in shift (10
  more).

Read with the flow's SDC again, the routed top gave sign-off's own
figures::

    eco: routed slow setup WNS -81.1 ps TNS -13078.4 ps, hold WNS -17.7 ps
    eco: routed fast setup WNS 131.2 ps TNS 0.0 ps, hold WNS -34.9 ps
    eco: routed 97 pins over their slew or capacitance limit
    eco: shift slow hold before repair 29.5 ps
    eco: shift fast hold before repair -3.4 ps
    eco: repaired slow setup WNS -30.3 ps, hold WNS 29.5 ps (estimated wires on changed nets)
    eco: repaired fast setup WNS 137.6 ps, hold WNS 5.0 ps (estimated wires on changed nets)
    eco: 3548 cells added, resized or moved
    eco: 7092 nets to reroute

Before the SDC was read again, the same session read -379.9 ps of setup
and -444.6 ps of hold (``scan_en`` into a crossbar scan-enable pin, timed
from an ideal clock against a 571.8 ps capture clock), from the constraints
that the routed database keeps. That session was stopped before its repair.

Two figures of this session are not sign-off's. Shift hold read 29.5 ps at
SS before the repair, where sign-off's shift mode reads -84.1 ps on the
snapshot copy from ``u_job`` (clk) into ``u_regs`` (hclk); the flow's SDC
with shift's read on top of it does not time those paths as sign-off does,
and why was not found. And 25 pins stayed over their slew limit after the
repair: they are output ports, which the script's split of long nets does
not take, since it looks for cell pins.

Detailed route
--------------

==================================================  ===========================
Try                                                 Result
==================================================  ===========================
untouched nets' guides cleared                      7,083 markers at 50% of the
                                                    first pass after 18
                                                    minutes; stopped, since the
                                                    slice's route with cleared
                                                    guides did not converge
1: every net keeps its guides                       stopped in the first pass
                                                    after 38 minutes: DRT-1231
                                                    on ``u_collect.gen_queue[1]``
                                                    ``.gen_entry[1].value[116]``
                                                    ``/D``
2: as 1, with that pin's net routed anew            died 5 minutes in, before
                                                    its route: the ECO script
                                                    was edited while it ran,
                                                    and the session read a
                                                    line half old, half new
                                                    (``global_route
                                                    -end_incputs``)
3: as 2, with the margins and the split of          stopped after its repair:
   commit e1da180                                   10 ps more of hold margin
                                                    changed 13,448 cells
4: as 3, with 4 ps more of hold margin              6,313 cells changed, 12,543
   (commit 02b6364)                                 nets to route; its route
                                                    had not ended when this
                                                    was written
==================================================  ===========================

OpenROAD reads a script as it runs it, so a script must not change while a
session that runs it is open; the later tries were started only after the
edits, and no script was changed while they ran.

So the top has no ECO'd database yet, and every figure of
``naturalist_ce_route_2`` stands. The fourth try's repair read, on
estimated wires for the changed nets::

    eco: repaired slow setup WNS -30.3 ps, hold WNS 30.5 ps (estimated wires on changed nets)
    eco: repaired fast setup WNS 137.6 ps, hold WNS 9.0 ps (estimated wires on changed nets)
    eco: 6313 cells added, resized or moved
    eco: 12543 nets to reroute

Setup stops at -30.3 ps because the script's setup repair only sizes cells
and swaps pins: buffering and buffer removal stay off on a routed layout
(RSZ-0074, ``ce_slice_eco_1``).
