Slice from placement to GDS: clock tree, routing and sign-off timing
====================================================================

The slice (RTL ``edc0db8``) was taken from placement through the clock tree,
global and detailed routing, fill and the GDS merge with the engines' and the
banks' GDS, all by ``make slice-final``. The engines come in as the routed
engine of ``engine_final_2``, with the views that ``make engine-views`` wrote
from it, and the placement is ``slice_place_9`` (+0.69 ns in the flow, after
the constraint change below). Sign-off's timing and layout groups pass on the
routed database (``slice_route_3``), with +1.17 ns of setup and +0.05 ns of
hold, and the router leaves no violation. Figures marked flow are the flow's
own, with ``scan_en`` and ``test_mode`` free; the others are in ``func`` with
the committed constraints.

The clock tree
--------------

The tree feeds 5,628 top registers and the four engine clock pins, and is
balanced against the engines' insertion delay (1.94 ns at the slow corner in
their view). The engine pins see the clock at 1.37 ns, so the engine registers
sit at about 3.31 ns against a mean of 3.35 ns at the top registers, whose
arrivals span 3.31 to 3.52 ns. The tree has 1,821 buffers and is 37 levels
deep at its longest, mostly buffer chains that wait for the engines.

The banks' clock pins are taken off the clock net before the tree is built and
hung on it afterwards, each by a buffer of its own beside the tree cell that
feeds it. That cell is found by walking up the clock path of the nearest
read-data register to the level whose arrival, plus the buffer, lands 1.0 ns
before the mean. The eight pins land within 82 ps of that aim:

::

   [INFO FLW-0171] top registers at 3.349 ns on average, bank clock pins aimed at 2.349 ns
   [INFO FLW-0173] u_bank0.u_sram clock at 2.431 ns, +0.082 ns from the aim
   [INFO FLW-0173] u_bank6.u_sram clock at 2.293 ns, -0.056 ns from the aim

Three faults showed up on the way (``slice_cts_1`` to ``slice_cts_3``). The
first of these runs only took the bank pins off the net, with no branch yet.

With the flow's stock repair after the tree, the worst path ran from
``test_mode`` through the reset bypass and the reset tree into the engines'
``rst_n`` (-0.52 ns, flow). The flow gave ``scan_en`` and ``test_mode`` the
same 4.0 ns as the reset, but both reach engine pins (``scan_en``, and
``rst_n`` through the bypass) whose 4.0 ns outside the engine the top's buffer
trees need most of. With ``scan_en`` still at 4.0 ns, the repair then dragged
flops, hold buffers and clock leaf buffers up to 750 um to shorten the scan
enable tree: the run capture registers left the west pins for the spine, the
read-data registers left their bank pins (``read_data[420]`` moved 335 um and
got a ``buf_1`` on its 57 fF wire), and the register arrivals spread from
3.72 to 3.85 ns before repair to 3.50 to 4.02 ns after it. Both ports now take
1.0 ns in the flow's mode. The sign-off modes hold them by case analysis, so
their budgets are unchanged.

The macro placer had also left 36 soft blockages over the channels and the
central band. Whenever the legalizer had a new cell to place, it emptied those
rows, and a single new diode displaced cells by 818,000 um in all, the
farthest by 749 um. The blockages are removed before the tree. Finally, the
tree and the bank branch are marked to stay as built, so that repair cannot
trade their skew for slack.

``slice_cts_2`` to ``slice_route_2`` built the tree with a skew bound of
0.3 ns, an option that OpenROAD's tree builder does not have. The tree then
had 1,492 buffers and 3.46 ns of latency, and the routed slice 1,296 fewer
cells, with setup 0.15 ns lower and hold 0.01 ns higher. The bound went, so
that the settings keep to OpenROAD's options.

Routing
-------

Global routing reserves 0.65 of Metal2, 0.5 of Metal3 and 0.15 above. The
first route placed a diode beside every engine input and beside every top gate
that an engine output drives, 4,006 in all (``slice_route_1``). The engine's
abstract, however, states the antenna areas of its pins: every output carries
its driver's diffusion and 81 of the inputs a diode of the engine's own. Only
the 66 inputs of each engine with gate area and no diffusion now get a diode,
264 in all. The antenna check of the router then counts the rest from the
abstract, and its repair after detailed routing bridged 265 nets and added
three diodes.

