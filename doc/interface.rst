Naturalist-CE interface
=======================

Naturalist-CE merges records from two sorted runs into a hash table of 8,192
entries and keeps, for each key, the record with the highest sequence number.
When both inputs have ended, it drains the table in bucket order onto one
output stream. This document gives everything that is seen at the ports and
registers of the top level ``naturalist_ce`` and of the hardened slice
``ce_slice``. A testbench can be written from it alone.

Records
-------

A record is one 256-bit beat.

========  ==========  =======================================================
Bits      Field       Meaning
========  ==========  =======================================================
127:0     key         compared for equality only
183:128   sequence    56-bit sequence number, higher is newer
191:184   type        8'h01 put, 8'h02 delete, 8'h00 empty, others undefined
255:192   locator     64-bit value locator, carried unchanged
========  ==========  =======================================================

A record of type empty or of an undefined type is dropped at the input and
counted in ``REC_DROP``. It never reaches the table, because a table line
whose type is empty is a free line. Puts and deletes are kept alike. A delete
is a tombstone and leaves the engine like any other record.

Record order
~~~~~~~~~~~~

Two records of one key are ordered by the 128-bit value
{sequence, type, locator}, compared as an unsigned number. The larger one is
kept. Two records whose 128 bits above the key are equal are duplicates, and
the one already held is kept. The surviving record of every key therefore does
not depend on arrival order.

Hash and bucket
~~~~~~~~~~~~~~~

Each input folds the key to 32 bits and multiplies it by the seed::

    fold    = key[31:0] ^ key[63:32] ^ key[95:64] ^ key[127:96]
    product = (fold * (SEED | 1)) mod 2**32
    slice   = product[31:29]
    bank    = product[28:27]
    home    = product[26:19]
    bucket  = product[31:19]        (13 bits: {slice, bank, line})

The home bucket of a record is {slice, bank, home}. A record may be stored on
the lines home, home+1, home+2 and home+3 (modulo 256) of the same slice and
bank. These four lines are its probe window.

Output rules
~~~~~~~~~~~~

The engine is free in some choices that depend on arrival order: which line of
its probe window a key takes, and, when more than four keys compete for one
window, which keys fail to find a line. The following rules hold for every
arrival order, and a checker must use these and nothing stricter.

1. Every key that was accepted leaves in exactly one of two ways. Either it
   leaves as one drained entry that holds the key's largest record (see
   Record order), or every accepted record of that key leaves marked
   unresolved, each with the key's home bucket.
2. A drained entry's bucket lies on its key's probe window, that is
   ``(bucket.line - home) mod 256`` is 0 to 3 and slice and bank equal the
   home slice and bank. Every line of the window before the entry's line
   holds a drained entry of another key.
3. An unresolved record's four window lines each hold a drained entry of
   another key.
4. All unresolved beats leave before the first drained beat. Drained beats
   leave in strictly rising bucket order.
5. The last beat of a job carries ``m_axis_tlast``. A job in which no record
   was accepted sends exactly one beat, of type empty, with tdata and tuser
   zero, and with ``m_axis_tlast`` set.

A line that has been taken is never freed during a job, so once a key has
been turned away from its window, every later record of that key is turned
away too.

Top level ports
---------------

Every data input is registered next to its pin, and every data output comes
from a register.

