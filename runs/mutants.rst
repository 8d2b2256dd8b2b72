Mutant runs
===========

The check ``mutants`` of ``signoff run`` draws 30 mutants over all modules and
20 more in control logic, and needs 26 and 14 of them caught. These runs
decided how far the two testbenches had to go.

First runs
----------

The slice bench passed at once (28 of 30, 18 of 20). The top bench caught 23
of 30 over all modules, short of 26. Most survivors sat inside one slice copy:
nodes of the 128-bit order compare, the window's age row, the egress room test
of a fourth-line walk, and the scan-mode bypass of the core reset
synchronizer::

    FAIL  mutants      1 of 2 items passed, 1146 s
            fail all: 76.667 % (at least 85), 23 of 30 caught

Tests added
-----------

The generator now picks record pairs from a fault model of the compare tree
(242 pairs that show 1,860 of its 1,911 single faults) and sends them to every
slice, once with the second record right behind the first and once long after
it. Further jobs age a window entry through idle cycles, fill one probe window
per slice with the output held for 1,500 cycles, fill all 8,192 lines, and run
a job in scan mode with the core reset released through ``rst_n``.

=====================  ==============  ==============
Level and draw         All mutants     Control
=====================  ==============  ==============
top, before            23 of 30        14 of 20
top, after             25 of 30        18 of 20
top, ``--seed 2``      29 of 30        17 of 20
slice, after           29 of 30        18 of 20
slice, ``--seed 2``    29 of 30        18 of 20
=====================  ==============  ==============

What is left
------------

The top still misses the bar on the default draw. No legal input sequence
shows the five survivors at the ports, so no test was written for them:

===========================================  ===========================================================
Survivor                                     Why the ports do not show it
===========================================  ===========================================================
3, ingress ``empty`` stuck at 1 (slice 1)     a record and both end markers are never held with the loop idle
7, macro address bit 5 inverted (slice 4)    clear, reads and writes all use the same inverted bit
12, probe ``run`` ignores clear and drain    no record reaches a slice during clear or drain
13, key macro chip enable stuck at 1         the extra accesses rewrite a key with its own value
16, status copy request toggles              adds one unused copy on the core side, same period and lag
===========================================  ===========================================================

Survivors 7 and 13 are of the kinds that the check sets aside (an address bit
inverted at every access, a chip enable while idle), but its analysis does not
finish at the size of the top. The miss stands in ``signoff/pending``.

After the RTL changes for timing
--------------------------------

The issue-path change in the slice and the output, merge and reset changes
at the top (``runs/rtl_timing_1.rst``) moved the draw. On the default draw the
top now catches 27 of 30 and 16 of 20, and the slice 28 of 30 and 18 of 20,
so both levels pass and the pending row was removed. Two new survivors point
at gaps in the benches, and the tests below were written for them:
``ce_probe.sv:248`` (the reset of ``p3_valid`` held inactive, slice level) and
``ce_probe.sv:165`` (a walk issued to bank 3 of slice 3 while its write slot
is due, control draw at the top).

The lost reset of ``p3_valid`` shows only in a reset of one cycle, because
from the second reset cycle on ``p2_valid`` is low and clears it. The
specification gives the slice's own reset no minimum length, so the slice
bench's ``reset`` run now resets the slice for one cycle at each of 24 points
in the life of a key that walks four full lines. With the mutant the probe
that was in P2 acts after the reset and leaves as an unresolved beat outside
any job. The held bank matters only when a walk on its fourth line waits for
egress room and the room comes back while the bank's slot holds a write and
the bank's next probe is in P3, since a walk is never held by its bank in its
first cycle at the head of the walk queue. The slice bench's ``collide`` run
now fills the collector and the egress queue with walking keys while the
collector takes none, sends one more such key followed by keys for free lines
of the same bank, and lets the collector take beats again 6 to 17 cycles
after that key, in 48 rounds over the four banks. The top bench's ``collide``
run does the same in bank 3 of slice 3, holding ``m_axis_tready`` low and
raising it 12 to 21 cycles after the key in 10 rounds.
With the mutant the posted write is overwritten and the job's check finds
keys that never left.

Neither test was run through ``signoff run``. Each mutant was written by hand
into a copy of ``ce_probe.sv`` under ``build/``, and the bench was built
against it and run without the RTL assertions, as the check runs it:

==========================================  ==============  =========================================
Mutant in the copy                          Run             Result
==========================================  ==============  =========================================
``p3_valid`` not reset                      slice reset     4 beats after one-cycle resets, fails
``bank_blocked`` ignored for bank 3         slice collide   2 keys lost, fails
the same for bank 0, 1 or 2                 slice collide   fails
the same in slice 3 only                    top collide     2 keys lost (rule 1), fails
none                                        slice, 8 runs   pass
none                                        top, 12 runs    pass
==========================================  ==============  =========================================

The slice bench also seeds its idle-bus noise in its initial block now.
Verilator drops the initial value of a variable that only a function's inout
argument reads, so the idle buses had carried zeros.

After the top placement changes
-------------------------------

The BIST column registers, the AHB read wait state, the taken-beat
registers and the freed address register (runs ``naturalist_ce_place_4``
and ``naturalist_ce_place_5``) moved the top's draw again. At commit 1dede27
the top caught 25 of 30 on the default draw, under the 85% bar, with these
survivors:

===========================================  ===========================================================
Survivor                                     Why no run detects it
===========================================  ===========================================================
3, slice 1 ingress ``empty`` stuck at 1      as in the first draw
8, a ``ce_mbist`` fail flag set to 0         the memories never fail, so no flag is ever set
11, probe ``run`` ignores clear and drain    as survivor 12 of the first draw
13, key macro chip enable stuck at 1         as in the first draw
16, snapshot request left high after done    as in the first draw
===========================================  ===========================================================

For survivor 8 the bench's memory model now takes ``+fault_macro=N`` and makes
macro N read bit 0 of an all-ones word as 0, a fault that only March test
words meet. The project's own ``test=bist,fault_macro=45`` run of ``make
top-runs`` expects macro 45 alone in MBIST_RES, BIST_FAIL0 and BIST_FAIL1.
Built against a copy of ``ce_mbist.sv`` with the fail flag set to 0 it fails
at the first BIST run, and it passes on the design. Sign-off simulates the
kit's memory model instead of the bench's, so that run cannot join the
sign-off bench, and the top's score stands in ``signoff/pending``.
