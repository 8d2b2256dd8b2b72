Release run 2
=============

``release_2`` is one ``make signoff`` of the current RTL from a clean clone,
on a new machine whose build folder was empty. Since ``release_1`` the top
RTL has changed (commit 06137c4: no accepted record is lost when ABORT
meets backpressure, a transfer on the first or second ``hclk`` edge after
``hresetn`` is taken, and every job end sets ``IRQ_STATUS`` bit 0), and so
have the constraints of both levels: shift timing leaves ``scan_en`` free
(commit eafb5da) and ``hresetn`` is bounded by 970 ps on chip (commit
5418dc8). No layout of either level existed for that RTL.

The slice inputs of the run's commit are those of commit eafb5da, so the
slice flow was started first, at 23:43 UTC on 2026-12-27, as ``make
slice-final slice-views`` in the clone at that commit, while the top RTL
was being mended. During the slice's routed ECO the clone was brought to
commit 4c2314c, which mends the threshold swap's setup margin (5 ps, where
it had taken 0.005 ps), so the slice's threshold swap ran with the mended
script, as the run's commit has it. ``make signoff`` then runs at the run's commit in the
same clone. Its slice step finds every slice stage's stamp unchanged, and
its later steps rebuild the top and run every check. This record holds what
had run when it was written.

Slice, before routing
---------------------

On the placed slice at commit eafb5da, ``make slice-check`` passes in every
mode. In shift, with ``scan_en`` free, the placed check finds no
unconstrained endpoint and now excuses none; with ``scan_en`` held at 1 it
had excused 8,548 endpoints behind clock gates (``ce_slice_place_2``)::

    == placed gate: shift
    check_placed: 0 unconstrained endpoints
    check_placed: PASS constraints/ce_slice_shift.sdc

``make slice-timing`` on the same placement (ideal clocks, before hold
repair) reads, in shift::

    timing_report: slow setup WNS 1886.2 ps TNS 0.0 ps, hold WNS 10.1 ps
    timing_report: fast setup WNS 1927.6 ps TNS 0.0 ps, hold WNS -2.2 ps

Slice flow
----------

The slice flow ran from 23:43 to 03:02 UTC (3 h 19 min at 8 threads). Its
detailed route ended with 0 violations. The routed ECO stopped twice on
DRT-1231 at a pin without an access point, as in every clean build, and
its third try wrote the database::

    eco_run: try 1 stopped with DRT-1231; pins now listed: u_ingress/gen_input\[0\].u_fifo/gen_entry\[0\].data\[217\]$_DFF_P_/D
    eco_run: try 2 stopped with DRT-1231; pins now listed: ... u_probe/u_walk/gen_entry\[0\].data\[54\]$_DFF_P_/SI u_probe/p1_record\[48\]$_DFF_P_/SI
    eco_run: try 3 wrote .../build/ce_slice/eco.odb

With the mended margin the threshold swap took every path under 5 ps at
SS, on the ECO's extracted parasitics::

    eco_vt: routed slow setup WNS -4.9 ps TNS -11.4 ps, hold WNS 13.6 ps
    eco_vt: routed fast setup WNS 114.3 ps TNS 0.0 ps, hold WNS 3.3 ps
    eco_vt: 16 cells swapped to SLVT (L 12 R 4)
    eco_vt: final slow setup WNS 9.8 ps TNS 0.0 ps, hold WNS 13.6 ps

.. image:: release_2_slice.png
   :width: 480
   :alt: the final slice of release_2

The picture (``make slice-picture``) shows the final slice: the eight
macros along the north edge with the hatched bank channels between them,
the cell density of the logic band below them, and the spine pins on the
south edge.

Slice sign-off
--------------

