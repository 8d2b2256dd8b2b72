Top level rebuilt from a clean build folder, with the tree reworked
===================================================================

``naturalist_ce_route_2`` rebuilt the top from synthesis to GDS on a new
machine with an empty build folder, beside the slice's rebuild
``ce_slice_route_3``. Synthesis, placement, the clock trees and global
routing took the slice's early views (``make slice-early-views``, written
from the slice's tree database with wires estimated from placement), so
that the top did not wait for the slice's routing. Detailed routing kept
them too, since a stage reads its abstract from the database. The final
stage merged the routed slice's GDS, and sign-off read the routed slice's
views. Placement, tree and global route ran on 6 threads and detailed
routing on 10. The layout comes from commit 015edc9.

.. image:: naturalist_ce_route_2.png
   :width: 480

Clock tree trials
-----------------

Each trial started from the same placed database (placement took 16
minutes) and ran the tree stage with its repair, about 9 minutes. Figures
are the hook's, on placement estimates.

==========================================  ============  ===============  =================
Tree stage                                  Hold buffers  Setup SS         Hold SS / FF
==========================================  ============  ===============  =================
flow of ``naturalist_ce_route_1``           13,110        -41.1 ps         -63.6 / -82.8 ps
with ``-balance_levels``                    13,110        -41.1 ps         -63.6 / -82.8 ps
and clusters of 16 sinks within 30 um       6,717         -39.0 ps         -63.4 / -80.0 ps
and hold repair called again while it       16,177        -39.0 ps         +4.9 / +3.4 ps
gains, and hclk's own trunk
and a shift-mode hold round (kept)          16,282        -32.4 ps         +28.5 / +4.6 ps
==========================================  ============  ===============  =================

The first tree left two flip-flops of one crossbar column register 160 ps
apart at FF (448.4 and 609.0 ps); the later one hung on a leaf behind a
repair buffer (``wire8412``, 44 ps) and a leaf buffer of 89 ps. The
builder's default clusters let leaves span up to 163 um along the spine.
Clusters of at most 16 sinks within 30 um halved the hold buffers that one
repair call needed. One call gives each violating endpoint one buffer and
stops (RSZ-0064) where a scan link between two branches needs several;
``flow/naturalist_ce/repair.tcl`` now calls it again while the worst hold
slack improves, and the second call closed hold on placement estimates.

