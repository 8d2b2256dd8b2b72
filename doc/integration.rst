Naturalist-CE integration notes
===============================

You place Naturalist-CE as one hard block, ``naturalist_ce``, with its
southwest corner toward the DDR PHY. The block contains eight copies of the
hardened slice ``ce_slice`` and 64 SRAM macros. Its outline is
867.9 x 433.9 um (run ``naturalist_ce_place_2``), derived from the slice's
197.964 x 171.450 um, and it is fixed from RTL freeze. The ports, registers,
reset lengths and first-access rules are specified in "Naturalist-CE
interface", and the floorplan, clocking and budgets in "Naturalist-CE design
plan". These notes give what you need at the chip level.

The block is not signed off. Until it is, the hand-off views come from the
best routed database of each level, and the hand-off folder's README and
manifest say so. The misses are listed under Open items.

Pins
----

Signal pins are on M4 to M6, and the block routes its own signals up to M7.
Its supply pins are on M9. No signal pin is on the north edge. The
floorplan script places every pin at a fixed point derived from the
outline, as below, in um from the southwest corner along the pin's edge:

=======================================================  ======  ========  ==================
Pins                                                     Edge    Layers    Place
=======================================================  ======  ========  ==================
``clk``                                                  west    M4        y = 3.2
``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``,          west    M4        y = 3.6 to 5.5
``tdo_en``
``scan_mode``, ``scan_en``, ``scan_in[3:0]``,            west    M4        y = 5.9 to 9.3
``scan_out[3:0]``
``hclk``, ``hresetn``, AHB-Lite inputs                   west    M4        y = 9.7 to 32.8
``hrdata``, ``hreadyout``, ``hresp``, ``irq``            west    M4        y = 33.1 to 46.2
``s1_axis_*``                                            west    M4, M6    y = 186.2 to 211.0
``s0_axis_*``                                            west    M4, M6    y = 222.9 to 247.6
``m_axis_*`` and ``m_axis_tready``                       east    M4        y = 184.3 to 249.6
``rst_n``                                                south   M5        x = 433.4
=======================================================  ======  ========  ==================

The abstract ``naturalist_ce.lef`` of the hand-off gives each pin's exact
shape. The record pins lie within the height of the spine, between the two
slice rows. ``rst_n`` enters on the south edge in the channel between the
second and third slices of the south row, because it gates
``s0_axis_tready``, ``s1_axis_tready`` and ``m_axis_tvalid`` at the west
and east pins without a clock edge and must reach both within 600 ps.

Every data input is registered next to its pin and every data output comes
from a register, so the block's part of a port path is a buffer, a short
wire and a register.

Port budgets and timing views
-----------------------------

The block is built to the following budgets. The outside figure is what
the chip may use, counted from the mean clock arrival at the block's port
registers. The inside figure is what the block keeps for itself.

=======================================  ==========  ===========
Ports                                    Outside     Inside
=======================================  ==========  ===========
record inputs                            450 ps      520 ps
record output                            400 ps      570 ps
AHB-Lite inputs, ``hresetn`` release     1.0 ns      0.97 ns
AHB-Lite outputs and ``irq``             0.9 ns      1.07 ns
``tms``, ``tdi`` (20 ns period)          8 ns        12 ns
``tdo``, ``tdo_en``, from falling edge   8 ns        2 ns
scan ports (10 ns period in shift)       4 ns        6 ns
=======================================  ==========  ===========

Time the chip against the Liberty views rather than against these
budgets:

==========================  ======================  =================================
View                        Corner                  Use
==========================  ======================  =================================
``naturalist_ce_slow.lib``  SS, 0.63 V, 100 C       setup, and hold at SS
``naturalist_ce_typical``   TT                      analysis at the typical corner
``.lib``
``naturalist_ce_fast.lib``  FF                      hold
==========================  ======================  =================================

Each view is written in an OpenROAD session of its own, with one corner
loaded, because with several corners loaded the fast view gets the slow
clock-to-output and hides hold misses. The arcs are referred to the ``clk``,
``hclk`` and ``tck`` pins and carry the block's clock insertion, with zero
source latency. A view is written from the block's constraints without a
driving cell on the inputs, so add your own driver's delay. Because the
insertion is inside the arcs, input hold times are large and setup times
are negative (data may arrive after the edge at the pin). For a bus, the
largest setup and hold figures bind.

