Slice clock tree for release 1.2
================================

Release 1.1's top tree had 1,370 buffers and inverters on the clock nets (the
count of ``4_clock_tree.rpt`` on the release 1.0.1 database; the route record
quotes 1,821 from an earlier run) and reached the top registers through 31 to
33 cells. Two causes made it so. The tree builder balanced every top register
against the engines, whose view reports 1.94 ns from the clock pin to their
registers, and it did so with chains of weak buffers at the leaves. The
buffer distance of 100 um (taken as 151 um) made it repeat the clock every
151 um besides, so a tree for the top registers alone still had 1,743 buffers
and 28 to 31 levels. Without the distance it has 925 and 8 to 10 levels.

The fix
-------

The pre-tree hook takes every block clock pin off the clock net, the engines'
as well as the banks', and the tree is built for the top registers alone. The
post-tree hook then does the rest by query:

- It walks the trunk from the clock port to the first cell that branches, the
  root of the register tree.
- Each engine row (both pins within 400 um) gets a run of ``buf_16`` stages,
  at most 600 um apart, from the trunk net where its registers land earliest.
  An engine's registers land at its pin's arrival plus the insertion that its
  slowest view gives at the pin's slew.
- Delay stages go in above the root, spread along the trunk wire into it,
  until the top registers' mean is within 50 ps of the latest engine. The
  stage next to the root is a ``buf_8``, and above it go delay cells,
  longest first.
- Each engine row and each pair of banks that face one channel is then hung
  again, from the trunk or delay net and with the number of stages that land
  it nearest its aim: the top registers' mean for the engines, 1.0 ns before
  it for the banks. This is done three times, since the branches load the
  trunk.

All of this is measured at nominal delays, as sign-off's clock latency and
the engine's view are. With the derates in, the engines landed 0.09 ns late.
The first lines were of ``buf_4`` and then ``buf_8`` stages stacked beside
the root. Branches tapped from ``buf_4`` outputs slowed the trunk by 0.45 ns,
and the stack crowded the spine centre, so the stages were spread along the
trunk wire. Delay cells then replaced all but the last stage
(``slice_clock_5``): the line shrank from 7 stages to 3, the delay cells
scale between corners about as the engine's own tree does, and no branch
taps them, because their weak outputs slowed the trunk by 0.9 ns when one
did.

With release 1.2's RTL, the clock gates are split after global placement by
the engine's script, and the tree is built on the port's net alone, so the
gate copies drive their registers directly.

Results
-------

Arrivals are at the slow corner and nominal. Placement figures come from
``4_clock_tree.rpt``, routed ones from the same report on sign-off's
extracted parasitics.

============================== ============== ============= ==============
Figure                         Release 1.0.1  Today's RTL   Release 1.2
                                              (``slice_     RTL (``slice_
                                              clock_1``)    clock_5``)
============================== ============== ============= ==============
Clock buffers and inverters    1,370          960           591
Clock gates                    35             35            1,896
Cells, clock pin to register   31 to 33       18 to 20      11 to 12
Delay stages on the trunk      none           10            3
Engine view insertion          1.94 ns        1.94 ns       1.12 to 1.15 ns
All registers, mean, placed    2.986 ns       2.996 ns      2.064 ns
All registers, skew, placed    0.280 ns       0.093 ns      0.172 ns
Top registers, mean, routed    2.954 ns       2.849 ns      2.028 ns
All registers, mean, routed    3.004 ns       2.852 ns      1.974 ns
All registers, skew, routed    0.366 ns       0.162 ns      0.241 ns
Global route overflow          3 edges        2 edges       17 edges
Setup at global route (flow)   +0.353 ns      +0.374 ns     +0.195 ns
Hold buffers at global route   308            520           493
============================== ============== ============= ==============

``slice_clock_5`` split the gates at five registers and 60 um each. With the
split bounded by 8 pins and 30 fF, as it now stands, the same RTL gives 525
buffers, 1,530 gates and 2.063 ns at placement, and 21 overflowed edges at
global route (``slice_clock_6``), but the south engines land 0.17 ns early
there. The line of ``buf_8`` stages gave 592 buffers and 23 edges
(``slice_clock_3``). The placed
figure of today's RTL is from the first version of the hooks, which
balanced with derates (``slice_clock_1``). With the final
hooks the same RTL gives 958 buffers, 2.906 ns and 0.088 ns at placement, and
5 overflowed edges at global route (``slice_clock_2``).