``hclk`` clocks only the register port. Its stock tree from the pin came
about 386 ps before the core registers at SS. A chain of 21 BUFx2 cells at
the pin met them at SS (+3.0 ps) but left hclk 164 ps early at FF (403
against 567 ps), and shift, where the two are one clock, missed hold by
135.9 ps at FF into the job unit's synchronizers. With a trunk of its own
beside the core clock's (``flow/naturalist_ce/pre_cts.tcl``), hclk came
92.7 ps early at SS and five BUFx2 cells trimmed it to +2.6 ps, but FF
still read hclk about 120 ps early, with shift hold at -92.4 ps on 33
endpoints (a timing script of the project's own, read in a fresh session).

The tree stage did not see those misses, because an SDC read in a stage
adds to the stage's own constraints: the flow's SDC declares no hold check
between ``clk`` and ``hclk``, and reading shift's SDC over it kept that
exception. The hook now takes the exception off with
``unset_path_exceptions -hold`` before it reads shift's SDC and repairs
hold once more; that round found 36 endpoints and inserted 105 buffers::

    top_repair_timing: hold round 1, worst hold slack -80.4 ps
    top_repair_timing: hold round 2, worst hold slack 5.0 ps
    top_repair_timing: shift hold before repair -92.4 ps
    top_repair_timing: shift hold after repair 5.0 ps
    post_cts: slow setup WNS -32.4 ps TNS -81.5 ps, hold WNS 28.5 ps
    post_cts: fast setup WNS 95.1 ps TNS 0.0 ps, hold WNS 4.6 ps
    post_cts: u_slice_0/clk at 532.1 ps
    post_cts: top registers at 706.9 ps, slices' mean register arrival 713.7 ps at slow
    post_cts: hclk registers at 712.5 ps at slow

The slices' mean register arrival is the pin's arrival plus 182.2 ps, the
insertion of ``ce_slice_route_2``. The rebuilt slice measures 209.6 ps, so
on these estimates the slice registers come about 742 ps after the clock
pin and the top's registers about 35 ps before them.

Global route: no overflow, 14.8% of the resources, 1,570,483 um of wire, in
10 minutes.

Detailed route and final stage
------------------------------

``make top-route`` on 10 threads took 95 minutes, 88 of them in the router,
with 18.1 GB at its peak. The router stopped at its tenth pass with seven
markers, all in the west margin beside the two clock trunks, at about
(4 to 7 um, 190 um)::

    [INFO DRT-0199]   Number of violations = 29866.    (first pass)
    [INFO DRT-0199]   Number of violations = 335.      (fourth)
    [INFO DRT-0199]   Number of violations = 7.        (tenth)

They are one short on M3 (``net21923`` and ``net30350``), one M3 spacing to
VSS, and one M4 end-of-line conflict that the report counts five times.
Nothing has repaired them yet.

``make top-final`` (fill, final database, reports and the GDS with the
slice's merged) took 9 minutes; the GDS is 216 MB. The stock report's
power-grid figures, 4.53% on VDD and 2.66% on VSS, come from the flow's own
source points and are not the sign-off figure.

The hold buffers, counted by ``scripts/slice_cells.py --measure hold`` on
the final database, are 22,479 cells and 1,638.7 um2 of 13,880.0 um2 of
standard-cell area, 11.81%, over the 10% limit; the SLVT share is 4.9%.

Sign-off
--------

Two runs of ``signoff run signoff/naturalist_ce.toml`` read the final top
with the routed slice's views: one with every check but drc (``-j 6
--record``, 44 minutes) and one with drc alone (``-j 4``), each with its own
output folder. The first ended ``SIGNOFF FAIL``: 19 checks passed, eight
failed, ``levels`` is open because the slice's own run is open, and drc was
left to the second run. That run was stopped when its session ended, and a
third, ``--only drc -j 10`` in a later session, took 49 minutes (2,934 s
for the check): ``FAIL``, 3 of 6 items passed.

=============  =======  =========================================================
Check          Result   Figure
=============  =======  =========================================================
equiv, rtl     PASS     with scan_en and the slices' scan_in held at 0
crossings      PASS     15 of 15 (655 unlisted in the run before)
structure      PASS     the scan_out buffers no longer dangle
gatesim        PASS     24 of 24 (12 of 24 in the run before)
bench,         PASS     mutants: survivors 8, 11, 13 and 16 of the default
coverage,               draw and 95, 98 and 105 of the control draw, within
mutants                 the bars
slack          FAIL     setup -81.1 ps at SS (466 endpoints) in func, capture and
                        bist; hold -34.9 ps at FF in func (1,445 endpoints);
                        shift hold -84.1 ps at SS, -65.4 ps at TT, -55.4 ps at
                        FF (u_job.snap_* into u_regs.copy_*)
clocks         FAIL     port skew 68 to 83 ps against 50 ps at the stream
                        inputs' gated registers; clock slew 153.3 ps at TT on
                        3 pins
electrical     FAIL     slew 97 pins at SS up to 1.084 ns (tdo_en, hrdata);
                        scan_out[0..3] have no port buffer
ir             FAIL     5.93% on VDD at u_slice_7, 5.18% on VSS at u_slice_4,
                        against 1.8%
routing, lvs   FAIL     the router's seven markers, one of them a short
macros         FAIL     the slice LEF differs from the early abstract in its
                        obstructions' height
drc            FAIL     766 of the die's 3,828 windows: M4.S.2 2 markers (the
                        router's M4 end-of-line conflict at (5.94, 192.78) um),
                        M6.W.2 529 and M7.W.2 1,252 (the grid's stacked vias);
                        GDS against the database clean
sdc            FAIL     scan_in's budget was 0.4 ns against hclk, which asks for
                        0.8 ns; with the SDC mended, sdc alone passes 40 of
                        40 (``--only sdc``, 26 minutes)
=============  =======  =========================================================

The drc markers beyond the router's own are the power grid's. pdngen sized
the M6 and M7 pads of its stacked vias to the whole crossing of the straps
they join, and the deck allows 0.64 um across each layer's preferred
direction: the M5 to M8 stack in the spine (``VIA56_14_1_114_114``,
``via6_7_120_1600_14_1_114_114``) has M6 pads 1.536 by 0.046 um, 12.5 um
apart along the M8 straps and 10.8 um along the M5 ones, and the slices' M6
to M9 stacks (``via6_7_1600_288_3_12_114_114``,
``via6_7_1002_288_3_7_114_114``) have M7 pads 1.542 and 0.972 um wide::

    fail rule/M6.W.2: 529 of 'Max. vertical width of M6 : 640nm' at (3.78, 191.97) in naturalist_ce, ...
    fail rule/M7.W.2: 1252 of 'Max. horizontal width of M7 : 640nm' at (152.69, 177.69) in naturalist_ce, ...
    note: the deck ran on 766 of the die's 3828 windows; --seed draws others
    note: 258834 markers lie in 16 rules that stock blocks break too, and are not judged

The electrical slews come from the floorplan: the register port's and the
TAP's output pins stand on the west edge at 5 to 46 um, their output
buffers in the spine at about (90 to 180, 181 to 189) um, so each BUFx2
drives some 300 um of wire (``hrdata[21]``: pin at (0, 41.2) um, buffer
``output763`` at (154.8, 187.1) um). The shift hold misses are the clock
trees of ``clk`` and ``hclk`` apart on extracted wires: they met within a
few ps on placement estimates, and the shift round repaired the direction
from hclk to clk only.

Flat timing
-----------

``make flat-timing`` read both netlists and SPEF files in ``sta`` (each
slice copy by ``read_spef -path``), one mode and corner a session::

    flat_timing: RESULT func slow setup wns -99.7 tns -21062.5 violations 650 (sign-off)
    flat_timing: RESULT func fast hold wns -48.2 tns -35210.8 violations 3038 (sign-off)
    flat_timing: RESULT shift slow setup wns 1437.1 tns 0.0 violations 0 (sign-off)
    flat_timing: RESULT shift fast hold wns -48.2 tns -2130.5 violations 207 (sign-off)
    flat_timing: RESULT capture slow setup wns -99.7 tns -21062.5 violations 650 (sign-off)
    flat_timing: RESULT capture fast hold wns -48.2 tns -35210.8 violations 3038 (sign-off)
    flat_timing: RESULT bist slow setup wns -99.7 tns -21062.5 violations 650 (sign-off)
    flat_timing: RESULT bist fast hold wns -48.2 tns -35210.8 violations 3038 (sign-off)

It took 53 minutes. The worst setup path is a slice's own input register's
scan-in pin (``u_slice_5/in_data_q[502]/SI``, -99.7 ps), then the SRAM
address pins of bank 0 inside every slice (-84.7 ps); the worst hold is the
slice's SRAM address pin of bank 1 (-48.2 ps), as in the slice's own
sign-off (-47.6 ps), so across the hierarchy the misses are the slice's.

Clock insertion and skew
------------------------

``make flat-clock`` measured every register and macro clock pin of the
routed top with both netlists and all SPEF files, at SS::

    flat_timing: RESULT clock slow insertion max 800.2 mean 652.1 ps (limit 600 at slow, plan 540) (sign-off)
    flat_timing: RESULT clock slow spread of slice register and macro clock pins 185.9 ps (limit 100, plan 95) (sign-off)
    flat_timing: RESULT clock slow spread of slice clock pins 8.6 ps (plan 20) (sign-off)
    flat_timing: RESULT clock slow slices' mean register arrival 652.1 ps from the clk pin (sign-off)
    flat_timing: RESULT clock slow top registers -71.9 to +69.2 ps about the slices' mean (sign-off)
    flat_timing: RESULT clock slow 11006 top registers at slice ports -70.6 to +69.2 ps about the slices' mean (limit 30) (sign-off)

The slice pins lie within 8.6 ps of each other, so the H-tree holds after
routing. The spread of 185.9 ps is about what one slice shows alone, with
registers up to +50.5 ps and SRAM clocks down to -144.0 ps about its mean
(``ce_slice_route_3``). The mean of 652.1 ps is already over the limit: the
slices are delayed to meet the top's registers, which the stock tree
reaches 706.9 ps after the pin on placement estimates.

The project's own simulations
-----------------------------

``make verif-all VERIF_SLICE_STAGE=final VERIF_TOP_STAGE=final`` ran every
simulation on the final netlists of ``ce_slice_route_3`` and this run: 15
of 16 targets pass, among them scan shift through all four top chains
(26,710 to 26,720 flip-flops each, through every slice) and the four slice
chains, memory BIST from the TAP on the final top netlist, clean and with
one faulty macro, and the three cases that must fail. The four-state
reset check of the top netlist with its resets released one after another
fails: ``irq`` reads unknown from 548 ns, 35,737 unknown samples; with the
resets released together it passes, as on the RTL.
