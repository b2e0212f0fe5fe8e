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

============================= ============ ============ ============ ============ ============ ============
Run                           slice_cts_1  slice_cts_2  slice_cts_3  slice_route_1 slice_route_2 slice_route_3
============================= ============ ============ ============ ============ ============ ============
Bank clock                    unclocked    early branch early branch early branch early branch early branch
``scan_en``, flow             4.0 ns       4.0 ns       1.0 ns       1.0 ns       1.0 ns       1.0 ns
Tree kept, blockages removed  no           no           yes          yes          yes          yes
Tree skew bound               none         0.3 ns       0.3 ns       0.3 ns       0.3 ns       none
Diodes before routing                                                4,006        264          264
Setup slack, slow             -0.52 (flow) +0.22 ns     +1.14 ns     +0.76 ns     +1.02 ns     +1.17 ns
Hold slack, slow and fast     (flow) +0.10 +0.24, +0.10 +0.20, +0.10 +0.22, +0.08 +0.22, +0.06 +0.26, +0.05
Stage 4 slack                              +1.01 ns     +1.83 ns     +1.77 ns     +1.80 ns     +1.78 ns
Global route overflow, edges                                         30           41           74
Router violations                                                    0            0            0
============================= ============ ============ ============ ============ ============ ============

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
