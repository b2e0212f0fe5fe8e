Whole sign-off of both levels: signoff_3
========================================

``make signoff`` was run at ``aa73c5a`` with a clean work tree, after the
whole build folder had been emptied. It rebuilt both levels from the RTL,
ran the ECO stage, the floorplan checks and the equivalence proofs of each,
the sign-off command with ``--record`` on the engine and then on the slice,
and the project's own checks after them. Every step passed, in 63 minutes on
8 threads a level::

   SIGNOFF PASS rld_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rld_slice: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat timing: PASS
   static drop: PASS
   20 passed, 0 failed
   XSTATE PASS
   every sign-off step passed

The layouts are ``engine_final_3`` and ``slice_route_6``. The ECO stage found
nothing to repair at either level (``runs/eco.rst``). Both sign-off runs wrote
their figures to ``runs/signoff.csv``.

============================== ================= =================
Step                           Engine            Slice
============================== ================= =================
Floorplan check                PASS              PASS
Equivalence, placed netlist    EQUIVALENT        EQUIVALENT
Sign-off                       SIGNOFF PASS      SIGNOFF PASS
Setup slack, slow, top alone   +1.318 ns         +1.164 ns
Hold slack, fast, top alone    +0.064 ns         +0.073 ns
DRC, minutes                   22                26
Power                          17.01 mW          96.64 mW, engines included
Scan chains, shift simulation  4 of 4 pass       20 of 20 pass
============================== ================= =================

Flat timing of the slice with its four engines passed with +1.214 ns of setup
and +0.074 ns of hold, and the summed static drop is 0.112 % on VDD and
0.113 % on VSS (``runs/flat_timing.rst``, ``runs/ir_drop.rst``). The
four-state check of the RTL passed.

Sign-off's notes
----------------

Some checks state what they left out. At the slice the engines are black
boxes in DRC and LVS, covered by the engine's passing run on the same GDS,
and the kit's SRAMs are black boxes at both levels. The slice's DRC leaves out
the kit's extra rules, as a release does over 10,000 cells; the engine's runs
them. The power figures come from activity without cell delays, so glitch
power is left out. The slice is timed with the engines as their Liberty
views; flat timing covers the paths inside them. The equivalence and rtl
checks compare with ``scan_en`` at 0, and leave the scan outputs out.

The hand-off views of both levels were built from these layouts by
``make handoff HANDOFF_RUN=signoff_3`` in 1.7 minutes (``runs/handoff.rst``).
