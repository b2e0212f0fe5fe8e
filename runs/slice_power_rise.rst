Slice power from release 1.2 to release 1.3
============================================

Sign-off's power of the released slice with its engines, judged at 8.5 ns on
the bench's workload, rose from 59.74 mW in release 1.2 (``signoff_8``) to
66.99 mW in release 1.3 (``signoff_14``, whose released layouts
``signoff_16`` made again). No recovery was attempted here. This record
traces the rise by group and by unit and names its cause.

Cause
-----

Almost all of the rise is in the clock network, and most of that comes from
splitting the clock gates at 25 fF instead of 30 fF (lever F4). The split
was tightened at both levels for the 142.9 MHz grade's clock slew limit of
135 ps. Because one layout serves both grades, the 8.5 ns figure pays for it
too. Each engine gained 352 gate copies and the top 353. A copy takes about
2 uW whether its enable is high or not, most of it internal power at its
clock pin, and the tree that drives the copies grew with them. The clock
network of the four engines and the top accounts for 7.01 of the 7.25 mW.

We rebuilt release 1.2's engine with its own scripts and changed one setting
at a time. With the split at 25 fF and nothing else changed, the engine went
from 9.19 to 10.29 mW. That is 1.10 of the 1.44 mW that each engine gained,
or 4.38 mW over four engines. Limiting the tree to the large buffers and
inverters (``cde7594``) added 0.08 mW. The rest of the 7.0 ns closure added
0.26 mW. That step covers the grade's constraints, the repair margins and the
credit update F1, and most of it is again gate copies and tree cells, since
the split found 78 more copies on that placement.

Activity did not change. The workload is the same 78,421 ns (9,226 cycles,
981 runs per 1,000 cycles), and every register output and every clock gate
enable has the same toggle rate in both releases. Everything outside the
clock network, hold buffers and the larger cells of the 7.0 ns repair
included, gained 0.24 mW over the whole slice.

At 7.0 ns the same layout gives 81.34 mW, which is the 8.5 ns figure scaled
by the clock (66.99 x 8.5 / 7.0 = 81.35 mW), because nearly all of the power
is dynamic. The plan's estimate of about 72 mW at the grade was release 1.2's
59.74 mW scaled the same way, so the grade's figure carries the same rise.
Both stay under the 86.7 mW goal.

Runs
----

- Release 1.2: the figures of ``signoff_8`` as given in *Power recovery of
  release 1.2* (section "Release 1.2, after"). We also rebuilt release 1.2
  at ``28a9706`` in a separate work tree with its own empty build folder,
  with ``make ENGINE_CORES=4 SLICE_CORES=4 slice-eco``, and ran
  ``signoff run signoff/rld_engine.toml --only power`` and the same for
  ``rld_slice``. The rebuilt engine equals ``signoff_8``'s byte for byte
  (``6_final.def`` ``f4950f7c7fa2528c``, ``6_final.gds``
  ``54d44d08ff06079d``) and reads 9.1935 mW, as recorded. The rebuilt top
  does not, because the slice's layout repeats only on 6 threads
  (``6_final.def`` ``6ae63a7ec7d7b121`` against ``2d9c31f3d6493c73``). It
  serves below only to show how much the top's tree varies between builds.
- Release 1.3: the sign-off folders of ``signoff_16``
  (``build/signoff/rld_engine`` and ``build/signoff/rld_slice``), whose
  figures equal ``signoff_14``'s (10.630 and 66.994 mW), and the breakdown
  that run wrote (``build/power``).
- The single-change engines: two more work trees of ``28a9706``, one with
  ``CLOCK_GATE_LOAD = 25`` in ``flow/rld_engine/config.mk`` and one that
  also gives the tree builder release 1.3's ``-buf_list``. Each was built
  with ``make ENGINE_CORES=4 engine-eco`` and judged with ``signoff run
  signoff/rld_engine.toml --only power``.
- The breakdowns of the rebuilt engines come from this release's
  ``scripts/power_breakdown.py``, which passed on each of them.

Groups
------

