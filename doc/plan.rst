Naturalist-CE plan
==================

Naturalist-CE is the compaction engine of a key-value storage offload chip. It
takes records from two overlapping sorted runs, keeps for each key the record
with the highest sequence number in a hash table of 8,192 entries, and drains
the table in bucket order onto one output stream. It is built in ASAP7 for
1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with hold also closed at the
fast corner (FF, 0.77 V). The top level ``naturalist_ce`` places eight copies
(``u_slice_0`` to ``u_slice_7``) of one hardened slice ``ce_slice``, and each
slice holds 1,024 table entries in eight SRAM macros. The ports, registers,
record format, output rules and reset lengths are given in the interface
specification, which takes precedence over this plan where they differ. This
plan gives the design behind them, its floorplan, its clocking and the
budgets that the layout is built to.

Data flow
---------

Records enter on ``s0_axis`` and ``s1_axis`` at the west end of the spine, the
band between the two rows of slices. Each input has its own hash unit, which
gives the record its bucket, and its own broadcast bus, which carries it east
along the spine past all four slice columns. A slice takes the records addressed
to it into one FIFO per input against credits, probes its table, and sends
unresolved records, and later its drained lines, to the collector. The
collector merges the eight slices' beats along the spine and leaves on
``m_axis`` at the east edge.

==================  =====  ==========================================================================
Unit                Level  Function
==================  =====  ==========================================================================
``ce_stream_in``    top    skid buffer at each record input (two copies), registered ``tready``
``ce_hash``         top    key fold, Booth multiply by the seed, bucket number (two copies)
``ce_xbar``         top    two broadcast buses, a register per column, credits, end markers
``ce_collect``      top    pipelined merge toward the east edge, drain in slice order, ``tlast``
``ce_job``          top    job phases, abort, counters, the arbiter of the macros (job or BIST)
``ce_regs``         top    AHB-Lite slave on ``hclk``
``ce_tap``          top    IEEE 1149.1 controller on ``tck``
``ce_mbist_ctl``    top    starts all slices' BIST engines together, gathers the 64 fail flags
``ce_ingress``      slice  one FIFO per input, round-robin pick
``ce_probe``        slice  the read-modify-write probe loop
``ce_fwd``          slice  forwarding window of ``FWD_DEPTH`` entries (line index and line value)
``ce_egress``       slice  queue of unresolved and drained records toward the collector
``ce_clear``        slice  writes empty metadata into every line at the start of a job
``ce_drain``        slice  reads lines 0 to 1,023 in order and queues the ones that are not free
``ce_mbist``        slice  March C- on the slice's eight macros in parallel
==================  =====  ==========================================================================

The macros, clock gates and synchronizers sit behind the wrappers ``ce_sram``,
``ce_clkgate``, ``ce_sync`` and ``ce_rst_sync``. ``FWD_DEPTH`` was planned at 6,
to be set from 4 to 8 at the first slice synthesis. A trial synthesis (Yosys
and abc on the SS Liberty files) gave 25,951 cells at 4,
27,404 at 6 and 27,912 at 8, so it is 4, the depth nearest the planned size.
That trial has no run record. Logic is never added or removed to reach a
size.

Hash unit
~~~~~~~~~

The hash unit folds the 128-bit key into 32 bits, multiplies the fold by the
seed modulo 2^32 and takes the slice, bank and home line from the product's
upper bits, as the interface specification defines. The multiplier uses
modified (radix-4) Booth recoding, as described in "Design of High Performance
16bit Multiplier for Asynchronous Systems" (section 3, Modified Booth
algorithm) and in "A Low-power Multiplier Co-processor Design" (section II
2.2, modified radix-4 Booth). Only the low 32 bits of the product are kept,
where signed and unsigned products agree, so 16 Booth digits suffice and each
partial product is cut at bit 31. A tree of 4:2 compressors reduces the
partial products and their sign corrections to two rows, which are then
added. The multiplier follows the structure with 4-2 counters and three
pipeline stages of section 4 of the first document.

Probe loop
----------

Each slice issues at most one probe per cycle. A probe reads one line of one
bank from both of its macros, compares the stored key with the record's key,
and writes back the record that wins under the record order of the interface
specification. All hazards are checked when the probe issues, so an issued
probe does not stall and the loop has a fixed length of four stages.

=====  ==========  ===========================================================================
Stage  Name        Work
=====  ==========  ===========================================================================
P0     issue       pick a walking probe before a new record, check the bank's write slot and
                   the egress queue, drive the line address to the bank's two macros
P1     read        the macros return the line, select the bank, register
P2     match       compare the line index with each valid window entry and with the probe in
                   P3, select the youngest match, register the selected line
P3     decide      take the registered line, or the result of the probe that was in P3, compare
                   keys and records, detect a free line, form the result line, write it into
                   the window and, if it changed, into the bank's write slot
=====  ==========  ===========================================================================

There is no separate write stage. The slot is the register that drives the
macros' write data, and it writes the line in the next cycle in which the bank
is not read, at issue + 4 when the bank is free. The P2 match is an index
compare and a priority select in one cycle. When the probe in P3 has the same
line, P2 registers only that fact, and P3 takes that probe's result from its
own output register in the next cycle.

Forwarding window
~~~~~~~~~~~~~~~~~

