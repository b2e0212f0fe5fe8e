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

The figures below are from the flat timing run ``flat_timing_8`` of the
signed-off layouts of release 1.2 (``make signoff`` at ``22df981``, run
``signoff_8``, see *Flat timing of the routed slice*). They are in the
functional mode with extracted parasitics at both levels, 5% OCV and
propagated clocks. The stage ends are found from the bank pins and the engine
ports, as in the top's own stage report, so stage 1 starts and stage 6 ends
at a register inside the engine, or at the enable of the clock gate in front
of it.

Worst path of each stage
------------------------

The last column gives the setup slack of release 1.1 (``flat_timing_4``) at
the slow corner.

===== ============================================ ========== ========== ========== ========== ===========
Stage Path                                         Setup,     Setup,     Hold,      Hold,      Setup, slow,
                                                   slow       fast       slow       fast       release 1.1
===== ============================================ ========== ========== ========== ========== ===========
1     Engine request port register to request      +3.717 ns  +6.576 ns  +0.411 ns  +0.193 ns  +2.404 ns
      queue
2     Arbitration and 4:1 select to bank request   +2.579 ns  +6.067 ns  +0.867 ns  +0.275 ns  +0.899 ns
      register
3     Bank request register to SRAM pins           +3.922 ns  +6.666 ns  +0.396 ns  +0.102 ns  +3.094 ns
4     SRAM access to read-data register            +2.049 ns  +5.973 ns  +4.908 ns  +1.761 ns  +1.778 ns
5     Read-data register through the 8:1 select    +3.083 ns  +6.475 ns  +1.248 ns  +0.423 ns  +3.318 ns
      to return register
6     Return register to engine response port      +5.466 ns  +7.210 ns  +1.171 ns  +0.348 ns  +5.609 ns
      register
===== ============================================ ========== ========== ========== ========== ===========

Every stage meets setup with 2.04 ns or more to spare and hold with 0.10 ns
or more, so each stage fits its cycle at every bank and for every engine, and
the read needs no added cycle.

The bank and engine of each worst path are below. Where a stage passes a register that
serves every bank or every engine, only the other is named. Stages 1 and 6
thus belong to an engine alone, since its request queue and its return
register serve every bank, and stages 3 and 4 belong to a bank alone, since
its request and read-data registers serve every engine.

Worst setup paths at the slow corner:

===== ===== ====== ============================================ ==========================================================
Stage Bank  Engine Start                                        End
===== ===== ====== ============================================ ==========================================================
1           3      ``u_engine3/u_bank_port.req_valid``          ``u_xbar.g_queue[3].g_entry[2].u_gate.u_gate_copy19/GATE``
2     3     1      ``u_xbar.head_valid[1]``                     ``u_xbar.bank_wdata[195]``
3     4            ``u_xbar.bank_read[4]``                      ``u_bank4.u_sram/A_MEN``
4     4            ``u_bank4.u_sram/A_DOUT[61]``                ``u_xbar.read_data[317]``
5     2     2      ``u_xbar.read_data[135]``                    ``u_xbar.eng_rsp_data[135]``
6           3      ``u_xbar.eng_rsp_valid[3]``                  ``u_engine3/u_bank_port.u_return_gate.u_gate_copy23/GATE``
===== ===== ====== ============================================ ==========================================================

Worst hold paths at the fast corner:

===== ===== ====== ============================================ ==========================================================
Stage Bank  Engine Start                                        End
===== ===== ====== ============================================ ==========================================================
1           0      ``u_engine0/u_bank_port.req_wdata[39]``      ``u_xbar.g_queue[0].store[1][39]``
2     3     1      ``u_xbar.head[141]``                         ``u_xbar.bank_wdata[251]``
3     0            ``u_xbar.bank_wdata[61]``                    ``u_bank0.u_sram/A_DIN[61]``
4     3            ``u_bank3.u_sram/A_DOUT[5]``                 ``u_xbar.read_data[197]``
5     5     3      ``u_xbar.read_data[321]``                    ``u_xbar.eng_rsp_data[193]``
6           0      ``u_xbar.eng_rsp_data[9]``                   ``u_engine0/u_bank_port.return_word[9]``
===== ===== ====== ============================================ ==========================================================

Stage 4, which the plan expected to be the tight one, is now the tightest,
with +2.05 ns at bank 4. With the bank clock taken early it
keeps 2.05 to 2.10 ns at every bank, against 1.78 to 2.16 ns in release 1.1.

Stage 2 follows with +2.58 ns. Its worst path starts at the head of engine
1's queue, in the north-east of the spine, and runs through bank 3's arbiter
and write-data select to the request register of bank 3 in the N0 row. Every
bank keeps 2.58 to 2.97 ns in this stage, where release 1.1 had 0.90 to
2.42 ns. In release 1.2 the bank request register loads on its bank's gated
clock alone, so the select that held it while the bank was idle is gone, and
the top's repair now works to a setup margin of 2.5 ns. The part of each in
the gain was not separated.

In stages 1 and 6 the worst setup path now ends at the enable of a clock
gate. ``req_valid`` opens the gate of the request queue entry that it
writes, and the crossbar's ``rsp_valid`` opens the gate of the engine's
return word. A gate takes its clock ahead of its registers, so these paths
have a little less time than the data beside them. Both stages still keep
3.7 ns or more.

Stage 3 keeps 3.92 to 5.01 ns at every bank after giving the early bank clock
to stage 4. Its hold margin is the smallest of the bank read: +0.102 ns at the
fast corner and +0.396 ns at the slow corner, both at ``A_DIN[61]`` of bank 0.
This is the SRAM input hold that the early clock and the hold repair were
meant for.

Setup slack by bank
-------------------

