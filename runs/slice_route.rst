Slice from placement to GDS: clock tree, routing and sign-off timing
====================================================================

The slice (RTL ``edc0db8``) was taken from placement through the clock tree,
global and detailed routing, fill and the GDS merge with the engines' and the
banks' GDS, all by ``make slice-final``. The engines come in as the routed
engine of ``engine_final_2``, with the views that ``make engine-views`` wrote
from it, and the placement is ``slice_place_9`` (+0.69 ns in the flow, after
the constraint change below). Sign-off's timing and layout groups pass on the
routed database (``slice_route_2``), with +1.02 ns of setup and +0.06 ns of
hold, and the router leaves no violation. Figures marked flow are the flow's own, with
``scan_en`` and ``test_mode`` free; the others are in ``func`` with the
committed constraints.

The clock tree
--------------

The tree feeds 5,628 top registers and the four engine clock pins, and is
balanced against the engines' insertion delay (1.94 ns at the slow corner in
their view). The engine pins see the clock at 1.54 ns, so the engine registers
sit at about 3.48 ns against a mean of 3.57 ns at the top registers, whose
arrivals span 3.53 to 3.66 ns. The tree has 1,492 buffers and is 38 levels
deep at its longest, mostly buffer chains that wait for the engines. The banks' clock pins are
taken off the clock net before the tree is built and hung on it afterwards,
each by a buffer of its own beside the tree cell that feeds it. That cell is
found by walking up the clock path of the nearest read-data register to the
level whose arrival, plus the buffer, lands 1.0 ns before the mean. The eight
pins land within 80 ps of that aim:

::

   [INFO FLW-0171] top registers at 3.571 ns on average, bank clock pins aimed at 2.571 ns
   [INFO FLW-0173] u_bank5.u_sram clock at 2.617 ns, +0.046 ns from the aim
   [INFO FLW-0173] u_bank7.u_sram clock at 2.491 ns, -0.080 ns from the aim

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
farthest by 749 um. The blockages are removed before the tree. Finally, the tree and the bank branch
are marked to stay as built, so that repair cannot trade their skew for slack.

Routing
-------

Global routing reserves 0.65 of Metal2, 0.5 of Metal3 and 0.15 above. The
first routes placed a diode beside every engine input and beside every top gate
that an engine output drives, 4,006 in all (``slice_route_1``). The engine's
abstract, however, states the antenna areas of its pins: every output carries
its driver's diffusion and 81 of the inputs a diode of the engine's own. Only
the 66 inputs of each engine with gate area and no diffusion now get a diode,
264 in all. The antenna check of the router then counts the rest from the
abstract, and its repair after detailed routing bridged 282 nets with 287
jumpers and added two diodes.

The global route ends with 41 gcell edges one track over the reserved
capacity, each with free tracks left, so none is short of tracks. The
tightest spot is the 8:1 return select in the middle of the spine (219
``a22oi_1`` and 52 ``nand4_1`` in 100 by 70 um):

::

   [INFO GRT-9010] 41 gcell edges exceed the adjusted capacity by 41 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1094.4, 1526.4) (1123.2, 1555.2) um: 106% of what detailed routing can fill

Three tries to clear it were judged at global route and dropped: a placement
density of 0.55 (45 edges, setup 0.17 ns worse in the flow), padding of one site on the
select cells (31 edges, tightest spot 104%), and smaller reserves (3 edges at
0.55 and 0.4, with the spot still at 109%). The detailed router met the design
rules after six passes, with no violation left.

Sign-off
--------

::

   signoff run signoff/rld_slice.toml --only slack,electrical,clocks --out build/signoff/slice_timing
   PASS  electrical   19 of 19 items passed, 73 s
   PASS  slack        45 of 45 items passed, 73 s
   PASS  clocks       10 of 10 items passed, 147 s
   figures: period_ns=8.5 setup_slack_ns=1.0225 hold_slack_ns=0.059499

