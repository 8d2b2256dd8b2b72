Release run 3
=============

``release_3`` is one ``make signoff`` of the RTL of commit 838829a, in the
clone that ran ``release_2``. That commit changes the top RTL twice: the
core marks its first status snapshot after its reset, so that a core reset
while ``hclk`` is stopped sets no ``IRQ_STATUS`` bit, and each slice takes
its reset from a kept register of its own. The slice's RTL and constraints
are those of ``release_2``. Commit 838829a also carries the tree hook's cap
on outlying registers per clock net and the crossing entry for the shift
mode's reset bypass.

The run started at 16:04 UTC on 2026-12-28 without ``SIGNOFF_RESUME``, so
the top's results were cleared and the top is built from synthesis. The
slice step found every slice stage's stamp unchanged. Three later commits
were pulled into the clone while the top was being placed, before the
stages that they change ran:

- 86440a6: the routed ECO moves registers more than 20 ps off the slices'
  mean to a nearer clock net of their group;
- 420617d: the split stage lists pins within 20% of the slew limit
  (256 ps);
- e78c18d: neither the tree hook nor the routed ECO moves a register onto a
  branch net.

Trials on the databases of ``release_2``
----------------------------------------

The tree stage alone, run on ``release_2``'s placed top with the hook of
commit 838829a (two registers at most on a branch net), moved 87 of the
100 registers more than 20 ps off the slices' mean and passed over 13
where the nearer net was full::

    post_cts: 100 registers more than 20 ps off the slices' mean, 87 moved to a nearer tree net, 13 left where a full net was passed over
    post_cts: slices' mean register arrival 665.7 ps at slow, top registers -19.7 to +40.8 ps about it

The branch net ``clknet_1_0_1_u_hash_1.stage3_clk``, which held 11 moved
registers in ``release_2``, then held 2 of them, still 130 um across, and
commit e78c18d takes branch nets out of the moves.

The routed ECO's own edits, run on ``release_2``'s routed top with
``ECO_STOP=pre`` and the register step of commit 86440a6 (two allowed on a
branch net), moved 47 of 144 registers that were more than 20 ps off the
mean to 17 nets::

    eco_clock: 144 registers more than 20 ps off the slices' mean, 47 moved to 17 nearer tree nets, worst register -30.9 ps (was -30.9)

With no register allowed onto a branch net (commit e78c18d), the same
trial moved 44 to 14 nets. The worst register, 30.9 ps early, has no later
clock net of its group within 30 um in either trial::

    eco_clock: 144 registers more than 20 ps off the slices' mean, 44 moved to 14 nearer tree nets, worst register -30.9 ps (was -30.9)

On the extracted wires of ``release_2``'s routed ECO, before its split
stage, 47 pins are within 10% of the slew limit, 360 within 20%, 642
within 25% and 2,178 within 37.5%. ``wire3297/A``, which read 406.8 ps
after the split stage's new route, read 264.4 ps before it.

Progress
--------

==============================  ==========  =============  ===========================================
Step                            Commit      Result         Time
==============================  ==========  =============  ===========================================
start                           838829a     \-             16:04 UTC, 2026-12-28
slice-flow                      838829a     PASS           0 s: every slice stage's stamp held
slice-checks-and-top-flow       838829a     running        top synthesis and placement
==============================  ==========  =============  ===========================================