The global route ends with 74 gcell edges one track over the reserved
capacity, each with free tracks left, so none is short of tracks. The
tightest spot is the 8:1 return select in the middle of the spine (219
``a22oi_1`` and 52 ``nand4_1`` in 100 by 70 um):

The router's summary gives 74 edges over by one track each, all with free
tracks left, and the tightest area at (1137.6, 1512.0) to (1166.4, 1540.8) um
at 107 % of what detailed routing can fill.

Three tries to clear it were judged at global route on ``slice_route_2`` and
dropped: a placement density of 0.55 (45 edges against 41, setup 0.17 ns worse
in the flow), padding of one site on the select cells (31 edges, tightest spot
104%), and smaller reserves (3 edges at 0.55 and 0.4, with the spot still at
109%). The detailed router met the design rules after seven passes, with no
violation left.

Sign-off
--------

::

   signoff run signoff/rld_slice.toml --only slack,electrical,clocks --out build/signoff/slice_timing
   PASS  electrical   19 of 19 items passed, 109 s
   PASS  slack        45 of 45 items passed, 110 s
   PASS  clocks       10 of 10 items passed, 200 s
   figures: period_ns=8.5 setup_slack_ns=1.172 hold_slack_ns=0.048233

The worst setup paths are the run input into its capture registers (+1.17 ns).
The worst hold paths end at a bank's data inputs at the slow corner
(+0.26 ns), and at a merger queue's scan input from ``scan_in[19]`` at the
fast corner (+0.05 ns). The layout group and the rest of the timing group
(corners, parasitics, sdc, constrained, exceptions, placement, macros, grid,
routing, antenna) pass too, and so do power and the static drop (28.9 mW,
0.09%, with the supplies ideal at the TopMetal2 pins).

============================ ========= ========= ========= =========
Figure, func                 Slow      Typical   Fast      Shift,
                                                           worst
============================ ========= ========= ========= =========
Setup slack                  +1.172 ns +1.749 ns +2.071 ns +17.05 ns
Hold slack                   +0.263 ns +0.132 ns +0.048 ns +0.048 ns
============================ ========= ========= ========= =========

Clock latency is 3.23 ns at the slow corner, skew 0.28 ns, port-register skew
0.057 ns and clock slew 57 ps. The total negative slack is zero in every mode
and corner.

Bank read stages
----------------

Worst setup slack of each stage at the slow corner in ``func``. Placement and
the tree are timed on placement estimates, the global route on its routes,
and the routed database on sign-off's extracted parasitics. The early bank
clock takes 0.9 ns from stage 3 and brings stage 4, the tight one, from
+1.16 to +1.81 ns.

====== ===================================== ========= ========= ========= =========
Stage  Path                                  Placed    Tree      Global    Routed
                                             (ideal)             route
====== ===================================== ========= ========= ========= =========
1      engine port register to request queue +2.22 ns  +2.02 ns  +2.18 ns  +2.05 ns
2      arbitration to bank request register  +2.01 ns  +1.96 ns  +1.64 ns  +1.67 ns
3      bank request register to SRAM pins    +4.61 ns  +3.72 ns  +4.09 ns  +2.88 ns
4      SRAM access to read-data register     +1.16 ns  +1.81 ns  +1.80 ns  +1.78 ns
5      read-data register to return register +4.05 ns  +3.63 ns  +3.86 ns  +3.05 ns
6      return register to engine response    +6.53 ns  +5.16 ns  +5.23 ns  +4.71 ns
====== ===================================== ========= ========= ========= =========

Runs
----

