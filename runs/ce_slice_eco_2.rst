ECO on the routed slice: SRAM clocks on time, route clean
=========================================================

``ce_slice_eco_2`` ran ``make slice-eco`` (``flow/common/eco.tcl`` with
``flow/ce_slice/eco_pre.tcl``, 6 threads) on the routed database of
``ce_slice_route_3``, then ``make slice-final slice-views``. It is the first
ECO of the slice whose detailed route finished. Four tries led to it; the
figures below are those of the fourth, made from commit b76f4d1.

Cause
-----

``ce_slice_route_3`` missed setup by 85.9 ps and hold at FF by 47.6 ps, both
at the SRAM pins of banks 0 and 1. Read on the routed wires, the SRAM clocks
of those banks came 97.3 and 139.5 ps after the registers' mean at SS, and
bank 3's 27.4 ps after it, where the plan wants them 0 to 25 ps ahead. Each
bank's clock runs from a tree buffer through two BUFx8 repeaters to a
BUFx12f at the top of its channel. The tree hook placed the second repeater
halfway from the tap, so that the wire between the repeaters crossed the
macros, whose M1 to M4 are blocked: the router took it round, 262 um for
bank 0's first link and 307 um for bank 1's (spans of 74 and 62 um), and
that link alone took 145.8 ps at SS. Hold repair before routing then padded
the SRAM inputs for the late clocks (five BUFx2 on bank 0's worst address
path), which cost the setup of those paths.

Changes
-------

- Each chain's second repeater moves to the foot of its bank's channel,
  4 um below the macros, and the first onto a tree buffer below the macros,
  so that the chain runs along the logic rows and straight up the channel.
  The tap and the two repeaters' sizes are chosen on the extracted
  arrivals, with the chain's nets on placement estimates, for a lead of
  13 ps: banks 0 to 3 came out at 13.6, 14.5, 14.2 and 13.5 ps on those
  estimates (BUFx5 or BUFx3 for the first repeater of banks 0 to 2).
- Hold buffers whose paths then missed setup, and which kept their hold
  margin plus 8 ps without their own delay, were taken out: 96 of 357.
- Six leaf drivers whose register pins slewed past 62 ps at SS (70.9 ps at
  most) became BUFx16f, for the 13 pins over 60 ps at TT.
- The common part then repaired slew (11 buffers), setup (31 Vt swaps, one
  pin swap, one clone) and hold (634 hold buffers on 630 endpoints), and
  routed the 1,447 nets of the 680 changed cells again.

The estimated figures after the repair were +0.2 ps setup at SS and +5.0 ps
hold at FF::

    eco: routed slow setup WNS -85.9 ps TNS -986.1 ps, hold WNS 4.6 ps
    eco: routed fast setup WNS 97.0 ps TNS 0.0 ps, hold WNS -47.6 ps
    eco: retuned slow setup WNS -22.9 ps, hold WNS -1.5 ps (estimated wires on changed nets)
    eco: retuned fast setup WNS 80.2 ps, hold WNS -15.9 ps (estimated wires on changed nets)
    eco: repaired slow setup WNS 0.2 ps, hold WNS 11.3 ps (estimated wires on changed nets)
    eco: repaired fast setup WNS 80.2 ps, hold WNS 5.0 ps (estimated wires on changed nets)

Detailed route
--------------

==================================================  ===========================
Try                                                 Result
==================================================  ===========================
1: untouched nets' guides cleared                   stopped in its 3rd pass,
                                                    35 minutes in: DRT-1231 on
                                                    a scan-enable pin
                                                    (``gen_entry[0].data[62]``
                                                    ``/SE``) that no change
                                                    touched
2: as 1, with that pin's net routed anew            197 markers on M1 and M2
                                                    from the 4th to the 8th
                                                    pass; stopped
3: every net keeps its guides                       2,496, 285, 2, 0 markers
                                                    after passes 0 to 3; 33
                                                    minutes 50 seconds, 22.4 GB
                                                    at peak; the final report
                                                    then stopped (PSM-0069)
4: as 3, moved cells legalised                      2,549, 290, 280, 2, 0
                                                    markers after passes 0 to
                                                    4; 28 minutes 25 seconds,
                                                    22.6 GB at peak
==================================================  ===========================

With the guides cleared, only the rerouted nets could move, so the markers
between them and the wires they met could not be mended. The script now
keeps every guide, and ``scripts/eco_run.sh`` runs the session again with a
pin's net added whenever the route stops on DRT-1231; its list stays in the
build folder. The first try ran before that script existed, so its pin was
listed from its log by hand, as the script does; the second and third tries
read that list and routed the scan-enable net anew as well.

