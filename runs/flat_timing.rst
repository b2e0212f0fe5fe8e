Flat timing of the routed slice
===============================

The routed slice and its four routed engines were timed as one flat design by
``make flat-timing``, in ``func`` and ``shift`` at the slow and the fast
corner, each in a session of its own. Each session links the netlist of the
top's layout with the engine's, reads the top's parasitics and the engine's
once for each of ``u_engine0`` to ``u_engine3`` (the engine's are extracted
from its master layout, and mirroring changes none of them), reads the top's
constraints in the session's mode with 5% OCV, and propagates the clocks. The
engine's internal paths are then timed by the top's clock. The four sessions
take about 30 s together on 4 threads.

The documents cite ``flat_timing_8`` for release 1.2 and ``flat_timing_4``
for release 1.1.

flat_timing_8
-------------

``flat_timing_8`` ran inside ``make signoff`` at ``22df981`` (run
``signoff_8``, from a clean build), after both levels had given SIGNOFF PASS,
and read the netlist and parasitics that those two sign-off runs had written.
It times release 1.2: the clock gates of both levels, split after global
placement, the rebuilt engine tree, and the top's tree with early branches to
the engines and banks and its shared delay on the trunk. The session now
also measures the clock tree at the slow corner in ``func``
(``scripts/flat_clock.tcl``) and fails above the release 1.2 limits of 700
top tree cells, a mean arrival of 2.60 ns over all registers and runs of 2
single-sink cells below the trunk. The flat timing of ``signoff_6``, the first
whole run of release 1.2, failed on a run of three such cells.

The layout is that of ``signoff_7`` (``make signoff`` at ``5175820``) except
for one net of the top, ``_10434_``, which the post-route ECO routes again.
The top's sign-off in ``signoff_7`` failed on that net's parasitics alone.
The flat timing report of that run is the same as this one line for line, and
of the per-bank figures behind it only one differs, by 1 ps.

========= ====================== ==================== ==================== ==================== ====================
Level     Sign-off run           Netlist, sha256      SPEF slow, sha256    SPEF fast, sha256    DEF, sha256
========= ====================== ==================== ==================== ==================== ====================
Top       ``slice_signoff_8``,   ``5fb7662d9fca...``  ``fc54c8d5a5cb...``  ``63d3fc973c14...``  ``2d9c31f3d649...``
          PASS
Engine    ``engine_signoff_8``,  ``bb3c371e9253...``  ``026c5210c36b...``  ``03d17f1e3e91...``  ``f4950f7c7fa2...``
          PASS
========= ====================== ==================== ==================== ==================== ====================

The first three checksums of each row are those of ``build/flat/inputs.sha256``,
and the DEF checksums those of ``eco/6_final.def`` as each sign-off report
lists them.

=========== ========== ======================================================= ========== =========================================================
Mode,       Setup      Worst setup path                                        Hold       Worst hold path
corner
=========== ========== ======================================================= ========== =========================================================
func, slow  +1.303 ns  ``u_sweep.a_last[0]`` to ``u_row_ctrl.credit[3]`` in    +0.168 ns  ``run_data[11]`` to ``capture_word[11]``
                       ``u_engine1``
func, fast  +2.180 ns  ``run_data[15]`` to ``capture_word[15]``                +0.020 ns  ``in_run[18]`` to ``A_DIN[18]`` of the run buffer in
                                                                                          ``u_engine0``
shift, slow +15.526 ns ``rst_n`` to a reset pin in ``u_engine0``               +0.168 ns  the same as in ``func``
shift, fast +18.151 ns ``rst_n`` to a reset pin in ``u_engine3``               +0.078 ns  ``run_data[23]`` to ``capture_word[23]``
=========== ========== ======================================================= ========== =========================================================