Sign-off's groups from ``report.json``. The slice's macro group holds the
four engine copies, each at its engine run's power, and the eight bank SRAMs.

============== ========== ========== ======== ========== ========== ========
Group          Engine,    Engine,    Change   Slice,     Slice,     Change
               1.2 (mW)   1.3 (mW)            1.2 (mW)   1.3 (mW)
============== ========== ========== ======== ========== ========== ========
Clock          5.450      6.843      +1.393   12.176     13.606     +1.430
Sequential     2.817      2.841      +0.024   8.523      8.545      +0.022
Combinational  0.495      0.515      +0.020   1.700      1.753      +0.053
Macro          0.431      0.431      0.000    37.344     43.090     +5.746
Leakage        0.004      0.005      +0.001   0.011      0.011      0.000
Internal       6.151      7.054      +0.903   16.317     17.347     +1.030
Switching      3.039      3.571      +0.532   6.641      7.116      +0.475
Total          9.194      10.630     +1.436   59.744     66.994     +7.250
============== ========== ========== ======== ========== ========== ========

The 5.746 mW of the slice's macro group is four times the engine's 1.436 mW.
The top's own cells gained 1.506 mW, of which 1.430 mW is clock.

Units
-----

Slice, with the crossbar's five lines of the breakdown summed and the top's
smaller lines (reset synchronizer, engine input buffers and ties, the ECO's
output buffers, logic without a unit name, repair and port buffers) in one
line. Lines are rounded, so release 1.3's column adds up to 66.996 mW.

========================================= ============== ============== ========
Unit                                      1.2            1.3            Change
                                          cells, mW      cells, mW      mW
========================================= ============== ============== ========
Dispatcher (``u_dispatch``)               501, 1.528     502, 1.525     -0.003
Crossbar (``u_xbar``)                     2,764, 5.491   2,764, 5.509   +0.018
Merger (``u_merge``)                      2,364, 1.491   2,364, 1.498   +0.007
Banks (``u_bank*``, SRAMs and ties)       1,664, 0.570   1,664, 0.570   0.000
Other top logic                           17,046, 1.713  16,659, 1.767  +0.054
Top clock gates and copies                1,472, 3.238   1,825, 3.933   +0.695
Top clock tree                            490, 8.939     512, 9.674     +0.735
Four engines (``u_engine0`` to ``3``)     4, 36.774      4, 42.520      +5.746
Total                                     59.744         66.994         +7.250
========================================= ============== ============== ========

One engine:

========================================= ============== ============== ========
Unit                                      1.2            1.3            Change
                                          cells, mW      cells, mW      mW
========================================= ============== ============== ========
Logic (units, own registers, unnamed)     9,045, 3.176   8,997, 3.190   +0.014
Repair buffers                            2,541, 0.158   3,192, 0.183   +0.025
of which hold buffers                     74, 0.003      500, 0.008     +0.005
Port buffers                              295, 0.119     296, 0.121     +0.002
SRAM macros                               2, 0.431       2, 0.431       0.000
Clock gates and copies                    1,133, 2.323   1,485, 3.003   +0.680
Clock tree, leaf buffers                  216, 1.990     241, 2.522     +0.532
Clock tree, other buffers                 33, 0.997      38, 1.179      +0.182
Total                                     9.194          10.630         +1.436
========================================= ============== ============== ========

The top's tree lines are its early branches, trunk delay, leaf buffers and
other buffers. From 1.2 to 1.3 the leaves went from 389 to 436 cells (6.030
to 7.674 mW) and the other buffers from 68 to 45 (2.081 to 1.197 mW).

The engine, one setting at a time
---------------------------------

Each row adds one change to the row above. Tree cells are the leaf and other
buffers of the breakdown, and "other" is everything else in the engine.

==================================== ====== ====== ======= ======= ======= ======== ========
Engine                               Gate   Tree   Gates   Tree    Other   Total    Step
                                     cells  cells  (mW)    (mW)    (mW)    (mW)     (mW)
