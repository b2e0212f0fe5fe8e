Whole sign-off of release 1.3: signoff_11 to signoff_14
========================================================

Release 1.3 is signed off by one ``make signoff`` from an empty build folder
that builds each level once at 7.0 ns and judges it by both configurations of
its level (8.5 and 7.0 ns), with every own check at both grades. Four such
runs were made in this session, each at a clean commit of main, with
``build/`` pointing at an empty folder, the engine's flow on 8 threads and the
slice's on 6.

The runs
--------

=============== =========== ===================================================== ====================================
Run             Commit      Result                                                Fix that followed
=============== =========== ===================================================== ====================================
``signoff_11``  ``e3f49fb`` both engine configurations SIGNOFF PASS; the slice's     ``5f0583c``: the inverter fold only
                            clock tree step stopped (FLW-0179, no trunk net       where the branches tap above it
                            before the banks' aim), so no slice step ran
``signoff_12``  ``2bd489a`` ``rld_engine``, ``rld_engine_143`` and ``rld_slice``  ``5179a94``: the ECO holds the
                            SIGNOFF PASS; ``rld_slice_143`` SIGNOFF FAIL on its   engine pins to the engine's
                            mutant group alone ("Text file busy" on its own       constraints
                            bench script); the engine pin check failed on 3 pins
``signoff_13``  ``5179a94`` all four SIGNOFF PASS; every own check passed but the    ``87117f4``: breakdown rules for
                            power breakdown at both grades (2 ECO buffers that    the ECO's buffers; ``7d583db``: the
                            no rule named)                                        summed drop at both grades
``signoff_14``  ``7d583db`` all four SIGNOFF PASS and every own check passed
=============== =========== ===================================================== ====================================

In ``signoff_12`` the mutant group ended with an error inside the sign-off
command: "the bench did not start: prlimit: failed to execute
.../mutants/bench0/case=workload.sh: Text file busy", a script that the
command writes and starts itself. Its cause was not traced further. The other three
configurations of the same run, and the same configuration in ``signoff_13``
and ``signoff_14``, ran that group through. It is listed, and it was not
worked round.

``signoff_14``
--------------

``make signoff`` at ``7d583db``, started at 21:36 UTC and done at
22:11 UTC (35 minutes)::

   SIGNOFF PASS rld_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rld_engine_143: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rld_slice: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rld_slice_143: 30 passed; not applicable: frozen, rebuilt, faults, record
   floorplan check: PASS                    (engine 51.2 % placed, slice, channels 25.84 to 39.84 um)
   equivalent (exit 0)                      (engine, and the slice with test_mode at 0 and at 1)
   gds cells: ...rld_engine/eco/6_final.gds: 209 cells compared, 0 mismatches ... passed
   gds cells: ...rld_slice/eco/6_final.gds: 247 cells compared, 0 mismatches ... passed
   power breakdown: PASS, sums within 0.001 mW of report.json      (both levels, 8.5 and 7.0 ns)
   engine pin check: slow, 1260 pins of 4 placements, worst input margin +0.0130 ns
                     at u_engine0/disp_data[50], worst output margin +32.20 fF at u_engine2/idle, 0 over
   engine pin check: fast, 1260 pins of 4 placements, worst input margin +0.0300 ns
                     at u_engine3/disp_data[47], worst output margin +78.01 fF at u_engine2/idle, 0 over
                                            (the same at both grades)
   flat timing: PASS                        (8.5 ns)
   flat timing: PASS                        (7.0 ns)
   static drop: PASS                        (8.5 ns: 0.129 % VDD, 0.138 % VSS)
   static drop: PASS                        (7.0 ns: 0.157 % VDD, 0.168 % VSS)
   4 passed, 0 failed                       (scan shift of the engine's chains)
   20 passed, 0 failed                      (scan shift of the slice's chains)
   every sign-off step passed

The goals of the grade configurations passed with the rest: ``power_mw`` at
most 86.7 mW on ``rld_slice_143`` (81.34 mW), ``hold_slack_ns`` at least
0.050 ns on both grade configurations (+0.141 ns engine, +0.071 ns slice),
and release 1.2's ``clock_latency_ns`` and ``clock_skew_ns`` on both engine
configurations (1.124 and 0.120 ns).

Same layouts as signoff_13
--------------------------

``signoff_13`` (``5179a94``) and ``signoff_14`` made the same files after the
post-route ECO at both levels, byte for byte (``6_final.def``, ``6_final.gds``
and ``6_final.v``), and the same figures in every sign-off configuration;
only the power breakdown and the summed drop, which ``signoff_14`` runs at
both grades, changed between the two commits. ``signoff_13``'s sign-off lines
were the four SIGNOFF PASS above.

Figures
-------

=================================== ================ ================ ================ ================
Figure                              ``rld_engine``   ``rld_engine_    ``rld_slice``    ``rld_slice_
                                                     143``                             143``
=================================== ================ ================ ================ ================
Period                              8.5 ns           7.0 ns           8.5 ns           7.0 ns
Setup slack, slow                   +1.155 ns        +0.655 ns        +1.265 ns        +0.473 ns
Hold slack, fast                    +0.141 ns        +0.141 ns        +0.071 ns        +0.071 ns
Power                               10.63 mW         12.91 mW         66.99 mW         81.34 mW
Clock latency, skew (sign-off)      1.124, 0.120 ns  same             2.003, 0.231 ns  same
Clock pin slew, typical             103.3 ps         same             123.1 ps         same
Cells placed                        14,342           same             26,513           same
Utilization                         52.2%            same             85.2%            same
=================================== ================ ================ ================ ================

The slice's setup at 8.5 ns is that of the top alone, with the engines as
their views. Flat timing (``flat_timing_14``) gives +1.350 ns setup at
8.5 ns and +0.474 ns at 7.0 ns, +0.062 ns hold at both (the run input), and
passes in ``func`` and ``shift`` at both corners at both grades, with no
endpoint below the hold bar of 0.050 ns.

Not checked
-----------

As in release 1.2: sign-off's mutant run does not read the close-mark test,
which passed in the run's unit tests, and power is read at the typical corner
alone. The antenna check of ``make antenna-strict`` was not run on this
release's GDS.