============================ ============ ============ ============ ============= ============= =============
Run                          slice_cts_1  slice_cts_2  slice_cts_3  slice_route_1 slice_route_2 slice_route_3
============================ ============ ============ ============ ============= ============= =============
Bank clock                   unclocked    early branch early branch early branch  early branch  early branch
``scan_en``, flow            4.0 ns       4.0 ns       1.0 ns       1.0 ns        1.0 ns        1.0 ns
Tree kept, blockages removed no           no           yes          yes           yes           yes
Tree skew bound              none         0.3 ns       0.3 ns       0.3 ns        0.3 ns        none
Diodes before routing                                               4,006         264           264
Setup slack, slow            -0.52 (flow) +0.22 ns     +1.14 ns     +0.76 ns      +1.02 ns      +1.17 ns
Hold slack, slow and fast    (flow) +0.10 +0.24, +0.10 +0.20, +0.10 +0.22, +0.08  +0.22, +0.06  +0.26, +0.05
Stage 4 slack                             +1.01 ns     +1.83 ns     +1.77 ns      +1.80 ns      +1.78 ns
Global route overflow, edges                                        30            41            74
Router violations                                                   0             0             0
============================ ============ ============ ============ ============= ============= =============

The routed slice has 28,463 cells (568,007 um2) besides the macros, 84.7% of
the core with the macros, and 3.30 m of wire. The count includes 1,821 clock
buffers, the repair and hold buffers and the 267 diodes. It is over the
28,000 that the limits give the top's own logic, which the synthesized netlist
(18,597 cells) is within.

Global route overflow
---------------------

``slice_route_3`` reached detailed routing with 74 gcell edges one track over
the reserved capacity. The congestion report of ``slice_route_4`` (the next
layout, with the balanced scan stitch and 59 such edges) names the nets on
each edge: 66 mentions of the bank read-data registers ``u_xbar.read_data``,
30 of the queue heads ``u_xbar.head``, and the rest bank request, result and
return select nets. The edges lie in the spine between x = 1,100 and 1,550 um
and y = 1,200 and 1,650 um. The tightest spot, 100 by 90 um round (1,150,
1,430) um, holds 247 ``a22oi_1`` and 54 ``nand4_1`` of the 8:1 return
select and little else. The cell area there is about 60 %, as in the rest of
the spine, but these gates bring four or five pins in two or three sites, so
Metal2, with 65 % of it reserved, ran out of room for pin access first.

Trials, judged at global route from the tree of ``slice_route_4`` or from
placement where padding changes it:

============================================= ============== =============================
Change                                        Overflow edges Tightest spot
============================================= ============== =============================
none (reserves 0.65 and 0.5)                  59             105 %
reserves 0.55 and 0.45                        10             108 %, return select
reserves 0.5 and 0.4                          4              109 %, return select
padding on a22oi_1, nand4_1, reserves 0.5/0.4 2 to 3         108 %, arbitration, east
the same with 0.45/0.4, or with 0.5/0.35      1, 2           111 %, arbitration, east
padding on a221oi_1 too, reserves 0.5/0.4     2              bank corners
the same, cells kept 14.4 um off each bank's  3              bank corners, slack 0.4 ns
pin corner on the spine side                                 worse in the flow
============================================= ============== =============================

The layout keeps a site of padding on each side of ``a22oi_1``, ``nand4_1``
and ``a221oi_1`` (``flow/scripts/slice_padding.tcl``, read by every stage that
legalizes) and reserves of 0.5 on Metal2 and 0.4 on Metal3. The reserves were
set for the router's run time on large dies, and detailed routing of the
whole slice takes well under a minute here. The signed-off layout ``slice_route_6`` ends
with 3 edges one track over, all with free tracks left, and the router leaves
no violation.

The three edges lie at the spine-side corners of banks 6, 7 and 3, where the
read-data wires leave the bank's pin row and turn into the spine, on gcells
that the bank partly covers. Lower reserves moved them rather than cleared
them, and keeping cells off those corners left them where they were, since
the demand there is the banks' own pin escape. That last trial was not kept. Zero overflow was not reached. Setup at sign-off went from +1.172 ns
(``slice_route_3``) to +1.164 ns, and hold from +0.048 to +0.073 ns.

Not checked
-----------

