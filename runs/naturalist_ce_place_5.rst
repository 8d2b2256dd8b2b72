Top level placement with rst_n in the middle channel and the address register freed
===================================================================================

Two runs of ``make top-place top-timing`` from synthesis, with the routed
slice views of ``ce_slice_route_1`` and the setup repair after detailed
placement of ``naturalist_ce_place_4``. The first is at commit 99ae97b, which
moves ``rst_n`` to the south edge in the middle channel. The second is at
commit 9da72cc, which also takes the AHB address on every transfer, so that
its register's enable no longer passes the error check's address decode.
Both include the BIST sequencer's wait for the column registers.

.. image:: naturalist_ce_place_5.png
   :width: 480

Timing in function mode from ``scripts/timing_report.tcl``, ideal clocks and
placement parasitics::

    rst_n moved       timing_report: slow setup WNS -62.2 ps TNS -839.6 ps, hold WNS 10.3 ps
    rst_n moved       timing_report: fast setup WNS 130.5 ps TNS 0.0 ps, hold WNS -2.0 ps
    address freed     timing_report: slow setup WNS -5.0 ps TNS -77.5 ps, hold WNS 10.2 ps
    address freed     timing_report: fast setup WNS 143.9 ps TNS 0.0 ps, hold WNS -2.1 ps

==========================================  ===================  ==================
Endpoint group, SS                          ``rst_n`` moved      address freed
==========================================  ===================  ==================
``rst_n`` to ``s0_axis_tready``             met                  +6.2 ps
``rst_n`` to ``m_axis_tvalid``              met                  +10.5 ps
``haddr`` to the AHB address register       -62.2 ps             met
collector merge stages and ``taken_last``   -3.6 ps              -5.0 ps (51 endpoints)
==========================================  ===================  ==================

With the pin in the middle channel, each reset gate is about 470 um of wire
from ``rst_n``, and the 600 ps bound is met at both edges. The address
register's enable had waited on a comparison of ``haddr`` with the CMD
address for the error check, through 158 ps of unbuffered wire with a
477 ps slew. It now takes every transfer's address, and the error check
acts only on the response.

Placed timing at SS is within 5% of the period at both levels: -5.0 ps here,
and +23.1 ps on the slice placed from the RTL of commit 29b69f8 in
``ce_slice_route_2``.

======================================  ================================
Figure                                  Value
======================================  ================================
cells after synthesis, slices aside     47,778
placed standard-cell area               11,603 um2 in 56,895 cells
repair after detailed placement         392 cells resized (335 to a
                                        faster threshold), 6 buffers
run time, synthesis to timing report    24 minutes on 6 threads
======================================  ================================

Not checked here: the placed check in every mode, hold (repaired with the
clock tree), modes other than function, and anything that rests on a top
clock tree. The slice views are still those of ``ce_slice_route_1``, from
the slice RTL before commit 29b69f8.
