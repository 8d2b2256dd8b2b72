Flat timing across the hierarchy
================================

Sign-off times each level on its own, with the slice seen from the top as
its timing view. Flat timing reads the top's netlist over the slice's netlist
in OpenSTA, so that paths between the spine and the slices and the clock
tree of the whole chip are timed cell by cell. Each of the eight slice
instances gets the slice's own SPEF by ``read_spef -path``, and OpenSTA
stitches it to the top's wires at the slice pins. The constraints are the
top's mode files in ``constraints/``, read as they are, with clocks
propagated.

Both checks are in ``scripts/flat_timing.tcl`` and run in ``sta``, one
session for each mode and corner, as sign-off does.

Running the checks
------------------

The make targets read the final top (``6_final.v`` and ``6_final.spef``) and
the slice's views (``ce_slice.v``, ``ce_slice_slow.spef`` and
``ce_slice_fast.spef``). They first copy these into ``build/flat/signoff/inputs``,
since the flows may rewrite their results at any time. A slice view that is
older than the slice's ``6_final.odb`` stops the run, so you must run
``make slice-views`` first.

=====================  ==========================================================
Target                 What it does
=====================  ==========================================================
``flat-timing``        setup at SS and hold at FF in func, shift, capture and bist
``flat-clock``         clock insertion and skew at SS and FF, in func mode
``flat-timing-case``   shows the timing check failing on a slice SPEF with a
                       net that the netlist lacks
``flat-clock-case``    shows the clock check failing on a top netlist without
                       slice 7
``flat-scan-case``     shows the scan input proof failing on a scan cell whose
                       next state uses SI with SE at 0
=====================  ==========================================================

Each session takes about 25 minutes on one thread and 12 GB, and most of it
goes into the full timing updates that the constraints' port budgets need.
You can run two sessions at once with ``make -j2 flat-timing flat-clock``.
Each session uses ``FLAT_THREADS`` threads (1 by default). Logs and path reports are written
to ``build/flat/signoff/slack`` and ``build/flat/signoff/clock``.

You can point the inputs elsewhere with ``FLAT_SLICE_DIR``, ``FLAT_TOP_NETLIST``
and ``FLAT_TOP_SPEF``. If the top flow writes one SPEF for each corner, give
``FLAT_TOP_SPEF`` with ``CORNER`` in place of ``slow`` or ``fast``. For a
frozen copy of the slice, whose files carry the time of the copy, set
``FLAT_SLICE_FINAL`` empty.

Development runs
~~~~~~~~~~~~~~~~

With ``FLAT_DEVELOPMENT=1`` the top's netlist is written from its placed
database (``FLAT_DEVELOPMENT_ODB``, by default ``3_place.odb``) and read
without parasitics, so top wires have no delay and the placed top has no
clock tree. Such a run writes to ``build/flat/development``, and every figure
it prints is marked as not a sign-off figure. For example::

    make -j2 flat-timing flat-clock FLAT_DEVELOPMENT=1 FLAT_SLICE_DIR=build/slice_route_2 FLAT_SLICE_FINAL=

What each check judges
----------------------

``flat-timing`` fails where the worst setup slack at SS or the worst hold
slack at FF is negative in any mode. It prints WNS, TNS and the number of
violating endpoints for each mode, and the ten worst paths with their start
and end points. The full paths of each clock group are in
``setup_paths.txt`` or ``hold_paths.txt``, and the endpoints in
``setup_endpoints.txt`` or ``hold_endpoints.txt``.

Scan inputs outside shift
~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's scan flip-flops carry SI setup and hold checks without a
condition on SE. In func, capture and bist the constraints hold
``scan_en`` at 0, yet OpenSTA still times the half-cycle path from a
slice's last lockup latch over the top's wire into the next slice's first
SI, which carries the slice's 128 ps of ``scan_in`` hold buffers. That path
missed setup by 27.5 ps at SS on five endpoints (run
``naturalist_ce_route_5``) although it cannot change what the flip-flop
captures.

In every mode but shift, the check therefore sets false the paths to the
SI pin of each scan flip-flop whose SE is at constant 0 after case
analysis, and prints how many it set and how many it kept. The exception
rests on two facts that each session proves before it applies it.
``scripts/scan_si_proof.py`` evaluates the ``next_state`` function of
every scan cell in the corner's Liberty files with SE at 0 for every value
of the other inputs and fails unless SI never changes the result, and
OpenSTA's constant propagation gives SE as 0 at each flip-flop that the
exception names. Shift mode times every SI path.

``flat-clock`` measures every register and macro clock pin in the slices from
the ``clk`` pin, each at the midpoint of its early and late arrival, as
sign-off's port budgets do. Clock gates are left out.

=========================================  =============  ============  ==============
Figure                                     Specification  Plan          Judged at
=========================================  =============  ============  ==============
insertion, latest register or macro pin    600 ps         540 ps        SS
spread of slice register and macro pins    100 ps         95 ps         SS and FF
spread of the eight slice clock pins                      20 ps         not judged
top registers at slice ports                              within 30 ps  SS and FF
=========================================  =============  ============  ==============

The top registers at slice ports are measured against the slices' mean
register arrival. The check also reports the mean insertion, each slice's clock pin, mean register
arrival, register window and macro lead, and the range of all top registers
about the slices' mean. A top register is at a slice port when it reaches a
slice pin through the top's buffers and gates alone.

Both checks fail on a missing file, on any warning or error while the
libraries, netlists, parasitics or constraints are read, and on a loaded
driver whose wire has no parasitics. A development run judges only the
slices' wires there. The make targets also fail where a session leaves no
result line or one they cannot parse.
