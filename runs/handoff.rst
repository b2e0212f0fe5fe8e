Hand-off views
==============

The views that the documents cite for release 1.3 are those of
``signoff_14``. For release 1.2 they are those of ``signoff_8``, which
``signoff_9`` made again byte for byte but for the date line of each SPEF,
and for release 1.1 those of ``signoff_4`` and ``signoff_5``. The record of
``signoff_3`` describes how the views are made.

signoff_14
----------

``make handoff HANDOFF_RUN=signoff_14`` built the views of both levels from
the post-route ECO databases of ``signoff_14`` (``runs/signoff_14.rst``,
commit ``7d583db``) and read every view back, in 1.2 minutes on 4 threads.
No read-back failed. Each level now has its constraints for both grades:
``LEVEL_func.sdc`` and ``LEVEL_shift.sdc`` at 8.5 ns as before, and
``LEVEL_func_143.sdc`` and ``LEVEL_shift_143.sdc`` at 7.0 ns, all listed in
each level's manifest. The timing views, netlist, SPEF, LEF and GDS are one
set for both grades. The read-back times both levels in ``func`` at the slow
corner against the 7.0 ns constraints as well. Excerpts of
``build/handoff/readback.txt``:

::

   rld_slice func slow: rld_slice_func.sdc: clocks clk 8.500000 ns, clk_outside 8.500000 ns
   rld_slice func slow: internal: setup slack 1.973 ns, hold slack 0.378 ns
   rld_slice func slow: inputs: setup slack 1.266 ns, hold slack 0.317 ns
   rld_slice func slow: outputs: setup slack 1.428 ns, hold slack 0.523 ns
   rld_slice func_143 slow: rld_slice_func_143.sdc: clocks clk 7.000000 ns, clk_outside 7.000000 ns
   rld_slice func_143 slow: internal: setup slack 0.473 ns, hold slack 0.378 ns
   rld_slice func_143 slow: inputs: setup slack 0.716 ns, hold slack 0.317 ns
   rld_slice func_143 slow: outputs: setup slack 0.878 ns, hold slack 0.523 ns
   rld_engine func_143 slow: internal: setup slack 0.72 ns, hold slack 0.438 ns
   rld_engine func_143 slow: inputs: setup slack 0.655 ns, hold slack 0.442 ns
   rld_engine func_143 slow: outputs: setup slack 0.659 ns, hold slack 0.678 ns
   rld_slice shift fast: internal: setup slack 37.452 ns, hold slack 0.116 ns
   rld_slice shift fast: inputs: setup slack 18.657 ns, hold slack 0.07 ns
   rld_engine func fast: internal: setup slack 5.875 ns, hold slack 0.141 ns
   rld_slice abstract: wrapper at fast, ports at 0 ns from the clock pin: worst setup slack 8.048 ns, worst hold slack 0.322 ns

The slice's internal and input lines give sign-off's figures at both grades
(+0.473 and +0.716 ns at 7.0 ns; +1.265 ns for the run input at 8.5 ns). The
output lines read 0.202 ns below sign-off's at ``run_ready`` (+1.630 and
+1.080 ns), and ``make trace-output-setup`` on these views traced it to the
same cause as in release 1.2: the read-back captures at ``clk_outside``'s
early latency, sign-off at its reference register's late arrival
(*Ourinhos-RLD integration notes*, section Output setup in the read-back).
The latencies of ``clk_outside`` are the same in both grades' files: the
slice 1.9021 and 2.1023 ns at slow, 0.8392 and 0.9276 ns at fast; the engine
1.0680 and 1.1804 ns, and 0.4948 and 0.5468 ns.

Not checked: the timing sessions report 12 drivers without parasitics in the
slice's SPEF and 36 in the engine's, as before. No chip-level tool read the
views.

signoff_9
---------

