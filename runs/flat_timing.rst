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
take 26 s together on 4 threads.

The run that the documents cite is ``flat_timing_2``, with the scripts of
``729cc71`` and the committed constraints (``2f8a376`` for the top,
``d92998e`` for the engine). Its inputs were copied from two sign-off runs,
and the netlist and parasitics of each level come from the same extraction:

========= ======================================================= ============================== ==========================
Level     Layout                                                  Netlist and parasitics         DEF, sha256
========= ======================================================= ============================== ==========================
Top       ``slice_route_2`` (RTL ``edc0db8``)                     sign-off's timing run of it    ``f42c241a0045...``
Engine    ``engine_final_2`` (RTL ``ca40424``)                    ``engine_signoff_2``, PASS     ``2387f70203b3...``
========= ======================================================= ============================== ==========================

``ca40424`` and ``edc0db8`` hold the same RTL. No loaded net of either level
lacked parasitics.

Results
-------

=========== ========== ===================================================== ========== =========================================================
Mode,       Setup      Worst setup path                                      Hold       Worst hold path
corner
=========== ========== ===================================================== ========== =========================================================
func, slow  +1.079 ns  ``res_ready`` to the merger's skid buffer clock gate  +0.217 ns  ``scan_in[18]`` to a merger queue entry (scan input)
func, fast  +2.080 ns  ``run_data[42]`` to ``capture_word[40]``              +0.075 ns  the same as at the slow corner
shift, slow +15.260 ns ``rst_n`` to a reset pin in ``u_engine0``             +0.217 ns  the same as in ``func``
shift, fast +18.086 ns the same                                              +0.075 ns  the same as in ``func``
=========== ========== ===================================================== ========== =========================================================

No endpoint fails. The worst path across an engine edge has +1.690 ns of
setup (``req_valid`` of engine 0 into its request queue) and +0.228 ns of hold
(result data of engine 0 into a merger queue entry). Every group of engine
ports keeps the top's share within its budget, as *Port budgets*, section Flat
slack against the budgets, shows in full. All six bank read stages meet
setup with 1.08 ns or more, at every bank and for every engine (*Floorplan
note on the bank read*).

::

   func   slow  setup      1.079         0     0.000  res_ready -> u_merge.u_skid_gate.u_gate/GATE
   func   fast  hold       0.075         0     0.000  scan_in[18] -> u_merge.g_queue[3].u_queue.g_entry[6].data[44]$_DFF_PP0_/SCD
   func   slow  bank_request       output        5.5     4.741     0.759 u_engine0  req_valid
   2     slow  max      1.084 u_bank4.u_sram   u_engine0  u_xbar.head_valid[0]$_DFFE_PP0P_/Q -> u_xbar.bank_wdata[295]$_DFF_PP0_/D
   flat timing: PASS

Against the top's own sign-off
------------------------------

Sign-off times the top with the engines as their timing views. The flat run
agrees with it on every path inside the top to a picosecond or two, for
example the hold of bank 6's ``A_DIN[63]`` at the slow corner (+0.221 ns alone,
+0.222 ns flat). Paths that start or end at a top port move by up to 0.06 ns.
The top's port delays count from the mean clock arrival at the registers of
the design that reads them, and flat that mean takes in the 14,064 engine
registers, which at the slow corner sit about 0.08 ns before the top's 5,636
(3.56 against 3.64 ns late) and at the fast corner about 0.02 ns after them.

=========================== ============= ============= =================================
Figure                      Top alone     Flat          Path
=========================== ============= ============= =================================
Setup, func, slow           +1.022 ns     +1.079 ns     ``res_ready`` to the clock gate
Setup, func, fast           +2.097 ns     +2.080 ns     ``run_data[42]``
Hold, func, fast            +0.059 ns     +0.075 ns     ``scan_in[18]``
Hold, shift, slow           +0.267 ns     +0.217 ns     ``scan_in[18]``
Setup, shift, slow          +16.836 ns    +15.260 ns    ``rst_n`` into ``u_engine0``
Bank read stage 1, slow     +1.44 ns      +1.690 ns     ``req_valid`` of engine 0
=========================== ============= ============= =================================

In ``shift`` the top alone ends the reset at the engine's ``rst_n`` pin, and
flat follows it to the engine's recovery checks. Stage 1 is 0.25 ns better
flat than through the engine's view.

The earlier run ``flat_timing_1`` timed the first routed top,
``slice_route_1``, with the same engine. It gave +0.759 ns of setup and
+0.079 ns of hold, the worst paths of that layout's own sign-off, with stage 2
at +1.107 ns and stage 4 at +1.773 ns.

Checks on bad inputs
--------------------

Each check of the scripts was seen failing once, on scratch copies of the
inputs in ``build/flat/bad``. None is kept.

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
session. The bank read stages are now timed in ``func`` only, since ``shift``
holds the SRAMs disabled.

Not checked
-----------

The typical corner was not timed flat. The minimum delays of the budgets are
not split between the levels, because clock reconvergence credit on both sides
moves the split by about 0.2 ns, and flat hold stands for them. The top's
share of a budget takes no reconvergence credit and counts the engine's wire
from its pin to the first cell, both on the safe side. The load on the engine
outputs is not held to the 20 fF of the engine constraints: ``req_valid``
drives 170 fF in the slice. The engine's parasitics were extracted without the
top around it, so coupling to the top's TopMetal2 straps over the engines is
left out (no signal of the top crosses an engine). Crosstalk delay is not
timed, as in sign-off. The figures rest on the kit's SRAM timing views.