A probe enters the window at the end of P3 with the line's value after its
decision, whether or not the line changed, so the youngest match always holds
the current value. The window is a ring of ``FWD_DEPTH`` entries written by
every probe, so each entry stays for at least ``FWD_DEPTH`` cycles. An entry
must stay readable until two cycles after the cycle that writes its line to
the macros. That covers the last probe that could have read the old line,
which issues one cycle before the write and matches in its P2 one cycle after
it.

The write slot bounds the write instead of the window holding P0. A write
waits at most three cycles (see Posted writes), so it lands by issue + 7 and
a window of six entries or more keeps it long enough. Below six entries P0
also holds any read of a bank whose slot write is due at issue +
``FWD_DEPTH`` + 1, so at a depth of 4 every write lands by issue + 5, two
cycles before its entry can leave, and within the specification's six cycles
from read issue to write-back. The entries carry a valid bit that
``ctl_start`` and the BIST grant clear, because the table clear and BIST
write the macros around the window.

Posted writes
~~~~~~~~~~~~~

Each bank has one write slot, and a read has the bank's port first. A
changed line enters the slot at the end of P3 and goes to the macros in the
next cycle in which the bank is not read. While a bank's slot is full and a
probe for that bank is in P3, P0 holds any read of that bank, so the slot
empties in that cycle and can take the new line. A probe that reads the bank
in the first cycle of a wait reaches P3 in the fourth, so a write waits at
most three cycles. A slice therefore completes a probe per cycle unless
successive probes keep one bank busy. A bank sequence 0, 1, 2, 3, 0 and so
on runs without a stall.

Walks, drain and clear
~~~~~~~~~~~~~~~~~~~~~~

A probe that finds its line held by another key walks to the next line
(home + 1, + 2, + 3 modulo 256, in the same bank) through a walk queue that P0
serves before new records. After its fourth line it leaves through the egress
queue marked unresolved with its home bucket. P0 issues a probe only if the
egress queue has room for all probes in flight, so the loop does not wait for
the collector. The clear writes empty metadata into all lines, 256 cycles
with all four banks in parallel (``ce_clear``). The drain reads lines 0 to 1,023 in
{bank, line} order after the loop has gone idle and queues the lines that are
not free. These two use the macro ports only while the loop is idle.

Memories
--------

Each bank is one ``fakeram_256x128`` for keys and one for metadata, read and
written with the same address, so a slice has eight macros and the chip 64.
The macro is single-ported and measures 16.72 x 84.0 um. All its signal pins
are on M4 along its left edge. Its Liberty view gives a 218 ps clock-to-output
and 50 ps setup and hold on its inputs, and it exists for the typical corner
only. Sign-off times such a view with a 10% derate, and all timing figures on
macro paths are estimates for that reason. Each macro has 138 timed inputs (8
address, 128 data, chip enable and write enable), and the BIST multiplexers on
them sit inside ``ce_sram``. The kit's behavioural model ORs written data into
the array, so the project simulates with a corrected model.

Clocks and modes
----------------

=========  ===========  ============================  ===========  ================================
Mode       ``clk``      ``hclk``                      ``tck``      Use
=========  ===========  ============================  ===========  ================================
func       1.0 GHz      500 MHz                       50 MHz       normal operation
shift      100 MHz      100 MHz, in phase with clk    50 MHz       scan load and unload
capture    1.0 GHz      500 MHz                       50 MHz       at-speed scan capture
bist       1.0 GHz      500 MHz                       50 MHz       memory BIST from the TAP
=========  ===========  ============================  ===========  ================================

The three clocks are asynchronous to each other in func, capture and bist.
In shift, ``clk`` and ``hclk`` come from one tester source in phase and are
timed as synchronous. Setup uncertainty is 30 ps and hold uncertainty 10 ps in
all modes. Timing uses 5% on-chip variation early and late. In capture,
``scan_en`` is held low while the at-speed pulses run, because it changes
only at the slow shift rate. Shift timing leaves ``scan_en`` free, so its
paths from the pin to every scan enable and clock-gate test enable are timed
at the shift period against the 40% input budget of the scan pins.

Clock tree
~~~~~~~~~~

``clk`` enters at the southwest corner. Its trunk rises in the west
margin at x = 13 um, east of the corner fence and 7 um short of the slices,
to the spine's south strip. That strip is the 2 um between the spine's south
edge and the lowest record input pin, so the trunk never crosses the record
pins' wires. The trunk runs east in the strip and turns north to the
spine's midpoint. From there a symmetric H-tree branches along the spine's
centre line to four taps, one in each slice column, each 313 um of wire from
the midpoint. Each slice has its clock pin at the middle of its spine edge,
and north and south slices mirror about the spine, so all eight pins are the
same distance from the clock pin. A tap drives the two slice pins of its
column, each through a buffer of its own at the spine's edge. Trunk, H-tree
and branches use BUFx12f (SLVT), with a buffer at every corner of the path so
that the router cannot take the other side of a corner, and a non-default
rule of double spacing. Trunk and branches have their buffers at most 100 um
apart. The trunk's last buffer, at its corner below the midpoint, drives
both halves of the H-tree: a buffer 70 um out on each side, then one at
each half's branch point, whose net runs both 105 um arms to the column
buffers. The first H-tree (runs ``naturalist_ce_route_2`` to
``naturalist_ce_split_2``) stood its buffers at most 80 um apart with every
net driving one load, since 104 um arms with two loads slewed at 74 to
76 ps at TT on the placement estimate (tree trial 4); with the trunk and
H-tree routed, the present one slews at up to 51 ps at TT at its buffers'
inputs and reaches the slice pins 31 to 38 ps sooner at SS (tree trials 7
and 8 of run ``naturalist_ce_tree_2``).
The specification asks for double width as well, but ASAP7's width tables
allow no width between the minimum and five tracks, and double-width wires
left RECTONLY markers at the vias that the router could not clear (run
``naturalist_ce_route_1``), so the rule keeps the minimum width. Library cells are LVT first, so flip-flops are LVT. SLVT is
allowed for the clock buffers through the tree's buffer list.
The sign-off limit of 60 ps on clock-pin slew at the typical corner sets the
buffer spacing.

