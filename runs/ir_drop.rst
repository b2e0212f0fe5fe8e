Static drop of the slice and its engines
========================================

The specification allows 3% of static drop on each rail. The drop inside an
engine adds to the drop of the top's grid at the engine's pins, so the plan
gives each level 1.5% (*Ourinhos-RLD plan*, section Power), and each level's
sign-off holds it to that. ``make ir-drop`` then adds the worst drop of both
levels on each rail and holds the sum to 3%.

The documents cite the figures of ``make signoff`` at ``22df981`` (run
``signoff_8``) for release 1.2, given first below, and those of ``signoff_4``
for release 1.1. Those of ``signoff_3`` follow as its record.

signoff_8
---------

The engine's figures come from ``engine_signoff_8`` and the top's from
``slice_signoff_8``, on the routed layouts of release 1.2 (DEF
``f4950f7c7fa2...`` and ``2d9c31f3d649...``). Both levels signed off with
PASS. The top's power check notes ``each rld_engine counts with the 9.194 mW
of its own run``. The analyses, the corner and the scripts are as for
``signoff_3``.

==== =================== =================== =================== ======
Rail Engine              Top                 Sum                 Limit
==== =================== =================== =================== ======
VDD  0.0249% (0.299 mV)  0.0935% (1.12 mV)   0.118% (1.42 mV)    3%
VSS  0.0252% (0.302 mV)  0.1053% (1.26 mV)   0.131% (1.56 mV)    3%
==== =================== =================== =================== ======

::

   engine  drop/VDD  0.024917 % (at most 1.5), 0.299 mV at clkbuf_0_clk (991.44, 823.532)
   engine  drop/VSS  0.025167 % (at most 1.5), 0.302 mV at clkbuf_2_4_0_clk (1022.64, 457.769)
   top     drop/VDD  0.0935 % (at most 1.5), 1.12 mV at clkbuf_1_0_0_clk (1193.35, 736.659)
   top     drop/VSS  0.10533 % (at most 1.5), 1.26 mV at u_bank0.u_sram_clock11754 (1191.6, 741.269)
   VDD          0.0249       0.0935       0.1184        1.419          3.0
   VSS          0.0252       0.1053       0.1305        1.562          3.0
   static drop: PASS

Both levels stay far inside their 1.5%, and the sum uses about 4% of the
specification's 3%. The power fell by 38%, the top's from 96.32 to 59.74 mW
and each engine's from 16.98 to 9.19 mW, yet every worst drop rose a little,
by 0.03 to 0.15 mV. The worst points moved to the clock trees. In the engine
the worst VDD point is the root buffer of its tree, beside the clock pin at
the north edge of the master. In the top both rails peak in the 40 um gap
between the south engines, where the trunk rises from the clock pin, at a
buffer of the tree and at a cell of bank 0's early branch. In release 1.2
the trunk's delay stages and the taps of the early branches lie along that
wire. The cause of the rise was not traced further. The engines see 0.074 mV
on each rail, about half of release 1.1's 0.137 mV, in step with their
power. Of the top's 59.74 mW the four engines bring 36.78 mW.

================= ==================== ====================
Figure            ``signoff_4``        ``signoff_8``
================= ==================== ====================
Engine, VDD       0.240 mV             0.299 mV
Engine, VSS       0.269 mV             0.302 mV
Top, VDD          0.97 mV              1.12 mV
Top, VSS          1.18 mV              1.26 mV
Sum, VDD          0.101% (1.21 mV)     0.118% (1.42 mV)
Sum, VSS          0.120% (1.45 mV)     0.131% (1.56 mV)
Top's power       96.32 mW             59.74 mW
Engine's power    16.98 mW             9.19 mW
Drop at engines   0.136 to 0.137 mV    0.074 mV
================= ==================== ====================

What the sum leaves out, listed at the end, holds for this run as well.

signoff_4
---------

The engine's figures come from ``engine_signoff_4`` on the routed engine of
``engine_final_4`` (DEF ``7aa5bcd3a818...``), and the top's from
``slice_signoff_4`` on the routed top of ``slice_route_7`` (DEF
``d01ea62af3de...``). Both levels signed off with PASS. The top's power check
notes ``each rld_engine counts with the 16.98 mW of its own run``. The
analyses, the corner and the scripts are as for ``signoff_3``.

==== =================== =================== =================== ======
Rail Engine              Top                 Sum                 Limit
==== =================== =================== =================== ======
VDD  0.0200% (0.240 mV)  0.0808% (0.97 mV)   0.101% (1.21 mV)    3%
VSS  0.0224% (0.269 mV)  0.0979% (1.18 mV)   0.120% (1.45 mV)    3%
==== =================== =================== =================== ======

::

   engine  drop/VDD  0.02 % (at most 1.5), 0.24 mV at _23160_ (533.17, 174.211)
   engine  drop/VSS  0.022417 % (at most 1.5), 0.269 mV at clkbuf_leaf_209_clk (560.044, 775.277)
   top     drop/VDD  0.080833 % (at most 1.5), 0.97 mV at clkbuf_leaf_122_clk (1262.86, 1333.85)
   top     drop/VSS  0.097917 % (at most 1.5), 1.18 mV at rebuffer3365 (820.601, 1602.93)
   VDD          0.0200       0.0808       0.1008        1.210          3.0
   VSS          0.0224       0.0979       0.1203        1.449          3.0
   static drop: PASS

