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

Survivors of the placement draw
-------------------------------

A new draw on the committed design (``signoff run --only coverage,mutants
-j 3``) gave the same five survivors, 25 of 30 and 17 of 20. Each was worked
through against the specification. Survivor 3 has an effect at the ports and
is now caught. Survivors 11, 13 and 16 change nothing that the ports can show,
and survivor 8 needs a faulty memory as before.

Survivor 3 makes ``ctl_idle`` of slice 1 ignore records that wait in its input
FIFOs. It matters only when a record is still in a FIFO while both end markers
are held and the probe loop, the write slots and the egress queue are empty. A
record waits with the loop empty only while its bank is held, which needs a
posted write and a probe of the same bank in P3 in the same cycle. Three
posted writes in a row hold the bank for the three cycles after the last
record reaches its FIFO. The record is then taken in the cycle in which the
slices of column 3 latch their last end marker, so the false idle flag of
slice 1 meets the idle flags of all other slices, and the top starts the drain
while that record is still in the probe loop. If the record walks its whole
window, its unresolved beat leaves after the first drained beat of slice 0,
against output rule 4. The timing was worked out for column 1, where the draw
puts the mutant (slice 1).

The ``collide`` run now ends with the job ``collide_queued_s1``. It puts one
key on line 0 of slice 0, one on line 43 of bank 2 of slice 1, and after a
pause sends keys for lines 40, 41 and 42, an older record of the key of line
42 and a last key with home line 40, all back to back on input 0 with input 1
disabled. The bench checks the output rules and the registers and fails if the
last key does not leave unresolved. The run's simulated time grows from 93 us
to 102 us, and the twelve runs together from 1,184 us to 1,193 us.

The mutant was written by hand into a copy of the RTL under ``build/``, with
slice 1 alone using a copy of ``ce_ingress`` whose ``empty`` is 1, and the
bench was built against it with ``tb/tb.mk``:

==============================  ==============  ==================================================
Design                          Run             Result
==============================  ==============  ==================================================
slice 1 ``empty`` stuck at 1    collide         rule 4, unresolved beat 1 after a drained beat
unchanged                       collide         pass, the last key left unresolved
==============================  ==============  ==================================================

The other survivors stay listed, for these reasons:

=========  ==========================================  ================================================================
Survivor   Change                                      Why no output changes
=========  ==========================================  ================================================================
11         slice 6 probes while it clears or drains    ingest starts only after every slice has finished its clear, and
                                                       the drain only after every slice is idle with both end markers
                                                       held, so a slice never holds a record or a walk at those times
13         key macro of bank 3 of slice 7 always on    a cycle with no read writes the write slot's key to the slot's
                                                       line, and a clear writes it to every line. The slot loads at each
                                                       P3 probe of its bank with the line's new or unchanged record, so
                                                       the key differs only on free lines, which are never drained and
                                                       are replaced whole. The extra cycles under BIST are reads and one
                                                       write of zero to word 0, and the design never uses read data
                                                       from a cycle without a read
16         snapshot request toggles while confirming   the core loads one more status copy, which the next request's load
                                                       replaces before the register port captures it. With the
                                                       specified clocks both versions leave the confirm state on the same
                                                       ``hclk`` edge and wait seven cycles, so copies, STATUS, counters
                                                       and ``irq`` are the same
8          a ``ce_mbist`` fail flag set to 0           only a faulty macro sets a flag, and sign-off uses the kit's model
=========  ==========================================  ================================================================

Survivor 13 is of the kind that the check sets aside (a chip enable while
idle), but its analysis does not finish at the size of the top.

The sign-off run after the change, ``build/signoff/tbmut_2``, reads:

================================  ==============  ==============  ==============  ==============
Run                               All mutants     Control         Lines           Branches
================================  ==============  ==============  ==============  ==============
top, before (``tbmut_0``)         25 of 30        17 of 20        98.6 %          95.0 %
top, after (``tbmut_2``)          26 of 30        17 of 20        98.6 %          95.0 %
slice, unchanged bench            29 of 30        18 of 20        99.4 %          99.3 %
================================  ==============  ==============  ==============  ==============