No endpoint fails in any session. The worst setup is now inside an engine,
from the sweep to a credit register of the row control, and the smallest hold is the run buffer's input hold
inside each engine, +0.020 ns in all four, which is the engine's own sign-off
figure. In ``shift``, where ``test_mode`` holds the SRAMs disabled, that
check is not reported, and the run input's capture register is the smallest
there.

::

   func   slow  setup      1.303         0     0.000  u_engine1/u_sweep.a_last[0]$_DFFE_PP_/Q -> u_engine1/u_row_ctrl.credit[3]$_DFFE_PN1P_/D
   func   fast  hold       0.020         0     0.000  u_engine0/u_run_queue.in_run[18]$_DFF_P_/Q -> u_engine0/u_run_queue.u_buffer.u_sram/A_DIN[18]
   func   slow  scan               input         5.5     4.747     0.753 u_engine0  scan_in[1]
   4     slow  max      2.049 u_bank4.u_sram   -          u_bank4.u_sram/A_DOUT[61] -> u_xbar.read_data[317]$_DFF_PP0_/D
   flat timing: PASS

The worst path across each engine's edge in ``func``, whichever port group it
takes, is below. The reset's figures are its recovery and removal checks.

====== ======= =========== =========== =========== =========== ============================================================
Engine Place   Setup, slow Setup, fast Hold, slow  Hold, fast  Worst setup path (slow) and worst hold path (fast)
====== ======= =========== =========== =========== =========== ============================================================
0      MX      +2.824 ns   +4.956 ns   +0.345 ns   +0.174 ns   ``scan_in[1]`` into the sweep, ``out_data[24]`` into a
                                                               merger queue entry
1      R180    +3.015 ns   +5.027 ns   +0.429 ns   +0.199 ns   ``scan_in[4]`` into a prior word entry, ``req_wdata[61]``
                                                               into request queue 1
2      R0      +2.881 ns   +5.470 ns   +0.609 ns   +0.261 ns   ``close_req`` from the dispatcher, ``scan_in[10]`` into
                                                               a write data register
3      MY      +2.932 ns   +5.510 ns   +0.588 ns   +0.233 ns   ``close_req`` from the dispatcher, ``scan_in[14]`` into
                                                               a write data register
====== ======= =========== =========== =========== =========== ============================================================

Every group keeps the top's share within its budget (*Port budgets*, section
Flat slack against the budgets). The tightest is ``scan_in[1]`` into engine
0, with 0.753 ns of 5.5 ns to spare, and ``close_req`` follows with 1.111 ns.
``idle`` and the reset, the tightest of ``flat_timing_4``, now keep 1.931
and 2.165 ns. The bank read stages meet setup with 2.049 ns or more (stage 4,
bank 4), 1.15 ns more than before (*Floorplan note on the bank read*).

Clock tree
~~~~~~~~~~

The clock figures are nominal arrivals at the slow corner, over every
register clock pin of both levels, SRAMs and clock gates left out. A run is a
series of tree cells that each drive a single sink, counted below the trunk.
The release 1.1 figures are from the same script on the layout of
``signoff_5``, as given in *Power recovery of release 1.2*.

========================================= ============ ============ ==========
Figure, slow corner                       Release 1.1  Release 1.2  Limit
========================================= ============ ============ ==========
Top tree buffers and inverters            1,370        490          700
Mean arrival, all 19,684 registers        2.969 ns     1.972 ns     2.60 ns
Least and greatest arrival                2.842,       1.833,
                                          3.208 ns     2.195 ns
Skew over all registers                   0.366 ns     0.362 ns
Longest run below the trunk, top          12 cells     2 cells      2 cells
Depth at the top registers                31 to 33     10 to 12
Engine tree buffers and inverters, each   709          259
Depth at the engine registers             38 to 41     12 or 13
========================================= ============ ============ ==========