``make handoff HANDOFF_RUN=signoff_9`` built the views of both levels from
the post-route ECO databases of ``signoff_9`` (``runs/signoff_9.rst``) at
``925f9bc`` and read every view back, in one minute on 4 threads. No
read-back failed. Every view has the checksum of ``signoff_8``'s below, except
the four SPEF files, which differ from ``signoff_8``'s in their ``*DATE``
line alone (the files were compared from line 10 on).

Since ``signoff_8`` the read-back's summary lines take the worst path of all
path groups: before, each took the first path group's worst. Four lines
changed with that, on the same views:

=============================================== ================ ================
Summary line                                    ``signoff_8``    ``signoff_9``
=============================================== ================ ================
Slice, ``func`` slow, internal setup, hold      +5.206, +1.399   +2.048, +0.332
                                                ns               ns
Slice, ``func`` slow, inputs setup              +2.81 ns         +1.308 ns
                                                (``rst_n``)      (run input)
Engine, ``func`` fast, inputs setup, hold       +2.974, +0.111   +2.097, +0.084
                                                ns               ns
Engine, ``shift`` slow, inputs setup, hold      +32.615, +0.400  +23.780, +0.291
                                                ns               ns
=============================================== ================ ================

The slice's input line now gives sign-off's +1.307 ns within a picosecond.
The output line still reads +1.724 ns against sign-off's +1.936 ns at
``run_ready``; that difference was not traced.

The drivers without parasitics were traced on ``signoff_8``'s views with
``report_parasitic_annotation -report_unannotated`` at the slow corner. The
slice's 12 are input ports with no load: ``run_data[30]``, ``[31]``,
``[48]`` to ``[55]``, ``[60]`` and ``[61]``, fields of the run and config
words that the interface ignores (listed as unread inputs in the slice's
sign-off configuration). The engine's 36 are its 18 unread ``disp_data``
inputs (listed alike in its configuration) and the 18 read-data outputs
``A_DOUT[46]`` to ``A_DOUT[63]`` of the run buffer's SRAM, which nothing
reads. None of them drives a timed load. The same session warns that the
slice's SPEF names nets of the antenna diodes (``antenna_u_engine*``), which
the hand-off netlist leaves out as physical-only cells.

signoff_8
---------

``make handoff HANDOFF_RUN=signoff_8`` built the views of both levels from
the post-route ECO databases of ``signoff_8`` (commit ``22df981``, release
1.2) and read every view back, in 1.5 minutes on 4 threads. No read-back
failed. Nothing was extracted again: the slow and fast SPEF of each level are
copies of sign-off's extraction, and their checksums are the ones that
``flat_timing_8`` lists, so the hand-off, the flat timing and sign-off read
the same parasitics. The first 16 digits of each manifest entry:

::

   rld_engine.gds                     54d44d08ff06079d
   rld_engine.lef                     c3ce13424521480c
   rld_engine.v                       2604ba63f2603aa2
   rld_engine_fast.lib                29f678d9cff693a6
   rld_engine_fast.spef               03d17f1e3e911b72
   rld_engine_func.sdc                63b573049c6ecc68
   rld_engine_pg.v                    bd9003d90b845d51
   rld_engine_shift.sdc               0db2acf03bddce59
   rld_engine_slow.lib                4bb0edbcf3bf5eb3
   rld_engine_slow.spef               026c5210c36b922a
   rld_engine_typ.lib                 36a4863165c29b1a
   build/rld_engine/results/ihp-sg13g2/rld_engine/eco/6_final.odb fdce4f301df83d5c
   build/rld_engine/results/ihp-sg13g2/rld_engine/eco/6_final.def f4950f7c7fa2528c
   build/rld_engine/results/ihp-sg13g2/rld_engine/eco/6_final.gds 54d44d08ff06079d
   build/rld_engine/results/ihp-sg13g2/rld_engine/eco/6_final.v 5a42d96d967dfca6
   build/rld_engine/results/ihp-sg13g2/rld_engine/eco/6_final.sdc 5696f3a79cff6c4e

   rld_slice.gds                      e94f574d9926a80a
   rld_slice.lef                      a7ece938a80d110d
   rld_slice.v                        f3134bfb552367df
   rld_slice_fast.lib                 e151f0b2ce87543e
   rld_slice_fast.spef                63d3fc973c1432f2
   rld_slice_func.sdc                 bf51457b71fade3a
   rld_slice_pg.v                     4f8225d4ef058529
   rld_slice_shift.sdc                d334622480609940
   rld_slice_slow.lib                 cc25f8a29e6ebed4
   rld_slice_slow.spef                fc54c8d5a5cbe8e8
   rld_slice_typ.lib                  9e9b24e7f70bbdc2
   build/rld_slice/results/ihp-sg13g2/rld_slice/eco/6_final.odb 711375206a2fd309
   build/rld_slice/results/ihp-sg13g2/rld_slice/eco/6_final.def 2d9c31f3d6493c73
   build/rld_slice/results/ihp-sg13g2/rld_slice/eco/6_final.gds e94f574d9926a80a
   build/rld_slice/results/ihp-sg13g2/rld_slice/eco/6_final.v a93dfb10b64e6a82
   build/rld_slice/results/ihp-sg13g2/rld_slice/eco/6_final.sdc cb4ffaa44d20ee0a