Both levels stay far inside their 1.5%, and the sum uses about 4% of the
specification's 3%. The top's VDD drop fell by 0.12 mV and its VSS drop rose
by 0.08 mV, where the worst point moved to a buffer of the new layout. The
engines see 0.136 to 0.137 mV on each rail, as before. The top's power is
96.32 mW, of which the four engines bring 67.92 mW.

================= ==================== ====================
Figure            ``signoff_3``        ``signoff_4``
================= ==================== ====================
Engine, VDD       0.254 mV             0.240 mV
Engine, VSS       0.248 mV             0.269 mV
Top, VDD          1.09 mV              0.97 mV
Top, VSS          1.10 mV              1.18 mV
Sum, VDD          0.112% (1.34 mV)     0.101% (1.21 mV)
Sum, VSS          0.113% (1.35 mV)     0.120% (1.45 mV)
Top's power       96.64 mW             96.32 mW
Engine's power    17.01 mW             16.98 mW
Drop at engines   0.137 mV             0.136 to 0.137 mV
================= ==================== ====================

What the sum leaves out, listed at the end, holds for this run as well.

signoff_3
---------

The figures are from ``make signoff`` at ``aa73c5a`` (run ``signoff_3``). The
engine's come from ``engine_signoff_3`` on the routed engine of
``engine_final_3``, the same layout as ``engine_final_2``, and the top's from
``slice_signoff_3`` on the routed top of ``slice_route_6`` (DEF
``cb12fff07133...``). Both levels signed off with PASS. The top's
configuration names the engine's report, and its power check notes ``each
rld_engine counts with the 17.01 mW of its own run``, so no scratch
configuration is needed. Both analyses are at the typical corner, 1.20 V,
with the activity of the testbench's workload. The sum is by
``scripts/ir_drop.tcl`` at ``6ee38e9``.

==== =================== =================== =================== ======
Rail Engine              Top                 Sum                 Limit
==== =================== =================== =================== ======
VDD  0.0212% (0.254 mV)  0.0907% (1.09 mV)   0.112% (1.34 mV)    3%
VSS  0.0207% (0.248 mV)  0.0918% (1.10 mV)   0.113% (1.35 mV)    3%
==== =================== =================== =================== ======

::

   engine  drop/VDD  0.021167 % (at most 1.5), 0.254 mV at clkbuf_leaf_191_clk (538.54, 679.908)
   top     drop/VDD  0.090667 % (at most 1.5), 1.09 mV at clkbuf_leaf_194_clk (1547.96, 1606.05)
   top     drop/VSS  0.091833 % (at most 1.5), 1.1 mV at clkbuf_17_0_0_clk (808.296, 1527.45)
   VDD          0.0212       0.0907       0.1118        1.344          3.0
   VSS          0.0207       0.0918       0.1125        1.348          3.0
   static drop: PASS

Both levels are far inside their 1.5%, and the sum uses under 4% of the
specification's 3%. The top's worst points are clock buffers at the two edges
of the spine beside the N0 row, VDD beside bank 3 and VSS beside bank 2, and
not at the engines. The top's analysis gives one voltage for each engine,
0.137 mV from the supply on each rail for all four, and none for the engine's
separate pins. The top's power is 96.64 mW, of which the four engines bring
68.04 mW.

Against ``slice_route_2``
~~~~~~~~~~~~~~~~~~~~~~~~~

The engine's figures are unchanged, since its layout is. The top's drop fell
by about 0.08 mV on VDD and 0.13 mV on VSS.

================= ==================== ====================
Figure            ``slice_route_2``    ``slice_route_6``
================= ==================== ====================
Top, VDD          1.174 mV             1.09 mV
Top, VSS          1.232 mV             1.10 mV
Sum, VDD          0.119% (1.43 mV)     0.112% (1.34 mV)
Sum, VSS          0.123% (1.48 mV)     0.113% (1.35 mV)
Top's power       96.99 mW             96.64 mW
Drop at engines   0.137 mV             0.137 mV
================= ==================== ====================

The top's figure for ``slice_route_2`` came from a scratch configuration that
added the engines' power. Its own run of that layout had counted the engines
as 0 mW, because sign-off counts a hardened block's power only where its
timing view or the configuration states it. The sum script fails a top whose
power is less than its four engines', and it did so on that run:

::

   FAIL top: 28.96 mW, less than the 68.04 mW of its 4 engines alone

It also failed on a missing top report, on a report without its ir check and
on a scratch copy with the top's VDD drop raised to 2.998% (``VDD: 3.0190%
together, over 3.0%`` and ``the top drops 2.9978%, over its 1.5%``).

What the sum leaves out
-----------------------

The engine's figure holds all 57 TopMetal1 pin shapes of each rail at the
ideal supply. It leaves out the top's drop at those pins, which the top's
figure holds, and how that drop varies from pin to pin. The top's figure in
turn has one voltage for each engine, so it shows no spread along the
engine's pins either. Adding the two worst figures treats the top's worst
point in the spine as if it fed the engine's worst cell, which errs on the
large side by about 1 mV against the 0.137 mV that the engines see.

Not checked: dynamic drop, current density (sign-off writes the currents but
judges no limit), the package and pads beyond the top's supply pins (111 pin
shapes on VDD and 114 on VSS, all on TopMetal2), which are taken as ideal, and each
engine's own activity, since all four are given the power of the one engine
that the engine's run measures. The power figures rest on a workload run
without cell delays, so glitch power is left out.