======================================================  =====  =====  ==========  ==================================================
Port                                                    Dir    Width  Clock       Function
======================================================  =====  =====  ==========  ==================================================
``clk``                                                 in     1                  core clock, 1.0 GHz
``rst_n``                                               in     1                  core reset, active low, asynchronous assertion
``s0_axis_tdata``, ``s1_axis_tdata``                    in     256    ``clk``     record inputs
``s0_axis_tvalid``, ``s1_axis_tvalid``                  in     1      ``clk``
``s0_axis_tlast``, ``s1_axis_tlast``                    in     1      ``clk``     last record of the run on this input
``s0_axis_tready``, ``s1_axis_tready``                  out    1      ``clk``
``m_axis_tdata``                                        out    256    ``clk``     record output
``m_axis_tuser``                                        out    14     ``clk``     bit 13 unresolved, bits 12:0 bucket
``m_axis_tvalid``, ``m_axis_tlast``                     out    1      ``clk``
``m_axis_tready``                                       in     1      ``clk``
``hclk``                                                in     1                  register port clock, 500 MHz
``hresetn``                                             in     1                  register port reset, active low
``hsel``, ``hwrite``, ``hready``                        in     1      ``hclk``    AHB-Lite
``htrans``                                              in     2      ``hclk``
``hsize``, ``hburst``                                   in     3      ``hclk``
``hprot``                                               in     4      ``hclk``
``haddr``                                               in     12     ``hclk``
``hwdata``                                              in     32     ``hclk``
``hrdata``                                              out    32     ``hclk``
``hreadyout``, ``hresp``                                out    1      ``hclk``
``irq``                                                 out    1      ``hclk``    level interrupt
``tck``                                                 in     1                  TAP clock, 50 MHz at most
``trst_n``                                              in     1                  TAP reset, active low
``tms``, ``tdi``                                        in     1      ``tck``     sampled on the rising edge
``tdo``, ``tdo_en``                                     out    1      ``tck``     change on the falling edge
``scan_en``                                             in     1      ``clk``     scan shift enable
``scan_mode``                                           in     1                  static test mode, 0 in function
``scan_in``                                             in     4      ``clk``     scan chain inputs
``scan_out``                                            out    4      ``clk``     scan chain outputs
======================================================  =====  =====  ==========  ==================================================

The three clocks have no phase relation. ``clk`` and ``hclk`` may run below
their rated frequencies, with the ``hclk`` period from 2/3 to 3 times the
``clk`` period.

In function mode you must hold ``scan_en`` and ``scan_mode`` at 0.

Record input streams
~~~~~~~~~~~~~~~~~~~~

The two inputs follow AXI4-Stream. A beat is accepted on a rising edge of
``clk`` with ``tvalid`` and ``tready`` both high. ``tready`` is high only while
a job is in its ingest phase, the input is enabled in ``CTRL``, and the
input has not yet accepted its ``tlast`` beat. It does not depend on
``tvalid``. Once an input has accepted its ``tlast`` beat, its ``tready``
stays low until the next job.

``tready`` of both inputs and ``m_axis_tvalid`` are forced low as soon as
``rst_n`` falls, without waiting for a clock edge, so no beat completes on the
edge at which the core reset takes effect.

Record output stream
~~~~~~~~~~~~~~~~~~~~

The output follows AXI4-Stream. ``tdata``, ``tuser`` and ``tlast`` are
stable while ``tvalid`` is high and ``tready`` is low. ``tuser`` bit 13 is set
on an unresolved record, which is sent as it arrived, with its home bucket in
bits 12:0. On a drained entry bit 13 is clear and bits 12:0 give the bucket
that held it.

Register port
~~~~~~~~~~~~~