Survivor 3 is caught by ``test=collide,seed=1``. The top now passes its bar
on the default draw, so nothing fails under the pending row of the top's
mutants any more.

A faulty macro for sign-off
---------------------------

Survivor 8 sets a fail flag of ``ce_mbist`` to 0 where a compare fails
(``ce_mbist.sv:109``, slice 6), so it shows only with a faulty macro. The
sign-off bench cannot corrupt a macro from outside, because the command's
rule ``bench/inside`` refuses every reference into ``dut``. The fault
therefore comes from the memory model. ``tb/models/fakeram_256x128.sv``
behaves as the kit's model does once sign-off corrects its write: an unknown
write enable or address spoils the array, and a cycle without chip enable
leaves the read data unknown. With ``+fault_macro=N``, macro N reads bit 0 of
an all-ones word as 0, a fault that only the March words meet. The model finds
that macro by its instance path with escapes removed, so the RTL and the
netlists name it alike. The ``bist`` run of the top bench takes
``+fault_macro=53``, the metadata macro of bank 2 of slice 6, and every BIST
run in it must report macro 53 alone in MBIST_RES, BIST_FAIL0 and BIST_FAIL1.

Sign-off simulates this model only if the top's configuration names it::

    [[macro]]
    name = "fakeram_256x128"
    model = "tb/models/fakeram_256x128.sv"

With the kit's model the ``bist`` run fails, as it must, since no macro is
faulty. The runs below used the committed configuration and a copy of it
that names the model:

===========================================  ==========  =================================================
Run (folder under ``build/verif_try``)       Model       Result
===========================================  ==========  =================================================
``bench0``, lock, design and bench           kit         ``bist`` fails: MBIST_RES 0, bit 53 expected
``bench1``, lock, design and bench           project     17 of 17, 33.8 s of processor time at ``-j 2``
``mutants``, coverage and mutants, ``-j 3``  project     27 of 30 and 17 of 20, survivor 8 caught
===========================================  ==========  =================================================

================================  ==============  ==============  ==============  ==============
Run                               All mutants     Control         Lines           Branches
================================  ==============  ==============  ==============  ==============
top, before (``tbmut_2``)         26 of 30        17 of 20        98.6 %          95.0 %
top, faulty macro 53              27 of 30        17 of 20        98.9 %          94.3 %
================================  ==============  ==============  ==============  ==============

The second run also reads the changes to ``ce_collect.sv`` and
``ce_regs.sv`` committed since ``tbmut_2``, which move the line and branch
counts. Survivor 8 is
caught by ``test=bist,seed=1,fault_macro=53``. The flag of the drawn mutant
is cleared at the start of a run and never set, so with macro 53 faulty it
reads 0 where 1 is due. A mutant on another slice's flag is caught only where
that slice's macro is faulty, and the bench makes one macro faulty.

The three survivors of the control draw are 95 (``ce_hash.sv:91``, a hold
term of the hash pipeline of input 1), 98 (``ce_ingress.sv:92``, the bank
pick of slice 0) and 105 (``ce_mbist.sv:74``, the ``running`` flag of
slice 2). They are worked through in the last section.

Survivors 11, 13 and 16
-----------------------