DRC, LVS and the logic, function and project groups were not run here. The
kit's antenna deck, made stricter so that a driver joined only through a
higher metal does not count, found no marker in the GDS of either
``slice_route_2`` or ``slice_route_3`` (23 minutes each), so the 264 diodes
and the router's repair cover the engine boundary. Timing counts
the engines by their views, not flat. Those views were written from the
routed engine with placement estimates of its wires, since the view source
carries no parasitics. The engines' power is only what their views state, so
power and drop are estimates, and the SRAM figures rest on the kit's SRAM
views at each corner.

Bank pin corners, third attempt
-------------------------------

The three edges that ``slice_route_6`` leaves over the reserve lie next to
banks 6, 2 and 3 (the section above names bank 7 where bank 2 is meant). The
global router's gcells are 7.2 um squares from the die origin, 15 Metal2
tracks. With the reserves of 0.5 and 0.4, a free horizontal edge holds 10
Metal3 and 15 Metal5 tracks, and a free vertical edge 7 Metal2 and 12 Metal4
tracks.

============================= ===== ======== ===== ============================
Gcell, x and y (um)           Edge  Capacity Usage Wires
============================= ===== ======== ===== ============================
748.8-756.0, 1209.6-1216.8    east  21       22    10 on Metal3, 12 on Metal5
784.8-792.0, 1677.6-1684.8    east  20       21    10 on Metal3, 11 on Metal5
1526.4-1533.6, 1648.8-1656.0  north 19       20    8 on Metal2, 12 on Metal4
============================= ===== ======== ===== ============================

None of the three gcells is covered by a bank. The first lies in the channel
row just below bank 6's pins (1,217.16 um), 49 um short of the bank's spine
side, the second three rows above bank 2's pins, 13 um short of its spine
side, and the third in the spine, 22 um west of bank 3, just below the height
of its pins. Against the grid, the odd banks' spine side (x = 1,555.20 um)
already falls on a gcell boundary, and the even banks' (804.64 um) leaves
1.76 um of its column free. The pin edges leave 0.36 um (banks 6 and 7) and
1.44 um (banks 2 and 3) of their gcell row outside the bank.

What fills these edges is the traffic that turns at each inner bank's corner.
The read-data registers sit in the cell rows along the pins, and their
outputs, the write data and the repair buffer chains to the pins all run
along the channel rows next to the inner bank. Those ten rows carry 9 or 10
Metal3 and 10 to 15 Metal5 wires on every edge near the spine, about twice
the load of the rows next to the outer bank. In the spine, the ten columns
west of banks 3 and 7 carry 7 Metal2 and 12 Metal4 wires on every vertical
edge near the height of the pins, while the middle of the spine is half full
there. The first two edges also lie on TopMetal1 stripes (VDD at x = 750.86
to 753.06 um, VSS at 788.66 to 790.86 um), whose via stacks down to the
Metal1 rails take 4 and 5 of the 25 horizontal tracks.

Part of that traffic is scan. The stitch orders the top flops where the first
global placement leaves them, and only afterwards does the hold before global
placement move the 512 read-data registers beside their A_DOUT pins. Each
bank's 64 registers were therefore chained in an order that has nothing to do
with the pin row. The scan hops into them came to 17 to 21 mm a bank, 182 mm
in all, and 39 to 60 of the 329 to 347 wires through each channel mouth
served scan alone (the plan counts 280 wires a half channel). Of the wires on
the three edges, 3, 2 and 1 cross them only to reach a scan input, for
example ``u_merge.skid_data[14]`` into ``read_data[435]``.

Trials, each from the release's synthesized netlist through global route
with the release's engine views. The run without a change reproduces the
release database exactly, and
a second draw of the global placer (``-random_seed 2``) shows how far the
figures move from one placement to the next. Setup in func holds
``scan_en`` and ``test_mode`` at 0 on the flow's constraints. Hold is at the
fast corner.

===================================== ===== ======= ======== ======== ======== ======== ====== =======
Change                                Edges At bank Tightest Setup,   Setup,   Hold     Wire   Hold
                                      over  corners spot     flow     func                     buffers
