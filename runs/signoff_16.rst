Whole sign-off of release 1.4: signoff_15 and signoff_16
========================================================

Release 1.4 is judged by one ``make signoff`` from an empty build folder that
builds both designs, each in a make of its own, side by side: the released
design (``rld_engine``, ``rld_slice``, judged at 8.5 and 7.0 ns) and the
2K-window derivative (``rld_engine_2k``, ``rld_slice_2k``, at 8.5 ns), with
every own check of both and ``--record``. The engines' flows ran on 8 threads
and the tops' on 6.

=============== =========== ===================================================== ====================================
Run             Commit      Result                                                Fix that followed
=============== =========== ===================================================== ====================================
``signoff_15``  ``2a9caad`` the three engine configurations SIGNOFF PASS; the     ``a6b7a8b``: each design's make
                            derivative's top synthesized against the released     starts without the other's engine
                            engine's views, which the first make had put in the   views in its environment
                            environment, and stopped (no rule for
                            ``build/handoff/rld_engine/rld_engine_2k_slow.lib``);
                            stopped by hand once seen
``signoff_16``  ``a6b7a8b`` all six configurations SIGNOFF PASS; every own check  the derivative's equivalence proof
                            passed but the derivative top's equivalence proof,    stays in ``signoff/pending``
                            which ended undecided
=============== =========== ===================================================== ====================================

``signoff_16``
--------------

``make signoff`` at ``a6b7a8b``, started at 02:00 UTC and done at 02:45 UTC
(45 minutes for both designs). Two commits that changed only
``signoff/pending`` and ``tools/README.rst`` landed while it ran. The run ended
with exit 2 on the one failed step::

   SIGNOFF PASS rld_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rld_engine_143: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rld_engine_2k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rld_slice: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rld_slice_143: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rld_slice_2k: 30 passed; not applicable: frozen, rebuilt, faults, record
   FAIL make slice-check-floorplan slice-equivalence VARIANT=_2k

The own checks, released design and derivative:

============================== ================================================ ================================================
Check                          Released design                                  Derivative
============================== ================================================ ================================================
Floorplan checks               PASS, both levels                                PASS, both levels (engine 51.0% placed; 4 plain
                                                                                channels of 25.78 to 26.42 um, 4 logic channels
                                                                                of 60.00 to 60.32 um)
Equivalence                    equal: engine, slice at ``test_mode`` 0 and 1    engine equal; slice undecided at ``test_mode``
                                                                                0 and 1 (``signoff/pending``)
GDS cells                      209 and 247 cells, 0 mismatches                  224 and 252 cells, 0 mismatches
Power breakdown                PASS at 8.5 and 7.0 ns                           PASS at 8.5 ns
Engine pin check               0 of 1,260 pins over; +0.0130 ns, +32.20 fF      0 of 1,260 pins over; +0.0288 ns at
                               (slow)                                           ``u_engine2/disp_data[49]``, +57.85 fF at
                                                                                ``u_engine1/close_done`` (slow)
Flat timing                    PASS at 8.5 and 7.0 ns                           PASS at 8.5 ns: setup +1.100 ns, hold +0.121 ns;
                                                                                572 top tree cells, mean arrival 2.084 ns
Summed static drop             PASS at both grades                              0.110% VDD, 0.114% VSS
Scan shift                     4 and 20 chains passed                           4 and 20 chains passed (954 flops an engine
                                                                                chain, 20 slice chains within 0.2%)
Unit tests and four-state      both designs passed (``make ci-tests``)          (run once for both)
============================== ================================================ ================================================

The released design's figures in every sign-off row of ``runs/signoff.csv``,
and its pin check and flat timing, are those of ``signoff_14``: the released
RTL synthesizes to release 1.3's netlists and its flow is unchanged in effect,
so its layouts come out as before.

The derivative's goals passed with the rest: ``bench_runs_per_kcycle`` at least
980 (990), ``power_mw`` at most 86.7 mW (71.51 mW), the outlines
(``die_area_um2``, 1,052,220 and 9,023,550 um2) and release 1.2's engine
clock targets (insertion 1.130 ns, skew 0.119 ns).

After the run, ``make handoff VARIANT=_2k HANDOFF_RUN=signoff_16`` wrote the
derivative's hand-off views and read every one back
(``build/handoff/readback_2k.txt``), and ``make engine-picture slice-picture
VARIANT=_2k`` drew ``doc/images/engine_2k_routed.png`` and
``doc/images/slice_2k_routed.png``. ``make antenna-strict VARIANT=_2k`` found
no marker on this run's slice GDS (``runs/antenna_strict.rst``).