The third try's layout stopped the final report's supply check::

    [WARNING PSM-0039] Unconnected instance macro_clkrep_1_1/VDD at location (74.574um, 82.622um).
    [WARNING PSM-0039] Unconnected instance macro_clkrep_3_0/VDD at location (99.144um, 82.755um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The legalisation locked every cell that kept its master, and so also the
chain repeaters that the retune had moved without resizing: one stood at
y = 82.485 um, off any row, and one on a row whose lower rail is VDD in the
orientation R0, its VDD pin on the VSS rail. The script now locks only
cells that kept both master and place, and the fourth try legalised them.

The ECO before this one had read the SDC that the routed database keeps,
in which the ports are timed from an ideal clock. It now reads the flow's
SDC again with the tree built: the slice's routed figures were the same
either way (-85.9 ps, -47.6 ps), the top's were not (see
``naturalist_ce_eco_1``). The second to fourth tries read it so, and found
630 hold endpoints where the first had found 282.

Final database, views and sign-off
----------------------------------

``make slice-final slice-views`` wrote the fill, the final database with
its report, the GDS and the views (LEF, netlist, SDC, and each Liberty in a
session of its own). ``signoff run signoff/ce_slice.toml -j 8 --record``
took 16 minutes and ended ``SIGNOFF FAIL``: 24 checks passed, clocks and
electrical are open on rows of ``signoff/pending``, and slack failed only
because a pending row (hold at TT) no longer had anything under it; that
row is gone since.

=============  =======  =========================================================
Check          Result   Figure
=============  =======  =========================================================
slack          FAIL     setup -1.1 ps at SS on 2 endpoints (-85.9 ps on 22
                        before), hold -3.3 ps at FF on 2 endpoints (-47.6 ps on
                        187 before); hold at TT passes
clocks         OPEN     clock slew 79.0 ps at TT on 22 pins (65.3 ps on 13
                        before); bist_q's port skew 53.2 ps at TT, 57.2 ps at FF
electrical     OPEN     slew: one pin, wire14732/A, 0.826 ns at SS (42 pins
                        before)
24 others      PASS     drc, lvs, routing, ir, equiv, gatesim, mutants among
                        them
=============  =======  =========================================================

``make slice-measure`` on the final database::

    clock_skew: slow mean register arrival 235.5 ps, 209.6 ps from the clk pin (limit 220 at slow)
    clock_skew: slow registers from -32.2 to +48.7 ps about the mean (limit 35)
    clock_skew: slow gen_bank[0].u_bank/u_key/u_ram/clk lead 14.5 ps (limit 0 to 25)
    clock_skew: slow gen_bank[1].u_bank/u_key/u_ram/clk lead -5.4 ps (limit 0 to 25)
    clock_skew: slow gen_bank[2].u_bank/u_key/u_ram/clk lead 6.3 ps (limit 0 to 25)
    clock_skew: slow gen_bank[3].u_bank/u_meta/u_ram/clk lead 15.5 ps (limit 0 to 25)
    clock_skew: fast registers from -21.8 to +57.9 ps about the mean (limit 35)
    slice_cells: ok   SLVT cells 10881 of 53397, 20.4% (limit 35%)
    slice_cells: ok   hold buffers 9177, 669.0 of 7771.1 um2, 8.61% (limit 10%)
    slice_cells: ok   utilization 57.7% of 33148 um2 (limit 66.0%)

The SRAM clocks of banks 0, 2 and 3 now lead by 6.3 to 15.5 ps, inside the
0 to 25 ps window; bank 1's trail by 5.1 to 5.4 ps, about 19 ps later than
the 13.5 ps lead that the estimated wires gave. The register skew is as
before the ECO (-33.0 to +50.5 ps), and over its limit.

Open after this run
-------------------

- Setup -1.1 ps and hold -3.3 ps on two endpoints each: the ECO repaired to
  margins of 0 and 5 ps on estimated wires for the changed nets, which the
  routed wires used up.
- Clock slew at TT got worse on the leaves of ``u_ingress``'s input FIFOs
  that the ECO strengthened; why was not examined.
- ``wire14732`` still drives a routed wire at 0.83 ns of slew; the split of
  long nets did not take it, and why was not examined.
- bist_q's port skew and bank 1's SRAM clock, each a few ps outside.

.. image:: ce_slice_eco_2.png
   :width: 400
   :alt: the slice after the ECO

The picture shows the final slice of this run, drawn by ``make
slice-picture``'s script from the final database.

A second round (not signed off)
-------------------------------

A later ECO of the same routed slice, from commit 02b6364, took four
changes from this run's misses: repair margins 10 ps above the flow's for
setup and 4 ps for hold, a long net's repeater kept off the macros, no leaf
strengthening, and the SRAM chains aimed at a 20 ps lead. On estimated
wires it gave leads of 19.1 to 21.9 ps, 688 hold buffers, setup +10.3 ps
and hold +9.0 ps, with 1,866 cells changed and 3,826 nets to route again.
A try with 10 ps more of hold margin had changed 5,271 cells and was
stopped before its route.

Its first route stopped in its third pass with DRT-1231 on another untouched
pin (``u_ingress/gen_input[1].u_fifo/gen_entry[2].data[198]/SI``), 546
markers then standing, and ``scripts/eco_run.sh`` started the next try with
that pin's net listed. That try had not ended when this record was written,
so this round has no final database, views or sign-off; the views in the
build folder are this run's.
