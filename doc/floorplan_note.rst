Floorplan note on the bank read
===============================

A bank read leaves an engine from its request port register, waits in the
engine's request queue in the spine, is granted by the bank's arbiter, reaches
the SRAM pins from the bank request register and returns through the
read-data register beside the bank and the 8:1 return select. It must be back
in the engine's response register six cycles after it left, for every bank
and without contention, so each of the six stages must fit one cycle wherever
its bank and its engine lie. The stages and the distances they were planned
for are given in *Ourinhos-RLD plan*, section Bank read pipeline.

The figures below are from the flat timing run ``flat_timing_4`` of the
signed-off layouts, the routed slice of ``slice_route_7`` with its four
routed engines of ``engine_final_4`` (``make signoff`` at ``d13e0ea``, see
*Flat timing of the routed slice*). They are in the functional mode with
extracted parasitics at both levels, 5% OCV and propagated clocks. The stage
ends are found from the bank pins and the engine ports, as in the top's own
stage report, so stage 1 starts and stage 6 ends at a register inside the
engine.

Worst path of each stage
------------------------

===== ============================================ ========== ========== ========== ==========
Stage Path                                         Setup,     Setup,     Hold,      Hold,
                                                   slow       fast       slow       fast
===== ============================================ ========== ========== ========== ==========
1     Engine request port register to request      +2.404 ns  +5.969 ns  +0.757 ns  +0.292 ns
      queue
2     Arbitration and 4:1 select to bank request   +0.899 ns  +5.480 ns  +0.845 ns  +0.296 ns
      register
3     Bank request register to SRAM pins           +3.094 ns  +6.413 ns  +0.183 ns  +0.090 ns
4     SRAM access to read-data register            +1.778 ns  +5.934 ns  +4.959 ns  +1.721 ns
5     Read-data register through the 8:1 select    +3.318 ns  +6.542 ns  +1.123 ns  +0.359 ns
      to return register
6     Return register to engine response port      +5.609 ns  +7.317 ns  +0.875 ns  +0.256 ns
      register
===== ============================================ ========== ========== ========== ==========

Every stage meets setup with 0.89 ns or more to spare and hold with 0.09 ns
or more, so each stage fits its cycle at every bank and for every engine, and
the read needs no added cycle.

The bank and engine of each worst path are below. Where a stage passes a register that
serves every bank or every engine, only the other is named. Stages 1 and 6
thus belong to an engine alone, since its request queue and its return
register serve every bank, and stages 3 and 4 belong to a bank alone, since
its request and read-data registers serve every engine.

Worst setup paths at the slow corner:

===== ===== ====== ============================================ ====================================================
Stage Bank  Engine Start                                        End
===== ===== ====== ============================================ ====================================================
1           1      ``u_engine1/u_bank_port.req_valid``          ``u_xbar.g_queue[1].store[1][12]``
2     5     1      ``u_xbar.head_valid[1]``                     ``u_xbar.bank_wdata[330]``
3     3            ``u_xbar.bank_write[3]``                     ``u_bank3.u_sram/A_MEN``
4     0            ``u_bank0.u_sram/A_DOUT[63]``                ``u_xbar.read_data[63]``
5     0     0      ``u_xbar.read_data[31]``                     ``u_xbar.eng_rsp_data[31]``
6           1      ``u_xbar.eng_rsp_data[74]``                  ``u_engine1/u_bank_port.return_word[10]``
===== ===== ====== ============================================ ====================================================

Worst hold paths at the fast corner:

===== ===== ====== ============================================ ====================================================
Stage Bank  Engine Start                                        End
===== ===== ====== ============================================ ====================================================
1           0      ``u_engine0/u_bank_port.req_wdata[24]``      ``u_xbar.g_queue[0].store[1][24]``
2     1     1      ``u_xbar.head[105]``                         ``u_xbar.bank_wdata[87]``
3     0            ``u_xbar.bank_wdata[43]``                    ``u_bank0.u_sram/A_DIN[43]``
4     5            ``u_bank5.u_sram/A_DOUT[25]``                ``u_xbar.read_data[345]``
5     5     3      ``u_xbar.read_data[348]``                    ``u_xbar.eng_rsp_data[220]``
6           0      ``u_xbar.eng_rsp_data[51]``                  ``u_engine0/u_bank_port.return_word[51]``
===== ===== ====== ============================================ ====================================================

Stage 2 is the tightest. Its worst path starts at the head of engine 1's
queue, in the north-east of the spine, and runs through bank 5's arbiter and
write-data select to the request register of bank 5, in the southernmost
bank row. Banks 1, 4, 5 and 7 keep under 1.3 ns in this stage, and the
others 1.59 ns or more. Stage 4, which the plan expected to be the tight one, comes next
with +1.78 ns. With the bank clock taken early it keeps 1.78 to 2.16 ns at
every bank.

Stage 3 keeps 3.09 to 5.00 ns at every bank after giving the early bank clock
to stage 4. Its hold margin is the smallest of the bank read and of the whole
slice: +0.090 ns at the fast corner and +0.183 ns at the slow corner, both at
``A_DIN[43]`` of bank 0. This is the SRAM input hold that the early clock and
the hold repair were meant for.

Setup slack by bank
-------------------

Setup at the slow corner. For stages 2 and 5 the table gives the worst of the
four engines and names it in parentheses.

==== ====== ================== ============ ============ ==================
Bank Row    Stage 2            Stage 3      Stage 4      Stage 5
==== ====== ================== ============ ============ ==================
0    N1     +2.415 ns (1)      +4.518 ns    +1.778 ns    +3.318 ns (0)
1    N1     +0.952 ns (3)      +4.385 ns    +2.030 ns    +3.411 ns (0)
2    N0     +2.356 ns (3)      +4.686 ns    +2.159 ns    +3.458 ns (0)
3    N0     +2.321 ns (3)      +3.094 ns    +2.060 ns    +3.617 ns (0)
4    S1     +1.193 ns (1)      +4.451 ns    +1.904 ns    +3.652 ns (0)
5    S1     +0.899 ns (1)      +4.362 ns    +1.907 ns    +3.673 ns (0)
6    S0     +1.591 ns (1)      +5.001 ns    +1.933 ns    +3.576 ns (0)
7    S0     +1.213 ns (1)      +4.110 ns    +1.943 ns    +3.710 ns (0)
==== ====== ================== ============ ============ ==================

By engine, stage 1 has +3.845, +2.404, +3.022 and +3.357 ns for engines 0 to
3 (placed MX, R180, R0 and MY), and stage 6 has +5.652, +5.609, +5.609 and
+5.927 ns. Engine 1, placed R180, is the worst in stage 1 and shares the worst
of stage 6 with engine 2.

The figures rest on the kit's SRAM timing views at each corner. The typical
corner was not timed flat.