The slice's sign-off in ``make signoff`` (03:02 to about 03:25 UTC) passed
every check but the record::

    PASS  slack        72 of 72 items passed, 404 s
    PASS  clocks       20 of 20 items passed, 1168 s
    PASS  gatesim      16 of 16 items passed, 651 s
    FAIL  record       14 of 16 items passed, 0 s
            fail exceptions: 2, recorded as 3 (within 0.02)
            fail timed_endpoints: 1.0647e+05, recorded as 95252 (within 1.91e+03)
    SIGNOFF FAIL ce_slice (not signed off): 28 passed; failed: record

Both record misses follow from the constraint change. Shift no longer holds
``scan_en`` with case analysis, so the slice has one exception fewer and
11,217 more timed endpoints, the scan enables and clock-gate test enables.
``runs/signoff.csv`` now holds this run's figures (commit below), and the
slice's sign-off is run again with them. In shift, the clocks check now
counts all 11,189 registers as port registers, since ``scan_en`` reaches
each, and holds them to 0.5 ns, 5% of the shift period::

    pass port_skew/shift/SS/clk 0.032278 ns (at most 0.5), ...; 0 of 11189 port registers over

The other figures equal those of ``ce_slice_route_6``: setup +15.3 ps at
SS (+1,874.3 ps in shift), hold +3.3 ps at FF in function and in shift,
port skew 32.3 ps in function, clock slew 49.3 ps at TT, 7,399.2 um2 of
cells and 536,518 um of wire.

With ``runs/signoff.csv`` updated (commit 6f6d77b), the slice's sign-off
with the release bars and the locked limits compared (``signoff run
signoff/ce_slice.toml --release -j 6``, 03:28 to 03:56 UTC, beside the top's
flow) passed::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Read from that run's timing tables in shift, ``scan_en`` reaches 11,217
scan enables and clock-gate test enables. Its worst setup slack is
+5,410.0 ps at SS against the 6 ns left after its 4 ns input budget, so it
settles within about 0.6 ns of the pin, and its worst hold slack is
+21.6 ps at FF.

``make slice-measure`` did not run inside ``make signoff``, since the
failed sign-off before it stopped that step's recipe; the step now runs
the measures after a failed sign-off too. Run by hand on the
same slice it passes: 184.8 ps of insertion from the clock pin at SS,
registers -32.3 to +23.5 ps about their mean, SRAM clocks 10.5 to 23.7 ps
ahead, 22.7% SLVT cells (11,073 of 48,827) and 8.28% hold buffers.

Top, up to global route
-----------------------

The top was synthesised, placed and checked from 03:02 to about 03:45
UTC. The placed checks pass in every mode, and shift, with ``scan_en``
free, has no unconstrained endpoint and excuses none (``naturalist_ce_route_5``
had excused 16,880 behind clock gates held open by SE). The early sign-off
run on the placed top passes lock, placement, exceptions, constrained and
sdc. The tree stage (to 04:00) balanced 58 register groups and left the
slice pins at 479.8 to 482.6 ps from the clock pin, with estimated setup
-0.1 ps at SS and hold +4.5 ps at FF::

    post_cts: slices' mean register arrival 665.7 ps at slow, top registers -19.7 to +37.4 ps about it
    post_cts: slow setup WNS -0.1 ps TNS -0.1 ps, hold WNS 6.7 ps
    post_cts: fast setup WNS 110.3 ps TNS 0.0 ps, hold WNS 4.5 ps

Global route (to 04:05) has no overflow and 1,542,657 um of wire::

    Total         18028876       2462889           13.66%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1542657 um

Detailed route ran from 04:06 to 06:00 UTC (1 h 54 min at the flow's
thread count) and ended with 0 violations and 1,415,568 um of wire. On the
routed top's extracted parasitics the routed ECO read, before repair::

    eco: routed slow setup WNS -102.1 ps TNS -3271.5 ps, hold WNS -3.3 ps
    eco: routed fast setup WNS 161.0 ps TNS 0.0 ps, hold WNS -6.9 ps
    eco_clock: 58 groups, 17447 registers, slices' mean register arrival 569.1 ps at slow, groups -17.2 to +50.5 ps about it