===================================== ===== ======= ======== ======== ======== ======== ====== =======
none                                  3     3       109 %    +1.19 ns +1.22 ns +0.10 ns 4.00 m 444
inner pin edges on the gcell grid     2     2       107 %    +0.98 ns +1.12 ns +0.10 ns 4.01 m 664
read-data registers stitched at pins  2     0       111 %    +0.85 ns +1.15 ns +0.10 ns 3.81 m 327
none, second draw                     7     1       107 %    +0.67 ns +0.79 ns +0.10 ns 4.08 m 423
stitched at pins, second draw         3     0       105 %    +0.89 ns +0.89 ns +0.10 ns 3.85 m 190
===================================== ===== ======= ======== ======== ======== ======== ====== =======

Putting the inner pin edges on the gcell grid moved banks 6 and 7 up to
1,224.00 um and banks 2 and 3 down to a top edge of 1,656.00 um, which widens
the channels to 148.14 and 147.06 um and narrows the central band to
49.32 um. Both remaining edges moved with the pins, into the first channel
row above bank 2 and beside bank 7's corner, so the partly covered gcell rows
were not the cause. That change was not kept. A routing keep-out at the
corners was not run, since it can only lower the capacity where the
overflowed wires pass through, and keeping cells off the corners was tried
before.

The stitch now orders each read-data register at the A_DOUT pin that feeds
it (``flow/scripts/slice_scan_stitch.tcl``). The scan hops into the
read-data registers fall from 182 to 11.5 mm, the channel mouths from 329 to
347 wires to 286 to 293, and the global route from 4.00 to 3.81 m. In both
draws no edge is left at a bank corner. The chains keep their lengths, 984
and 985 flops, traced end to end in the global-routed database. The edges
that remain lie in the middle of the spine, at the return select and the
arbitration, and carry no scan wire. In every run the flow's worst setup
path goes from ``rst_n`` through the reset bypass to the reset pins, which
only the flow times with ``test_mode`` free, and it moved by 0.5 ns between
the two draws without the change. Setup in func, hold and the slack of the
bank read's stage 4 (+1.70 ns against +1.79 ns) stay within that spread, and
the floorplan check passes with the plain channels unchanged at 25.84 to
39.84 um. The change was kept.

Zero overflow was still not reached. With the bank corners cleared, the last
two edges belong to the pin-dense select logic in the spine, the hot spot of
the first attempts.

Not run: detailed routing, fill and sign-off of a layout with the new stitch,
the scan shift test on its chain order, and equivalence. The figures above
are the flow's own at global route.

Spine centre
------------

With the read-data registers stitched at their pins and a buffer beside every
engine input, the global route ends with 5 gcell edges one track over the
reserve, all vertical and all in the middle of the spine. The route guides
give the wires on each edge:

============================= ======== ===== ====== ======
Gcell, x and y (um)           Capacity Usage Metal2 Metal4
============================= ======== ===== ====== ======
1015.2-1022.4, 1425.6-1432.8  13       14    6      6
1173.6-1180.8, 1432.8-1440.0  19       20    8      12
1216.8-1224.0, 1440.0-1447.2  19       20    7      13
1252.8-1260.0, 1468.8-1476.0  19       20    8      12
1274.4-1281.6, 1468.8-1476.0  16       17    6      11
============================= ======== ===== ====== ======

The guides hold 12 wires on the first edge against a usage of 14. Two of them
are clock nets, which may count for more than one track, but we did not check
this.

The two low capacities come from the power grid. A TopMetal1 stripe runs
north to south every 37.8 um, VDD and VSS in turn, and drops a via stack to
its Metal1 rails every 7.56 um. The stack's pads on Metal2 to Metal4 are
1.92 um wide (five cuts) and take 5 of the 15 Metal2 and 5 of the 15 Metal4
tracks in the gcell column that holds them. After the reserves that leaves
5 + 8 = 13 tracks, against 7 + 12 = 19 in a free column. The first edge lies
on the VSS stripe at x = 1,015.46 to 1,017.66 um, and the last one on the VDD
stripe at 1,280.06 um, which covers 1.4 um of the column and takes 3 tracks
of each layer.