The port paths start and end at registers of the top level, so the arcs do
not rest on the SRAM model. Paths that start or end at a macro are all
inside the slices and are timed from the macro's typical-only view with a
10% derate at every corner, so every figure on them is an estimate.

The sign-off command does not compare a Liberty view with its layout. The
project's check across the hierarchy is ``make flat-timing``, which times
the top's netlist over the slices' netlists and SPEF. On the signed-off
top of run ``release_3`` it read +9.4 ps of setup at SS and +3.3 ps of hold
at FF in func, capture and bist, and +1,456.0 ps and +3.3 ps in shift. The
slice's Liberty view gives ``rst_n`` a setup of -52.8 ps at SS against its
clock pin, where the slice's own hold and input buffers make it about
-6 ps in the flat timing, so the view is optimistic there (see Open items);
since commit 838829a each slice's reset comes from a register beside it.
Outside shift it sets false the scan inputs of flip-flops whose scan enable
is held at 0, which the kit times whatever the enable. It has not been run
against the hand-off views.

Clocks
------

=========  ===========  ============================  ===========
Mode       ``clk``      ``hclk``                      ``tck``
=========  ===========  ============================  ===========
func       1.0 GHz      500 MHz                       50 MHz
shift      100 MHz      100 MHz, in phase with clk    50 MHz
capture    1.0 GHz      500 MHz                       50 MHz
bist       1.0 GHz      500 MHz                       50 MHz
=========  ===========  ============================  ===========

``clk`` is one quarter of the DDR5-8000 memory clock. The three clocks are
asynchronous to each other in func, capture and bist, and the block
synchronizes every crossing itself. In shift you must drive ``clk`` and
``hclk`` from one source in phase, since the chains cross between them. In
capture, ``clk`` pulses at 1.0 GHz with ``scan_en`` held low, and
``scan_en`` changes only at the shift rate. You may stop ``tck`` while the
TAP is not in use, except during a BIST run (see Memory BIST).

All three clock pins are at the southwest corner. The block's own tree
carries ``clk`` from its pin to the eight slices over an H-tree, and
``hclk`` over a trunk beside it, so that in shift the register port is
clocked with the core. Measured on the extracted layout of the final top
(``make flat-clock``, run ``release_3``):

==================================================  ==============  ==============
Figure, ``clk``                                     SS              FF
==================================================  ==============  ==============
pin to the slices' mean register arrival            566.9 ps        398.4 ps
pin to the latest register or macro clock pin       603.1 ps        435.7 ps
spread over slice registers and macro clock pins    73.5 ps         60.2 ps
spread of the eight slice clock pins                11.4 ps         10.9 ps
top registers at slice ports, about the mean        -119.7..+55.6   -80.6..+33.6
==================================================  ==============  ==============

The macro clock pins are part of these figures, and their delays rest on
the macro's typical-only view, so they are estimates. TT was not measured.
The limits are 600 ps of insertion at SS, missed by 3.1 ps, 100 ps of
spread, met, and 30 ps for the top registers at slice ports, missed by
the snapshot registers (early) and by registers behind the split stage's
clock repeaters (late) (see Open items).

Balance your tree to the ``clk`` pin, with the block's insertion taken from
the Liberty view. A chip register that exchanges data with the record
ports should be clocked about the mean register arrival after the pin
(566.9 ps at SS in run ``release_3``) to use the budgets as
they stand. Clocked at the pin instead, it gains that insertion on the
record inputs' setup and loses it on the record output's, and the inputs
then need that much more hold delay. The Liberty arcs show both. ``hclk``
needs no balance with ``clk`` outside shift, and in shift only the common
source matters, since the block times the two together at 100 MHz.

Resets
------