The port is an AHB-Lite slave. A transfer starts when ``hsel``, ``hready``
and ``htrans[1]`` are high. Every register is 32 bits wide at a word
address. Writes of a word (``hsize`` = 3'b010) complete with no wait state.
Reads of a word complete with one wait state: ``hreadyout`` is low for one
cycle of the data phase while the port selects the register, and ``hrdata``
is valid in the cycle after. A read that follows a write in the next
address phase returns the written value. A byte or halfword transfer gets an ERROR response and changes
nothing. ``hburst`` and ``hprot`` are ignored. IDLE and BUSY transfers get an
OKAY response with no wait state. An ERROR response takes two cycles as the
AHB-Lite protocol requires: ``hreadyout`` low with ``hresp`` high, then both
high.

Word transfers to addresses that are not listed read as zero, ignore writes
and respond OKAY. A byte or halfword transfer gets ERROR at any address.

A write to ``CMD`` while the core is in reset gets an ERROR response and
is ignored. This is the only register that belongs to the core. Every other
register is held in the ``hclk`` domain and is accessible while the core is
in reset.

TAP
~~~

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register.
Capture-IR loads 4'b0101. Test-Logic-Reset selects ``IDCODE``. ``tdo``
changes on the falling edge of ``tck`` and ``tdo_en`` is high only in
Shift-IR and Shift-DR. Data shifts in and out least significant bit first.

============  =========  ============  ==================================================================
Code          Name       DR length     Function
============  =========  ============  ==================================================================
4'b0001       IDCODE     32            captures 32'h1CE0_0A63
4'b1000       MBIST      1             captures 0. Update-DR with the bit at 1 requests a memory BIST run
4'b1001       MBIST_RES  68            captures the BIST result word below
4'b1111       BYPASS     1             captures 0
others                   1             as BYPASS
============  =========  ============  ==================================================================

The TAP raises the BIST request on the second rising edge of ``tck`` after
Update-DR and takes the answer through a two-stage synchronizer on ``tck``.
Keep ``tck`` running (in Run-Test/Idle, for example) from Update-DR until
MBIST_RES shows busy low. ``tck`` may stop at any time without harm to the
core, and the request then waits.

A request clears MBIST_RES, and each answer sets exactly one of done, refused
and aborted. The fail bits are non-zero only with done. An MBIST request made
while one is waiting is ignored. A request made during a BIST run is answered
with that run's result. Test-Logic-Reset reached through ``tms`` selects
``IDCODE`` and keeps MBIST_RES and a waiting request. Only ``trst_n`` clears
them.

MBIST_RES bits:

=======  ==========  ===========================================================
Bit      Name        Meaning
=======  ==========  ===========================================================
63:0     fail        one per macro, bit 8*s + 2*b + k, see Memory BIST
64       done        a BIST run requested from this TAP has completed
65       busy        a BIST request from this TAP is waiting for its answer
66       refused     the last request was refused because a job was running
67       aborted     the last request was lost to a core reset
=======  ==========  ===========================================================

Registers
---------

=========  ==============  ======  ================  ==========================================================
Address    Name            Access  Reset             Contents
=========  ==============  ======  ================  ==========================================================
12'h000    ``ID``          RO      32'h4E43_4501     identification
12'h004    ``CTRL``        RW      32'h0000_0003     bit 0 input 0 enable, bit 1 input 1 enable
12'h008    ``CMD``         WO      \-                bit 0 START, bit 1 ABORT, reads as 0
12'h00C    ``STATUS``      RO      see below         job and BIST state
12'h010    ``SEED``        RW      32'h9E37_79B9     hash seed, bit 0 reads as 1
12'h014    ``IRQ_STATUS``  RW1C    0                 bit 0 job done, bit 1 BIST done
12'h018    ``IRQ_ENABLE``  RW      0                 bits 1:0 enable the events of ``IRQ_STATUS``
12'h020    ``REC_IN``      RO      0                 records accepted into the table path this job
12'h024    ``REC_DROP``    RO      0                 records dropped for their type this job
12'h028    ``REC_OUT``     RO      0                 beats sent on the output this job
12'h02C    ``REC_UNRES``   RO      0                 beats sent with tuser bit 13 set this job
12'h030    ``JOB_CYCLES``  RO      0                 ``clk`` cycles from the job's grant to its last beat
12'h040    ``BIST_FAIL0``  RO      0                 fail flags of slices 0 to 3 (macro bits 31:0)
12'h044    ``BIST_FAIL1``  RO      0                 fail flags of slices 4 to 7 (macro bits 63:32)
12'h050    ``STALLS01``    RO      0                 bits 15:0 slice 0, bits 31:16 slice 1
12'h054    ``STALLS23``    RO      0                 slices 2 and 3
12'h058    ``STALLS45``    RO      0                 slices 4 and 5
12'h05C    ``STALLS67``    RO      0                 slices 6 and 7
=========  ==============  ======  ================  ==========================================================

Bits that a row does not list read as 0 and ignore writes.

``STATUS`` bits:

====  ================  ======================================================================
Bit   Name              Meaning
====  ================  ======================================================================
0     core_reset        the core is in reset
1     busy              a START is waiting for its answer, or a job is running
2     done              the last job has sent its last beat
3     aborted           the last job was ended by ABORT, set when the ABORT takes effect
4     bist_busy         a memory BIST run is in progress
5     bist_done         a memory BIST run has completed since the core reset
6     start_refused     the last START was refused because a job or BIST was running
7     bist_refused      the last BIST request was refused because a job was running
8     start_lost        the last answered START was lost to a core reset
10:9  phase             0 idle, 1 clear, 2 ingest, 3 drain
====  ================  ======================================================================

``REC_*``, ``JOB_CYCLES``, ``STALLS*``, ``BIST_FAIL*`` and ``STATUS`` bits 7:2
and 10:9 are copies of core state. The copy is renewed continuously, about
every 20 ``hclk`` cycles, so a read can lag the core by that much. All of them
read as zero while the core is in reset and until the first copy after it. The
counters restart at zero when a job is granted and saturate at their maximum.
``STALLS*`` count, per slice, the ``clk`` cycles since the job's grant in
which the slice had a probe ready to issue and did not issue it.

The core counts job ends and finished BIST runs, and each status copy
carries both counts. ``IRQ_STATUS`` bit 0 is set when a copy shows a job
count that differs from the copy before it, and bit 1 when it shows a
different BIST count, so a job end sets bit 0 even when the next START
clears ``STATUS.done`` before a copy shows it. A core reset returns both
counts to zero, and the core marks the first copy that it takes after its
reset. A marked copy, and the first copy after ``hresetn``, set no bit and
only become the copy that the next one is compared with, so a core reset
sets no bit even while ``hclk`` is stopped and the register port does not
see it. ``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero.

Job sequence
------------

1. Write ``SEED`` and ``CTRL``, then write 1 to ``CMD`` bit 0 (START). The
   seed and the input enables are taken when the START is sent to the core,
   so a later write to them applies to the next job.
2. The start is granted when no job and no BIST run is in progress. A refused
   start sets ``STATUS.start_refused`` and does nothing else. A granted start
   clears ``start_refused``, ``done`` and ``aborted`` and the counters.
3. Clear: every slice writes free lines into its 1,024 lines, 256 cycles with
   all banks in parallel, and empties its forwarding window.
4. Ingest: ``tready`` rises on each enabled input. Records are hashed and
   sent to their slices. A disabled input counts as having delivered its
   ``tlast`` beat. Unresolved records may leave on the output during ingest.
5. When every enabled input has delivered its ``tlast`` beat and every record
   has been placed or sent unresolved, the remaining unresolved records leave,
   and then slices 0 to 7 in turn send their non-free lines in line order.
6. The last beat carries ``tlast``. ``STATUS.done`` and ``IRQ_STATUS`` bit 0
   are set.

Writing 1 to ``CMD`` bit 1 (ABORT) during a job ends ingest at once on both
inputs, as though each enabled input that had not yet delivered its ``tlast``
beat had done so. Records already accepted are processed, the table drains as
usual, the last beat carries ``tlast``, and ``STATUS.aborted`` is set. ABORT
counts only while the job is in clear or ingest and an enabled input has not
yet delivered its ``tlast`` beat. At any other time it does nothing and leaves
``aborted`` clear. ABORT during clear ends both inputs as ingest begins, so a
job that accepted nothing sends its one empty beat. START and ABORT in one
write: START alone takes effect.

Commands are answered in the order they were written. A START written while
an earlier START is still unanswered waits for that answer and is then sent,
so it is refused if the first one was granted. An ABORT waits until every
earlier START has been answered. The seed and the input enables travel with
the START when it is sent. ``STATUS.busy`` stays 1 from the START write until
a status copy taken after its answer.

The register port learns of a core reset through a synchronizer, so
``STATUS.core_reset`` and the ERROR answer to ``CMD`` begin 2 ``hclk`` edges
after ``rst_n`` falls and end 2 ``hclk`` edges after the core has left reset.
A START written in the first 2 ``hclk`` cycles of a core reset gets OKAY and is
answered as lost.

Counters
~~~~~~~~

``REC_IN`` counts records that passed the type filter and ``REC_DROP`` the
records that it dropped. ``REC_OUT`` counts every output beat, the empty beat
of a job with no record included. ``JOB_CYCLES`` counts from the cycle after the
grant to the cycle after the last beat's transfer.

``IRQ_STATUS`` bit 0 is set by each job's end and bit 1 by each finished BIST
run. An event and a write-1-to-clear of the same bit in one cycle leave the bit
set. After ``hresetn`` or a core reset, the first status copy sets no bit. ``irq`` comes from a
register and changes on the same ``hclk`` edge as ``IRQ_STATUS`` and
``IRQ_ENABLE``.

Throughput
~~~~~~~~~~

With both inputs enabled and valid in every cycle, keys spread uniformly,
and ``m_axis_tready`` high, the engine accepts two records per cycle, apart
from rare single-cycle stalls. It accepts at least 1,980 records per 1,000
cycles, counted from the first accepted beat to the last.

Memory BIST
-----------

BIST is requested from the TAP (instruction MBIST). It is granted when no job
is in progress. A request while a job runs is refused and sets
``STATUS.bist_refused`` and the TAP's refused bit. When a START and a BIST
request reach the core in the same ``clk`` cycle, the START wins and the BIST
request is refused.

A granted run writes and checks all 64 macros at once with the March C-
sequence {⇕(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇕(r0)} over their
256 words, with all-zero and all-one words. It takes about 2,600 ``clk``
cycles. Macro k of bank b of slice s has fail bit 8*s + 2*b + k, with k 0 for
the key macro and 1 for the metadata macro. The fail bits read through the TAP
(MBIST_RES) and through ``BIST_FAIL0`` and ``BIST_FAIL1``. A run leaves test
patterns in the table, and the next job's clear removes them.

A START during a BIST run is refused.

Resets
------

``rst_n`` and ``hresetn`` are asserted asynchronously at their pins and
released through a synchronizer in their own domain. The register port takes
an address phase from the first rising edge of ``hclk`` after ``hresetn``
rises, so ``hresetn`` must be released synchronously to ``hclk``, with the
bus IDLE while it is low, as the AMBA 3 AHB-Lite specification (Reset)
requires. The TAP flip-flops take ``trst_n`` directly, as IEEE 1149.1
expects. A reset of one domain leaves the other two domains running.
Crossings between domains use request and acknowledge levels, and each side
of a crossing survives a reset of the other side while that side's clock is
stopped.

===========  ===========================  ==========================================================================
Reset        Minimum length               Effect and first access
===========  ===========================  ==========================================================================
``rst_n``    16 rising edges of ``clk``   Ends any job or BIST run. Records in flight are lost, the output stops at
                                          once (``m_axis_tvalid`` low) and ``tready`` is low. The port accepts no
                                          beat until a new START is granted. ``STATUS.core_reset`` reads 1 and
                                          ``CMD`` writes get ERROR until the core has left reset. Clears
                                          ``IRQ_STATUS`` and drops ``irq``, unless ``hclk`` is stopped for the whole
                                          time that the core is in reset, when both keep their values.
``hresetn``  4 rising edges of ``hclk``   Returns every register to its reset value and drops ``irq``. A job or
                                          BIST run in progress continues. ``hreadyout`` is low from ``hresetn``
                                          falling until the second rising edge of ``hclk`` after it rises. A
                                          transfer whose address phase is on the first or second edge is taken,
                                          waits with ``hreadyout`` low and then completes normally, a write on
                                          the fourth edge and a read or an ERROR response on the fifth. A START
                                          written within 2 ``hclk`` cycles before
                                          ``hresetn`` falls may be lost, with no answer and no status bit.
``trst_n``   20 ns, with or without       Puts the TAP in Test-Logic-Reset with ``IDCODE`` selected and clears
             ``tck``                      MBIST_RES. A BIST run in progress continues and its results still
                                          reach ``BIST_FAIL0`` and ``BIST_FAIL1``. ``tck`` may pulse at once
                                          after ``trst_n`` rises.
===========  ===========================  ==========================================================================

Requests that cross into the core and are waiting when the core is reset
are answered as lost: a START sets ``STATUS.start_lost``, and a BIST
request sets the TAP's aborted bit. The request channel is usable again at
once. A request that is raised while the core is in reset is answered in the
same way when the core leaves reset. A START is sent on the ``hclk`` edge
after the one that completes its write, so one written on the last edge
before ``hclk`` stops is sent when ``hclk`` runs again.

The minimum length of a slice's own ``rst_n`` is given with the slice ports
below.

Slice ports
-----------

The top drives every slice input from a register in the spine and samples
every slice output in a register. The slice registers every input at its
port and drives every output from a register. All ports are on ``clk``.

=================  =====  =====  ==========================================================================================================
Port               Dir    Width  Function
=================  =====  =====  ==========================================================================================================
``clk``            in     1      core clock
``rst_n``          in     1      synchronous reset, active low, from a register at the top
``in0_valid``      in     1      a record for this slice on input bus 0
``in0_data``       in     256    the record
``in0_index``      in     10     {bank, home line}
``in0_end``        in     1      end marker of input 0, one cycle, after its last record
``in0_credit``     out    1      one cycle per freed slot of the input 0 FIFO
``in1_*``                        the same for input bus 1
``out_valid``      out    1      a beat for the collector
``out_data``       out    256    the record
``out_user``       out    11     bit 10 unresolved, bits 9:0 {bank, line}
``out_end``        out    1      one cycle, after all 1,024 lines have been read and the last drained beat has left, with ``out_valid`` low
``out_credit``     in     1      one cycle per freed slot of the collector's queue
``ctl_start``      in     1      one cycle: clear the table and the window, forget end markers
``ctl_drain``      in     1      one cycle: send every non-free line in line order
``ctl_cleared``    out    1      the clear after the last ``ctl_start`` has finished
``ctl_idle``       out    1      both end markers held, nothing queued or in flight
``ctl_drained``    out    1      the drain after the last ``ctl_drain`` has sent ``out_end``
``ctl_stalls``     out    16     cycles since ``ctl_start`` with a probe ready and not issued
``bist_start``     in     1      level: high from BIST grant until the results are taken
``bist_done``      out    1      the March run has finished, while ``bist_start`` is high
``bist_fail``      out    8      fail flag per macro, bit 2*b + k, valid with ``bist_done``
``scan_en``        in     1      scan shift enable
``scan_in``        in     4      scan chain inputs
``scan_out``       out    4      scan chain outputs
=================  =====  =====  ==========================================================================================================

The slice's ``rst_n`` must be low for at least one ``clk`` cycle. The slice
registers it at its port, as it does every other input, so the reset acts one
cycle late. The outputs in the cycle after ``rst_n`` is first sampled low
still come from normal operation. Every input that the slice samples from the
first low ``rst_n`` up to and including the first high one is lost. A reset of
one cycle ends any clear, drain or BIST run, loses every record that the slice
holds and leaves the same state as a longer reset.

Each input FIFO holds 8 records. The slice returns 8 credits on each input
after it leaves reset, one per cycle, and one more each time it takes a record
from that FIFO. The top may send a record to a slice only against a credit.
The end marker needs no credit and is never sent in the same cycle as a
record on the same bus.

The collector holds 4 beats for each slice. The slice starts with 4 egress
credits after reset and spends one for each beat. ``out_end`` needs no credit.

A rising edge of ``bist_start`` starts the March run and clears the fail
flags. While ``bist_start`` is high the macros belong to BIST. ``bist_done``
falls with ``bist_start``. The fail flags stay until the next run.
``ctl_start`` and ``ctl_drain`` are never sent while ``bist_start`` is high.