The top's registers drive and sample the slice ports, so they are clocked
when the slices' registers are, at the slice pin's arrival plus the slice's
own insertion from its pin (209.6 ps at SS, run ``ce_slice_route_3``). Each
register and clock gate hangs on the tap of the nearest column, in one of
three groups:

=========================  ==================================================
Group                      Root
=========================  ==================================================
ungated spine registers    a buffer beside the tap, on the tap's net
clock gates in the spine   a buffer beside the tap, on the tap's input, one
                           stage earlier than the registers' root
margin registers and       a branch from the tap that leaves the spine through
gates, by side             the strip nearer them, each branch on a track of its
                           own, and runs along the margin (in the west margin
                           at x = 15 um, between the two trunks)
=========================  ==================================================

Each clock gate is first moved to the centroid of its registers. The tree
builder then builds a tree below each root and each clock gate, and nothing
above them, from buffers up to BUFx16f with BUFx6f leaf drivers. With
BUFx24 leaf drivers its upper levels slewed at up to 117 ps at TT (tree
trial 2). These trees are shorter than the slice's, so the hook after the
tree puts a chain of BUFx2 cells, about 18 ps a stage at SS, in front of
each root and each clock gate, and sets the chains' lengths in a few rounds
on placement estimates. A register still more than 20 ps from the slices'
mean afterwards moves to the tree net within 30 um, under the same clock
gate, whose loads come closest to the mean on the register's active edge.
That moves the scan lockup latches, which open on the falling edge, to an
earlier net, because the falling edge comes about 50 ps after the rising
edge at the leaves.

``hclk`` clocks only the register port, 162 registers and clock gates in the
corner fence, but in shift it pulses with ``clk`` and is timed with it, so
its registers must be clocked when the core's are. A chain of small cells at
its pin met the core registers at SS but came 164 ps early at FF, since
small cells without wire speed up more between corners than the core's
trunk and tree. Its path is therefore built like ``clk``'s, from BUFx12f
stages and wire: up the west margin at x = 17 um, east in the south strip
to 110 um short of the spine's midpoint, back west along the spine to the
first column, and down the margin at x = 11.5 um to the fence. Its clock
gates take the branch's last repeater and its registers the root after it,
so that the chain that holds the registers back does not delay the gated
registers. After its repair in the flow's constraints, the tree hook
repairs hold once more in shift's, where ``clk`` and ``hclk`` are one clock,
for what still differs at FF. ``tck`` reaches the TAP in the fence from its
pin through two repeaters.

Inside a slice the tree is built for the flip-flops from SLVT buffers in
clusters of 30 (run ``ce_slice_cts_1``). The macros' clock pins are taken off
the net before the tree is built and joined to it afterwards, each bank
through two BUFx8 repeaters and a BUFx12f, at the tree net that brings them
closest to 12 ps ahead of the slice's mean register arrival. The allowed lead
is 0 to 25 ps. This early clock is planned skew. It eases the macros' 50 ps
input hold and gives the read path the same amount of time, at the cost of
the short write path.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

``rst_n``, ``hresetn`` and ``trst_n`` are asserted asynchronously at their
pins. ``rst_n`` and ``hresetn`` are released through ``ce_rst_sync`` in their
own domain, and the flip-flops use the synchronized reset synchronously,
because no ASAP7 scan flip-flop has an asynchronous reset. The register
port's data phase flag alone takes ``hresetn`` at the pin, also
synchronously, so that a transfer on the first ``hclk`` edge after the
release is taken and answered once the synchronized reset has ended. This
relies on ``hresetn`` being released just after a rising edge of ``hclk``
with the bus IDLE, as AHB-Lite requires. The top sends each
slice a registered reset, so the slice's ``rst_n`` is synchronous and the
slice needs no ``scan_mode`` port. TAP flip-flops use ``trst_n`` directly and
are not on scan chains. A slice returns its ingress credits only after it
leaves reset, and the crossbar starts with none, so no record enters logic in
reset. ``s0_axis_tready``, ``s1_axis_tready`` and ``m_axis_tvalid`` are
gated at the pins by the asynchronously asserted core reset. That path has a
written timing exception.