``rst_n``, ``hresetn`` and ``trst_n`` are active low and may be asserted
asynchronously. ``rst_n`` and ``hresetn`` are released through a
synchronizer in their own domain, so you need no synchronizer of your own.
The register port also takes ``hresetn`` at the pin, so that it can take a
transfer on the first ``hclk`` edge after the release. You must therefore
release ``hresetn`` just after a rising edge of ``hclk``, within the AHB-Lite
input budget, and keep the bus IDLE while it is low, as AHB-Lite requires.
``trst_n`` resets the TAP directly. A reset of one domain leaves the others
running.

===========  ===========================  =====================================================
Reset        Minimum length               First access after it ends
===========  ===========================  =====================================================
``rst_n``    16 rising edges of ``clk``   a START is needed before the record inputs accept a
                                          beat; ``CMD`` writes get ERROR while the core is in
                                          reset
``hresetn``  4 rising edges of ``hclk``   a transfer on the first or second edge waits and
                                          completes on the fourth (write) or fifth (read)
``trst_n``   20 ns, with or without       ``tck`` may pulse at once
             ``tck``
===========  ===========================  =====================================================

``clk`` must run during ``rst_n`` and ``hclk`` during ``hresetn``. The
resets may be released in any order. At power-up, hold all three low until ``clk`` and
``hclk`` have run for their minimum lengths, then release them. The
interface specification gives what each reset clears and how a request
that crosses into a domain in reset is answered.

Power
-----

The block has one supply, VDD, and one ground, VSS, on its M8 and M9 grid,
with its supply pins on M9. Place bumps at 50 um pitch for each rail, VDD
and VSS 25 um apart, over the M9 straps. The block's share of the static IR
drop was computed with its feed points at those places, so if your bump map
differs, the drop must be computed again. With VDD and VSS alternating on
one 50 um array instead, the top's drop rises from 1.45% to 1.93% on VDD
and from 1.29% to 1.67% on VSS, over its 1.8% share on VDD (run
``naturalist_ce_bumps_1``).

The specification allows 3% static drop on each rail at 1.25 times the
larger of the sustained workload and all 64 macros in BIST at 3 mW each.
The loads below are estimates, since the workload has not yet run on the
final netlist and the SRAM power comes from the macro's typical-only view.
Currents are at the nominal 0.7 V.

===============================================  ==========  ===========  ============================
Load                                             Power       Current      Source
===============================================  ==========  ===========  ============================
sustained workload                               110 mW      157 mA       plan estimate
all 64 macros in BIST, with tree and registers   250 mW      357 mA       plan estimate
design point, 1.25 x the larger                  310 mW      443 mA       plan estimate
judged by sign-off, workload activity plus       524.4 mW    749 mA       run ``release_3``
3 mW on each macro
one slice, judged the same way                   63.0 mW     90 mA        run ``ce_slice_route_6``
===============================================  ==========  ===========  ============================

Drop is linear in current, so the 3% at 1.25 times the load is 2.4% at the
load itself, and the levels share it because their drops add:

==============================================  =========  ======================================
Level                                           Share      Measured
==============================================  =========  ======================================
top grid, bumps to the slices' supply pins      1.8%       1.45% on VDD, 1.29% on VSS
                                                           (``release_3``)
slice grid, M6 pins to cells and macros         0.6%       0.345% on VDD, 0.350% on VSS
                                                           (``ce_slice_route_6``)
total                                           2.4%
==============================================  =========  ======================================

Both drops are judged at the sign-off power above, so they are estimates
as well. Your package and bumps come on top of the block's 3%.

Scan
----

Hold ``scan_en`` and ``scan_mode`` at 0 in function and in BIST. In shift
``scan_en`` is 1, in capture 0, and ``scan_mode`` is 1 in both, which lets
the tester control the core reset through ``rst_n``. With ``scan_mode`` at 1,
``rst_n`` and ``hresetn`` reach the registers without their synchronizers,
so change them only while ``clk`` and ``hclk`` are stopped. The block has four
chains, from ``scan_in[k]`` to ``scan_out[k]``. Chain k runs through the
top's own segment k, first its flip-flops on ``hclk`` and then those on
``clk``, and then through chain k of each of the eight slices in placement
order. A lockup latch (DLLx1) ends each segment that feeds another clock
domain or partition, and a scan flip-flop of the top beside the pin drives
``scan_out[k]``.