The worst setup path runs from ``res_ready`` to the enable of the merger's
skid buffer clock gate (+1.02 ns), then the crossbar arbitration into a bank
write-data register (+1.09 ns). The worst hold paths end at the banks' data
inputs at the slow corner (+0.22 ns) and at a merger queue's scan input from
``scan_in[18]`` at the fast corner (+0.06 ns). The layout group and the rest of
the timing group (corners, parasitics, sdc, constrained, exceptions,
placement, macros, grid, routing, antenna) pass too, and so do power and the
static drop (29.0 mW, 0.10%, fed at the TopMetal2 pins).

============================ ========= ========= ========= =========
Figure, func                 Slow      Typical   Fast      Shift,
                                                           worst
============================ ========= ========= ========= =========
Setup slack                  +1.022 ns +1.780 ns +2.097 ns +16.84 ns
Hold slack                   +0.221 ns +0.129 ns +0.059 ns +0.059 ns
============================ ========= ========= ========= =========

Clock latency is 3.46 ns at the slow corner, skew 0.22 ns, port-register skew
0.045 ns and clock slew 65 ps. The total negative slack is zero in every mode
and corner.

Bank read stages
----------------

Worst setup slack of each stage at the slow corner in ``func``. Placement and
the tree are timed on placement estimates, the global route on its routes,
and the routed database on sign-off's extracted parasitics. The early bank clock
takes 1.1 ns from stage 3 and brings stage 4, the tight one, from +1.16 to
+1.83 ns.

====== ===================================== ========= ========= ========= =========
Stage  Path                                  Placed    Tree      Global    Routed
                                             (ideal)             route
====== ===================================== ========= ========= ========= =========
1      engine port register to request queue +2.22 ns  +1.56 ns  +1.67 ns  +1.44 ns
2      arbitration to bank request register  +2.01 ns  +1.30 ns  +1.33 ns  +1.08 ns
3      bank request register to SRAM pins    +4.61 ns  +3.53 ns  +4.02 ns  +3.13 ns
4      SRAM access to read-data register     +1.16 ns  +1.83 ns  +1.75 ns  +1.80 ns
5      read-data register to return register +4.05 ns  +3.68 ns  +3.92 ns  +3.04 ns
6      return register to engine response    +6.53 ns  +5.10 ns  +5.05 ns  +4.83 ns
====== ===================================== ========= ========= ========= =========

Runs
----

============================= ============= ============= ============= ============= =============
Run                           slice_cts_1   slice_cts_2   slice_cts_3   slice_route_1 slice_route_2
============================= ============= ============= ============= ============= =============
Bank clock                    unclocked     early branch  early branch  early branch  early branch
``scan_en``, flow             4.0 ns        4.0 ns        1.0 ns        1.0 ns        1.0 ns
Tree kept, blockages removed  no            no            yes           yes           yes
Diodes before routing                                                   4,006         264
Setup slack, slow             -0.52 (flow)  +0.22 ns      +1.14 ns      +0.76 ns      +1.02 ns
Hold slack, slow and fast     (flow) +0.10  +0.24, +0.10  +0.20, +0.10  +0.22, +0.08  +0.22, +0.06
Stage 4 slack                               +1.01 ns      +1.83 ns      +1.77 ns      +1.80 ns
Global route overflow, edges                                            30            41
Router violations                                                       0             0
============================= ============= ============= ============= ============= =============

The routed slice has 27,167 cells (555,205 um2) besides the macros, 84.6% of
the core with the macros, and 3.28 m of wire.

Not checked
-----------

DRC, LVS and the logic, function and project groups were not run here. The
stricter antenna deck of the kit's notes was started on the GDS and had not
finished when this was written. Timing counts the engines by their views, not
flat. Those views were written from the routed engine with placement estimates
of its wires, since the view source carries no parasitics. The engines' power
is only what their views state, so power and drop are estimates, and the SRAM
figures rest on the kit's SRAM views at each corner.
