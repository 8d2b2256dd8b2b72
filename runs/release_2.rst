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
slice flow was started first, at 23:58 UTC on 2026-12-27, as ``make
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

Progress
--------

==============================  ==========  =============  ===========================================
Step                            Commit      Result         Time
==============================  ==========  =============  ===========================================
slice flow (by hand)            eafb5da     running        started 23:58 UTC
==============================  ==========  =============  ===========================================
