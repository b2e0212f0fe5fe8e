Whole sign-off run of the engine: SIGNOFF PASS
==============================================

The routed engine of ``engine_final_2`` (RTL ``ca40424``; the RTL has not
changed since ``edc0db8``, and that commit touched only the dispatcher) was
given to a whole run of the committed configuration, with ``--record``::

    signoff run signoff/rld_engine.toml --record

It took 20.5 minutes, 20 of them in DRC and LVS, with other runs beside it. All
28 checks that apply passed, and the verdict is ``SIGNOFF PASS rld_engine``.
The run wrote its figures to ``runs/signoff.csv``. Since the first run
(``engine_signoff_1``) the configuration gained the files of the routed
engine and the ``[[allow]]`` entry for the unread bits of the dispatched run
word, and the bench gained the stimulus of ``runs/mutants.rst``.

::

   PASS  structure    7 of 7 items passed, 20 s
   PASS  equiv        6 of 6 items passed, 75 s
   PASS  slack        42 of 42 items passed, 78 s
   PASS  rtl          6 of 6 items passed, 127 s
   PASS  gatesim      20 of 20 items passed, 265 s
   PASS  mutants      2 of 2 items passed, 334 s
   PASS  ir           2 of 2 items passed, 394 s
   PASS  lvs          11 of 11 items passed, 565 s
   PASS  drc          3 of 3 items passed, 1225 s
   SIGNOFF PASS rld_engine: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

=============================================== ================ ================
Figure                                          engine_signoff_1 engine_signoff_2
=============================================== ================ ================
Setup slack, func, slow corner                  +1.318 ns        +1.318 ns
Hold slack, func, fast corner                   +0.064 ns        +0.064 ns
Clock latency and skew, slow corner             1.949, 0.095 ns  1.949, 0.095 ns
Mutants caught, all and control                 80%, 90%         86.7%, 90%
Lines and branches covered                      99.1%, 97.8%     99.1%, 97.8%
Power on the workload, static drop              17.0 mW, 0.02%   17.0 mW, 0.02%
Router and DRC violations                       0, 0             0, 0
Verdict                                         FAIL             PASS
=============================================== ================ ================

The drop is the engine's own, with the block fed at all 57 TopMetal1 pin
shapes of each rail. The top's drop to those pins adds to it (see the top's
records).