Its clock-group step brought the groups to -9.6 to +12.1 ps about the
slices, and its setup repair on estimated wires went from -24.6 ps to
+12.3 ps at SS (15 cells resized), as in ``release_1`` (-77.7 ps routed,
+11.3 ps estimated). The session's stop ended the run there.

Top, routed ECO and split stage
-------------------------------

``make signoff SIGNOFF_RESUME=1`` went on in the same clone at commit
faaedfc from 06:34 UTC on 2026-12-28. Commit 15a218c, which gives the
top's rows of runs/signoff.csv the current constraints' figures, was
pulled into the clone at about 07:05, before the top's sign-off reads it;
it changes no flow input. Its slice step and the stages up to the top's
route found their stamps unchanged. The slice's sign-off ran again beside
the top's flow and passed with the record that commit 6f6d77b gave it::

    SIGNOFF PASS ce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``make slice-measure`` passed in the same step. The top's placed
checks passed again in every mode, with 0 unconstrained endpoints.

The routed ECO ran from the kept routed database from about 07:30 to
09:25 UTC and repeated the stopped run's figures: the clock-group step
changed 29 of 58 groups (8 stages added, 23 removed) and left them at
-9.6 to +12.1 ps about the slices' mean of 569.1 ps at SS, two groups
outside 10 ps (``u_hash_1.u_gate_stage3``, +12.1 ps late with no stage
left to remove, and ``u_stream_in_1.u_gate_skid``, +12.0 ps)::

    eco: repaired slow setup WNS 12.3 ps, hold WNS 13.0 ps (estimated wires on changed nets)
    eco: repaired fast setup WNS 161.0 ps, hold WNS 9.0 ps (estimated wires on changed nets)
    eco: 2012 cells added, resized or moved
    eco: 64946 nets to reroute

Its detailed route of every net from its guides took 2 h 5 min and ended
with 0 violations and 1,417,268 um of wire, at the first try (no
DRT-1231 stop at the top). The ECO's design-rule step found one pin over
its slew or capacitance limit, on ``scan_mode``, which an input port drives,
and left it to the split stage.

The split stage (from 09:35 UTC) lists every routed pin within 10% of the
0.32 ns slew limit (288 ps) on the ECO's extracted parasitics: 47 pins on
26 nets, each split by a BUFx12f repeater halfway along. Among them is
``scan_mode`` at (3.1, 141.1), the first port-driven net split::

    eco_split: routed 47 pins over their slew limit
    eco_split: scan_mode split at (3.1, 141.1) with BUFx12f_ASAP7_75t_R for 1 of 1 loads
    eco_split: 64972 nets to reroute

The split stage's detailed route of every net from its guides ended with
0 violations and 1,417,217 um of wire. The threshold swap then moved 57 cells on paths
that missed setup to SLVT and 2 launching cells to a slower flavour for
hold::

    eco_vt: final slow setup WNS 10.7 ps TNS 0.0 ps, hold WNS 3.4 ps
    eco_hold: final fast setup WNS 165.2 ps TNS 0.0 ps, hold WNS 1.5 ps

Metal fill and the GDS followed, and the step ended at 11:35 UTC after
17,993 s.

Top sign-off, flat checks and final-netlist simulations
--------------------------------------------------------

The step ``top-signoff-flat-verif`` ran for 5,545 s and failed. The
sign-off command read the final top::

    SIGNOFF FAIL naturalist_ce (not signed off): 27 passed; failed: crossings, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

- crossings: in shift, 479 crossings with no entry, from ``rst_n`` and
  ``hresetn`` to registers of both domains. ``scan_mode`` selects the reset
  bypass in shift, and with ``scan_en`` free in shift since the constraints
  of this release, the check reads the registers' functional inputs.
- clocks: the clock slew at TT is 140.5 ps against 60 ps at
  ``u_hash_1.out_bucket[0]$_DFF_P_/CLK``, 40 of 17,589 clock pins over. The
  tree hook had moved 16 outlying registers of ``u_hash_1``'s third stage
  onto one branch net of that gate's tree, 137 um across (100 registers
  moved in all).