Each crossing goes through ``ce_sync`` (two stages) or a level request and
acknowledge. The seed and control copy, the status snapshot, the BIST request
and the BIST results all use that handshake. It survives a reset of either
side while the other side's clock is stopped, because a receiver leaving
reset accepts a request only after it has seen the request low. Each crossing
is bounded with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``, and never by clock groups. The minimum length of
each reset, the slice's own included, and the first access after it are
given in the interface specification.

Test
----

Scan is inserted by the project's scripts after synthesis. Flip-flops are
swapped to SDFH cells after the floorplan and stitched in placement order
after global placement. Each slice has four chains and the top has four. Top
chain k runs from ``scan_in[k]`` through the top's segment k and then through
chain k of each slice, in placement order, to ``scan_out[k]``. A lockup latch
(DLLx1) ends each segment that feeds another partition or clock domain, and
it sits in the segment's level. Each top chain ends in one scan flip-flop of
the top beside ``scan_out[k]``, because the last slice's lockup latch opens on
the falling edge and leaves too little of the cycle for the output budget.
Within each level the longest chain is within 5% of the shortest. Clock gates use the ICG cell with its test enable
on ``scan_en``. ``scan_mode`` bypasses the reset synchronizers so that the
tester controls reset. Reset synchronizers and TAP flip-flops are the only
flip-flops off the chains. The plan estimated 2,250 flip-flops per slice
chain. A slice chain holds 2,784 or 2,785 (run ``ce_slice_place_2``) and a
top segment 4,270 to 4,272 (run ``naturalist_ce_place_2``), so one load of a
top chain is about 26,550 shift cycles, 0.27 ms at the shift rate.

Memory BIST is requested with the TAP instruction MBIST. ``ce_job`` grants it
only when no job runs, and the grant drives the select of the BIST
multiplexers. ``ce_mbist_ctl`` then raises ``bist_start`` to all slices, so
the 64 macros run March C- together, 10 operations on each of 256 words,
2,560 cycles and about 2,600 with start and result handling. Each slice
returns ``bist_done`` and one fail flag per macro. The results are read
through the TAP and the AHB registers that the interface specification lists.
A simulation of the final netlist must show pass or fail for each macro.
``make signoff`` runs these simulations on the final netlists of both levels
through ``make verif-all``: a scan shift through every chain of the slice and
of the top, and BIST started from the TAP on the top, once with good macros
and once with one faulty macro that must be reported alone.

Floorplan
---------

The top outline is 2:1. Slices 0 to 3 form the north row and slices 4 to 7
the south row, west to east, with the spine between them. One slice master is
placed R0 in the north row and MX in the south row, so each slice faces the
spine with its port edge. The sizes below are those of the placed top (run
``naturalist_ce_place_2``, outline 867.9 x 433.9 um), in um, not to scale::

                   north row, R0, each slice 198.0 x 171.5
          +-------------------------------------------------------------+
          |  +--------+ 11 +--------+ 11 +--------+ 11 +--------+       |
          |  |slice 0 |    |slice 1 |    |slice 2 |    |slice 3 |       |
          |  +---*----+    +---*----+    +---*----+    +---*----+       |
    s0 -> | hash, xbar ===== spine 75, buses east, collector ======>    | -> m_axis
    s1 -> | hash, xbar ============================================>    |
          |  +---*----+    +---*----+    +---*----+    +---*----+       |
          |  |slice 4 |    |slice 5 |    |slice 6 |    |slice 7 |       |
          |  +--------+    +--------+    +--------+    +--------+       |
          +-------------------------------------------------------------+
          ^ clk, hclk, AHB-Lite, TAP, resets, scan        south row, MX
            west margin 20.7, east margin 21.9, * slice clock pin

The record input pins are on the west edge within the spine's height,
alternating between M4 and M6 to fit in it, and the output pins on the east
edge. The ``clk``, ``hclk``, AHB-Lite, TAP, ``hresetn``, ``trst_n`` and scan
pins sit at the southwest corner, beside the chip's DDR PHY. ``rst_n`` enters
on the south edge in the middle channel. It gates ``s0_axis_tready`` and
``s1_axis_tready`` at the west pins and ``m_axis_tvalid`` at the east pins
within 600 ps, which 1 mm of wire from the corner did not allow. The west margin carries their
nets and the clock trunk up to the spine. The east margin matches it so that
the slice columns, and with them the H-tree, are symmetric about the middle
of the spine. Plain channels between slices are 11.1 um, inside the
specification's limit of 12 um. Rows exist only in the spine and the two side
margins.

Every output port is driven by a buffer of its own placed beside its pin,
since a port buffer left to the placer followed its logic into the spine,
300 um from the pin, and its wire then counted as the port net, which
repair does not buffer (97 pins up to 1.084 ns at SS, run
``naturalist_ce_route_2``). The hook after detailed placement stops the flow
where an output port's buffer stands more than 15 um from its pin. The
register port and the TAP themselves stay in the spine. A fence for them
in the west margin beside their pins moved their connections to the spine,
several hundred nets, into the 20 um margin, and global routing overflowed
there and over the slice beside it (run ``naturalist_ce_route_3``).

