Engine outline from synthesis and the first routed engine
=========================================================

The first complete engine (RTL at ``a013e40``, ``SEGMENTS_PER_ROW`` = 8)
synthesized to 13,855 cells, 3,179 of them registers, with 250,319 um2 of cell
area besides the two SRAMs (121,308 um2). The count is below the estimate of
16,000, and 8 is already the largest accepted value of ``SEGMENTS_PER_ROW``, so
the parameter stays at 8.

Scan grows more than the plan allowed for. Every register is an
``sg13g2_dfrbpq_1`` of 49.0 um2 and becomes an ``sg13g2_sdfrbpq_1`` of
63.5 um2, and the registers hold about 60% of the cell area. The swap adds
46,144 um2, 18.4% of the synthesized area, against 11 to 13% in the plan. With
15 to 20% more for the tree and repair, the plan's outline of 1,140 by 820 um
(core 1,119.84 by 793.8 um) would have ended above 52%.

=================== ============= ================ ==================== ====================
Tree and repair     Routed cells  Cells and macros Core of 1,140 x 820  Core of 1,140 x 832
=================== ============= ================ ==================== ====================
Low (1.15)          340,900 um2   462,200 um2      52.0%                51.0%
Middle (1.175)      348,300 um2   469,600 um2      52.8%                51.8%
High (1.20)         355,700 um2   477,000 um2      53.7%                52.7%
=================== ============= ================ ==================== ====================

We kept the width of 1,140 um, which the memories and the top's spine are laid
out for, and raised the height to 832 um (core 1,119.84 by 808.92 um, 214
rows), where the middle of the growth range lands at 51.8%.

The RTL moved on while the outline was sized. At ``6c9d9a2`` (port data
captured without enables, the run buffer output registered, row control split
by a register stage) the engine has 13,781 cells and 3,257 registers with
253,927 um2, which still fits the 832 um outline at 52.5%. At ``dd13107`` the
close scan keeps a mark for each of the 256 directory entries, and the engine
grows to 15,100 cells and 3,514 registers with 274,956 um2. With scan that is
325,962 um2, and the middle growth gives 504,300 um2 with the SRAMs, 55.7% of
the 832 um core. The outline is now 1,140 by 892 um (core 1,119.84 by
869.4 um, 230 rows, 973,600 um2, aspect 1.28), where the growth range lands at
51.0% to 52.6%, 51.8% in the middle.

================================ ================ ================ ================ ================
Run                              engine_place_1   engine_place_2   engine_place_3   engine_place_4
================================ ================ ================ ================ ================
RTL                              ``a013e40``      ``6c9d9a2``      ``6c9d9a2``      ``dd13107``
Outline                          1,140 x 820 um   1,140 x 832 um   1,140 x 832 um   1,140 x 892 um
Input drivers                    ``buf_2``,       ``buf_2``,       ``buf_2``        ``buf_2``
                                 clock ``buf_8``  clock ``buf_8``
Placed cells                     not counted      not counted      16,092           17,628
Placed cell area                 309,876 um2      315,150 um2      315,272 um2      341,706 um2
Utilization at placement         48.5%            48.2%            48.2%            47.6%
Worst setup slack, slow corner   +1.23 ns         +1.44 ns         +1.23 ns         +1.34 ns
Worst hold slack, before repair  -0.39 ns         not measured     -0.67 ns         -0.52 ns
================================ ================ ================ ================ ================

Timing at placement is well inside the limit of -0.43 ns. From the report of
``engine_place_4`` (ideal clocks, OCV and uncertainty, slow corner, the flow's
constraints with ``scan_en`` free):

::

   worst slack max 1.34
   scan_en (in) -> u_run_queue.in_run[19]$_DFF_P_/SCE               1.34 (MET)
   rst_n (in) -> u_row_ctrl.marked[167]$_DFFE_PN0P_/RESET_B        1.55 (MET, recovery)
   u_row_ctrl.marked[210]$_DFFE_PN0P_/Q
     -> u_row_ctrl.marked[113]$_DFFE_PN0P_/D                        1.75 (MET)
   u_run_queue.u_buffer.u_sram (A_DOUT) -> u_run_queue.read_run[0]  1.89 (MET)
   worst slack min -0.52  at u_run_queue.u_buffer.u_sram/A_DIN[45]

The two worst paths are the scan enable and the reset trees, which the flow
times at the functional period and which sign-off holds constant or times
against 4.0 ns outside. The worst path between registers is the close scan's
pick of the lowest unmarked directory entry: from a mark through the 256-bit
priority chain back into the marks. The run buffer's read data has 1.9 ns to
spare after the SRAM's 5.45 ns access. No path of the RTL needs changing at
this stage.

Hold misses by up to 0.67 ns (0.52 ns in ``engine_place_4``) at the run
buffer's data inputs, which need about 1 ns of hold at the slow corner. The
repair after the clock tree, with a margin of 0.1 ns, clears it: hold is
+0.10 ns after ``engine_cts_1``.

First routed engine
-------------------

The engine of ``engine_place_4`` was taken on through the tree, routing and
fill (``engine_final_1``), and timed by sign-off's timing and layout groups
from a scratch copy of the configuration that adds the port entries of
*Port budgets*, the files and the bank SRAM's macro entry (the testbench
instantiates the whole slice). The tree and repair added only 2.8% to the
placed cells, not the 15 to 20% that the outline was sized for, because no path
misses and the flow repairs little. The routed engine reached only 48.6%.

=================================== ===================== =====================
Run                                 engine_final_1        engine_final_2
=================================== ===================== =====================
Outline                             1,140 x 892 um        1,140 x 836 um
Core                                973,600 um2           910,100 um2
Routed cells                        18,209, 351,442 um2   18,283, 351,005 um2
Utilization                         48.6%                 51.9%
Setup slack, func, slow corner      +1.48 ns              +1.32 ns
Hold slack, func, fast corner       +0.056 ns             +0.064 ns
Router violations                   0                     0
Global route overflow               0                     0
=================================== ===================== =====================

The outline was therefore corrected from the routed cells. At 52%, 351,442 um2
of cells and 121,308 um2 of SRAMs need 909,100 um2 of core, which is 215 rows
over the same width: a core of 1,119.84 by 812.7 um in an outline of 1,140 by
836 um (aspect 1.36). ``engine_final_2`` is that outline, and sign-off's timing
and layout groups pass on it:

::

   PASS  placement, grid, macros, antenna, parasitics, corners,
         electrical, slack, constrained, exceptions, clocks, sdc, routing
   setup_slack_ns=1.3176  hold_slack_ns=0.0636  utilisation_pct=51.90
   clock_latency_ns=1.949  clock_skew_ns=0.095  port_skew_ns=0.050
   router_violations=0

The power and drop groups ran on ``engine_final_1`` only, after the macro
entry was added: 17.0 mW, and a static drop of 0.25 mV (0.02%) per rail with
the block fed at its 57 TopMetal1 pin shapes. Fed at its pins the block shows
little drop, and the top's grid must add its own share. DRC, LVS and the logic
and function groups were not run. The routed figures rest on the kit's SRAM
views at each corner. The global router's tightest spot is 96% full, at
(835, 245) um, above the gap between the two SRAMs, where their pins meet.

With every new register the outline will need correcting again. The top grows
by 32 um in height, 16 um in each engine row, against the plan's 820 um.