The edges are only the top of a block of full columns at x = 950 to 1,380 um
and y = 1,360 to 1,560 um, which the central band (y = 1,408.50 to
1,470.42 um) crosses in the middle. At the row y = 1,440 um its 60 columns
carry 986 vertical wires against about 1,074 tracks (49 free columns and 11
under stripes), which is 92 %. The 20 columns to the west, where the dispatch
sits, carry 8.5 wires each, and the 24 columns to the east, where the merger
sits, 8.3 each. Three quarters of the nets that cross the block have every
pin inside it, so the router can't move their vertical runs out to those
columns.

The block holds the whole 8:1 return select: 1,123 ``a22oi_1`` and 256
``nand4_1`` among 3,399 cells, at 55 % of the area and 15.6 signal pins per
100 um2, against 9.8 and 13.1 beside it. The band alone holds 446
``a22oi_1`` and 115 ``nand4_1``. The select sits where its inputs from the
north and south channels meet, so its wiring and the crossbar's request
fan-out cross the band in the same columns. The wires across the row
y = 1,440 um in the block:

================================================ =====
Nets                                             Wires
================================================ =====
read data to the four selects                    270
request data to the bank multiplexers            151
select outputs to the return registers           104
grants to the bank multiplexers                  71
broadcasts to the engine input buffers           56
``a22oi_1`` to ``nand4_1`` inside the select     47
clock                                            25
others, mostly request and dispatch logic        262
================================================ =====

Trials were judged at global route. The first four keep the placement and
tree of the current layout and change only the grid before global routing.
The others run from the floorplan on. Edges are given after the first route
and at the end of the repairs. Setup is the flow's clock slack, and stages 2
and 4 are the bank-read stages of the table above. Hold ends at +0.100 to
+0.104 ns in every trial.

========================================= ===== ===== ========= ========= ========= =======
Change                                    Edges Edges Setup,    Stage 2   Stage 4   Hold
                                          first end   flow                          buffers
========================================= ===== ===== ========= ========= ========= =======
none, same placement                      4     5     +0.790 ns +1.350 ns +1.725 ns 421
stacks two cuts wide, same placement      3     4     +0.831 ns +1.512 ns +1.781 ns 436
stacks one cut wide, same placement       2     3     +0.823 ns +1.374 ns +1.719 ns 407
TopMetal1 pitch 151.2 um, same placement  1     1     +0.797 ns +1.342 ns +1.744 ns 362
band beside the banks opened              4     4     +1.038 ns +1.925 ns +1.711 ns 853
45 % density limit over the block         84    73    +0.760 ns +1.468 ns +1.758 ns 431
stacks one cut wide                       1     5     +0.962 ns +1.279 ns +1.774 ns 197
TopMetal1 pitch 151.2 um                  2     5     +0.455 ns +1.378 ns +1.796 ns 397
========================================= ===== ===== ========= ========= ========= =======

On the same placement, the capacity that the stacks take back clears edges
in proportion. A stack of two cuts leaves 16 tracks in a stripe column and
one cut leaves 17. Half the stripes leave only one edge, at the select. Once
the grid changes from the floorplan on, however, the placement comes out
differently and the route ends with 5 edges again in both cases, still in
the block. The stacks' share is real but smaller than the spread from one
placement to the next. A grid change would also need its drop checked, so
none was kept.

The macro placer's soft blockages keep the band beside the banks empty
through global placement (156 cells there after placement). Opening them let 912 cells in,
among them 123 of the merger's and 111 of the dispatch's, but the band in the
spine gained cells too (1,540 to 1,674), and the 4 edges stayed in the block.
That run also needed twice the hold buffers. A 45 % density limit over the
block spread the select north and south rather than sideways, which
lengthened its vertical wiring. That gave 73 edges above and below the block,
and the tightest spot at 120 % just north of it. Neither was kept.

Nothing was kept, and the flow scripts are unchanged. The layout ends with 5
edges one track over the reserve, each with free tracks left. The cause is
the vertical demand of the return select and the crossbar's request fan-out
in the 430 um middle of the spine, with the stripes' via stacks taking 6 % of
its tracks. Clearing it would take wires out of the block's columns, not
capacity alone.

Not run: detailed routing of any trial, the drop and the floorplan check of
the changed grids, and a second placement draw of the current layout.
