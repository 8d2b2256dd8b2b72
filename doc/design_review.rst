Design review
=============

Naturalist-CE keeps the newest record of each key in a hash table spread over
eight slices. Each slice runs a four-stage probe loop with a forwarding window
and one write slot per bank, and the core, the register port and the TAP run
on three asynchronous clocks joined by level request and acknowledge. Before
the RTL was written, concrete cases were worked through the plan step by step
and its budgets were recomputed. Each row below is a case that failed, with
the fix that the design now carries, the test or run that covers it and that
run's result. "Top" names a run of the top-level testbench and "slice" a run
of the slice testbench, with a job of the run in parentheses where one job
carries the case.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 26 19 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - Every slice goes idle during a pause, then the last ``tlast`` beat
       arrives. Job control sees both ``tlast`` beats and eight idle flags and
       starts the drain while the last record is still in the hash pipeline,
       so the record is written behind the drain pointer or leaves as
       unresolved among drained beats. A job whose beats are all dropped has
       no beat for ``tlast``, and an input that never sends ``tlast`` hangs
       the job.
     - high
     - An end marker follows each ``tlast`` beat down its bus to every slice,
       and a slice is idle only with every enabled input's marker and nothing
       queued or in flight. An all-dropped job ends with one empty beat. ABORT
       ends a hung job.
     - top ``collide`` (``collide_gap_s0_a`` and ``_b``, a gap of 8 and 20
       cycles before a ``tlast`` beat to slice 0, ``collide_gap_s7_a`` and
       ``_b`` to slice 7, meant to go unresolved), top ``control``
       (``control_dropped``, ``control_empty``, ``control_abort``,
       ``control_hang``), slice ``drain``, message model
     - passed
   * - R2
     - A BIST start during a job is refused, but a job start during BIST is
       not, and the two requests reach ``clk`` through separate
       synchronizers. A job started during BIST reads March patterns as table
       lines, or BIST fails good macros.
     - high
     - One arbiter in ``ce_job`` grants the macros to a job or to BIST, and a
       START wins over a BIST request in the same cycle. A refusal sets a
       sticky flag. The grant drives the BIST multiplexers.
     - top ``bist`` (START during BIST, BIST during clear, ingest and drain,
       START and BIST request in one ``clk`` cycle), message model
     - passed
   * - R3
     - A core reset clears the core side of the TAP's BIST handshake while
       ``tck`` is stopped and the request stays high, so after reset the core
       starts BIST again unrequested.
     - high
     - Level request and acknowledge, each reset's length covering only its
       own domain. A sender that sees the acknowledge fall while it still
       requests records a loss.
     - top ``reset_core`` (``rst_n`` with the MBIST request high and ``tck``
       stopped), top ``reset_min``, message model
     - passed
   * - R4
     - ``rst_n`` falls just before an edge with ``tready`` high, so a beat
       completes on the edge at which the input logic resets. A START written
       during core reset gets OKAY and is lost. Egress credits reset like
       ingress credits are lost to a slice still in reset.
     - medium
     - ``tready`` and ``m_axis_tvalid`` are forced low by the asynchronous
       core reset, under a written exception. ``CMD`` answers ERROR during
       core reset. A slice's egress credits reset to the collector's depth.
     - top ``reset_core`` (reset in the cycle of a beat on both inputs and
       of an output beat, ``CMD`` during reset, a job right after reset),
       slice ``reset``
     - passed
   * - R5
     - The lines that keys take and the keys that go unresolved depend on
       arrival order, which depends on arbitration and credits. A put and a
       delete of one key with equal sequence numbers in one cycle give either
       result, so a testbench that expects one exact stream fails on correct
       RTL.
     - medium
     - Equal sequence numbers are ordered by {type, locator}. The
       specification states line choice and the unresolved set as free and
       gives the order-free rules that the checker uses.
     - top ``collide``, top ``order`` (``order_equal``, and the compare-tree
       jobs ``order_tree_next`` and ``order_tree_later``), slice
       ``collide``, slice ``order``, slice ``compare``
     - passed
   * - R6
     - With one write slot per probe, four cycles after its read, probes to
       banks 0, 1, 2, 3, 0 and so on stall one cycle in five, so the slice
       misses a probe per cycle.
     - medium
     - The changed line enters the bank's write slot at the end of P3 and
       goes to the macros in the next cycle in which the bank is not read.
       P0 holds reads of a bank only while its slot is full and a probe for
       it is in P3, or its write is due.
     - top ``collide`` (``collide_banks``, no stall on slice 0), slice
       ``window`` (bank rotation without a stall), probe-loop model
     - passed
   * - R7
     - Window entries outlive the table clear. The first record of a second
       job whose line matches a stale entry walks past a free line or keeps a
       stale higher record.
     - medium
     - Entries carry a valid bit that ``ctl_start`` and the BIST grant clear.
     - top ``order`` (``order_stale_1`` and ``order_stale_2``, back-to-back
       jobs with one seed), slice ``order`` (a job that first probes the
       last lines of the one before with lower sequence numbers)
     - passed
   * - R8
     - About 1,000 um of trunk from the southwest pin to the farthest slice
       takes about 390 ps in LVT, so the insertion is about 620 ps against
       the 600 ps limit. SLVT as the first Vt would make every flip-flop SLVT
       and break the SLVT limit.
     - high
     - LVT first, BUFx12f trunk buffers (SLVT allowed for clock buffers),
       double-width and double-spacing rule on trunk and H-tree. Budget
       320 ps at the top and 220 ps in a slice.
     - slice share: ``ce_slice_route_6``, 184.8 ps at SS from the slice pin
       to the registers' mean. Whole tree: ``make flat-clock`` on the
       signed-off top of ``release_3``, 566.9 ps on average and 603.1 ps at
       worst to the slice registers and macros at SS (596.4 ps on the
       unsigned final top of ``release_2``, 620.8 ps on the signed-off top
       of ``naturalist_ce_split_2`` and 800.2 ps in
       ``naturalist_ce_route_2``)
     - slice passed; top missed by 3.1 ps on ``release_3``'s signed-off
       top, where the H-tree's wire to column 1 is 4 ps slower than the
       one to column 0 and delays slices 1 and 5 (``runs/release_3.rst``)
   * - R9
     - The slice has at least 9,000 scan flip-flops, so its cells take about
       4,700 um2 rather than 3,600 um2, and the planned outline starts above
       54% utilization.
     - medium
     - The slice is sized from its synthesised area. With 11,137
       flip-flops and 5,649 um2 of cells it came out 197.964 x 171.450 um,
       and the top outline was derived again from it.
     - ``ce_slice_place_2``, 53.8% at the floorplan and 53.7% placed, with
       the floorplan check passing; ``ce_slice_route_3``, 57.6% routed
       against the 66% limit (``make slice-measure``)
     - passed
   * - R10
     - Slice pins within 20 ps and macro pins 50 ps early exceed the skew
       limit, and the macros' 50 ps input hold at the fast corner is not
       covered by skew alone.
     - medium
     - Macro clock pins 0 to 25 ps ahead of the slice mean, each bank on its
       own repeater chain aimed at 12 ps. Hold buffers on the macro inputs
       and the scan links, within the hold-buffer limit.
     - ``ce_slice_route_6``: ``make slice-measure`` and the slice's sign-off
       run, hold at FF in every mode and the hold-buffer share
     - passes: SRAM clocks 10.5 to 23.7 ps ahead of the mean, hold +3.3 ps
       at FF, hold buffers 8.28% (in ``ce_slice_eco_2`` bank 1 trailed by
       5 ps and hold missed by 3.3 ps)
   * - C1
     - A window entry leaves at the end of the cycle that writes its line.
       A probe of another key for the same line issued one cycle before that
       write read the old line, finds no entry in P2 and overwrites the first
       key.
     - high
     - Each entry stays for ``FWD_DEPTH`` cycles. A write waits at most
       three cycles, and below six entries P0 also holds a bank whose write
       is due, so every write lands two cycles before its entry can leave.
     - top ``collide`` (``collide_window``), top ``order``
       (``order_window``, window age after idle cycles), slice ``window``,
       probe-loop model (fails with the earlier rule, passes with the fix)
     - passed
   * - C2
     - The core is reset after a request arrives and before it acknowledges.
       Leaving reset, it waits to see the request low, while the sender waits
       for the acknowledge, so the channel never frees.
     - high
     - A receiver leaving reset with the request high raises an acknowledge
       marked lost and does nothing else.
     - top ``reset_core``, top ``reset_min``, message model (fails with the
       earlier rule, passes with the fix)
     - passed
   * - C3
     - ABORT ends ingest, but an input that never sent ``tlast`` never sends
       its end marker, so no slice goes idle and the job never drains.
     - medium
     - ABORT stops input and sends the end marker on each enabled input that
       has not sent one. The table drains as usual, the last beat carries
       ``tlast`` and the job is reported aborted.
     - top ``control`` (``control_hang``), message model (fails with the
       earlier rule, passes with the fix)
     - passed
   * - C4
     - Flip-flops within 50 ps either side of the slice mean span 100 ps in
       one slice, and with 20 ps between slice pins the skew reaches 120 ps,
       not the 95 ps planned, over the 100 ps limit.
     - medium
     - Flip-flops within 35 ps of the slice mean, so the span is
       35 + 20 + 35 = 90 ps. The macro lead of R10 lies inside it.
     - slice share: ``ce_slice_route_6``, registers -32.3 to +23.5 ps about
       the mean at SS. The span across slices: slice pins within 0.9 ps, and
       61.8 ps over every slice register and macro clock pin of the final
       top of ``naturalist_ce_split_2`` at SS (``make flat-clock``; 185.9 ps
       in ``naturalist_ce_route_2``)
     - passes
   * - C5
     - The bump map puts each rail on a 50 um grid of its own and moves
       VSS 25 um in both directions, so the VDD bump at (21.4, 17.0) um and
       the VSS bump at (46.4, 42.0) um stand 35.4 um apart, under the
       specification's 50 um pitch. On a 50 um array with VDD and VSS
       alternating, VDD keeps 77 of the 153 sites and VSS 76. With half the
       bumps, a resistance estimate of the M8 and M9 mesh, each slice drawn
       at its centre line as in sign-off, raises the VDD drop by about 30%,
       so the 1.46% of ``naturalist_ce_grid_1`` becomes about 1.9%,
       over the top's 1.8% share. VSS comes to about 1.6%.
     - medium
     - Agree the bump map with the chip top and state it in the plan and the
       integration notes. On a 50 um array, give the top's ir check the
       alternating map as its sources, and where VDD stays over 1.8%, take
       the excess from the 0.6% margin or add M9 straps at the bump columns.
     - sign-off ``ir`` on the routed top with the alternating map
       (``naturalist_ce_bumps_1``): 1.93% on VDD and 1.67% on VSS, against
       1.45% and 1.29% on the plan's map (``naturalist_ce_route_5``)
     - open: the plan and the integration notes keep each rail at 50 um;
       on one alternating array VDD misses the 1.8% share by 0.13 points
   * - C6
     - The specification puts power on M8 and M9 and gives M7 to the top's
       signals, but the grid lays a VDD and VSS strap pair on M7 every
       10.8 um over each slice, and the plan does not name the departure.
       The plan counts the pairs at 1.16 um of every 10.8 um, about 11% of
       the M7 tracks. A signal wire must keep 72 nm from a strap wider than
       33 nm, so a pair blocks 1.336 um of track centres, 21 of the 169
       tracks in 10.8 um, or 12.4%.
     - low
     - State in the plan that M8 and M9 carry the mesh and that the M7
       pairs only join the slice's M6 pins to it, because the pins and M8
       both run east to west and need a north to south layer between them.
       Give their share of M7 as 21 tracks in 10.8 um.
     - the plan (Layers and power grid) names the departure and the share;
       the routed top of ``naturalist_ce_route_5`` has no router marker
     - closed

