Top clock tree trials against the insertion limit
==================================================

``naturalist_ce_tree_2`` redrew the top's H-tree after the final top of run
``naturalist_ce_split_2`` reached the slice registers in 620.8 ps at worst
at SS (``make flat-clock``), against the specification's 600 ps. Each trial
ran the flow's tree stage on the placed top of that run (final slice views,
3 threads) with a changed tree hook, about 7 minutes each. The trial numbers
follow those of ``naturalist_ce_tree_1``.

The flow's own figures at this stage read every clock wire as M5, which the
top does not use for its clock. The trials were therefore compared with
``make top-tree-probe`` (``scripts/tree_probe.tcl``): it removes every
signal net except the trunk's and H-tree's, routes those with the clock
layers (M6, M7) and the tree's double-spacing rule, extracts them and times
the slice clock pins from the ``clk`` port with no input slew. On the tree
of the signed-off top it read 356.4 ps to slice 3's pin, where that routed
top reads 375.7 ps from its port: the probe leaves out the coupling to the
signal wires around the trunk, about 5% here. Probe figures compare trees;
the insertion is judged only by ``make flat-clock`` on a routed top.

Where the time goes
-------------------

On the signed-off top the far slice's pin is 983 um of wire from the clock
pin, which is the shortest path there. The trunk, eight BUFx12f from the pin
to its corner below the spine's middle, takes 0.29 to 0.33 ps/um. The
H-tree from that corner to the slice pins took 0.43 ps/um: it laid a
buffer beside the middle for each half (a stage with no wire, 15 ps), then
buffers at most 80 um apart, with each net driving one load, so six
buffers stood between the trunk's corner and the column buffer, where
trial 8 has two.

Trials
------

=====  ============================================  ============  ============  ============  ========
Trial  Tree                                          Slice pins    TT slew,      Slice pins,   Hold
                                                     at SS, probe  trunk and     flow          buffers
                                                                   H-tree,       estimate
                                                                   probe
=====  ============================================  ============  ============  ============  ========
7      the tree of ``naturalist_ce_split_2`` (run    355.7 to      27.5 ps       494.6 to      6,948
       ``naturalist_ce_route_5``)                    358.0 ps                    498.1 ps
8      the trunk's corner buffer drives both         320.3 to      51.0 ps       480.9 to      7,085
       halves; one buffer 70 um out on each side     324.7 ps                    483.7 ps
       and one at each half's branch point, whose
       net runs both arms to the column buffers
9      as 8, with the slice pins on the column nets  312.0 to      not read      474.3 to      not read
       (no slice-pin driver) and BUFx16f at the      318.1 ps                    476.9 ps
       branch points and columns
10     as 9, with BUFx24 at the columns              not run       not run       479.5 to      not read
                                                                                 482.0 ps
11     as 8, with ``hclk`` turning back 190 um       as 8          as 8          as 8          7,084
       short of the middle instead of 110 um
=====  ============================================  ============  ============  ============  ========

Trial 8 is the committed tree (``flow/naturalist_ce/pre_cts.tcl``). Its
figures against trial 7:

- Slice pins 31.1 to 37.5 ps earlier at SS on the probe (25.9 ps on the
  flow's placement estimate with M6 resistance for clock wires, 29.8 ps
  with M7's, slice 3), and 22.0 to 28.0 ps earlier at TT.
- The three nets after the corner are longer (139 um, and two 105 um arms
  on one net), so the H-tree buffers' inputs slew at up to 51.0 ps at TT on
  the probe, against 27.5 ps. Sign-off's 60 ps limit holds the register
  clock pins, and the slice pins keep their own drivers (15.5 ps at SS).
- After the tree stage's repair: setup +0.2 ps at SS, hold +4.8 ps at FF
  (+0.5 and +4.6 ps for trial 7), top registers -18.3 to +15.8 ps about the
  slices' mean register arrival, 7,085 hold buffers against 6,948.
- ``hclk``'s register group still arrives 246.9 ps before the slices' mean
  ahead of its delay chain, so its trunk is left as it was (trial 11 moved
  it 80 um each way and read 314.8 ps; nothing else changed).

Trial 9 saved another 7 ps but left the top register groups up to 25.1 ps
after the slices' mean before their chains, and the top registers up to
+38.5 ps about it after them, over the 30 ps that the ports allow: without
the slice-pin driver the groups that hang on the column taps lose about
20 ps of their budget. Trial 10's BUFx24 was slower than trial 9's BUFx16f
on the flow's estimate and was not probed.

With 31 to 38 ps less from the pin to the slices, the worst slice register
should come near 585 ps at SS (620.8 ps less slice 3's probe gain of
36.1 ps, scaled by the probe's 5% shortfall). That is an estimate; run
``naturalist_ce_route_6`` routes this tree in full and ``make flat-clock``
measures it.

What was not done
-----------------

- No trial was routed in full; the probe routes 25 to 36 nets on an
  otherwise empty top.
- The trials used 3 threads; the flow's tree stage uses 8. Trial 8 and the
  flow's tree stage of run ``naturalist_ce_route_6`` at 8 threads gave the
  same slice pin, setup and hold figures.
- Spacing the trunk's buffers further apart was not tried: on the probe its
  stages take 0.29 to 0.33 ps/um, and a model fitted to them gives at most
  about 5 ps over the 420 um run along the spine.