The chains of run ``release_3`` hold 26,718 to 26,728 flip-flops and 11
to 13 lockup latches each (traced through the final netlists of both
levels by the hand-off). One load therefore takes 26,728 shift cycles,
0.27 ms at 100 MHz. ``scan_in`` is timed from ``hclk``, since each chain starts
with the register port's flip-flops, and ``scan_out`` from ``clk``.

``scan_en`` is timed in shift at the slow and fast corners from its pin to
every scan enable and clock-gate test enable in the block, against the scan
ports' budget above. It may change up to 4 ns after a rising edge of
``clk``, and the block settles it within the 6 ns that remain: on the final
layouts of run ``release_3`` the worst ``scan_en`` path has +3,998 ps of
setup slack at SS at the top and +5,410 ps in the slice. Your test
program must let at least 6 ns pass between a change of ``scan_en`` and the
next rising edge of ``clk`` or ``hclk``. This holds in capture as well,
where the first pulse follows the fall of ``scan_en``.

To join a chip chain, note that:

- a chip segment on another clock tree that takes ``scan_out[k]`` must
  start with a lockup latch, because ``scan_out[k]`` changes on the rising
  edge of ``clk`` inside the block;
- the segment that you connect to ``scan_in[k]`` must end in its own
  lockup latch;
- ``scan_out[k]`` may be inverted against ``scan_in[k]``, since ASAP7's scan
  flip-flop has only an inverted output. The chain order file gives each
  chain's parity.

The chain order file ``naturalist_ce_chains.txt`` lists each chain's cells
from ``scan_in[k]`` to ``scan_out[k]``: the shift bit of each flip-flop, the
lockup latches, and the parity of each cell's output against ``scan_in``.
The bit shifted in first ends in the last flip-flop. It is traced through
the hand-off netlist, not copied from the stitch list, and the trace is
compared with the stitch list on the way.

Memory BIST
-----------

BIST runs from the TAP and tests all 64 macros at once with March C-. With
``clk`` at 1.0 GHz and no job in progress:

1. Load the instruction MBIST (4'b1000) and shift a 1 through its one-bit
   data register. The request is sent at Update-DR.
2. Load MBIST_RES (4'b1001) and keep ``tck`` running, since the answer
   comes back through a synchronizer on ``tck``.
3. Shift the 68 bits of MBIST_RES out. Repeat until busy (bit 65) is 0.
4. Check that done (bit 64) is 1 and refused (66) and aborted (67) are 0.
   Each fail bit (63 to 0) at 0 means that its macro passed.

Fail bit 8*s + 2*b + k belongs to macro k (0 key, 1 metadata) of bank b of
slice s. The same bits read through ``BIST_FAIL0`` (12'h040, bits 31 to 0)
and ``BIST_FAIL1`` (12'h044, bits 63 to 32) on the register port, and
``IRQ_STATUS`` bit 1 (12'h014) is set by each finished run. A request while
a job runs is refused, and ``STATUS`` bit 7 shows it.

March C- makes 10 operations on each of 256 words, 2,560 ``clk`` cycles. A
slice raises its done flag 2,565 cycles after it starts, in simulation. The
hand-off sequence waits 200 ``tck`` cycles (4 us at 50 MHz) before the
first read. A job after BIST clears the table first, so BIST
needs no clean-up.

The sequence file ``naturalist_ce_bist_sequence.rst`` of the hand-off gives
the ``tms`` and ``tdi`` streams with the expected ``tdo`` bits, the register
steps and the bit map of all 64 macros.

Hand-off files
--------------

``make handoff`` writes the views of each level into ``build/handoff/L``
(``L`` is ``naturalist_ce`` or ``ce_slice``), and ``make signoff`` runs it
last. You integrate ``naturalist_ce``. The ``ce_slice`` views serve a flat
analysis of the block and debugging inside it.

===================  =================================================  ===========================================
View                 Files of level ``L``                               Made by
===================  =================================================  ===========================================
GDS                  ``L.gds``                                          the flow's GDS merge
LEF                  ``L.lef``                                          ``write_abstract_lef``
Liberty              ``L_slow.lib``, ``L_typical.lib``, ``L_fast.lib``  ``write_timing_model``, one session a corner
netlist              ``L.v``                                            ``write_verilog`` of the routed database,
                                                                        without fill, tap and decap cells
SPEF                 ``L_slow.spef``, ``L_typical.spef``,               ``extract_parasitics``, as sign-off
                     ``L_fast.spef``                                    extracts
SDC                  ``L_func.sdc``, ``L_shift.sdc``,                   each mode's constraints, read on the
                     ``L_capture.sdc``, ``L_bist.sdc``                  routed tree and written out in full
scan chain order     ``L_chains.txt``                                   traced through the netlist above
BIST sequence        ``L_bist_sequence.rst``                            the sequence generator
manifest             ``manifest.txt``                                   size, SHA-256, maker, layout run and
                                                                        commit of every file
README               ``README.txt``                                     whether each level is signed off
===================  =================================================  ===========================================

Where a level is not signed off, the views come from its best routed
database, which the make variables ``HANDOFF_SLICE_BASE`` and
``HANDOFF_TOP_BASE`` name, and the README says so. The target first copies
each level's database and files, since a running flow may rewrite them,
and refuses a slice Liberty or LEF view that is older than its database. It
fails on a database without routed wires, and on a view that is missing or
empty. A file without its design counts as empty: a LEF without the macro
and its pins, a Liberty file without the cell, a SPEF without nets, an SDC
without a clock, or a chain file without four chains.

The slice's LEF and Liberty files are those of ``make slice-views``, which
the top was built and signed off with. The top's are written from its own
database with the slice's views of the same hand-off. Note the following
about the files:

- The top's GDS must hold the slice layout that is handed off with it. The
  target compares the slice cell in both files, and where the slice was
  routed again after the top's GDS was written, it runs the flow's merge
  again on the top's ``6_final.def`` with the handed-off slice GDS. The
  manifest then names that merge as the maker. A GDS merged that way has not
  been through sign-off DRC or LVS.
- The 64 macros are empty cells named ``fakeram_256x128`` in every GDS,
  because the kit's macro has an abstract and a timing view only. You must
  put a layout of the macro in their place.
- ASAP7 has one set of extraction rules, so the three SPEF files of a level
  are copies of one extraction, as sign-off's corners are.
- Each SDC is read with the tree built, at the slow corner, and written out.
  Port budgets therefore name the register nearest the mean clock arrival
  (``-reference_pin``), and the file needs no project script to be read.

Verification of the netlists
----------------------------

``make verif-all VERIF_SLICE_STAGE=final VERIF_TOP_STAGE=final``, which
``make signoff`` runs before the hand-off, simulates the final netlists: scan
shift through every chain of the slice and of the top through the slices,
memory BIST from the TAP on the top with every macro clean and with one
faulty macro, and the four-state reset checks. On the final netlists of
run ``release_3`` all 21 targets passed, the four-state check with the
resets released one after another and the bus reset hold included. The hand-off README says whether the simulations read the same
databases as the hand-off.

Open items
----------

Each miss stands in the project's pending list with its figure.

- The clock insertion at SS is 603.1 ps at the latest slice register of
  the signed-off top of run ``release_3``, 3.1 ps over the 600 ps limit,
  and the top registers at slice ports lie -119.7 to +55.6 ps about the
  slices' mean against 30 ps. Hold at FF has 5.6 ps of margin in the top's
  sign-off and 3.3 ps in flat timing.
- The top's sign-off times the slices through the slice's Liberty view,
  which gives ``rst_n`` a setup of -52.8 ps at SS against its clock pin,
  where flat timing reads about -6 ps through the slice's own buffers; the
  view is optimistic there, and ``make flat-timing`` is the check that
  finds it.
- The block's IR drop holds for the bump map above. On one 50 um array with
  the rails alternating, the top's VDD drop is 1.93%, over its 1.8% share.
- The SRAM macros are empty cells in the GDS, and their timing and power
  rest on a typical-only view, so every macro-path, insertion and power
  figure is an estimate.
- Apart from that pin, the Liberty views have not been compared with flat
  timing pin by pin, and the clock insertion is measured at SS and FF
  only.