Excerpts of ``build/handoff/readback.txt``:

::

   rld_slice func slow: rld_engine: 4 instances, 4 linked to its timing view, 315 signal pins in its abstract
   rld_slice func slow: inputs: setup slack 2.81 ns, hold slack 0.303 ns
   rld_slice func slow: outputs: setup slack 1.724 ns, hold slack 0.444 ns
   rld_slice shift fast: internal: setup slack 37.412 ns, hold slack 0.09 ns
   rld_slice shift fast: inputs: setup slack 18.579 ns, hold slack 0.091 ns
   rld_engine func fast: internal: setup slack 5.508 ns, hold slack 0.02 ns
   rld_slice abstract: supply pin VDD (POWER): 111 on TopMetal2
   rld_slice abstract: supply pin VSS (GROUND): 114 on TopMetal2
   rld_slice abstract: wrapper at fast, ports at 0 ns from the clock pin: worst setup slack 7.765 ns, worst hold slack 0.241 ns
   rld_engine gds: rld_engine.gds: top cell rld_engine, bbox (0.000, 0.000) to (1140.000, 836.000) um, 220 cells, 34 layers, top places 1 RM_IHPSG13_1P_256x16_c2_bm_bist, 1 RM_IHPSG13_1P_256x64_c2_bm_bist
   rld_slice gds: rld_slice.gds: top cell rld_slice, bbox (0.000, 0.000) to (2360.000, 2881.000) um, 260 cells, 40 layers, top places 8 RM_IHPSG13_1P_512x64_c2_bm_bist, 4 rld_engine
   rld_slice gds: cell rld_engine has the shapes and children of rld_engine.gds

=============================================== ================ ================
Figure                                          ``signoff_4``    ``signoff_8``
=============================================== ================ ================
``clk_outside`` of the slice, mean, slow        2.953 ns         2.113 ns
``clk_outside`` of the slice, mean, fast        1.298 ns         0.900 ns
``clk_outside`` of the engine, mean, slow       1.968 ns         1.133 ns
Slice, ``func`` slow, outputs, setup and hold   +1.084, +0.362   +1.724, +0.444
                                                ns               ns
Slice, ``shift`` fast, internal hold            +0.099 ns        +0.090 ns
Slice, ``shift`` fast, inputs hold              +0.082 ns        +0.091 ns
Slice wrapper at fast, worst hold               -0.116 ns        +0.241 ns
Cells in the GDS, slice and engine              256, 222         260, 220
Supply pins of the slice on TopMetal2           111, 114         111, 114
=============================================== ================ ================

The latency of ``clk_outside`` follows the rebuilt clock trees, and it
matches sign-off's mean arrival within a picosecond at both levels and both
corners (*Ourinhos-RLD integration notes*, section Clock). The supply stripes
in the slice's abstract lie at the same heights as in ``signoff_4``. The
wrapper's hold is now positive, and *Ourinhos-RLD integration notes*, section
Two hold readings traced, explains why.

