Static drop of the slice and its engines
========================================

The specification allows 3% of static drop on each rail. The drop inside an
engine adds to the drop of the top's grid at the engine's pins, so the plan
gives each level 1.5% (*Ourinhos-RLD plan*, section Power), and each level's
sign-off holds it to that. ``make ir-drop`` then adds the worst drop of both
levels on each rail and holds the sum to 3%.

The engine's figure is from its whole sign-off run, ``engine_signoff_2``, on
the routed engine of ``engine_final_2``. The top's is from a sign-off run of
its power and drop checks on the routed top of ``slice_route_2`` (DEF
``f42c241a0045...``), with a scratch configuration that adds the layout's
files and gives each engine the 17.009 mW of its own run. Both are at the
typical corner, 1.20 V, with the activity of the testbench's workload. The sum
is by ``scripts/ir_drop.tcl`` at ``6ee38e9``.

==== =================== =================== =================== ======
Rail Engine              Top                 Sum                 Limit
==== =================== =================== =================== ======
VDD  0.0212% (0.254 mV)  0.0978% (1.174 mV)  0.119% (1.43 mV)    3%
VSS  0.0207% (0.248 mV)  0.1027% (1.232 mV)  0.123% (1.48 mV)    3%
==== =================== =================== =================== ======

::

   engine  drop/VDD  0.021167 % (at most 1.5), 0.254 mV at clkbuf_leaf_191_clk (538.54, 679.908)
   top     drop/VDD  0.097833 % (at most 1.5), 1.17 mV at clkbuf_leaf_317_clk (1533.67, 1311.38)
   top     drop/VSS  0.10267 % (at most 1.5), 1.23 mV at clkbuf_leaf_122_clk (846.604, 1270.46)
   static drop: PASS

Both levels are far inside their 1.5%. The top's worst points are clock
buffers in the spine, beside banks 6 and 7, and not at the engines. The top's
analysis gives one voltage for each engine, 0.137 mV from the supply on each
rail for all four, and none for the engine's separate pins.

Sign-off counts a hardened block's power only where its timing view or the
configuration states it, and the engine's view gives it none. The top's own
run of the same layout therefore counted the engines as 0 mW.

=============================== ================== ==================
Top's run                       Engines at 0 mW    Engines at 17.0 mW
=============================== ================== ==================
Power                           28.96 mW           96.99 mW
Worst drop, VDD                 1.174 mV           1.174 mV
Worst drop, VSS                 1.232 mV           1.232 mV
Drop at the engines             0                  0.137 mV
=============================== ================== ==================

The engines' 68 mW leaves the worst points in the spine unchanged. The sum
script fails a top whose power is less than its four engines', and it did so
on the run without them:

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
judges no limit), the package and pads beyond the top's supply pins, which are
taken as ideal, and each engine's own activity, since all four are given the
power of the one engine that the engine's run measures. The power figures
rest on a workload run without cell delays, so glitch power is left out.