::

   nominal      19684    1.972    1.833    2.195    0.362
   late         19684    2.071    1.924    2.304    0.380
   top           490      485         5      5628     10  10.87     12      0      2  u_xbar.g_queue[2].store[0][23]$_DFF_PP0_/CLK
   u_engine2     259       74       185      3514     13  13.00     13      0      4  u_engine2/u_run_queue.read_run[20]$_DFF_P_/CLK
   Limits: top clock cells 700, mean arrival 2.60 ns, run 2 cells

The mean of the late arrivals at the slow corner is 2.218 ns at the top's
5,636 registers, 2.029 to 2.031 ns at those of the north engines (0 and 1)
and 1.992 ns at the south engines (2 and 3). The top's registers therefore
see the clock 0.19 to 0.23 ns after the engines', where release 1.1 had the
engines 0.014 to 0.034 ns after the top. At the fast corner the top and the
engines agree within 0.033 ns (0.945 against 0.912 to 0.938 ns). The skew
over all registers is the same as in release 1.1, at a third less arrival.

The engines' runs of 3 and 4 cells count the top's cells above each engine
pin as well, the last cells of the early branch, and the limit holds only for
the top's own registers. The engines' depth counts those cells too.

Against the top's own sign-off:

=========================== ============= ============= ===============================================
Figure                      Top alone     Flat          Path
=========================== ============= ============= ===============================================
Setup, func, slow           +1.307 ns     +1.303 ns     alone in the top, flat in ``u_engine1``
Setup, func, fast           +2.165 ns     +2.180 ns     ``run_data[15]``
Hold, func, slow            +0.304 ns     +0.168 ns     flat ``run_data[11]``
Hold, func, fast            +0.090 ns     +0.020 ns     flat the run buffer inside ``u_engine0``
Setup, shift, slow          +16.466 ns    +15.526 ns    ``rst_n``, worst reset path of each
Setup, shift, fast          +18.578 ns    +18.151 ns    ``rst_n``, worst reset path of each
=========================== ============= ============= ===============================================

Flat gives the lower figure wherever the engines' own paths come in. The hold
of the run input falls by 0.136 ns at the slow corner. The port delays count
from the register whose clock arrival is nearest the mean of all registers,
and flat that mean includes the 14,064 engine registers, which now see the
clock earlier than the top's, so the input paths lose hold and gain setup
(see ``flat_timing_3`` below for the reference). The cause was not traced
further, and the figure passes.

=========================================== ================== ==================
Figure                                      ``flat_timing_4``  ``flat_timing_8``
=========================================== ================== ==================
Setup, func, slow                           +0.770 ns          +1.303 ns
Setup, func, fast                           +2.069 ns          +2.180 ns
Hold, func, slow                            +0.183 ns          +0.168 ns
Hold, func, fast                            +0.082 ns          +0.020 ns
Setup, shift, slow                          +15.206 ns         +15.526 ns
Hold, shift, fast                           +0.082 ns          +0.078 ns
Worst setup across an engine edge, slow     +2.124 ns          +2.824 ns
Worst hold across an engine edge, fast      +0.178 ns          +0.174 ns
Tightest bank read stage, slow              +0.899 ns (2)      +2.049 ns (4)
Least spare of a budget, slow               +0.404 ns          +0.753 ns
Top tree buffers and inverters              1,370              490
Mean arrival, all registers, slow           2.969 ns           1.972 ns
=========================================== ================== ==================

The hold at the fast corner is the engine's own +0.020 ns, which its
sign-off reads as well. The ``in_run`` registers launch it, and their gate
copies drive one register each and are among the earliest of the engine's
tree (*Engine clock tree for release 1.2*, section Skew at the gate copies).
The release 1.1 clock figures were measured on the layout of ``signoff_5``,
which is that of ``signoff_4`` with the threshold ECO.