Survivor 16 makes the register port's snapshot request toggle in each confirm
cycle before ``done``, so the core sees the request fall and rise again and
loads one more status copy. ``make verif-snapshot-mutant`` proves that nothing
the register port uses changes, within the limits given below. Its miter (``verif/equiv/snapshot_miter.sv``)
runs the original ``ce_req_send`` and a copy with the mutant's change, each
with the core's ``ce_req_receive``, the register port's pacing of seven
``hclk`` cycles and both copy registers, and asserts that the copy,
``capture``, whether a capture is taken or lost, ``done`` and the next request
stay equal. ``clk`` runs at twice the rate of ``hclk`` in each of four phases,
so ``hclk`` edges fall on ``clk`` edges and between them. SBY with ABC's PDR
proved it in 128 s (``build/verif_try/mk2/equiv/snapshot/toggle``), and found
the held request of the case at step 98. The proof covers the channel from one
reset of both domains on, and no later reset or other clock ratio. The pacing
and the copy registers in the miter are written after ``ce_regs`` and
``ce_job``, not taken from them. The same miter with a sender that leaves its
request high after ``done`` is the case that must fail (``make
verif-snapshot-mutant-case``).

Survivors 11 and 13 stay argued by reasoning, as in the table of the
placement draw, with no proof and no test. Each changes an output of its own
module (the probe's ``run`` of slice 6, the ``ce_in`` of the key macro of
bank 3 of slice 7), so a proof of that module against the original cannot
hold. The argument for 11 rests on the order of clear, ingest and drain that
the top keeps, and the one for 13 on a write slot's key being equal to its
line in the macro. Neither was tried at the level of the top, with its 64
macros.

The slice reset
---------------

The interface specification now gives the slice's ``rst_n`` a minimum length
of one ``clk`` cycle (Slice ports), and says that the slice acts on it one
cycle late because the reset is registered at the port. The slice bench's
``reset`` run keeps its one-cycle resets at each of 24 points in the life of
a walking key. The outputs that the bench does not judge are those of the
cycle after ``rst_n`` is first sampled low, whatever the reset's length, as
the specification allows. Those outputs still come from normal operation.
The slice's own draw (``build/verif_try/slice_mutants``, ``-j 2``) then
catches the lost reset of ``p3_valid`` (mutant 28) with ``test=reset``:

================================  ==============  ==============  ==============  ==============
Run                               All mutants     Control         Lines           Branches
================================  ==============  ==============  ==============  ==============
slice, one-cycle resets           29 of 30        18 of 20        99.4 %          95.8 %
================================  ==============  ==============  ==============  ==============

START at the end of a BIST run
------------------------------

The top bench's ``regs`` run ends with a START written at each ns from 4
cycles before to 4 cycles after the end of a BIST run. A binary search over
the gap from the BIST request finds the first gap at which START is granted
(2,616 ns in ``bench1``), and each gap within four cycles of it must be
refused before and granted after, with the BIST run passing and each granted
job checked in full. The sweep sits in ``regs`` because ``bist`` is long
already. ``regs`` grows from 29 us to 126 us of simulated time and took 3.3 s
of processor time in ``bench1``.

Survivors 11 and 13 on one slice
--------------------------------

Survivor 11 is now proved equal to the original slice, and survivor 13 in
part, for every input that keeps the slice port rules below, and the top
bench checks those rules at every slice. For survivor 13 the proof covers
the words that the macro returns. That its extra writes leave every key that
the slice reads as the original has it is checked in the top bench over its
twelve runs, not proved. The sign-off count does not change, since the check still reports
both mutants as survivors.

The rules (``verif/equiv/slice_rules.sv``) follow one slice through a job:

===============================  ==============================================================
Slice input                      Allowed when
===============================  ==============================================================
``in0_valid``, ``in1_valid``     a start has come, ``ctl_cleared`` has been seen low since then
                                 and is high now, no start comes in the same cycle, and that
                                 input's end marker came in no earlier cycle
``ctl_drain``                    once per job, after ``ctl_idle`` has been seen high while
                                 records were allowed
``ctl_start``                    no start since the reset, or ``out_end`` has come since the
                                 drain, and ``bist_start`` is low
``bist_start``                   high only between jobs, and falling only after ``bist_done``,
                                 which counts from the third cycle of a run
===============================  ==============================================================