Inside a slice the eight macros stand along the edge away from the spine in
four facing pairs, one pair per bank. The key macro is mirrored (MY) and the
metadata macro unmirrored, so both pin edges face a 14 um channel. The
channel carries the two macros' 532 signal nets and holds no logic: a soft
placement blockage covers it, so the bank's BIST multiplexers, pin registers
and hold buffers stand in the band just below its mouth. Placement had
filled the middle channels to 44 to 47% with probe-loop and forward-buffer
cells, whose own nets then crossed the mouths, and global routing overflowed
there (runs ``ce_slice_route_4`` and ``ce_slice_route_5``). With the channels
empty the same netlist routed with no overflow (run ``ce_slice_route_6``).
Neighbouring pairs stand back to back, 2 um apart. The ingress FIFOs, probe loop, window,
egress queue, drain and BIST engine fill the band between the macros and the
spine edge. All slice ports are on the spine edge on M5, with the clock pin at
the middle.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Slices route and strap on M1 to M6, with followpins on M1 and M2, straps on
M5 and M6, and an M4 to M5 connection over the macros. A slice's supply pins
are its M6 straps, 0.288 um wide and running east to west, in VDD and VSS
pairs 0.096 um apart at 5.4 um pitch. The top routes signals up to M7, and
only M7 crosses the slices. The broadcast buses run east on M2, M4 and M6
inside the spine.

The top's power grid is a mesh of M8 and M9 over the whole die. Bumps stand
at 50 um pitch for each rail, VDD and VSS offset by 25 um, about 136 bumps
per rail over the 867.9 x 433.9 um outline. They land on the M9 straps,
1.6 um wide and running north to south at 12.5 um pitch for each net, which
are the top's supply pins. M8 straps 1.6 um wide run east to west 1.0 um
apart, VDD and VSS alternating, so that each net has a strap every 5.2 um
over the slices, the spine and the margins alike. In the spine and the side
margins the cells' M1 and M2 rails rise on M5 straps (0.12 um at 5.4 um
pitch) to M8. Over each slice, M7 straps 0.544 um wide, a VDD and VSS pair
every 10.8 um, cross the slice's M6 pins and rise to M8. One pair flanks the
slice's north to south centre line, VDD to the west, for the reason given
under Static IR drop.

The specification gives M7 to the top's signals and M8 and M9 to power. The
grid departs from that over the slices, where the M7 pairs carry no current
along the die and only join the slice's M6 pins to the M8 mesh. Both the
pins and the M8 straps run east to west, so a north to south layer must lie
between them, and M7 is the only one. A signal wire must keep 72 nm from a
strap wider than 33 nm, so each pair blocks 1.336 um of track centres, 21 of
the 169 M7 tracks in every 10.8 um (12.4%). The top's signals cross the
slices on the other 148, and the routed top of run ``naturalist_ce_route_5``
finished with no marker.

The deck limits M6 and M7 to 0.64 um across their routing direction (M6.W.2,
M7.W.2), so no via of the grid may carry a pad of its own wider than that.
Every via array therefore sits where two straps cross, inside both of them.

=====================  ==========================  ==================  =====  ==========
Via array              Crossing                    Cut pitch           Cuts   Resistance
=====================  ==========================  ==================  =====  ==========
V6, slice pin to M7    M6 0.288 x M7 0.544 um      0.078 um            28     0.29 ohm
V7, M7 to M8           M7 0.544 x M8 1.6 um        0.078 um            147    0.056 ohm
V8, M8 to M9           M8 1.6 x M9 1.6 um          0.114 um            182    0.035 ohm
M5 to M8 stack         M5 0.12 x M8 1.6 um         0.114 um, 4 rows
=====================  ==========================  ==================  =====  ==========

The cut pitch of 0.078 um leaves V6 and V7 cuts 46 nm apart, against the
deck's 45 nm (V6.S.1-2-3, V7.S.1-2-3). The M5 to M8 stacks in the spine keep
four rows of cuts, so their M6 and M7 pads stay about 0.4 um tall. Resistances
are those that sign-off uses (8.2 ohm a cut on V6 and V7, 6.3 ohm on V8).
The kit's deck, run over the whole die on the grid's M4 to M9 shapes and the
slices' M6 pins, found no marker outside the via-width rules that stock
blocks break too (run ``naturalist_ce_grid_1``). That run left out M1 to M3,
the signal wires and the slice's own layout, which the sign-off drc check
covers on the final GDS. The grid of ``naturalist_ce_route_2``, whose
M6 to M9 stacks filled each whole crossing, gave 1,174 M6.W.2 and 8,000
M7.W.2 markers in the same run.

Sizes and margins
-----------------

The plan sized the slice from estimates before synthesis. The table keeps
that arithmetic. The figures measured since then stand beside it, each with
the run that gave it.

======================================================  ===================================
Item                                                    Planned arithmetic
======================================================  ===================================
macro area per slice                                    8 x 1,404.5 um2 = 11,236 um2
standard cells per slice, with scan                     about 24,000 cells, about 4,700 um2
scan flip-flops per slice (SDFHx1, 0.36 um2 each)       at least 9,000, about 3,300 um2
slice core at 54% utilization                           (11,236 + 4,700) / 0.54 = 29,500 um2
slice width, four macro pairs 2 um apart                4 x (2 x 16.72 + 14) + 3 x 2 = 196 um
slice height                                            29,500 / 196 = 151 um
logic band between macros and spine edge                151 - 84 = 67 um
top standard cells                                      about 15,000 cells
top width                                               20 + 4 x 196 + 3 x 12 + 20 = 860 um
top height at 2:1                                       860 / 2 = 430 um
spine height                                            430 - 2 x 151 - 2 x 10 = 108 um
======================================================  ===================================