==================================== ====== ====== ======= ======= ======= ======== ========
Release 1.2, rebuilt (``signoff_8``) 1,133  249    2.323   2.987   3.884   9.194
Gates split at 25 fF                 1,407  324    2.869   3.527   3.894   10.290   +1.096
Tree limited to release 1.3's cells  1,407  317    2.870   3.596   3.905   10.371   +0.081
Release 1.3 (``signoff_14``)         1,485  279    3.003   3.701   3.926   10.630   +0.259
==================================== ====== ====== ======= ======= ======= ======== ========

A copy takes 2.02 to 2.05 uW in every row, so the gate line follows the
count. The tree's power follows the clock pins it drives. Release 1.2's
leaves were 38 ``buf_1``, 29 ``buf_2``, 137 ``inv_4`` and 12 ``inv_8``.
Release 1.3's are 49 ``buf_4``, 180 ``inv_4`` and 12 ``inv_8``, because the
cell list leaves out the small buffers, and the extra copies need more
leaves. The split's lines::

   [INFO FLW-0211] clock gate split: 88 of 96 gates split into 1037 new copies, at most 8 sinks and 30 fF each
   figures: power_mw=9.1935
   [INFO FLW-0211] clock gate split: 88 of 96 gates split into 1311 new copies, at most 8 sinks and 25 fF each
   figures: power_mw=10.29

The top
-------

At the top the split made 1,752 copies of 65 gates at 25 fF, and the second
split after detailed placement (``2bd489a``) made 8 more::

   [INFO FLW-0211] clock gate split: 65 of 65 gates split into 1752 new copies, at most 8 sinks and 25 fF each
   [INFO FLW-0211] clock gate split: 8 of 1817 gates split into 8 new copies, at most 8 sinks and 25 fF each
   [INFO FLW-0165] 512 clock buffers and inverters, 1825 clock gates, top registers 10 to 11 cells deep

Release 1.2's top, rebuilt on 4 threads with its own scripts, gave::

   [INFO FLW-0211] clock gate split: 65 of 65 gates split into 1453 new copies, at most 8 sinks and 30 fF each
   [INFO FLW-0165] 670 clock buffers and inverters, 1518 clock gates, top registers 12 to 15 cells deep
   figures: power_mw=23.623

That rebuild is not ``signoff_8``'s top. Its own power is 23.623 mW against
22.970 mW, with 670 tree cells at 9.551 mW against 490 at 8.939 mW, and
1,518 gate cells at 3.334 mW against 1,472 at 3.238 mW. Sign-off counted its
engines at 0 mW, since the engine's partial run does not say PASS, so its
figure is the top's own power. The top's tree therefore moves by about
0.6 mW between two builds of the same scripts, and its rise of 0.735 mW is
not traced to one setting. The 353 extra gate copies (0.695 mW) lie outside
that spread.

What did not move
-----------------

We compared the activity that sign-off annotated, pin by pin, between the
rebuilt release 1.2 runs and release 1.3's:

========================================== ============== ==============================
Pins                                       Engine         Slice's top
========================================== ============== ==============================
Register outputs, same toggle rate         3,514 of 3,514 5,628 of 5,628
Clock gate enables, same toggle rate       1,119 of 1,119 1,450 of 1,450
Ports, same toggle rate                    311 of 315     159 of 176
========================================== ============== ==============================

The ports that differ are all scan outputs, whose last flip-flop changes
when the chains are stitched on another placement. The clock port toggles
2.353e8 times a second in both, and the free flip-flops are as before (345
in an engine at 1.664 mW against 1.65 mW, 1,289 at the top at 6.186 mW
against 6.16 mW).

The hold repair of release 1.3 put 500 hold buffers in an engine (0.008 mW)
and 348 in the top (0.024 mW). Release 1.2's engine had 74 (0.003 mW), so
hold buffers add at most 0.044 mW to the slice. The engine's cell area grew
from 335,524 to 353,334 um2, and the 352 extra gate copies are about
10,860 um2 of that. Its logic units gained 0.014 mW and its repair buffers
0.025 mW. At the top, the ECO's 284 engine input buffers resized to
``buf_8`` took that line from 0.319 to 0.373 mW with the two output
buffers.