- electrical: one pin over the 320 ps slew limit in every mode and corner,
  ``wire3297/A`` at 406.8 ps at SS, on the 187 um wire from ``wire3298``
  at (106.9, 182.5) toward an output buffer on the west edge. The split
  stage had not listed it.

Every other check passed, among them slack (72 of 72 items: setup
+10.7 ps at SS, hold +1.5 ps at FF in function), equiv, rtl, gatesim
(24 of 24), lvs, drc, ir (1.45% of VDD), power (524.31 mW) and record.
``scan_en`` is timed in shift and meets its budget: its worst path, to
``u_slice_3``, has +4,020 ps of setup slack at SS.

The flat checks on the extracted netlists of both levels failed:

- ``make flat-timing``: setup at SS in func, capture and bist is -13.3 ps
  with 2 violations, both from the one ``slice_rst_n`` register beside
  slice 3, through five repeaters, into the reset register of slice 4
  (-13.3 ps) and slice 0 (-2.0 ps); the slices' views had given this path
  a setup of -52.8 ps at the slice pin, where the slice's own hold buffer
  and input buffer make it about -6 ps. Hold at FF is +1.5 ps, shift setup
  +1,469.4 ps.
- ``make flat-clock``: insertion to the latest slice register 596.4 ps at
  SS (limit 600), spread 66.6 ps; the 11,016 top registers at slice ports
  are -16.9 to +30.1 ps about the slices' mean of 565.5 ps against 30 ps,
  the latest ``u_xbar.slice_index[37]``. At FF every figure is met.

All 19 targets of ``make verif-all`` passed on the final netlists of both
levels, among them the scan shift through every chain and the BIST runs.
``top-measure`` passed (hold buffers 5.27% of cell area, SLVT 9.2% of
cells), as did ``ir-power``, its case, and the hand-off (30 views), which
marks the top not signed off.

Causes and what the next layout changes
---------------------------------------

The top of this run is not signed off, and the next top layout,
``release_3``, also takes the top RTL change for the core reset while
``hclk`` is stopped. Commit 838829a carries the RTL, bench, document and
tree-hook changes, and the commit after it the routed ECO's register
step:

- each slice takes its reset from a kept register of its own, so that no
  reset wire runs from one register to slices at both ends of the die;
- the tree hook moves at most four outlying registers onto one tree net
  and at most two onto a branch net;
- the crossing check lists the shift mode's reset bypass as scheme other,
  with the integration notes asking the tester to change ``rst_n`` and
  ``hresetn`` in scan mode only with the clocks stopped;
- the routed ECO moves registers more than 20 ps off the slices' mean
  onto a nearer clock net of their group, as the tree hook does on
  estimated wires.

Progress
--------

==============================  ==========  =============  ===========================================
Step                            Commit      Result         Time
==============================  ==========  =============  ===========================================
slice flow (by hand)            eafb5da     PASS           3 h 19 min, threshold swap at 4c2314c
slice-flow                      dbfb54b     PASS           0 s: every slice stage's stamp held
slice-checks-and-top-flow       dbfb54b     stopped        from 03:02 UTC: slice sign-off FAIL on the record
                                                           only, top routed (0 violations), routed ECO
                                                           stopped by the session's end
start (resumed)                 faaedfc     \-             06:34 UTC, 2026-12-28
slice-checks-and-top-flow       faaedfc     PASS           17,993 s: slice sign-off PASS, slice-measure
                                                           PASS; top routed ECO, split stage and final
top-signoff-flat-verif          15a218c     FAIL           5,545 s: top SIGNOFF FAIL (crossings, clocks,
                                                           electrical); flat-timing and flat-clock FAIL;
                                                           verif-all PASS
top-measure                     15a218c     PASS           6 s
ir-power, ir-power-case         15a218c     PASS           1 s each
handoff                         15a218c     PASS           717 s, the top marked not signed off
==============================  ==========  =============  ===========================================