The typical corner was again not timed flat. The engine pin check passed at
both corners, and both of its sessions read the fast corner's parasitics
(*Engine pins in the slice against the engine's constraints*). The rest of
*Not checked* below holds for this run as well.

flat_timing_4
-------------

``flat_timing_4`` ran inside ``make signoff`` at ``d13e0ea`` (run
``signoff_4``, from a clean build with a clean work tree), after both levels
had given SIGNOFF PASS, and read the netlist and parasitics that those two
sign-off runs had written. The scripts are unchanged. The engine constraints
now load every output with 0.25 pF and drive every input by ``sg13g2_buf_2``
fed at 2.5074 ns, the top puts an ``sg13g2_buf_4`` beside each of the 648
switching engine inputs, the top is built against the engine's timing views
from its routed parasitics, and the top's scan stitch orders the read-data
registers at their bank pins. The RTL is still that of ``edc0db8``.

========= ================================= ====================== ==================== ==================== ==================== ====================
Level     Layout                            Sign-off run           Netlist, sha256      SPEF slow, sha256    SPEF fast, sha256    DEF, sha256
========= ================================= ====================== ==================== ==================== ==================== ====================
Top       ``slice_route_7``                 ``slice_signoff_4``,   ``e1894fa77dda...``  ``bcbbfb79c571...``  ``160f6990c048...``  ``d01ea62af3de...``
                                            PASS
Engine    ``engine_final_4``                ``engine_signoff_4``,  ``4612be8740b1...``  ``2bd0e5af7dc4...``  ``27714a72eb5e...``  ``7aa5bcd3a818...``
                                            PASS
========= ================================= ====================== ==================== ==================== ==================== ====================

The first three checksums of each row are those of ``build/flat/inputs.sha256``,
and the DEF checksums those of ``eco/6_final.def`` as each sign-off report
lists them.

=========== ========== ===================================================== ========== =========================================================
Mode,       Setup      Worst setup path                                      Hold       Worst hold path
corner
=========== ========== ===================================================== ========== =========================================================
func, slow  +0.770 ns  merger queue 2 head to ``merge_data[58]``              +0.183 ns  ``bank_wdata[43]`` to ``A_DIN[43]`` of bank 0
func, fast  +2.069 ns  ``run_data[36]`` to ``capture_word[34]``              +0.082 ns  ``res_data[56]`` from its register to the pin
shift, slow +15.206 ns ``rst_n`` to a reset pin in ``u_engine1``             +0.297 ns  ``run_data[19]`` to ``capture_word[19]``
shift, fast +18.014 ns ``rst_n`` to a reset pin in ``u_engine3``             +0.082 ns  the same as in ``func``
=========== ========== ===================================================== ========== =========================================================

No endpoint fails in any session. The worst setup is now inside the merger,
and the smallest hold is at the result output ``res_data[56]``.

::

   func   slow  setup      0.770         0     0.000  u_merge.g_queue[2].u_queue.head_data[62]$_DFF_PP0_/Q -> u_merge.merge_data[58]$_DFF_PP0_/D
   func   fast  hold       0.082         0     0.000  u_merge.res_data[56]$_DFF_PP0_/Q -> res_data[56]
   func   slow  insertion_control  output        5.5     5.096     0.404 u_engine1  idle
   2     slow  max      0.899 u_bank5.u_sram   u_engine1  u_xbar.head_valid[1]$_DFFE_PP0P_/Q -> u_xbar.bank_wdata[330]$_DFF_PP0_/D
   flat timing: PASS

The worst path across each engine's edge in ``func``, whichever port group it
takes, is below. The reset's figures are its recovery and removal checks.

====== ======= =========== =========== =========== =========== ============================================================
Engine Place   Setup, slow Setup, fast Hold, slow  Hold, fast  Worst setup path (slow) and worst hold path (fast)
====== ======= =========== =========== =========== =========== ============================================================
0      MX      +2.439 ns   +4.915 ns   +0.620 ns   +0.182 ns   synchronized reset into the engine, ``req_ready`` from
                                                               the crossbar
1      R180    +2.124 ns   +4.897 ns   +0.687 ns   +0.245 ns   ``idle`` into the dispatcher's tag register,
                                                               ``req_ready`` from the crossbar
2      R0      +2.457 ns   +5.382 ns   +0.590 ns   +0.178 ns   synchronized reset into the engine, ``scan_in[10]`` into
                                                               a write queue entry
3      MY      +2.339 ns   +5.378 ns   +0.651 ns   +0.182 ns   synchronized reset into the engine, ``scan_in[15]`` into
                                                               a write queue entry
====== ======= =========== =========== =========== =========== ============================================================

Every group keeps the top's share within its budget (*Port budgets*, section
Flat slack against the budgets). The tightest is ``idle`` of engine 1, with
0.404 ns of 5.5 ns to spare, and the reset follows with 0.724 ns of 4.0 ns.
Both shares grew against ``flat_timing_3`` (3.887 and 1.627 ns), and the cause
was not traced in this run. The bank read stages meet setup with 0.899 ns or
more (stage 2, bank 5, engine 1), which is 0.70 ns less than before
(*Floorplan note on the bank read*).