Sign-off on ``slice_clock_1`` (today's RTL, routed and past its ECO):

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       10 of 10 items passed
   figures: period_ns=8.5 setup_slack_ns=0.69424 hold_slack_ns=0.090813
   clock_latency_ns 2.849  clock_skew_ns 0.162  port_skew_ns 0.057  clock_slew_ps 60.5

Release 1.0.1 gave 0.771 ns of setup, 0.082 ns of hold, 2.954 ns of latency,
0.365 ns of skew and 0.111 ns of port skew. The same three groups pass on
``slice_clock_5`` (release 1.2's RTL), with +0.729 ns of setup, +0.084 ns of
hold, 2.028 ns of latency, 0.215 ns of skew, 0.087 ns of port skew and
120 ps of clock slew, and on ``slice_clock_3`` with +1.047 ns of setup and
+0.087 ns of hold. Flat timing of ``slice_clock_1`` with
the release engine passes, with +0.694 ns of setup (slow) and +0.085 ns of
hold (fast, inside an engine). The tightest path across an engine edge is
engine result data into a merger queue, +0.185 ns of hold at the fast corner.

With today's engine the mean stays near 2.85 ns, since the north engines'
pins cannot see the clock before about 0.9 ns, and their registers then sit
1.94 ns later. A copy of the engine's view with the insertion scaled to 1.40
ns gave 2.407 ns over all registers at placement, and the
rebuilt engine gives 2.064 ns. The buffer count falls under 700 only with the
gates split. The release 1.2 count breaks down as 563 for the register tree,
3 delay stages and 25 in the early branches.

Open items
----------

Release 1.2 overflows 17 to 23 gcell edges at global route, at the top edge of the
central band between x 1,044 and 1,195 um, where the crossbar and the
dispatcher now hold their gate copies and the north branches cross. The same
placement with release 1.1's tree hooks overflows 10 edges (with 2,692 tree
cells, a mean of 2.630 ns and -0.223 ns of setup, ``slice_clock_4``).
Routing the clock on Metal4 and Metal5 gave 20 edges against 23 with the
``buf_8`` line. The hold repair at global route adds 400 to 900 buffers
there, for endpoints that are already 0.05 ns or more above zero
and under the 0.1 ns margin, because the register tree is 0.23 to 0.26 ns wider
on global routes than on placement estimates. Both are open.

The balance is set on placement estimates and drifts once the layout is
extracted. In ``slice_clock_5`` the north engines' registers land 0.128 ns
before the top registers' mean and the south ones 0.023 ns before it, and
the banks 1.05 to 1.10 ns before it. Balancing once more on global routes
would take most of that out.

Not checked for release 1.2: the engine views are the rebuilt engine's flow
views, not sign-off's (they stood in for the hand-off views in the sign-off
run above), and neither flat timing, the flat clock figures of ``make
flat-timing`` nor the slice's equivalence with split gates were run. Only the
electrical, slack and clocks groups of sign-off were run on either layout.

As signed off
-------------

The first whole runs found three faults in the tree as it stood above, and
each was mended in the hooks (``runs/signoff_6.rst``, ``runs/signoff_7.rst``):
the last stage of each early branch now sits at its pins' centre, since the
north engines' clock pins had 0.7 and 1.8 ps more input transition than the
engine is closed for; runs of more than two single-load cells below the root
are cut, since the tree builder had given a lone cluster a buffer at every
level; and the repair works to a setup margin of 2.5 ns, since the top's
part of the engines' ``idle`` path had outgrown its budget. The scan stitch
also keeps the reset synchronizer's second stage behind a flop on the free
clock, for the equivalence proof.

On the layout of ``signoff_8`` the tree has 490 buffers and inverters, 10 to
12 cells from the clock pin to a top register, and runs of 2 single-load cells
at most. The mean arrival over all 19,684 registers is 1.972 ns at the slow
corner (1.833 to 2.195 ns, skew 0.362 ns), sign-off reads 2.113 ns of latency
and 0.166 ns of skew at the top registers, and global route ends with 3
overflowed edges, as in release 1.1. The balance drift of ``slice_clock_5``
stays and is larger: by the flat report's late means at the slow corner, the
engines' registers land 0.19 to 0.23 ns before the top's (2.218 ns against
1.992 to 2.031 ns). The flat timing across the engine edges passes with it,
and a second balancing pass on global routes is still not done.
