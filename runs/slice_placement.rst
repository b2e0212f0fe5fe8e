Slice placement: the reset tree, the result registers and setup repair
======================================================================

All figures are at placement, at the slow corner in the functional mode, with
scan flops, 5% OCV, 0.25 ns of uncertainty, ideal clocks and placement
parasitics. Up to ``slice_place_6`` the engines are the provisional abstract
(``slice_floorplan``); ``slice_place_7`` uses the views that the engine's flow
wrote from its routed layout.

The reset tree
--------------

The first placement (``slice_place_1``) missed by 7.95 ns, on the recovery
checks of the synchronized reset. It reaches 5,631 pins, and timing-driven
placement had rebuffered it one branch at a time into a chain of about 90
buffers of fanout one to three:

::

   u_reset_sync.stage2$_DFF_PN0_/Q            0.368
   ... load_slew10611 ... rebuffer9375 ... rebuffer7667 (buf_1 .. buf_16)
   u_merge.skid_data[53]$_DFFE_PP0P_/RESET_B  15.966   slack -7.95 (recovery)

With timing-driven placement turned off (``slice_place_2``) the resizer built
the tree instead and the reset met with 2.5 ns to spare, but the logic paths
lost the placer's timing and missed by 3.06 ns. We kept timing-driven placement
and hold the reset net (``set_dont_touch``) through global placement only; the
resizer then builds its fan-out tree afterwards (``slice_place_4``). The reset
has met with 2.4 ns or more since.

The result registers
--------------------

The first runs also held the result registers beside the east pins, like the
run capture registers at the west pins. Their D logic is the merge select, and
the worst paths then ran from a merger queue entry through the queue read
select, the head decode and the 16-bit error sum into ``end_errors``, and on
into ``res_data`` at the east edge (-3.06 ns in ``slice_place_2``, with a
1.3 ns wire at the end). The output budget leaves 4.45 ns inside the slice,
enough for that wire, so the result registers are now left to the placer
(``slice_place_3``). The run side stays at the pins, where the input budget
leaves under 3 ns.

Setup repair
------------

The flow's resize step after global placement repairs only slew, load and
fan-out. We added a setup repair on the global placement, before legalization, so that the later
stages start from the repaired placement. Hold waits for the clock tree.

============================ ============= ============= ============= ============= ============= =============
Run                          slice_place_1 slice_place_2 slice_place_3 slice_place_4 slice_place_5 slice_place_6
============================ ============= ============= ============= ============= ============= =============
RTL                          ``91e1059``   ``91e1059``   ``91e1059``   ``91e1059``   ``91e1059``   ``edc0db8``
Engine outline               1,140 x 820   1,140 x 820   1,140 x 820   1,140 x 820   1,140 x 820   1,140 x 892
Timing-driven placement      on            off           on            on            on            on
Result registers at pins     yes           yes           no            no            no            no
Reset held through placement no            no            no            yes           yes           yes
Setup repair                 no            no            no            no            yes           yes
Worst setup slack            -7.95 ns      -3.06 ns      -1.59 ns      -2.80 ns      +0.84 ns      +1.05 ns
Worst path                   reset         merge sum     reset         merge sum     merge select  queue head
Setup TNS                    -253.57 ns    -203.33 ns    -67.65 ns     -108.76 ns    0             0
Cell area, placed            535,101 um2   508,306 um2   525,541 um2   517,705 um2   522,680 um2   530,273 um2
============================ ============= ============= ============= ============= ============= =============

The spread between ``slice_place_3`` and ``slice_place_4`` on the merge paths
(-0.22 ns against -2.80 ns) comes from timing-driven placement alone, which
draws differently once the reset is out of its way; the repair takes both
well inside the limit of -0.43 ns.

In ``slice_place_6`` the worst path runs from a request queue's
``head_valid`` through the bank arbitration and the grant into the queue head
register:

::

   u_xbar.head_valid[0]$_DFFE_PP0P_/Q -> u_xbar.head[222]$_DFFE_PP0P_/D   1.05 (MET)
   run_ready (output)                                                      1.08 (MET)
   u_xbar.read_data[146]$_DFF_PP0_/D                                       1.16 (MET)

The shift mode has 16.43 ns to spare.

On the engine's own views (``slice_place_7``, synthesized again against them to
18,534 cells) the worst functional path is the ``run_ready`` output at
+1.09 ns, and the shift mode has 16.58 ns to spare:

::

   run_ready (output)                      2.75    1.66    1.09 (MET)
   u_xbar.read_data[248]$_DFF_PP0_/D       7.92    6.76    1.16 (MET)
   worst slack min -0.47   (u_bank A_DIN, before the tree)

Bank read stages
----------------

The read-data registers lie at most 11.0 um from their A_DOUT pins. The stage
report of ``slice_place_7``, with the bank clock still ideal:

======= ===================================== ========= ====================================================
Stage   Path                                  Slack     Worst path
======= ===================================== ========= ====================================================
1       engine port register to request queue +2.14 ns  ``u_engine2/req_valid`` to a queue store entry
2       arbitration to bank request register  +1.37 ns  ``u_xbar.head_valid[0]`` to ``bank_wdata[414]``
3       bank request register to SRAM pins    +4.53 ns  ``u_xbar.bank_read[6]`` to ``u_bank6`` ``A_MEN``
4       SRAM to read-data register            +1.16 ns  ``u_bank3`` ``A_DOUT[56]`` to ``read_data[248]``
5       read-data register to return register +4.30 ns  ``u_xbar.read_data[266]`` to ``eng_rsp_data[74]``
6       return register to engine response    +6.20 ns  ``u_xbar.eng_rsp_data[242]`` to ``u_engine3/rsp_data``
======= ===================================== ========= ====================================================

An early bank clock of 1.0 ns moves about 1.0 ns from stage 3 to stage 4. Hold
misses by up to 0.47 ns at the banks' A_DIN pins, which need about 1 ns of hold;
that early branch and the hold repair after the tree are meant to cover it.

Scan and equivalence
--------------------

The four top chains hold 1,406 or 1,407 flops each, all 5,627 top scan flops,
and end on ``scan_out[19:16]``; only the synchronizer's first stage is plain.
The engines' chains on bits 15:0 pass straight through. Each top chain is
about 1.6 times as long as an engine's (3,514 registers in four chains), so
the top sets the shift time.

The placed netlist of ``slice_place_7`` was proved equal to the RTL only with
``control_rule: off`` (scan_en at 0, 12 macros compared at their pins). The flow's own job ends
undecided, with a control hazard at ``u_dispatch.cfg_classes[0]``: the 49 top
registers that reset to 1 are built from reset flops that hold the complement,
since synthesis may not use the one flop with a set.

Not run: the clock tree, hold repair, routing and the grid's static drop.
The engine's fast and slow views both name their library ``rld_engine``, and
the timer warns when it reads the second (STA-1140). Each corner still times
the engine by its own view: the arc from ``u_engine0/clk`` to ``req_valid`` is
3.28 ns at the slow corner and 1.25 ns at the fast one.