Against the top's own sign-off, which now times the engines by their views
from routed parasitics:

=========================== ============= ============= ==========================================
Figure                      Top alone     Flat          Path
=========================== ============= ============= ==========================================
Setup, func, slow           +0.771 ns     +0.770 ns     merger queue 2 head to ``merge_data[58]``
Setup, func, fast           +2.118 ns     +2.069 ns     ``run_data[36]``
Hold, func, slow            +0.183 ns     +0.183 ns     ``A_DIN[43]`` of bank 0
Hold, func, fast            +0.082 ns     +0.082 ns     alone ``scan_in[18]``, flat ``res_data[56]``
Setup, shift, slow          +16.603 ns    +15.206 ns    ``rst_n``, worst reset path of each
Setup, shift, fast          +18.596 ns    +18.014 ns    ``rst_n``, worst reset path of each
=========================== ============= ============= ==========================================

The flat mean clock arrival of the engine registers is now 0.014 to 0.034 ns
later than the top's at the slow corner (3.114 to 3.134 against 3.100 ns),
and 0.054 to 0.087 ns later at the fast corner. The output ports still read
lower flat than alone (``res_data[56]`` has +0.227 ns of hold alone), for the
reason given for ``flat_timing_3`` below.

=========================================== ================== ==================
Figure                                      ``flat_timing_3``  ``flat_timing_4``
=========================================== ================== ==================
Setup, func, slow                           +1.214 ns          +0.770 ns
Setup, func, fast                           +2.085 ns          +2.069 ns
Hold, func, slow                            +0.175 ns          +0.183 ns
Hold, func, fast                            +0.074 ns          +0.082 ns
Setup, shift, slow                          +15.766 ns         +15.206 ns
Hold, shift, fast                           +0.098 ns          +0.082 ns
Worst setup across an engine edge, slow     +2.193 ns          +2.124 ns
Worst hold across an engine edge, fast      +0.208 ns          +0.178 ns
Tightest bank read stage, slow              +1.596 ns (2)      +0.899 ns (2)
Least spare of a budget, slow               +0.799 ns          +0.404 ns
=========================================== ================== ==================

The typical corner was again not timed flat. The load on the engine outputs
is now held to the engine constraints by the engine pin check, which passed at
both corners. The rest of *Not checked* below holds for this run as well.

flat_timing_3
-------------

``flat_timing_3`` ran inside
``make signoff`` at ``aa73c5a`` (run ``signoff_3``, from a clean build), right
after both levels had given SIGNOFF PASS, and read the netlist and parasitics
that those two sign-off runs had written. The scripts are those of ``729cc71``
(``flat_timing.tcl``) and ``d1f720b`` (``flat_report.tcl`` and
``flat_bank_stages.tcl``), and the constraints those of ``2f8a376`` for the top
and ``d92998e`` for the engine. Both layouts come from the RTL of ``edc0db8``,
which ``aa73c5a`` leaves unchanged.

