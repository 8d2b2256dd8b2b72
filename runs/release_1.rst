Release run 1
=============

``release_1`` is one ``make signoff`` from a clean clone of commit 457f0c2,
started at 01:31 UTC on 2026-12-27 on a machine whose build cache was empty.
It rebuilds both levels from committed files: the slice flow and its views,
the slice's sign-off and ``make slice-measure`` beside the top's flow, then
the top's sign-off, ``make flat-timing``, ``make flat-clock`` and ``make
verif-all`` on the final netlists, ``make top-measure``, the IR and power
script with its bad-input case, and ``make handoff``. Each step's verdict
and duration is written to the run's ``build/signoff/steps.txt``.

The run takes longer than one working session (about ten hours by the stage
times of the runs before it), so it goes on with ``make signoff
SIGNOFF_RESUME=1`` in the same clone after a stop. This record holds what
had run when it was written.

Progress
--------

===============================  ==================  ============================
Step                             State               Time
===============================  ==================  ============================
slice-flow                       running
slice-checks-and-top-flow        not started
top-signoff-flat-verif           not started
top-measure                      not started
ir-power, ir-power-case          not started
handoff                          not started
===============================  ==================  ============================