The summary line of the slice's inputs in ``func`` at the slow corner gives
the reset path (``rst_n`` to the synchronizer, +2.81 ns). The same session's
log also reports ``run_data[15]`` into its capture register at +1.31 ns,
which is sign-off's +1.307 ns, so the line does not give the worst input. The
output setup of +1.724 ns is 0.21 ns below sign-off's +1.936 ns at
``run_ready``, on the pessimistic side as in earlier runs, and was not traced
again.

Not checked: the timing sessions report 12 drivers without parasitics in
the slice's SPEF and 36 in the engine's, as before, and they were not traced.
The bad-input checks of the target were not repeated, the typical corner is
not handed off as SPEF, and no chip-level tool read the views.

signoff_4
---------

``make handoff HANDOFF_RUN=signoff_4`` built the views of both levels from
the ECO variant of ``signoff_4`` (commit ``d13e0ea``) and read every view back,
in 1.6 minutes. The views are made as for ``signoff_3``, below. The engine's
views were first written inside ``make signoff`` itself, since the top's flow
and sign-off now time the engines by them, and its slow and fast SPEF are
copies of ``engine_signoff_4``'s extraction. The first 16 digits of each
manifest entry:

::

   rld_engine.gds                     0d507b3e09c89f76
   rld_engine.lef                     aac4fbd5e1d15b41
   rld_engine.v                       4ec97af1f752bfce
   rld_engine_fast.lib                eb09c2313bccd5cc
   rld_engine_fast.spef               27714a72eb5ec8a5
   rld_engine_func.sdc                17440da5f1aee583
   rld_engine_pg.v                    6688c9570cfb7be5
   rld_engine_shift.sdc               dd1748814c07c533
   rld_engine_slow.lib                f6fb15ff1de9e9b6
   rld_engine_slow.spef               2bd0e5af7dc45848
   rld_engine_typ.lib                 22c88da86dd4915f
   build/rld_engine/results/ihp-sg13g2/rld_engine/eco/6_final.odb e9ec2b734e340a35
   build/rld_engine/results/ihp-sg13g2/rld_engine/eco/6_final.def 7aa5bcd3a818c3b0
   build/rld_engine/results/ihp-sg13g2/rld_engine/eco/6_final.gds 0d507b3e09c89f76
   build/rld_engine/results/ihp-sg13g2/rld_engine/eco/6_final.v 2d9b09ec695be009
   build/rld_engine/results/ihp-sg13g2/rld_engine/eco/6_final.sdc 262103d3f41bcd2a

   rld_slice.gds                      130633928ba16a51
   rld_slice.lef                      fbfbe4920228ee0d
   rld_slice.v                        d36ff5061e7599d9
   rld_slice_fast.lib                 afaebd7fd9935f20
   rld_slice_fast.spef                160f6990c0480553
   rld_slice_func.sdc                 322b9d0198afd889
   rld_slice_pg.v                     03f07a59d07050db
   rld_slice_shift.sdc                04debdfe4612f0c2
   rld_slice_slow.lib                 9c3d787d83fbf931
   rld_slice_slow.spef                bcbbfb79c57145f4
   rld_slice_typ.lib                  bd153cea50c6ce7c
   build/rld_slice/results/ihp-sg13g2/rld_slice/eco/6_final.odb d3c77a568ab52a47
   build/rld_slice/results/ihp-sg13g2/rld_slice/eco/6_final.def d01ea62af3de67c9
   build/rld_slice/results/ihp-sg13g2/rld_slice/eco/6_final.gds 130633928ba16a51
   build/rld_slice/results/ihp-sg13g2/rld_slice/eco/6_final.v 523f6cf00827df06
   build/rld_slice/results/ihp-sg13g2/rld_slice/eco/6_final.sdc 38be4e2f95b83f87