=============================  ========================  ==============================================  ===========================
Item                           Planned                   Measured                                        Run
=============================  ========================  ==============================================  ===========================
slice cells, Yosys and abc     24,000                    25,951                                          trial synthesis, no record
slice cells, flow synthesis    24,000                    39,278                                          ``ce_slice_place_2``
slice standard-cell area       4,700 um2                 5,649 um2 after synthesis                       ``ce_slice_place_2``
slice flip-flops               at least 9,000            11,137                                          ``ce_slice_place_2``
slice outline (die)            196 x 151 um              197.964 x 171.450 um                            ``ce_slice_place_2``
slice utilization              54%                       53.8% at the floorplan, 53.7% placed            ``ce_slice_place_2``
top cells, slices aside        15,000                    43,705 after synthesis                          ``naturalist_ce_place_1``
top outline                    860 x 430 um              867.9 x 433.9 um                                ``naturalist_ce_place_2``
spine height                   108 um                    75.3 um                                         ``naturalist_ce_place_2``
channels between slices        12 um                     11.1 um                                         ``naturalist_ce_place_2``
=============================  ========================  ==============================================  ===========================

The slice came out with a quarter more flip-flops than planned, so its height
grew to hold 54% and the top outline was derived again from the slice's
floorplan. The 2:1 outline then leaves a spine of 75.3 um instead of 108 um.
The top is nearly three times its planned size, mostly because the
collector's 32 queue entries of 267 bits alone are 8,544 flip-flops. Its placed cells take 10,902 um2
(run ``naturalist_ce_place_2``) in the spine and the side margins.

Budgets
-------

Each table gives the budget, the figure measured so far and the run that
measured it. A part that is not yet built is marked not run.

Clock insertion
~~~~~~~~~~~~~~~

The specification's limit is 600 ps at SS for all register and macro clock
pins, and the slices' latest register sets it. The farthest slice pin is
about 1,000 um of wire from the clock pin: 13 um to the first buffer, 177 um
up the west margin, 420 um along the south strip, 37 um to the spine's
midpoint, 313 um of H-tree and 37 um to the pin. The clock pin stands at the
corner, so no path to the far column is shorter. A chain of BUFx12f (SLVT)
at its best spacing, 100 to 130 um, takes 0.45 ps/um at SS on the flow's
placement estimate, which reads every clock wire as M5, and 0.39 ps/um with
the resistance and capacitance of M6 and M7. BUFx16f, BUFx24 and chains of
INVx11 or INVx13 were slower at every spacing from 40 to 160 um (720 um test
chains on the placed top). The slice then takes 209.6 ps from its pin to its
mean register (run ``ce_slice_route_3``) and 258.3 ps to its latest (run
``ce_slice_eco_2``). The top's registers land at the slices' mean.

=====================================================  ===========  ========================================
Part                                                   Budget       Placement estimate (tree trial 6)
=====================================================  ===========  ========================================
clock pin to the spine's midpoint (647 um, 8 stages)   285 ps       283.7 ps
H-tree, midpoint to the column taps (313 um, 6         165 ps       161.5 to 164.0 ps
stages)
tap to the slice clock pins (37 um, 2 stages)          45 ps        43.7 to 44.9 ps
clock pin to the slice clock pins                      495 ps       488.9 to 492.6 ps
slice tree, pin to the latest register                 260 ps       258.3 ps (``ce_slice_eco_2``)
clock pin to the latest slice register                 755 ps       750.9 ps
limit                                                  600 ps
=====================================================  ===========  ========================================

The budget misses the limit by 155 ps, and no buffer choice closes it. The
repeated wire alone takes at least about 390 ps on M6 and M7 and 450 ps on
the estimate, so the slice's own tree would have to end within about 210 ps
of its pin on routed wires. The H-tree's stages stand closer than the trunk's
to keep its slew at TT under 60 ps, which costs about 20 ps. The same tree
read with M6 and M7 for every clock wire puts the slice pins at 432.6 to
435.6 ps and the latest slice register at about 694 ps (tree trial 6). The
routed tree of run ``naturalist_ce_route_2`` came about 90 ps earlier than
its estimate. Whether the routed tree meets the limit is judged on the
extracted layout (``make flat-clock``), and until then the miss stays
listed.

The final top of run ``naturalist_ce_split_2`` measured 620.8 ps at worst
and 591.8 ps on average (``make flat-clock``), with its slice pins at
410.7 to 411.3 ps. Its H-tree took 0.43 ps/um against the trunk's 0.29 to
0.33 ps/um, since it stood six buffers between the trunk's corner and each
column buffer. The present H-tree stands two there (tree trials 7 and 8),
which should bring the worst register near 585 ps; run
``naturalist_ce_route_6`` routes it and ``make flat-clock`` measures it.

The tree trials ran the tree stage on one placed top with the slice's
placeholder abstract, whose clock pin has no tree behind it, so the slice's
insertion is added to the pin's arrival from the slice's own runs. No trial
was routed.