Not checked
-----------

- The signed-off top of release 1.2 was not rebuilt. It repeats only on
  6 threads, and this work used 4. Its figures are ``signoff_8``'s from the
  power recovery record, so the cells of its tree are known only by line,
  not by cell type.
- No top was built with one setting changed, since the top's tree varies by
  about 0.6 mW between builds of the same scripts.
- The engine's last step (the 7.0 ns constraints, the repair margins and F1)
  was not divided, and the steps were taken in one order only.
- Power is sign-off's, at the typical corner only, on activity from a run
  without cell delays, so glitch power is left out. Every engine copy counts
  at the power of ``u_engine0``, which the engine's run measures.
- Only the power group of sign-off ran on the rebuilt layouts.

Derivative slice from release 1.4 to the spare base
---------------------------------------------------

Sign-off's power of ``rld_slice_2k`` at 8.5 ns rose from 71.51 mW in release
1.4 (``signoff_16``) to 76.54 mW on the spare base of release 1.5
(``signoff_17``, whose layout ``signoff_18`` made again). Each engine went from
11.88 to 12.11 mW, which is 0.90 mW over four. The top's own cells went from
23.99 to 28.11 mW and carry the other 4.12 mW. No recovery was attempted here.

Cause
~~~~~

Most of the top's rise is in the leaves of its clock tree, and it comes from
the sense of the clock above them. The tree builder ends each branch in an
inverter, mostly an ``inv_8``, that drives up to eight leaves, and in both
layouts 261 of those leaves drive clock gates. In release 1.4 five inverters
stood between the clock pin and such a leaf. The clock reached it inverted,
the leaf had to invert too, and the builder used ``inv_2`` cells there at
9.75 uW each. On
the spare base four inverters stand there, the leaves must be buffers, and
the builder took 128 ``buf_16`` (26.0 uW each) and 114 ``buf_8`` (17.8 uW
each). Their loads did not change (2.35 against 2.38 mW of switching power),
but their own internal power went from 0.21 to 3.23 mW. The inverters
above them now drive the larger inputs, and the switching power of the upper
tree rose by 0.34 mW. Together that is 3.4 of the top's 4.12 mW. Flat timing
shows it as 253 buffers and 319 inverters in release 1.4 against 519 buffers
and 52 inverters now, in trees of almost the same count (572 and 571).

The rest of the top's rise is small. The builder's tree is shallower (path
depth 7 to 8 against 10), and the register tree alone reaches the top
registers at 1.451 ns against 1.557 ns. The early branches to the banks and
engines then need 10 more ``buf_16`` stages to land where they did
(+0.23 mW). The clock gate split made 33 more copies on the new placement
(+0.16 mW). The 32 spare flops take 0.16 mW at their clock pins, and the rest
of the spare cells take nothing at the typical corner. The logic units,
repair and port buffers together moved by +0.11 mW.

Each engine gained 0.23 mW. Its clock gates took 0.066 mW more with 23 more
copies, its tree 0.090 mW more, and its 16 spare flops 0.081 mW. Its logic
and repair moved by -0.010 mW. The engine's tree is built from a fixed cell
list and kept its make-up (57 buffers and 274 inverters in release 1.4, 55
and 258 now).

Why the tree changed
~~~~~~~~~~~~~~~~~~~~