Setup at the slow corner. For stages 2 and 5 the table gives the worst of the
four engines and names it in parentheses.

==== ====== ================== ============ ============ ==================
Bank Row    Stage 2            Stage 3      Stage 4      Stage 5
==== ====== ================== ============ ============ ==================
0    N1     +2.641 ns (3)      +4.972 ns    +2.089 ns    +3.698 ns (2)
1    N1     +2.820 ns (1)      +4.199 ns    +2.083 ns    +3.892 ns (2)
2    N0     +2.964 ns (1)      +4.915 ns    +2.092 ns    +3.083 ns (2)
3    N0     +2.579 ns (1)      +4.477 ns    +2.099 ns    +3.699 ns (0)
4    S1     +2.671 ns (1)      +3.922 ns    +2.049 ns    +3.681 ns (0)
5    S1     +2.606 ns (0)      +4.787 ns    +2.071 ns    +3.670 ns (0)
6    S0     +2.969 ns (0)      +4.041 ns    +2.080 ns    +3.388 ns (2)
7    S0     +2.881 ns (0)      +5.006 ns    +2.071 ns    +3.575 ns (0)
==== ====== ================== ============ ============ ==================

By engine, stage 1 has +4.663, +4.895, +4.395 and +3.717 ns for engines 0 to
3 (placed MX, R180, R0 and MY), and stage 6 has +5.764, +5.618, +5.812 and
+5.466 ns. Engine 3, placed MY, is the worst in both.

The figures rest on the kit's SRAM timing views at each corner. The typical
corner was not timed flat.

2K-window derivative
--------------------

The derivative's top, ``rld_slice_2k``, keeps the six stages in the new
floorplan (*Ourinhos-RLD plan*, section 2K-window derivative): a stacked pair
of 1024x64 banks between the engines of each row, and a column of two banks at
each edge of the middle band. The figures below are from the flat timing of
the signed-off layouts of run ``signoff_16`` (``make signoff`` at
``a6b7a8b``, ``make flat-timing VARIANT=_2k``), in ``func`` at 8.5 ns with
extracted parasitics, 5% OCV and propagated clocks, as above.

===== ============================================ ========== ========== ========== ==========
Stage Path                                         Setup,     Setup,     Hold,      Hold,
                                                   slow       fast       slow       fast
===== ============================================ ========== ========== ========== ==========
1     Engine request port register to request      +4.543 ns  +6.837 ns  +0.591 ns  +0.226 ns
      queue
2     Arbitration and 4:1 select to bank request   +1.840 ns  +5.974 ns  +0.879 ns  +0.302 ns
      register
3     Bank request register to SRAM pins           +3.907 ns  +6.649 ns  +0.540 ns  +0.197 ns
4     SRAM access to read-data register            +1.100 ns  +5.620 ns  +5.763 ns  +2.008 ns
5     Read-data register through the 8:1 select    +3.192 ns  +6.491 ns  +1.047 ns  +0.329 ns
      to return register
6     Return register to engine response port      +5.159 ns  +7.120 ns  +1.039 ns  +0.302 ns
      register
===== ============================================ ========== ========== ========== ==========

Stage 4 is the tight one, as planned. Its worst path runs from
``u_bank6.u_sram/A_DOUT[63]`` to ``u_xbar.read_data[447]`` with +1.100 ns,
against about +1.1 ns in the plan and +2.05 ns in the released design, since
the larger bank's access is about 0.9 ns longer. The bank clock pins hang on
the early branch, at 1.09 to 1.20 ns from the slice's clock pin against
2.17 to 2.20 ns at the registers, so the banks are clocked about 1.0 ns early.
Stage 3 gives that time up and keeps +3.907 ns at bank 7, the far bank of the
south pair. Its hold margin, +0.197 ns at the fast corner at ``A_DIN[36]`` of
bank 4, is again the SRAM input hold that the early clock and the repair were
meant for.

Setup at the slow corner by bank, with the worst of the four engines in
parentheses for stages 2 and 5:

==== ==================== ================== ============ ============ ==================
Bank Place                Stage 2            Stage 3      Stage 4      Stage 5
==== ==================== ================== ============ ============ ==================
0    middle band, west    +2.703 ns (1)      +4.953 ns    +1.112 ns    +3.192 ns (3)
1    middle band, east    +1.840 ns (3)      +4.707 ns    +1.142 ns    +3.379 ns (3)
2    middle band, west    +2.601 ns (1)      +4.294 ns    +1.114 ns    +3.395 ns (3)
3    middle band, east    +2.354 ns (2)      +5.047 ns    +1.149 ns    +3.355 ns (1)
4    north pair, near     +2.729 ns (3)      +5.583 ns    +1.144 ns    +4.541 ns (3)
5    north pair, far      +3.036 ns (1)      +4.362 ns    +1.135 ns    +3.759 ns (3)
6    south pair, near     +3.420 ns (1)      +5.307 ns    +1.100 ns    +4.467 ns (3)
7    south pair, far      +2.326 ns (2)      +3.907 ns    +1.112 ns    +3.722 ns (2)
==== ==================== ================== ============ ============ ==================

By engine, stage 1 has +4.543, +4.946, +4.874 and +5.030 ns for engines 0
to 3, and stage 6 has +5.159, +5.355, +5.282 and +5.274 ns. Stage 2 comes
second, with +1.840 ns from engine 3's queue head to bank 1's write data
register; it was +2.58 ns in the released design, whose spine is half as
wide. Every stage fits its cycle at every bank and for every engine, and the
crossbar latency and read-bound tests count six cycles at all 32 pairs of the
derivative's RTL. The figures rest on the kit's SRAM timing views at each
corner; the typical corner was not timed flat.