Clock skew
~~~~~~~~~~

The specification's limit is 100 ps across all slices at SS, over all
register and macro clock pins. The earliest register can be 35 ps ahead of
its slice's mean, its slice 20 ps ahead of the latest slice, and the latest
register 35 ps behind that slice's mean. The macro pins are at most 25 ps
ahead, inside the registers' window, so they do not widen the span. The top
registers that drive and sample the slice ports are clocked within 30 ps of
the slices' mean register arrival, also inside the span.

=================================================  ==================  =================================================
Part                                               Budget              Measured
=================================================  ==================  =================================================
slice clock pins, spread among the eight           20 ps               3.8 ps, placement estimate (tree trial 6); 8.6 ps
                                                                       routed (``naturalist_ce_route_2``)
registers about their slice's mean arrival         within 35 ps        -32.2 to +48.7 ps, a miss (``ce_slice_eco_2``)
macro clock pins ahead of that mean                0 to 25 ps          -5.4 to +15.5 ps, a miss (``ce_slice_eco_2``)
span, registers (35 + 20 + 35)                     90 ps               84.3 ps, the slice's figures with the trial's
                                                                       pins
span, macros (25 + 20 + 35)                        80 ps               within the registers' span
top registers at slice ports about the slices'     within 30 ps        -12.5 to +26.1 ps, 11,149 registers and
mean register arrival                                                  latches, placement estimate (tree trial 6)
limit                                              100 ps
=================================================  ==================  =================================================

The scan lockup latches at the slice ports are timed on the clock's falling
edge, which reaches the leaves about 50 ps after the rising edge at SS. They
read +56.5 to +57.8 ps on their leaves (tree trial 1), and the hook after the
tree moves them to an earlier net of their tree. Bank 1's macro clock trails the mean
by 5.4 ps after the routed ECO, which aimed at a 13 ps lead on estimated
wires (run ``ce_slice_eco_2``).

Static IR drop
~~~~~~~~~~~~~~

The specification allows 3% on each rail at 1.25 times the larger of the
sustained workload's power and the power with all 64 macros in BIST at 3 mW
each. Since the drops of the two levels add, the 3% is shared out between
them. Each level's share is held at the power that sign-off's ir check uses,
at the typical corner's 0.7 V, and that power must cover the load case.

==============================================  =========  ===============================================
Level                                           Share      Measured
==============================================  =========  ===============================================
top grid, bumps to slice supply pins            1.8%       1.46% VDD, 1.29% VSS, estimate (``naturalist_ce_grid_1``)
slice grid, M6 pins to cells and macros         0.6%       0.51% (``ce_slice_route_1``)
total                                           2.4%
==============================================  =========  ===============================================

The 0.6% left over is margin.

Power that sign-off judges
""""""""""""""""""""""""""

The ir check takes each instance at its power in the workload on the final
netlist. Each level's configuration adds 3 mW to every macro instance, and
the top counts each slice copy at the slice's own judged power, so the judged
power is the workload's plus 3 mW for every macro. In BIST the macros take
their 3 mW each, and the rest of the logic runs the same clock tree with the
probe loops idle. The BIST power is therefore bounded by the logic's power in
the workload plus 3 mW for every macro. No BIST power simulation has run, so
this bound rests on that argument alone.

=====================  ==========  ============  ==========================  ==========
Level                  Workload    BIST bound    Load case, 1.25 x larger    Judged
=====================  ==========  ============  ==========================  ==========
slice                  39.1 mW     36.9 mW       48.9 mW                     63.1 mW
top, eight slices      335.8 mW    318.2 mW      419.8 mW                    527.9 mW
=====================  ==========  ============  ==========================  ==========

The slice's judged 63.1 mW is that of run ``ce_slice_eco_2``, and its workload
is that figure less 8 x 3 mW. Its logic outside the macros is taken at
12.9 mW, the 59.7 mW of run ``ce_slice_route_1`` less its 46.8 mW in the
macros. The top's own cells take about 23 mW of its 527.9 mW (run
``naturalist_ce_route_2``). The judged power covers the load case by 1.29 at
the slice and by 1.26 at the top. At the slice it stays covered while the
logic outside the macros takes under 26.5 mW.

``scripts/ir_power_check.py`` repeats this comparison on every sign-off run,
from each level's figures and the power of each instance. Where the judged
power falls short of the load case, it scales the level's drop figure by the
shortfall and holds it to the level's share, and ``make signoff`` then fails.

Top grid
""""""""

Sign-off feeds each rail at the bumps and draws a hardened block's current at
the middle of each of its supply pin shapes, which it ties together. A
slice therefore draws its whole current along its north to south centre line,
2.8 mA on each of its 32 pins of a net. The M7 pair that flanks that line
takes the current up to M8 within 0.3 um of the point where it enters, and
M8 carries it across to the M9 straps under the bump columns on either side.
A slice's centre line lies 0.6 to 25.6 um from the nearest bump column. The
worst case is VDD at the east column of slices, with VDD bumps 24.4 and
25.6 um to either side, and VSS at the west column.