All other inputs, the record data and every macro word are free. The proofs
open with a reset of three cycles and have no other. A later reset leaves
the slice in a state of the same kind.

Two of these rules came out of failed proofs. With the drain allowed at any
time after an idle slice, a second ``ctl_drain`` in the cycle of the next
``ctl_start`` makes the slice drain and clear at once, and the new job's
records then meet the drain. With ``bist_start`` free, a drain can run
under BIST, and a BIST run can restart while ``bist_done`` still shows the
last one. The top does neither: the collector sends one drain per slice and
job, and the BIST sequencer ignores the done flags for 15 cycles after a
start and lets ``bist_start`` fall only once every slice is done.

``verif/equiv/mutant_equiv.py`` reads the slice flat in function mode
(``scan_en`` at 0), with each macro as ports whose read word is a free
input. ``make verif-mutant-job`` proves with PDR that the original slice
keeps ``verif/equiv/slice_job_invariant.sv`` under the rules: no record in
either input FIFO, no walk and no probe while the slice clears, drains or
runs BIST, and no BIST engine running without ``bist_en``. Its other terms
tie the slice's state to the rules cycle by cycle, so that the whole is
inductive. Each mutant proof then joins the original and the mutant on the
names of their registers and ports (Yosys ``equiv_make``). The mutant reads
the original's value at each register, both share every macro word, and one
assertion holds every register, output port and macro pin of the mutant to
the original's. Enable flip-flops are first turned into plain flip-flops with
a multiplexer, so that a register that holds its value holds the original's.
The invariant is assumed of the original in every cycle, and the assertion
is proved by k-induction of depth 4 on smtbmc with Yices. No sum in these proofs is wider
than 16 bits.

Survivor 11 makes ``run`` ignore the clear and the drain. ``run`` gates only
the walk issue, the record take and the read of the picked bank, and under
the invariant the FIFOs and the walk queue are empty during the clear and
the drain, so the mutant takes the same steps. For this proof the probe's
decision (``other_key`` and ``replace``) is cut to free inputs. That keeps
the key compare out of the solver, and it only widens what the slice can do.

Survivor 13 holds the chip enable of the key macro of bank 3 high. The macro
then returns a defined word after a cycle in which the original leaves it
off, where the kit's model returns an unknown one, and it takes extra
accesses. In the proof the mutant reads a word of its own from that macro
after each such cycle and, outside BIST, wherever the metadata word read
with it has a free type (0). ``read_line``, ``p3_stored`` and
``last_result`` load a read word in every cycle, so they are not compared.
Seven facts tie their two copies together where the slice uses them, for
example that a probe in P2 sees the same key in both or a free line, and
they are proved with the rest. The proof shows that the slice uses neither
kind of word.

The extra accesses write the write slot's key to the slot's line in every
cycle without a read, to every line during the clear, and zero to word 0 in
the first cycle of a BIST run. ``verif/equiv/key_shadow.sv`` keeps a copy of
each key macro that takes every write as the macro would with ``ce_in`` at
1, and compares it with the macro at each read of the design. A key may
differ only on a line whose metadata type is free, and never under BIST.
``make verif-mutant-bench`` builds the top bench with this shadow beside all
32 banks and the rules at all eight slices, and runs the twelve runs of
``make top-runs``. Every run passes its own checks, and no rule or shadow
fails:

==========================================  ============  ================
Count over the twelve runs                  All banks     Slice 7, bank 3
==========================================  ============  ================
key macro reads of the design               2,740,077     85,450
reads of a free line with another key       444,027       11,308
extra writes with ``ce_in`` at 1            36,305,489    1,134,758
extra writes that changed a key             270,043       8,246
==========================================  ============  ================

Wherever the design read a key that an extra write had changed, the line was
free. The
rules saw 33,982 records, 834 drains, 1,024 starts and 931,132 cycles with
``bist_start`` high over the eight slices.

