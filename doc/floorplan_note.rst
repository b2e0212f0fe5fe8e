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

The figures below are from the flat timing run ``flat_timing_2`` of the routed
slice and its four routed engines (see *Flat timing of the routed slice*).
They are in the functional mode with extracted parasitics at both levels, 5%
OCV and propagated clocks. Setup is timed at the slow corner and hold at the
fast corner. The stage ends are found from the bank pins and the engine ports,
as in the top's own stage report, so stage 1 starts and stage 6 ends at a
register inside the engine.

Worst path of each stage
------------------------

===== ============================================ ========== ======== ======== ==========
Stage Path                                         Setup      Bank     Engine   Hold
                                                   slack                        slack
===== ============================================ ========== ======== ======== ==========
1     Engine request port register to request      +1.690 ns  any      0        +0.287 ns
      queue
2     Arbitration and 4:1 select to bank request   +1.084 ns  4        0        +0.232 ns
      register
3     Bank request register to SRAM pins           +3.131 ns  6        any      +0.103 ns
4     SRAM access to read-data register            +1.801 ns  5        any      +1.734 ns
5     Read-data register through the 8:1 select    +3.037 ns  0        0        +0.316 ns
      to return register
6     Return register to engine response port      +4.834 ns  any      1        +0.239 ns
      register
===== ============================================ ========== ======== ======== ==========

The bank and engine columns name the worst setup path. Where a stage passes a
register that serves every bank or every engine, only the other is named.
Stages 1 and 6 thus belong to an engine alone, since its request queue and its
return register serve every bank, and stages 3 and 4 belong to a bank alone,
since its request and read-data registers serve every engine. The worst paths
are these:

===== ==================================================== ==================================================
Stage Start                                                End
===== ==================================================== ==================================================
1     ``u_engine0/u_bank_port.req_valid``                  ``u_xbar.g_queue[0].store[2][14]``
2     ``u_xbar.head_valid[0]``                             ``u_xbar.bank_wdata[295]``
3     ``u_xbar.bank_write[6]``                             ``u_bank6.u_sram/A_MEN``
4     ``u_bank5.u_sram/A_DOUT[1]``                         ``u_xbar.read_data[321]``
5     ``u_xbar.read_data[16]``                             ``u_xbar.eng_rsp_data[16]``
6     ``u_xbar.eng_rsp_data[77]``                          ``u_engine1/u_bank_port.return_word[13]``
===== ==================================================== ==================================================

Every stage meets setup with 1.08 ns or more to spare, so each stage fits its
cycle at every bank and for every engine, and the read needs no added cycle.
The plan expected stage 4 to be the tight one. With the bank clock taken early
it keeps 1.80 ns, and the read-data registers lie beside the data pins
(``read_data[321]`` is about 5 um above the pin edge of bank 5). Stage 2 is
now the tightest. Its worst path starts at the head of engine 0's queue, in
the north half of the spine, and runs through bank 4's arbiter and write-data
select to the request register of bank 4, about 0.66 mm away in the south half
of the spine. Engine 0 has the worst path of stages 1, 2 and 5.

Stage 3 keeps 3.1 to 5.2 ns at every bank after giving the early bank clock to
stage 4. Its hold margin is the smallest of the bank read: +0.103 ns at the
fast corner at ``A_DIN[6]`` of bank 5, and +0.222 ns at the slow corner at
``A_DIN[63]`` of bank 6. This is the SRAM input hold that the early clock and
the hold repair were meant for.

The top's own stage report, which times the engines by their views, agrees
within 0.01 ns on stages 2 to 6 (see *Slice from placement to GDS: clock tree,
routing and sign-off timing*, section Bank read stages). For stage 1 it gives
+1.44 ns, where the flat run, through the engine's extracted wires, gives
+1.69 ns.

Setup slack by bank
-------------------

For stages 2 and 5 the table gives the worst of the four engines and names it.

==== ====== ================== ============ ============ ==================
Bank Row    Stage 2            Stage 3      Stage 4      Stage 5
==== ====== ================== ============ ============ ==================
0    N1     +1.825 ns (2)      +4.074 ns    +1.818 ns    +3.037 ns (0)
1    N1     +1.398 ns (0)      +5.166 ns    +2.008 ns    +3.526 ns (3)
2    N0     +2.122 ns (0)      +3.496 ns    +1.855 ns    +3.212 ns (0)
3    N0     +2.533 ns (0)      +4.339 ns    +1.989 ns    +3.249 ns (3)
4    S1     +1.084 ns (0)      +3.712 ns    +2.045 ns    +3.228 ns (0)
5    S1     +2.512 ns (0)      +4.359 ns    +1.801 ns    +3.397 ns (0)
6    S0     +1.406 ns (0)      +3.131 ns    +1.889 ns    +3.275 ns (0)
7    S0     +1.649 ns (0)      +4.314 ns    +1.953 ns    +3.141 ns (3)
==== ====== ================== ============ ============ ==================

By engine, stage 1 has +1.690, +2.868, +2.788 and +3.106 ns for engines 0 to
3, and stage 6 has +5.044, +4.834, +5.077 and +5.093 ns.

The figures rest on the kit's SRAM timing views at each corner. The typical
corner was not timed flat.