===============================================================  ==============  ==========  ========
Part, for one rail                                               Resistance      Current     Drop
===============================================================  ==============  ==========  ========
budget, 1.8% of 0.7 V                                                                        12.6 mV
slice, 63.1 mW at 0.7 V                                                          90.2 mA
whole top, 527.9 mW at 0.7 V, over 153 VDD or 136 VSS bumps                      754 mA
one bump over a slice, 13.6 bumps per rail on 33,940 um2                         6.6 mA
M6 pin, 0.3 um from its middle to the M7 strap (1.32 ohm/um)     0.40 ohm
V6 array                                                         0.29 ohm
M7 strap to the nearest M8 of its net, 0.6 um on average         0.44 ohm
V7 array                                                         0.06 ohm
one pin into M8, 32 pins in parallel                             0.037 ohm       90.2 mA     3.4 mV
M8 mesh at 1.30 ohm/sq, 171 um tall, 25 um to a bump column                      45 mA       8.5 mV
===============================================================  ==============  ==========  ========

This arithmetic gives 11.9 mV (1.7%) before the M9 straps and the bumps. The
solver reads 10.2 mV (1.46%) for the whole path, since the current also
spreads above and below the slice and to bump columns further out. M8 is
continuous over the whole die, so that the side margins reach the bumps over
the slices beside them. With M8 confined to the slices, the margins' cells
read 7.2% on VSS, because their current climbed a margin M9 strap with no
bump for some 80 um to reach the spine.

=============================================================  ================  ================  ================
Grid on the placed top (``naturalist_ce_grid_1``)              Slices, VDD       Slices, VSS       Top cells, VDD / VSS
=============================================================  ================  ================  ================
M6 to M9 stacks where the M9 straps cross the slices           6.76%             5.92%             3.59% / 8.01%
M8 over the slices only, laid along the pin pairs              1.49%             1.29%             3.12% / 7.24%
M8 over the whole die, M7 pairs over the slices (kept)         1.46%             1.29%             0.60% / 0.46%
=============================================================  ================  ================  ================

These figures are estimates. The slice is the abstract of its floorplan, at
its judged 63.1 mW, and the top's cells share 23 mW by cell area rather than
by their own activity. The slice's own grid is unchanged.

Hold
~~~~

Hold is closed at FF with 10 ps uncertainty, and hold buffers must stay under
10% of cell area. The planned buffers are HB1xp67 (0.058 um2).

=================================================  ==========  =========  =============
Buffers per slice, planned                         Count       Area       Share
=================================================  ==========  =========  =============
one on each timed macro input, 8 x 138             1,104       64 um2     1.4%
shift hold, about 0.3 per scan flip-flop           2,700       157 um2    3.3%
total, against the 4,700 um2 of cells              3,804       221 um2    4.7%
=================================================  ==========  =========  =============

The routed slice has 7,719 hold buffers, 10.35% of its cell area, a miss
(run ``ce_slice_route_1``). Hold repair gave nearly every scan link an HB4,
the slowest delay cell, rather than the small buffer that the plan assumed.

Logic depth
~~~~~~~~~~~

Of the 1,000 ps cycle, 30 ps go to uncertainty and about 25 ps to the scan
flip-flop's setup at SS. The 5% derate leaves 945 / 1.05 = 900 ps, and the
flip-flop's clock-to-output of about 65 ps leaves about 835 ps. At about 40 ps
for a loaded gate with its wire, that is about 20 gate levels per cycle. The
key and record compares of P3 and the compressor stages of the hash unit are
sized to it. A path from a macro output starts 218 ps x 1.1 = 240 ps into the
cycle, so P1 keeps to the bank select and the wire from the channel to its
register.

I/O budgets
~~~~~~~~~~~

The budgets are the time used outside, counted from the mean clock arrival at
the port registers. The time left inside is the period less the budget and the
30 ps setup uncertainty. Each data port has its register next to the pin, so
that time covers a buffer, a short wire and a register.

=======================================  ==========  ===========
Ports                                    Outside     Inside
=======================================  ==========  ===========
record inputs                            450 ps      520 ps
record output                            400 ps      570 ps
AHB-Lite inputs (2.0 ns period)          1.0 ns      0.97 ns
AHB-Lite outputs and ``irq``             0.9 ns      1.07 ns
``tms``, ``tdi`` (20 ns period)          40%, 8 ns   12 ns
``tdo``, ``tdo_en``, from falling edge   40%, 8 ns   2 ns
scan ports (10 ns period in shift)       40%, 4 ns   6 ns
=======================================  ==========  ===========

Vt mix
~~~~~~

SLVT cells may be at most 35% of cells. LVT is named first, and SLVT serves
the clock buffers and timing repair. The share is counted at each placement
and sign-off. It is 22.4% of the placed slice (run ``ce_slice_place_2``) and
21.4% of the routed slice (run ``ce_slice_route_1``).

Throughput
~~~~~~~~~~

Each input delivers one record per cycle, so the engine takes two records per
cycle, 2,000 per 1,000 cycles. On uniform keys each slice receives a quarter
of a record per cycle against its one probe per cycle, and the 8-record
ingress FIFOs absorb the rare stalls of a bank conflict. The testbench's
sustained workload measures ``bench_records_per_kcycle`` from the first
accepted beat to the last, and it must be at least 1,980, which allows one
lost beat in a hundred. The top testbench's workload run on RTL measures
2,000.
