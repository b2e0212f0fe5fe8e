Whole sign-off of release 1.2: signoff_8
========================================

``make signoff`` was run at ``22df981`` with a clean work tree, after the
build folders of both levels and of the hand-off had been emptied. It rebuilt
both levels from the RTL of ``1124b51``, ran the floorplan checks and the
equivalence proofs, the sign-off command with ``--record`` on each level, and
every check of the project's own after them. Every step passed, in 43
minutes, with the engine's flow on 8 threads and the slice's on 6::

   SIGNOFF PASS rld_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rld_slice: 30 passed; not applicable: frozen, rebuilt, faults, record
   floorplan check: PASS                    (engine 49.7 %, slice)
   equivalent (exit 0)                      (engine, and the slice with test_mode at 0 and at 1,
                                             each from two cycles of reset)
   gds cells: ...rld_engine/eco/6_final.gds: 205 cells compared, 0 mismatches ... passed
   gds cells: ...rld_slice/eco/6_final.gds: 245 cells compared, 0 mismatches ... passed
   engine pin check: slow, 1260 pins of 4 placements, worst input margin +0.0228 ns ..., 0 over
   engine pin check: fast, 1260 pins of 4 placements, worst input margin +0.0312 ns ..., 0 over
   flat timing: PASS
   static drop: PASS
   4 passed, 0 failed                       (scan shift of the engine's chains)
   20 passed, 0 failed                      (scan shift of the slice's chains)
   every sign-off step passed

The power breakdown of the run is in the power recovery record, and the
sign-off goals of release 1.2 (``power_mw`` at most 86.7 mW,
``clock_latency_ns`` at most 1.40 ns and ``clock_skew_ns`` at most 0.15 ns)
passed with the rest. ``make handoff HANDOFF_RUN=signoff_8`` then built the
hand-off views from this run and read them back (``runs/handoff.rst``).

========================================= ============== =============
Figure                                    Release 1.1    Release 1.2
                                          (signoff_5)    (signoff_8)
========================================= ============== =============
Slice power with its engines              96.32 mW       59.74 mW
Engine power                              16.98 mW       9.19 mW
Engine setup, slow                        +1.338 ns      +1.114 ns
Engine hold, fast                         +0.081 ns      +0.020 ns
Slice setup, slow, top alone              +0.771 ns      +1.307 ns
Slice hold, fast, top alone               +0.082 ns      +0.090 ns
Flat setup, slow                          +0.770 ns      +1.303 ns
Flat hold, fast                           +0.082 ns      +0.020 ns
Engine clock latency, slow                1.968 ns       1.133 ns
Engine clock skew                         0.090 ns       0.139 ns
Slice clock latency (top registers)       2.954 ns       2.113 ns
Slice clock skew (top registers)          0.365 ns       0.166 ns
Clock slew at typical, engine and slice   53, 55 ps      125, 147 ps
Engine synthesized cells                  15,115         8,967
Top synthesized cells                     18,593         16,078
Placed cells, engine and top              18,163, 27,549 13,356, 26,530
Engine utilization, routed                52.0 %         50.2 %
Global route overflow, slice              3 edges        3 edges
Static drop, VDD and VSS summed           0.101, 0.120 % 0.118, 0.131 %
Mutants, engine (all, control)            86.7, 90 %     90, 95 %
Mutants, slice (all, control)             96.7, 95 %     93.3, 95 %
Workload, runs per 1,000 cycles           981            981
========================================= ============== =============

Both levels' layouts are those of the checks made before the run. The
slice's DEF has the sha256 of the layout checked on 6 threads after
``signoff_7`` (``2d9c31f3d649...``), and every sign-off figure of the engine
and the slice equals ``signoff_7``'s, but for the one rerouted net's
parasitics.

Not checked
-----------

The close-mark test (``tests/close_marks``) ran in the run's unit tests and
passed; sign-off's mutant run does not read it, so its survivor still counts
there. The hand-off views were built after the run. The run reads every
layout at the three corners that sign-off defines, and power at the typical
one alone.