========= ================================= ====================== ==================== ==================== ==================== ====================
Level     Layout                            Sign-off run           Netlist, sha256      SPEF slow, sha256    SPEF fast, sha256    DEF, sha256
========= ================================= ====================== ==================== ==================== ==================== ====================
Top       ``slice_route_6``                 ``slice_signoff_3``,   ``d4c41cf3c933...``  ``b43cde4b2fe2...``  ``49b1f7709bd1...``  ``cb12fff07133...``
                                            PASS
Engine    ``engine_final_3``, the same      ``engine_signoff_3``,  ``c431dcdfa4de...``  ``25d4020b43fe...``  ``c4b7594d7596...``  ``2387f70203b3...``
          layout as ``engine_final_2``      PASS
========= ================================= ====================== ==================== ==================== ==================== ====================

The netlist and parasitic checksums are those that the run wrote to
``build/flat/inputs.sha256``. The DEF checksums are of each level's
``eco/6_final.def``, and each sign-off report lists the same figure for the
DEF it read. No loaded net of either level lacked parasitics.

Results
~~~~~~~

=========== ========== ===================================================== ========== =========================================================
Mode,       Setup      Worst setup path                                      Hold       Worst hold path
corner
=========== ========== ===================================================== ========== =========================================================
func, slow  +1.214 ns  ``run_ready`` from its register in the dispatcher     +0.175 ns  ``bank_wdata[449]`` to ``A_DIN[1]`` of bank 7
func, fast  +2.085 ns  ``run_data[15]`` to ``capture_word[15]``              +0.074 ns  the same as at the slow corner
shift, slow +15.766 ns ``rst_n`` to a reset pin in ``u_engine2`` and         +0.324 ns  ``bank_wdata[340]`` to the scan input of ``bank_addr[49]``
                       ``u_engine3``
shift, fast +18.299 ns ``rst_n`` to a reset pin in ``u_engine0``             +0.098 ns  within request queue 2 of the crossbar, on its scan path
=========== ========== ===================================================== ========== =========================================================

No endpoint fails in any session. The smallest margin is the hold of bank 7's
``A_DIN[1]`` at the fast corner. This is the SRAM input hold that the early
bank clock and the hold repair were meant for.

::

   func   slow  setup      1.214         0     0.000  u_dispatch.run_ready$_DFF_PP0_/Q -> run_ready
   func   fast  hold       0.074         0     0.000  u_xbar.bank_wdata[449]$_DFF_PP0_/Q -> u_bank7.u_sram/A_DIN[1]
   func   slow  bank_request       output        5.5     4.701     0.799 u_engine2  req_valid
   2     slow  max      1.596 u_bank6.u_sram   u_engine1  u_xbar.head_valid[1]$_DFFE_PP0P_/Q -> u_xbar.bank_wdata[395]$_DFF_PP0_/D
   flat timing: PASS

Across the engine edges
~~~~~~~~~~~~~~~~~~~~~~~

Every engine port sits on the edge that faces the spine, so each placement has
one edge to cross. The table gives the worst path across each engine's edge in
``func``, whichever port group it takes. The engines are placed as the plan
gives them: ``u_engine0`` MX in the north-west, ``u_engine1`` R180 in the
north-east, ``u_engine2`` R0 in the south-west and ``u_engine3`` MY in the
south-east.

====== ======= =========== =========== =========== =========== ============================================================
Engine Place   Setup, slow Setup, fast Hold, slow  Hold, fast  Worst setup path (slow) and worst hold path (fast)
====== ======= =========== =========== =========== =========== ============================================================
0      MX      +2.693 ns   +4.905 ns   +0.675 ns   +0.235 ns   ``scan_in[1]`` into a write queue entry, result data into a
                                                               merger queue entry
1      R180    +2.417 ns   +4.839 ns   +0.577 ns   +0.235 ns   ``req_valid`` into request queue 1, result data into a
                                                               merger queue entry
