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

The figures below are from the flat timing run ``flat_timing_3`` of the
signed-off layouts, the routed slice of ``slice_route_6`` with its four
routed engines of ``engine_final_3`` (``make signoff`` at ``aa73c5a``, see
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
1     Engine request port register to request      +2.193 ns  +5.930 ns  +0.831 ns  +0.320 ns
      queue
2     Arbitration and 4:1 select to bank request   +1.596 ns  +5.711 ns  +0.712 ns  +0.234 ns
      register
3     Bank request register to SRAM pins           +3.153 ns  +6.417 ns  +0.175 ns  +0.074 ns
4     SRAM access to read-data register            +1.839 ns  +5.925 ns  +4.940 ns  +1.759 ns
5     Read-data register through the 8:1 select    +3.122 ns  +6.502 ns  +1.085 ns  +0.398 ns
      to return register
6     Return register to engine response port      +4.295 ns  +6.942 ns  +0.955 ns  +0.287 ns
      register
===== ============================================ ========== ========== ========== ==========

Every stage meets setup with 1.59 ns or more to spare and hold with 0.07 ns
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
1           2      ``u_engine2/u_bank_port.req_valid``          ``u_xbar.g_queue[2].store[0][42]``
2     6     1      ``u_xbar.head_valid[1]``                     ``u_xbar.bank_wdata[395]``
3     6            ``u_xbar.bank_write[6]``                     ``u_bank6.u_sram/A_MEN``
4     7            ``u_bank7.u_sram/A_DOUT[2]``                 ``u_xbar.read_data[450]``
5     7     3      ``u_xbar.read_data[479]``                    ``u_xbar.eng_rsp_data[223]``
6           2      ``u_xbar.eng_rsp_data[162]``                 ``u_engine2/u_bank_port.return_word[34]``
===== ===== ====== ============================================ ====================================================

Worst hold paths at the fast corner:

===== ===== ====== ============================================ ====================================================
Stage Bank  Engine Start                                        End
===== ===== ====== ============================================ ====================================================
1           1      ``u_engine1/u_bank_port.req_wdata[12]``      ``u_xbar.g_queue[1].store[0][12]``
2     2     1      ``u_xbar.head[90]``                          ``u_xbar.bank_wdata[136]``
3     7            ``u_xbar.bank_wdata[449]``                   ``u_bank7.u_sram/A_DIN[1]``
4     2            ``u_bank2.u_sram/A_DOUT[46]``                ``u_xbar.read_data[174]``
5     6     0      ``u_xbar.read_data[425]``                    ``u_xbar.eng_rsp_data[41]``
6           0      ``u_xbar.eng_rsp_data[7]``                   ``u_engine0/u_bank_port.return_word[7]``
===== ===== ====== ============================================ ====================================================

Stage 2 is the tightest. Its worst path starts at the head of engine 1's
queue, in the north-east of the spine at (1,435, 1,739) um, and runs through
bank 6's arbiter and write-data select to the request register of bank 6 at
(830, 1,259) um, on the west side of the spine in the south half, about
1.1 mm away along x and y. Stage 4, which the plan expected to be the tight
one, comes next with +1.84 ns. With the bank clock taken early it keeps
1.84 to 1.97 ns at every bank.

Stage 3 keeps 3.15 to 4.55 ns at every bank after giving the early bank clock
to stage 4. Its hold margin is the smallest of the bank read and of the whole
slice: +0.074 ns at the fast corner and +0.175 ns at the slow corner, both at
``A_DIN[1]`` of bank 7. This is the SRAM input hold that the early clock and
the hold repair were meant for.

Setup slack by bank
-------------------

Setup at the slow corner. For stages 2 and 5 the table gives the worst of the
four engines and names it in parentheses.

==== ====== ================== ============ ============ ==================
Bank Row    Stage 2            Stage 3      Stage 4      Stage 5
==== ====== ================== ============ ============ ==================
0    N1     +2.351 ns (0)      +4.168 ns    +1.862 ns    +3.346 ns (2)
1    N1     +1.877 ns (0)      +4.169 ns    +1.965 ns    +3.495 ns (1)
2    N0     +1.698 ns (3)      +3.805 ns    +1.876 ns    +3.155 ns (3)
3    N0     +1.833 ns (2)      +4.395 ns    +1.957 ns    +3.300 ns (3)
4    S1     +1.729 ns (3)      +4.066 ns    +1.882 ns    +3.132 ns (3)
5    S1     +2.107 ns (0)      +4.215 ns    +1.878 ns    +3.205 ns (3)
6    S0     +1.596 ns (1)      +3.153 ns    +1.897 ns    +3.149 ns (2)
7    S0     +1.991 ns (0)      +4.548 ns    +1.839 ns    +3.122 ns (3)
==== ====== ================== ============ ============ ==================

By engine, stage 1 has +2.759, +2.417, +2.193 and +2.369 ns for engines 0 to
3 (placed MX, R180, R0 and MY), and stage 6 has +4.499, +4.974, +4.295 and
+5.170 ns. The mirrored placements are not the worst in either stage.

The figures rest on the kit's SRAM timing views at each corner. The typical
corner was not timed flat.