The builder's result follows the placement it is given. We ran the tree
builder alone on each placed database, after the flow's pre-tree hook and
with the level's own arguments. It gave back each layout's tree exactly (519
cells with 319 inverters on release 1.4's, 508 cells with 52 inverters on the
spare base's). With the 32 spare flops taken off the clock net of the spare
base's placed database, it still ended almost every branch in buffers
(510 cells, 49 inverters), though with other sizes (29 ``buf_16`` and
160 ``buf_8`` at the gates). The new clock sinks are therefore not what
turned the tree, but the sizes of its leaves move even with a few sinks.

The engine views do not reach the builder, because the engines' clock pins
are off the net while it runs. They only moved the engines' landing, from
2.178 to 2.202 ns at the earliest, which the delay line absorbed with two
stages in both builds. They do reach the top's synthesis, which reads the
engine's slow view, and the same RTL gave 16,122 cells in release 1.4 and
16,071 on the spare base. The held spare clusters and the spare flops in the
chains change the placement as well. The post-tree hook's step that takes a
single-load inverter out of the trunk did not act in either build.

A trial build of the spare base, made before the chain segments were fixed
(``runs/spare_cells.rst``), came out with a tree as deep as release 1.4's::

   release 1.4, signoff_16   [INFO FLW-0165] 572 clock buffers and inverters, 1811 clock gates, top registers 12 to 12 cells deep
   spare base, trial         [INFO FLW-0165] 567 clock buffers and inverters, 1845 clock gates, top registers 11 to 12 cells deep
   spare base, signoff_17    [INFO FLW-0165] 571 clock buffers and inverters, 1844 clock gates, top registers 9 to 10 cells deep

The sense at the leaves is thus decided by the placement, and a later build
of either design can come out either way. Which of the three changes above
turned it in ``signoff_17`` was not found (see below).

Groups
~~~~~~

Sign-off's groups, in mW. The top's columns leave out the engine copies, and
its macro group is the eight bank SRAMs alone.

============== ========= ========= ======== ========= ========= ========
Group          Top,      Top,      Change   Engine,   Engine,   Change
               1.4       spares             1.4       spares
============== ========= ========= ======== ========= ========= ========
Clock          11.252    15.095    +3.843   7.220     7.374     +0.154
Sequential     9.432     9.580     +0.148   3.245     3.314     +0.069
Combinational  2.216     2.343     +0.127   0.675     0.679     +0.004
Macro          1.090     1.090     0.000    0.740     0.740     0.000
Leakage        0.014     0.014     0.000    0.005     0.005     0.000
Internal       16.287    19.757    +3.470   7.996     8.159     +0.163
Switching      7.689     8.335     +0.646   3.880     3.944     +0.064
Total          23.990    28.107    +4.117   11.881    12.107    +0.226
============== ========= ========= ======== ========= ========= ========

Units
~~~~~

The slice, grouped as in the section above. The top's other logic holds the
reset synchronizer, the engine input buffers and ties, the ECO's output
buffers, logic without a unit name, and the repair and port buffers. Lines
and changes are rounded.

========================================= ============== ============== ========
Unit                                      1.4            Spare base     Change
                                          cells, mW      cells, mW      mW
========================================= ============== ============== ========
Dispatcher (``u_dispatch``)               504, 1.746     500, 1.734     -0.012
Crossbar (``u_xbar``)                     2,788, 5.860   2,788, 5.847   -0.014
Merger (``u_merge``)                      2,364, 1.813   2,364, 1.823   +0.010
Banks (``u_bank*``, SRAMs and ties)       1,672, 1.090   1,672, 1.090   0.000
Other top logic                           17,325, 2.228  17,770, 2.356  +0.127
Spare cells                               0, 0           448, 0.163     +0.163
Top clock gates and copies                1,811, 4.117   1,844, 4.274   +0.157
Top clock tree                            572, 7.136     571, 10.821    +3.685
Four engines (``u_engine0`` to ``3``)     4, 47.525      4, 48.429      +0.904
Total                                     71.515         76.537         +5.022
========================================= ============== ============== ========

The top's tree by the role of its cells, with the same rounding:

=========================== ======================================== ====== ======================================== ====== ======
Cells                       1.4                                      mW     Spare base                               mW     Change
=========================== ======================================== ====== ======================================== ====== ======
Leaves to clock gates       261: 254 ``inv_2``, 7 other              2.561  261: 128 ``buf_16``, 114 ``buf_8``, 19   5.612  +3.051
                                                                            other
Leaves to flip-flops        189: 128 ``buf_2``, 47 ``buf_4``, 14     1.749  180: 126 ``buf_2``, 40 ``buf_4``, 14     1.805  +0.055
                            other                                           other
Upper tree                  69, of them 38 ``inv_8``                 1.494  67, of them 41 ``inv_8``                 1.825  +0.331
Early branches, taps, delay 53                                       1.331  63                                       1.579  +0.248
Total                       572                                      7.136  571                                      10.821 +3.685
=========================== ======================================== ====== ======================================== ====== ======

One engine, with the same rounding:

========================================= ============== ============== ========
Unit                                      1.4            Spare base     Change
                                          cells, mW      cells, mW      mW
========================================= ============== ============== ========
Logic (units, own registers, unnamed)     9,971, 3.680   10,064, 3.673  -0.008
Repair and port buffers                   3,595, 0.380   3,665, 0.378   -0.002
SRAM macros                               2, 0.740       2, 0.740       0.000
Spare cells                               0, 0           224, 0.081     +0.081
Clock gates and copies                    1,566, 3.278   1,589, 3.343   +0.066
Clock tree, leaf buffers                  274, 2.661     251, 2.728     +0.067
Clock tree, other buffers                 47, 1.142      52, 1.165      +0.023
Total                                     11.881         12.107         +0.226
========================================= ============== ============== ========

Runs
~~~~

- Release 1.4, engine: a work tree of ``a5d8ed5`` with its own empty build
  folder, ``make engine-eco VARIANT=_2k ENGINE_CORES=4``, then ``make
  engine-views`` and ``make engine-timing-views`` with the same settings. The
  rebuilt engine equals ``signoff_16``'s byte for byte (its ``6_final.gds``
  ``d8803139368c8f7e``, and sign-off's netlist ``58d3b7e27b71b951``), and its
  slow timing view equals the one that release 1.4's top was built against.
  ``signoff run signoff/rld_engine_2k.toml --only slack,power`` gave
  11.881 mW, setup +1.214 ns and hold +0.144 ns, as recorded.
- Release 1.4, top: the routed base database of ``signoff_16`` (its results,
  logs and objects, kept as a copy after that run) in the same work tree,
  then the post-route ECO and the merge as ``make slice-eco`` runs them, on
  4 threads. Sign-off's netlist of it equals ``signoff_16``'s
  (``7ea72451bec41b9f``). ``signoff run signoff/rld_slice_2k.toml --only
  slack,power`` gave setup +1.100 ns and hold +0.121 ns, as recorded, and
  23.990 mW for the top's own cells.
- Spare base: the sign-off folders of ``signoff_18``. Its slice netlist
  equals ``signoff_17``'s (``36ef0a050d64148a``), and its breakdown equals
  ``signoff_17``'s line for line (76.537 mW).
- ``scripts/power_breakdown.py`` of this release on all four runs. The tree
  by role comes from the final netlists and sign-off's power of each
  instance.
- The tree-only trials: the placed database of each top, the pre-tree hook
  and the tree builder with the level's own arguments, on 4 threads, without
  the post-tree hook or repair.

Not checked
~~~~~~~~~~~

- Sign-off counted the engine copies of the rebuilt release 1.4 top at
  0 mW, because the engine's run checked only slack and power and does not
  say PASS. Its breakdown therefore fails its sums by exactly the four
  copies (47.525 mW), and its figure is the top's own power. That figure,
  23.990 mW, is the recorded 71.515 mW less the four engines.
- No top was built with one change at a time (release 1.4's engine views
  with the spare cells, or the spare base's views without them). The top
  repeats only on 6 threads, and this work used 4, so such a build would
  differ in placement anyway. Which change turned the tree is not known.
- The make-up of the trial build's tree (11 to 12 cells deep) was not
  counted, since its database is gone.
- The builder's log gives no reason for the sizes of the buffer leaves, and
  no leaf size or cell list was tried.
- Activity was not compared pin by pin. The workload is the same
  117,614.5 ns in both runs, and the free flops take the same power per flop
  (median 4.80 and 4.79 uW).
- Power is sign-off's, at the typical corner only, on activity from a run
  without cell delays.