Both GDS are the files that the GDS cell check passed and that sign-off's DRC
and LVS read. The merge now writes every cell once, so the slice's GDS has
256 cells (339 before) and the engine's 222. Excerpts of
``build/handoff/readback.txt``:

::

   rld_slice func slow: rld_engine: 4 instances, 4 linked to its timing view, 315 signal pins in its abstract
   rld_slice func slow: outputs: setup slack 1.084 ns, hold slack 0.362 ns
   rld_slice shift fast: internal: setup slack 36.927 ns, hold slack 0.099 ns
   rld_slice shift fast: inputs: setup slack 18.596 ns, hold slack 0.082 ns
   rld_engine abstract: supply pin VDD (POWER): 57 on TopMetal1
   rld_slice abstract: supply pin VDD (POWER): 111 on TopMetal2
   rld_slice abstract: supply pin VSS (GROUND): 114 on TopMetal2
   rld_slice abstract: wrapper at fast, ports at 0 ns from the clock pin: worst setup slack 7.283 ns, worst hold slack -0.116 ns
   rld_slice gds: rld_slice.gds: top cell rld_slice, bbox (0.000, 0.000) to (2360.000, 2881.000) um, 256 cells, 40 layers, top places 8 RM_IHPSG13_1P_512x64_c2_bm_bist, 4 rld_engine
   rld_slice gds: cell rld_engine has the shapes and children of rld_engine.gds

The wrapper's -0.116 ns of hold at the fast corner has the same cause as
before: its ports have no external delay. Against the handed-off SDC the
slice's inputs keep +0.082 ns at the fast corner. The timing sessions report
12 drivers without parasitics in the slice's SPEF and 36 in the engine's. The
read-back does not name them, and they were not traced here. The bad-input
checks of the target were not repeated for this run.

signoff_3
---------

``make handoff HANDOFF_RUN=signoff_3`` builds each level's views from the
database that sign-off judged, the ECO variant of ``signoff_3``, into
``build/handoff/rld_engine`` and ``build/handoff/rld_slice``, and reads every
view back. It builds no layout, and stops if a source file is missing. It took
1.7 minutes on 4 threads.

============================ ===========================================================
View                         How it is made
============================ ===========================================================
GDS                          copy of the merged GDS that DRC and LVS passed
LEF                          abstract with pins, obstructions and the supply pins
Liberty, slow, typ, fast     timing model, one session a corner, from the constraints
                             without their driving cells
Netlist                      with and without supply connections, physical cells left out
SPEF, slow and fast          copies of sign-off's extraction of the same DEF
SDC, func and shift          the constraints evaluated into numbers, with the clock
                             latency that the budgets count from, sourcing no file
============================ ===========================================================

Each folder has ``MANIFEST.csv`` with every file's sha256, size, run and
source. The first 16 digits of each:

