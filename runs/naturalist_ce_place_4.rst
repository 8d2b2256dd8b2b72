Top level placement with registered BIST start, AHB read wait state and setup repair
====================================================================================

Two runs of ``naturalist_ce`` on the RTL of commit 7967b75, with the routed
slice views of ``ce_slice_route_1`` (copied to a folder of their own, as in
``naturalist_ce_place_3``). The first is ``make top-place top-timing`` from
synthesis. The second reran detailed placement on the same global placement
with the hook ``flow/naturalist_ce/post_detail_place.tcl``, which repairs
setup on placement parasitics (commit 99ae97b).

.. image:: naturalist_ce_place_4.png
   :width: 480

Changes since ``naturalist_ce_place_3``
---------------------------------------

=============================================  ===========================================
Change                                         Aimed at
=============================================  ===========================================
``bist_start`` carried east through one        -749.6 ps from the BIST sequencer to
register per slice column                      slices 3 and 7
AHB reads take one wait state, and the read    -535.8 ps from ``haddr`` through the read
multiplexer selects by the registered address  multiplexer into ``hrdata``
beats taken at the output pins registered      -253.2 ps from ``m_axis_tready`` to
beside them before the counts travel west      ``finished`` and ``beat_sent``
``set_max_transition 320`` on the design       the slice pins carry no slew limit, so
                                               ``bist_start`` was left unbuffered with
                                               4 ns of slew at slice 3
=============================================  ===========================================

Results
-------

Timing in function mode from ``scripts/timing_report.tcl``, ideal clocks and
placement parasitics::

    first run   timing_report: slow setup WNS -432.1 ps TNS -206135.0 ps, hold WNS 10.3 ps
    first run   timing_report: fast setup WNS -167.7 ps TNS -167.7 ps, hold WNS -2.1 ps
    with repair timing_report: slow setup WNS -193.7 ps TNS -272.5 ps, hold WNS 10.3 ps
    with repair timing_report: fast setup WNS -67.8 ps TNS -67.8 ps, hold WNS -2.1 ps

==========================================  ===========  ==============
Endpoint group, SS                          First run    With repair
==========================================  ===========  ==============
``rst_n`` to ``m_axis_tvalid``              -432.1 ps    -193.7 ps
collector merge stages, 270-bit values      -266.5 ps    -3.6 ps
register port address and wait state        -195.3 ps    met
slice ports (``bist_start``, ``rst_n``)     met          met
==========================================  ===========  ==============

The repair took 83 seconds. It resized 324 cells, 257 of them to a faster
threshold voltage, inserted 15 buffers and removed 17, so the placed area
stayed at 11,558 um2 in 56,295 cells, slices aside. Synthesis gave 47,043
cells, slices aside, and ``signoff run --only size`` passed on that netlist.

The first run's TNS came from the collector's merge stages, where one
count register drives the select of 540 flip-flops spread over a slice
column. Without repair, the stock flow repairs only slew and capacitance at
placement, so those paths were judged on unsized cells.

All that is left beside a few collector endpoints within 4 ps is the
asynchronous reset gate to ``m_axis_tvalid``: 794 ps of the 600 ps that the
``rst_n`` bound and the 400 ps output budget leave, over about 1 mm of
repeated wire from the southwest corner to the east pins. The next run
moves ``rst_n`` to the south edge in the middle channel, about 470 um from
the gates at both the west and the east pins.

Not checked here: the placed check in every mode, hold (repaired with the
clock tree), and modes other than function. The BIST sequencer change of
commit 668121e, which waits four cycles for the column registers before it
reports a run finished, came after this synthesis.