Each target writes its run into a folder under ``build/verif_mutants``
(``slice_job``, ``probe_run``, ``key_ce`` and ``bench``):

========================  ==============================================  ==================  ======  ======
Target                    What it shows                                   Engine              Result  Time
========================  ==============================================  ==================  ======  ======
``verif-mutant-job``      the invariant holds from reset                  abc pdr             pass    6 s
``verif-mutant-probe``    survivor 11 equal at every register, port and   smtbmc yices,       pass    13 min
                          macro pin (24,589 bits)                         k-induction, 4
``verif-mutant-keyce``    survivor 13: no word read after a cycle         smtbmc yices,       pass    12 min
                          without chip enable, or of a free line, is      k-induction, 4
                          used (23,307 bits compared)
``verif-mutant-bench``    rules at 8 slices, shadows at 32 banks, in 12   Verilator           pass    7 min
                          runs
========================  ==============================================  ==================  ======  ======

Each has a case that must fail, and each does:

=============================  ==============================================================  ================================
Case                           Bad input                                                       Result
=============================  ==============================================================  ================================
``verif-mutant-job-case``      records allowed during the clear                                invariant fails at step 5
``verif-mutant-job-reach``     none: the invariant is replaced by "no probe in P3", then by    a probe at step 267 and a drain
                               "no drain sent", search to depth 290                            at step 265, so the rules block
                                                                                               neither
``verif-mutant-probe-case``    records allowed during the clear, mutant 11 without the         differs at step 7: a start and a
                               invariant, search to depth 20                                   record in one cycle, and the
                                                                                               mutant takes the record during
                                                                                               the clear
``verif-mutant-keyce-case``    drain allowed at any time, key macro of bank 0, without the     differs at step 9: a line read
                               invariant, search to depth 20                                   while BIST holds the macro off
                                                                                               is queued
``verif-mutant-bench-case``    a copy of ``ce_job.sv`` that does not wait for the cleared      record outside the ingest window
                               flags, and the shadow with ``+shadow_strict``                   at 194 ns in slice 1, and a key
                                                                                               differing on a free line at
                                                                                               21,358 ns in ``reset_other``
=============================  ==============================================================  ================================

The proofs ran on one thread each, with ``make verif-mutant-probe`` and
``make verif-mutant-keyce`` side by side, and the bench was built on one
thread in 5.5 min. The following stays unchecked:

- The extra writes of survivor 13 are checked only over the bench's twelve
  runs, not proved. A proof would need the forwarding window's coherence with
  the macros, which no proof of the project states yet.
- The rules are checked in simulation at every slice of the top bench, not
  proved for the top.
- The proofs cover one slice with the mutant's change in that slice. The
  draw puts survivor 11 in slice 6 and survivor 13 in slice 7, which are
  copies of the same module, and the other slices see only the ports.
- Resets after the opening one are argued, not proved.
- The mutant proofs assume the invariant in the three reset cycles too,
  where it only narrows the start state of registers that the reset clears.
- Neither mutant was run again through ``signoff run``.

Control survivors 95, 98 and 105
--------------------------------

The control draw of the last sign-off run left three survivors,
with the bar met at 17 of 20: 95 in the hash unit of input 1, 98 in the
ingress of slice 0 and 105 in the BIST engine of slice 2. Each was worked
through against the interface specification and repeated on a copy of that
run's mutated netlist, once for each of the twelve bench runs. To see whether a
change can reach the ports at all, the same change was also written by hand
into a copy of its module, so that every instance carries it, and the bench
was built on that copy with the RTL assertions on.