::

   rld_engine.gds                     54223a5323a40b67
   rld_engine.lef                     a6f2f286c42b5159
   rld_engine.v                       6d3377abc8fdf07c
   rld_engine_fast.lib                73d8ce8f18cfbeb0
   rld_engine_fast.spef               c4b7594d7596b16d
   rld_engine_func.sdc                5035d4a08097230e
   rld_engine_pg.v                    85e0e46f7186f920
   rld_engine_shift.sdc               3c64be021cd0d5bb
   rld_engine_slow.lib                4d6329ebe6ed7649
   rld_engine_slow.spef               25d4020b43fe2653
   rld_engine_typ.lib                 8680c82df201ef5d
   build/rld_engine/results/ihp-sg13g2/rld_engine/eco/6_final.odb d10d2504b2442772
   build/rld_engine/results/ihp-sg13g2/rld_engine/eco/6_final.def 2387f70203b3c1d1
   build/rld_engine/results/ihp-sg13g2/rld_engine/eco/6_final.gds 54223a5323a40b67
   build/rld_engine/results/ihp-sg13g2/rld_engine/eco/6_final.v 9b8a27167910b21a
   build/rld_engine/results/ihp-sg13g2/rld_engine/eco/6_final.sdc 387a757b60c13ce3

   rld_slice.gds                      74b147fc29cff77b
   rld_slice.lef                      a3a6a188d68fd606
   rld_slice.v                        defa4bd9049ff3ff
   rld_slice_fast.lib                 c08cf5b1584afe7f
   rld_slice_fast.spef                49b1f77099bd1068
   rld_slice_func.sdc                 ec09e59b411e39bb
   rld_slice_pg.v                     b4d5da7ba09151d0
   rld_slice_shift.sdc                d68ba3e868059129
   rld_slice_slow.lib                 58d088bf35c72fb6
   rld_slice_slow.spef                b43cde4b2fe27e79
   rld_slice_typ.lib                  b6e68530f943bcd3
   build/rld_slice/results/ihp-sg13g2/rld_slice/eco/6_final.odb fe2caa3f6f493145
   build/rld_slice/results/ihp-sg13g2/rld_slice/eco/6_final.def cb12fff0713374a3
   build/rld_slice/results/ihp-sg13g2/rld_slice/eco/6_final.gds 74b147fc29cff77b
   build/rld_slice/results/ihp-sg13g2/rld_slice/eco/6_final.v 887eab89459d00c3
   build/rld_slice/results/ihp-sg13g2/rld_slice/eco/6_final.sdc f4c4e12016ddcb56

The engine's GDS and DEF are the files of the engine's passing whole run, and
the slice's GDS is the file of the slice's.

Read back
~~~~~~~~~

The engine's LEF and Liberty were read into a timing session of the slice's
routed netlist with the handed-off SPEF and SDC, all four engines linked to
the view. The slice's and the engine's LEF and Liberty were read into
sessions of their own, with their pins compared, and both GDS into KLayout.
Excerpts of ``build/handoff/readback.txt``:

::

   rld_slice func slow: rld_engine: 4 instances, 4 linked to its timing view, 315 signal pins in its abstract
   rld_slice func slow: outputs: setup slack 1.193 ns, hold slack 0.382 ns
   rld_slice shift fast: internal: setup slack 37.126 ns, hold slack 0.098 ns
   rld_engine abstract: supply pin VDD (POWER): 57 on TopMetal1
   rld_slice abstract: supply pin VDD (POWER): 111 on TopMetal2
   rld_slice abstract: supply pin VSS (GROUND): 114 on TopMetal2
   rld_slice gds: rld_slice.gds: top cell rld_slice, bbox (0.000, 0.000) to (2360.000, 2881.000) um, 339 cells, 40 layers, top places 8 RM_IHPSG13_1P_512x64_c2_bm_bist, 4 rld_engine
   rld_slice gds: cell rld_engine has the shapes and children of rld_engine.gds

The slice's supply pins are all on TopMetal2, since the TopMetal1 stripes now
stop at the core. In a small wrapper with its ports at 0 ns from the clock
pin, the slice's fast view shows -0.087 ns of hold. That wrapper gives the
inputs no external delay; the hold budgets of the slice's ports are in the
handed-off SDC, against which the session above reads +0.092 ns at the fast
corner. The views' slacks against their own SDC differ from sign-off's by the
virtual clock's lack of clock-reconvergence credit, by up to 0.31 ns on the
pessimistic side at output ports.

The target failed with a message on a missing source file, and on an engine
GDS cut to 1 MB (``handoff: a view did not read back``).

Hand-off views of the release 1.1 ECO: signoff_5
------------------------------------------------

``make handoff HANDOFF_LAYOUT=threshold HANDOFF_RUN=signoff_5`` built the
views of the engine and of the slice's ECO layout (flow variant
``threshold``), which ``signoff_5`` signed off as ``rld_slice_eco``, in 1.7
minutes, and every view read back. The engine's views are those of
``signoff_4``, from the same database. The first run stopped because the ECO
stage wrote no ``6_final.sdc`` of its own. The ECO target now copies the
constraints of the database it starts from, as the post-route ECO stage does,
and the run was repeated with that file in place.