The testbench runs are the runs listed for each level's testbench, on RTL,
and every one of them passes. The message model and the
probe-loop model pass, and each fails on the plan's earlier rule for C1, C2
and C3. The slice rows rest on the routed slice of ``ce_slice_route_6``,
whose timing on macro paths is an estimate from the SRAM's typical view.

In short, R1 to R7, R9, R10, C1 to C4 and C6 are covered by runs that
pass. R8 passes in the slice (184.8 ps); the signed-off top of
``release_3`` reaches the slice registers and macros in 603.1 ps at worst
(``make flat-clock``), 3.1 ps over the limit, so R8 stays open at the top
with that figure. C5 stays open with its measured figure.

C5 and C6 come from a review of the redesigned top clock tree and power
grid. C6 is closed in the plan, and C5 stays open with its measured figure.
That review worked the tree's budgets at SS and
FF, each tap's slice pins and register groups, shift with ``clk`` and
``hclk`` pulsing together, the lockup latches, slew at TT and hold across
the tree's branches, and the grid's currents per slice and per bump, its
strap and via resistances, its via rules and the drop under a load spread
over each slice rather than drawn at its centre line. It found no other
fault there. The insertion miss of R8 stands for the redesigned tree, at
750.9 ps to the latest slice register on placement estimates (tree
trial 6).