2      R0      +2.193 ns   +5.319 ns   +0.684 ns   +0.208 ns   ``req_valid`` into request queue 2, ``scan_in[11]`` into
                                                               the scan input of a result register
3      MY      +2.369 ns   +5.376 ns   +0.592 ns   +0.226 ns   ``req_valid`` into request queue 3, result data into a
                                                               merger queue entry
====== ======= =========== =========== =========== =========== ============================================================

The worst setup across any edge is +2.193 ns (``req_valid`` of engine 2 into
its request queue) and the worst hold +0.208 ns at the fast corner. Between a
register of one level and a register of the other, the smallest hold is
+0.226 ns (``out_data[21]`` of engine 3 into a merger queue entry). Engine 2,
placed R0, has the worst setup and the worst hold at the fast corner, and at
the slow corner the mirrored engines have the smaller hold (+0.577 ns in
engine 1, R180). In ``shift`` the edges keep the same hold figures, and setup
across them is +15.766 ns or more, set by the reset. Every group of engine
ports keeps the top's share within its budget, as *Port budgets*, section Flat
slack against the budgets, shows group by group. All six bank read stages meet
setup with 1.59 ns or more, at every bank and for every engine (*Floorplan
note on the bank read*).

Against the top's own sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off times the top with the engines as their timing views. The figures of
``slice_signoff_3`` come from its report and timing reports. Inside the top the
two agree to a picosecond or two, for example the hold of bank 7's ``A_DIN[1]``
(+0.174 ns alone, +0.175 ns flat at the slow corner) and the scan hold into
``bank_addr[49]`` in ``shift`` (+0.324 ns both).

=========================== ============= ============= ==========================================
Figure                      Top alone     Flat          Path
=========================== ============= ============= ==========================================
Setup, func, slow           +1.164 ns     +1.221 ns     ``res_ready`` to the output clock gate
Setup, func, slow           +1.511 ns     +1.214 ns     ``run_ready`` from its register
Setup, func, fast           +2.100 ns     +2.085 ns     ``run_data[15]``
Hold, func, slow            +0.174 ns     +0.175 ns     ``A_DIN[1]`` of bank 7
Hold, func, fast            +0.073 ns     +0.074 ns     ``A_DIN[1]`` of bank 7
Hold, shift, fast           +0.093 ns     +0.107 ns     ``scan_in[19]`` into a merger queue entry
Setup, shift, slow          +17.253 ns    +15.766 ns    ``rst_n``, worst reset path of each
Setup, shift, fast          +18.834 ns    +18.299 ns    ``rst_n``, worst reset path of each
=========================== ============= ============= ==========================================

The worst path differs at the slow corner in ``func``. Alone it is
``res_ready`` to the output clock gate, and flat it is ``run_ready``.

Port paths move for two reasons. The first is the reference of the port
delays. The top's constraints count them from the register whose clock arrival
is nearest the mean of all registers. Alone that is a merger register
(3.325 ns late at the slow corner), and flat at the slow corner it is a
register in ``u_engine0``, since the 14,064 engine registers now count too. At
the slow corner they sit about 0.08 ns before the top's 5,636 (3.246 against
3.324 ns late), and at the fast corner about 0.02 ns after them. Input paths
move by this alone, for example +0.057 ns at ``res_ready``.

The second applies to output ports only. With the top alone's reference
register put back in a scratch flat session, ``run_ready`` gives +1.265 ns of
setup and +0.754 ns of hold at the slow corner, and the result outputs
+1.398 ns of setup (``res_data[63]``) and +0.606 ns of hold (``res_data[16]``).
The top alone gives +1.511, +0.999, +1.644 and +0.851 ns, so it is 0.245 to
0.246 ns higher in both setup and hold. That is the spread between the late
and the early clock arrival at the reference register (3.325 and 3.008 ns)
less the 0.071 ns of reconvergence credit that flat gives between it and the
launching register. The top alone behaves as if the whole clock path of the
reference register were common with the launching register's. The cause was
not traced further. Flat is the lower figure here, and it passes.