::

   rld_slice.gds   37727485b73b4441  copy of 6_final.gds
   rld_slice.lef   fbfbe4920228ee0d  write_abstract_lef of 6_final.odb
   rld_slice.v     7f939a2f1f3749c8  write_verilog of 6_final.odb without physical-only cells
   rld_slice gds: cell rld_engine has the shapes and children of rld_engine.gds

The 2K-window derivative (release 1.4)
--------------------------------------

``make handoff VARIANT=_2k HANDOFF_RUN=signoff_16`` built the views of
``rld_engine_2k`` and ``rld_slice_2k`` from the databases that ``signoff_16``
signed off, with the sign-off run's parasitics, and constraints at 8.5 ns
alone (``rld_*_2k_func.sdc``, ``rld_*_2k_shift.sdc``), and read every view
back (``build/handoff/readback_2k.txt``). Their names differ from the released
views', so both sets can share one library. From the read-back::

   rld_slice_2k func slow: rld_engine_2k: 4 instances, 4 linked to its timing view, 315 signal pins in its abstract
   rld_slice_2k func slow: internal: setup slack 1.1 ns, hold slack 0.397 ns
   rld_slice_2k func slow: inputs: setup slack 1.351 ns, hold slack 0.496 ns
   rld_slice_2k func slow: outputs: setup slack 1.423 ns, hold slack 0.428 ns
   rld_slice_2k shift fast: internal: setup slack 37.12 ns, hold slack 0.121 ns
   rld_engine_2k abstract: rld_engine_2k.lef: macro rld_engine_2k, class BLOCK, 1140.0 by 923.0 um
   rld_slice_2k abstract: rld_slice_2k.lef: macro rld_slice_2k, class BLOCK, 3225.0 by 2798.0 um
   rld_slice_2k gds: cell rld_engine_2k has the shapes and children of rld_engine_2k.gds

The slice's SPEF has 13 drivers without parasitics and the engine's 34, the
unread inputs and unused SRAM outputs as in the released views (not traced
again one by one).

``make handoff HANDOFF_RUN=signoff_16`` also built the released design's
views again, with the hand-off targets that now take the design from
``VARIANT``, at both grades, and every view read back
(``build/handoff/readback.txt``).

The spare base (release 1.5): signoff_18
----------------------------------------

``make handoff HANDOFF_RUN=signoff_18`` and ``make handoff VARIANT=_2k
HANDOFF_RUN=signoff_18`` built the views of all four levels from the
databases that ``signoff_18`` signed off and read every one back
(``build/handoff/readback.txt``, ``readback_2k.txt``). Each level's folder now
holds its spare list, ``<level>_spares.csv``, made from the signed-off DEF and
listed in the manifest; the read-back finds every listed spare in the
hand-off netlist with its master::

   spares build/handoff/rld_engine/rld_engine_spares.csv: read, 16 clusters, 224 cells, each in the netlist with its master
   spares build/handoff/rld_slice/rld_slice_spares.csv: read, 32 clusters, 448 cells, each in the netlist with its master
   spares build/handoff/rld_engine_2k/rld_engine_2k_spares.csv: read, 16 clusters, 224 cells, each in the netlist with its master
   spares build/handoff/rld_slice_2k/rld_slice_2k_spares.csv: read, 32 clusters, 448 cells, each in the netlist with its master
   rld_slice func_143 slow: internal: setup slack 0.466 ns, hold slack 0.392 ns
   rld_slice shift fast: internal: setup slack 37.419 ns, hold slack 0.1 ns

The SPEF files now count 228 drivers without parasitics in the released
engine, 226 in the derivative's and 396 in each slice, against 34 and 13 in
the derivative's views of release 1.4. Each cluster adds 12: the open outputs
of its eleven gates and the unused ``Q_N`` of its flop, 192 in an engine and
384 in a slice. The rest are the unread inputs and unused SRAM outputs as
before, not traced again one by one.