Survivor 95 sets ``stage3_valid`` to 1 in the hold term of ``ce_hash``
(line 91). The pipeline of input 1 then also stops when its front slot is
empty and the crossbar holds it. The crossbar holds an empty slot in the
cycle after a record that carried ``tlast``, and when the slot is a bubble
whose record flag and bucket are left over from the last record and that
bucket's slice has no credit on the bus. The input then takes no slot until a
credit comes back, its skid register fills and ``s1_axis_tready`` falls. No
slot is lost, repeated or reordered, so only the cycles in which tready is
high change. The specification states when tready may be high and a
throughput of 1,980 records per 1,000 cycles with both inputs valid in every
cycle, but no cycle in which tready must be high. With tvalid high in every
cycle, a left-over record flag needs a cycle in which the input delivered
nothing, which happens only after the engine has already held the input, so
the throughput rule does not show the change either. The ``workload`` run
reads 2,000 records per 1,000 cycles with and without the mutant. Only the
``backpressure`` run moves: its job ends at 30,490 ns instead of 30,456 ns
with the mutant, and at 30,518 ns with the change in both hash units.

Survivor 98 drops ``!pick_one`` from the first term of the bank decode in
``ce_ingress`` (line 92). When slice 0 takes the head of input FIFO 1 while
the head of FIFO 0 is open in another bank, that bank is read as well. The
word is not used, because the read register takes the issued bank. The extra
read keeps a waiting write of that bank from landing in that cycle. The write
lands in the next cycle, when its due flag holds the bank, which is still
inside the life of its window entry (``FWD_DEPTH`` 4). The held cycle can
change the order in which the two FIFOs are served, and with it the stall
count. The specification leaves free which line of its window a key takes and
which keys are turned away (Output rules), and it gives no value for
``STALLS*`` or ``JOB_CYCLES``. The plan states that a bank sequence 0, 1, 2,
3, 0 runs without a stall (Posted writes), but under such a rotation the bank
that is read by mistake never holds a waiting write, so a stall check of that
sequence would not show the mutant. With the mutant in slice 0 alone, no
line of the twelve logs changes. With the change in every slice, the twelve
runs pass and the bank's slot assertions hold. The ``workload`` stall
counts move (slice 0 from 11 to 12, slice 4 from 12 to 16) and the rate stays
at 2,000.

Survivor 105 keeps ``running`` of the BIST engine of slice 2 from falling at
the end of the last March element (``ce_mbist.sv:74``). The other registers
follow the March as before, so ``bist_done`` and the fail flags rise in the
same cycles as in the design. Until ``bist_start`` falls, about ten cycles
later, the engine goes on reading and writing zero words from address 0
upward and compares them with zero. The specification fixes the sequence as
March C- (Memory BIST), so a fault that March C- cannot detect must leave its
macro's fail bit clear. With the bench's memory model every word is zero at
the end of the March and reads back as zero, so the fail bits do not change.
A ``+fault_macro`` fault in every slice does not help, because its flag is
set during the March itself.

A deceptive read-destructive fault shows the mutant. A read of an all-zero
word returns it correctly and then sets bit 0 of the stored word. March C-
writes every word that it has read as zero before reading it again, except
in its last element, whose flipped words are never read, so the design
reports such a macro as passing. The mutant reads address 0 once more and
reports it as failing. A copy of the memory model with this fault in the key
macro of bank B of every slice (``+disturb_bank=B``) was used with the
unchanged bench and its ``bist`` run, with ``+fault_macro=53`` as in the
design file:

=====================================  =======================  ==============================================  =======
Design                                 Run                      Result                                          CPU
=====================================  =======================  ==============================================  =======
design                                 ``disturb_bank=0``       pass, macro 53 alone                            3.4 s
design                                 ``disturb_bank=3``       pass, macro 53 alone                            3.6 s
mutated netlist, no mutant             ``disturb_bank=0``       pass                                            2.9 s
mutated netlist, mutant 105            ``disturb_bank=0``       fail bits 0020000000010000, bit 16 too          3.8 s
``ce_mbist`` changed in every slice    ``disturb_bank=0``       bits 0, 8, 16 to 56 too                         3.9 s
``ce_mbist`` changed in every slice    ``disturb_bank=3``       bits 6, 14, 22 to 62 too                        3.8 s
=====================================  =======================  ==============================================  =======