In ``shift`` the top alone ends the reset at the engine's ``rst_n`` pin (the
nearest of those paths has +17.332 ns), and flat follows it to the engine's
recovery checks.

Before and after
~~~~~~~~~~~~~~~~

``flat_timing_2`` timed ``slice_route_2`` (DEF ``f42c241a0045...``) with the
same engine and the same scripts. ``flat_timing_1`` timed ``slice_route_1``
and gave +0.759 ns of setup and +0.079 ns of hold.

=========================================== ================== ==================
Figure                                      ``flat_timing_2``  ``flat_timing_3``
=========================================== ================== ==================
Setup, func, slow                           +1.079 ns          +1.214 ns
Setup, func, fast                           +2.080 ns          +2.085 ns
Hold, func, slow                            +0.217 ns          +0.175 ns
Hold, func, fast                            +0.075 ns          +0.074 ns
Setup, shift, slow                          +15.260 ns         +15.766 ns
Hold, shift, fast                           +0.075 ns          +0.098 ns
Worst setup across an engine edge, slow     +1.690 ns          +2.193 ns
Worst hold across an engine edge, fast      +0.228 ns          +0.208 ns
Tightest bank read stage, slow              +1.084 ns (2)      +1.596 ns (2)
=========================================== ================== ==================

Checks on bad inputs
--------------------

Each check of the scripts was seen failing once, on scratch copies of the
inputs in ``build/flat/bad``. None is kept. The scripts have not changed since.

=============================================================== ============ ================================================================================
Bad input                                                       Check        Printed
=============================================================== ============ ================================================================================
top parasitics missing                                          inputs       ``FLAT_TOP_SPEF names .../none.spef, which is no file``; the report then says
                                                                             ``the session stopped early``
the whole sign-off folder of the top missing                    make         ``sha256sum: ...: No such file or directory``
top parasitics estimated at the tree stage, which lack the      annotation   ``0 loaded drivers without parasitics, 2 in part: u_engine3_1677/L_HI ...``
ties of engine 3's ``engine_id``
an engine netlist with an extra port                            groups       ``1 engine ports in no group or in several: u_engine0/spare_in``
an empty engine netlist                                         link         ``0 engines are linked to their netlist, not 4``
engine constraints with 4.5 ns on the data outputs              budget       ``-0.241 ns to spare of 4.5 ns at req_valid``
the same constraints without the reset's delay                  budget       ``1 ports have no maximum delay in the engine constraints: rst_n``
the top's clock at 7.2 ns                                       setup        ``worst -0.221 ns, 29 failing endpoints``
a session's summary removed                                     report       ``shift fast: no summary``
bank read stages timed in ``shift`` (a first version)           stage        ``bank read stage 3 (bank request register to SRAM pins) has no timed path``
=============================================================== ============ ================================================================================

A session stops with an error on a missing input or an unlinked engine, and
the report fails on any failed check, any error and any missing or unfinished
session. The bank read stages are timed in ``func`` only, since ``shift``
holds the SRAMs disabled.

Not checked
-----------

The typical corner was not timed flat. The minimum delays of the budgets are
not split between the levels, because clock reconvergence credit on both sides
moves the split by about 0.2 ns, and flat hold stands for them. The top's
share of a budget takes no reconvergence credit and counts the engine's wire
from its pin to the first cell, both on the safe side. The load on the engine
outputs is not held to the 20 fF of the engine constraints: the port buffer of
``req_valid`` drives 195 fF in ``u_engine0``. The engine's parasitics were
extracted without the top around it, so coupling to the top's TopMetal2 straps
over the engines is left out (no signal of the top crosses an engine).
Crosstalk delay is not timed, as in sign-off. The difference at the output
ports against the top alone is described above and not resolved. The figures
rest on the kit's SRAM timing views.
