Naturalist-CE integration notes
===============================

You place Naturalist-CE as one hard block, ``naturalist_ce``, with its
southwest corner toward the DDR PHY. The block contains eight copies of the
hardened slice ``ce_slice`` and 64 SRAM macros. Its outline is
867.9 x 433.9 um in the placed top (run ``naturalist_ce_place_2``), derived
from the slice's 197.964 x 171.450 um, and it becomes fixed at RTL freeze.
The ports, registers, reset lengths and first-access
rules are in the interface specification, and the floorplan and clocking in
the plan.

Hand-off
--------

Each level is handed over with the views below. You integrate
``naturalist_ce``. The ``ce_slice`` views are for a flat analysis of the
block and for debugging inside it.

================================  =============================================================
View                              Contents
================================  =============================================================
GDS                               full layout, the slices and macros merged in
LEF                               abstract with pins, obstructions and supply pins
Liberty                           one file per corner (SS 0.63 V 100 C, FF 0.77 V, and typical)
netlist                           final Verilog with scan, lockup latches and hold buffers
SPEF                              extracted parasitics, one set, since the kit has one set of
                                  extraction rules
SDC                               one file per mode (func, shift, capture, bist)
scan chain order                  the cells of each chain in shift order, with its lockup latch
BIST sequence                     the TAP steps below with the expected result words
================================  =============================================================

The slice's views exist, from its best routed database (run
``ce_slice_route_1``), which is not signed off. They are built by make
targets into ``build/ce_slice/results/asap7/ce_slice/base``:

================================  ==========================  =============================================
View                              Target                      Files
================================  ==========================  =============================================
GDS                               ``slice-final``             ``6_final.gds``
LEF                               ``slice-views``             ``ce_slice.lef``
Liberty                           ``slice-views``             ``ce_slice_slow.lib``, ``ce_slice_typical.lib``,
                                                              ``ce_slice_fast.lib``
netlist                           ``slice-views``             ``ce_slice.v``
SPEF                              ``slice-views``             ``ce_slice_slow.spef`` and the same wires for
                                                              the other two corners
SDC                               ``slice-views``             ``ce_slice.sdc``, and the mode files in the
                                                              constraints folder
scan chain order                  ``slice-place``             ``build/ce_slice/scan/chains.txt``
================================  ==========================  =============================================

The BIST sequence is the document "Memory BIST sequence", which its generator
writes with ``make verif-bist-sequence``. The top has no routed layout yet. It
has been placed with a placeholder of the slice (run
``naturalist_ce_place_2``), so its GDS, LEF, Liberty, final netlist, SPEF and
chain order through the real slices do not exist yet, and the block is not
signed off.

Pins
----

The record inputs ``s0_axis_*`` and ``s1_axis_*`` are on the west edge, within
the height of the spine in the middle of the block. The record output
``m_axis_*`` is on the east edge at the same height. ``clk``, the AHB-Lite
port with ``hclk``, ``hresetn`` and ``irq``, the TAP and the scan pins sit at
the southwest corner. ``rst_n`` is on the south edge, on M5 in the channel
between the second and third slices of the south row, since it gates the
stream handshakes at both the west and the east pins without a clock edge.
No other signal pin is on the north or south edge. Signal pins use layers up
to M7.

Each data input is registered next to its pin and each data output comes
from a register, so the block's part of a port path is a buffer, a short wire
and a register. The port budgets that the block is built to are the plan's
I/O budgets.

Clocks
------

Drive ``clk`` at 1.0 GHz, one quarter of the DDR5-8000 memory clock, at the
southwest corner. ``hclk`` runs at 500 MHz and ``tck`` at 50 MHz at most. The
three are asynchronous to each other in function and BIST, and the block
synchronizes all crossings itself. In scan shift, drive ``clk`` and ``hclk``
in phase at 100 MHz from one source. In scan capture and in BIST, ``clk`` runs
at 1.0 GHz. You may stop ``tck`` while the TAP is not in use.

The block's clock tree takes at most 600 ps from the ``clk`` pin to its
registers, and its port timing is referred to the mean arrival at the port
registers, not to the pin. The Liberty view carries that insertion in its
arcs, so time the chip against the view and not against the budgets.

Resets
------

``rst_n``, ``hresetn`` and ``trst_n`` are active low and may be asserted
asynchronously. The block releases each through a synchronizer in its own
domain, so you need no synchronizer of your own. A reset of one domain leaves
the others running. Hold each reset for its minimum length, and observe the
first-access rules, as the interface specification gives them. In short, the
record inputs accept no beat until a START has been granted, ``CMD`` writes
get an ERROR response while the core is in reset, and ``tck`` may pulse at
once after ``trst_n`` rises.

Scan
----

Hold ``scan_en`` and ``scan_mode`` at 0 in function. In test, ``scan_mode``
at 1 lets the tester control the core reset through ``rst_n``. The block has
four chains, from ``scan_in[k]`` to ``scan_out[k]``, each running through the
top's segment k and chain k of all eight slices. The chains are timed on
``clk``. Each ``scan_out[k]`` comes from a scan flip-flop of the top beside
its pin, so a chip-level segment on another clock tree that takes it must
start with a lockup latch. The segment that you connect to ``scan_in[k]``
must end in its own lockup latch. The order of the cells on each chain is in
the chain order view. One load takes about 26,550 shift cycles, from the
chains of the placed slice and the placed top (runs ``ce_slice_place_2`` and
``naturalist_ce_place_2``).

Memory BIST
-----------

BIST runs from the TAP and tests all 64 macros at once with March C-. With
``clk`` running at 1.0 GHz and no job in progress:

1. Load the instruction MBIST and shift a 1 through its data register. The
   request is sent at Update-DR.
2. Load MBIST_RES and shift its 68 bits out. Repeat this until done is set.
   A slice finishes 2,565 ``clk`` cycles after its start in simulation.
3. Check that refused and aborted are clear. Each fail bit at 0 means that
   its macro passed.

The bit positions, and the same results through ``BIST_FAIL0`` and
``BIST_FAIL1`` on the AHB port, are in the interface specification. A job
after BIST clears the table first, so you need no clean-up.

Power
-----

The block has one supply, VDD, and one ground, VSS, on its M8 and M9 grid.
Place bumps at 50 um pitch for each rail, with VDD and VSS offset by 25 um,
over the M9 straps of the block. The block's share of the static IR drop
budget is computed with its feed points at those bump places. If your bump
map differs, the drop must be computed again before the top is signed off.
The planned power and the IR drop split are in the plan.

Timing views
------------

The SRAM macro has a timing view for the typical corner only. Paths that start
or end at a macro are timed from that view with a 10% derate at every corner,
so their slack in the slow and fast Liberty files is an estimate. All other
paths are timed at SS and FF from extracted parasitics with 5% on-chip
variation.

The Liberty views are written one corner per session from an SDC that puts no
driving cell on the clock port, so add your own clock driver's delay when you
time the chip. Sign-off does not compare a Liberty view with its layout. The
project's check on the views is a flat timing run of the whole block from the
netlists and SPEF of both levels. That run needs the routed top, so it has not
run yet.