The memory model now carries this fault behind ``+disturb_bank=B``, and the
``bist`` run of the bench takes ``+disturb_bank=0``. The bench's check,
which expects exactly the fail bits of ``+fault_macro``, needed no change,
and ``make top-runs`` passes all twelve runs with it (35.7 s of processor
time in all, the ``bist`` run 3.7 s). Note that after a BIST run the faulty
macros hold the key word 1 on every line, and the clear writes only
metadata, so such a word is read only on a free line. A record with the key
0 in the faulty bank would be corrupted, so the ``bist`` run must not send
one.

==========  ============================================  ==========================================  ======================================
Survivor    Change at the ports                           Check                                       Run that shows it
==========  ============================================  ==========================================  ======================================
95          ``s1_axis_tready`` low for more cycles after  none, the specification fixes no cycle of   ``backpressure``, job ends 34 ns
            a gap on input 1                              tready                                      later and passes
98          service order in slice 0 and its stall count  none, line choice and stall counts are      ``workload`` with the change in every
                                                          free                                        slice, stall counts move and it passes
105         none on a fault-free model; a macro with a    ``bist`` with a read-destructive fault      sign-off mutant check at commit
            read-destructive fault reads as failing       (``+disturb_bank=0``)                       5a983be, caught
==========  ============================================  ==========================================  ======================================

With the model change committed (commit 5a983be), ``signoff run --only
bench,coverage,mutants,gatesim`` on the final top of run
``naturalist_ce_split_2`` catches survivor 105: the control draw reads 18 of
20 and the full draw 27 of 30, lines 98.9% and branches 94.3%, and the bench
and the 24 gate-level runs pass::

    mutants control 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

Before the model change, ``make top-runs`` on the design passed all twelve
runs in 30.6 s of processor time. On the
copied mutated netlist the twelve runs took 25.6 s without a mutant, 31.9 s
with mutant 95 and 32.7 s with mutant 98, and all passed. The module copies
with the change in every instance (``rtl95``, ``rtl98``, ``rtl105``) and the
design with the model copy (``rtl_disturb``) each sit in their own folder of
the build directory. The following was not done:

- Survivors 95 and 98 have no better test; the bench cannot show them
  without a rule that the specification does not state.
- Survivors 95 and 98 are argued and simulated, not proved. For 95 a proof
  would show that the slots leaving the hash unit are the same sequence as in
  the design and that each extra hold ends once a credit returns. For 98 it
  would show, under the slice rules, that the bank's slot rules still hold,
  so every probe still sees the line's latest value.
- The bench's run puts the fault in the key macro of bank 0 alone, so it
  shows extra reads only where they reach that macro.

Top RTL of commit 06137c4
-------------------------

The top RTL of commit 06137c4 (the stream input's end slot, the register
port after ``hresetn`` and the count of job ends) and its three new bench
tests were taken through the sign-off command's coverage and mutant checks
(``--only coverage,mutants``, ``-j 3``). The draw and its survivors are
those above::

    PASS  coverage  lines 98.893 % (1072 of 1084), branches 94.411 % (473 of 501)
    PASS  mutants   all 90 % (at least 85), 27 of 30 caught
                    control 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
    survivors 11, 13, 16 (all) and 95, 98 (control), at the same lines as before

The bench runs took 67 s in all in the bench check, against the 40 s that
the design's bench settings name; the check passes with a note that gate
simulation and mutants then take longer. ``irq_job_end`` takes about 10 s
of it, since each of its 33 jobs drains the empty table.

The collector's upstream check
------------------------------

Before the collector starts a slice's drain, its ``upstream_empty`` flag must
show every column upstream of the last merge stage empty and no beat in the
queues of slices 3 and 7. The fault below, taken at the ports of
``naturalist_ce``, passed the twelve runs of commit ad36e98::

    rtl/top/ce_collect.sv, line 314
    old: assign upstream_empty = column_empty[2] && !queue_ready[3] && !queue_ready[7];
    new: assign upstream_empty = column_empty[2] || !queue_ready[3] && !queue_ready[7];

With the fault the flush passes at once whenever the queues of slices 3 and
7 are empty, and three cycles later with beats still in those queues. The
next slice's beats then meet the last beats of the slice before it at a
merge stage, whose round-robin pick mixes them. A slice's drain walks all
1,024 of its buckets, and no earlier job had the next slice's first beats
arrive while the beats of the slice before it still waited in its queue.

Run 4 now ends with ``drain_boundary``. Its jobs place one key at each of the
first 4 and the last 20 buckets of every slice (192 records on input 0), so
that each slice's last beats fill the collector up to its queue just before
the slice ends and the next slice's first beats follow a few cycles after its
drain starts. The output is taken in 10%, 25% and 50% of cycles at random,
and every beat is checked against the output rules. The runs below were made
on the RTL of commit ad36e98 with this bench:

==============================================  ===========================================
Run                                             Result
==============================================  ===========================================
``test=drain_boundary``, design                 pass, 192 beats in each of the three jobs
``test=drain_boundary``, with the fault         fail, 34 errors (rule 4), then stopped
``make top-runs``, design                       12 of 12 pass
``make top-runs``, with the fault               11 of 12 pass, run 4 fails
``make top-faults``                             the fault is shown: PASS
==============================================  ===========================================

Each error with the fault names a beat of the slice before a change that
left after the next slice's first beat. The job at 10% shows it at all
seven slice changes, slice 3 to slice 4 included, where the two slices'
beats meet at the last stage. The job at 25% shows it at four, and the
bench stops at its error limit before the job at 50%::

    BENCH FAIL [9850.00 ns] clk cycle 9849: drain_boundary_10: rule 4: drained beat 22 at bucket s0 b3 l253 does not rise from 1024
    BENCH FAIL [9850.00 ns] clk cycle 9849: drain_boundary_10: rule 4: drained beat 94 at bucket s3 b3 l253 does not rise from 4096

``make top-faults`` builds the bench on a copy of the RTL with each one-line
fault of ``tests/cases/faults`` and expects the named check to fail. It fails
when the line no longer reads as the case says, and on a case whose change
leaves the line as it is (``the bench did not fail: FAIL``).

The sign-off command's bench, coverage and mutant checks on the same RTL and
bench (``--only bench,coverage,mutants``, ``-j 8``) keep the draw's survivors::

    PASS  bench     17 of 17 items passed; the runs took 108 s in all
    PASS  coverage  lines 98.897 % (1076 of 1088), branches 94.433 % (475 of 503)
    PASS  mutants   all 90 % (at least 85), 27 of 30 caught
                    control 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
    survivors 11, 13, 16 (all) and 95, 98 (control), at the same lines as before

The bench check ran beside two builds of the bench, so its 108 s is longer
than a run on an idle machine.

The gate-level check (``--only gatesim``, ``-j 8``) in the CI clone of
commit c24e288, on its synthesised top with the slice's placeholder
Liberty, passes all twelve runs from seed1, seed2, seed3 and ones. Its item
for the final netlist fails, because that clone has no layout, so the new
job has not run on a routed netlist::

    ERROR gatesim      12 of 13 items passed, 644 s
            error final/build: files.odb: there is no file build/naturalist_ce/results/asap7/naturalist_ce/base/6_final.odb
    pass synth/test=backpressure+abort_backpressure+drain_boundary,seed=1 passes from seed1, seed2, seed3, ones

The fault has a second effect, found by reading the RTL and not simulated.
Once the drain has ended, the last beat can leave up to three cycles sooner,
while the column marks still read as not empty. The specification does not
fix that cycle, so no output can show it. While a queue of column 3 holds
beats, the last stage stays full and sends no beat with ``tlast``.
