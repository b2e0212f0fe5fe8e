Whole sign-off of release 1.7: signoff_21
=========================================

Release 1.7 is a new base of all four levels of both designs, built from the
folded RTL (``runs/fold_no_prior.rst``) with the spare clusters of release
1.5, all free. It is judged by one ``make signoff`` from a clean clone beside
the lock, with an empty build folder, at ``c964b3b``, the release's freeze.
The engines' flows ran on 8 threads and the tops' on 6, both designs side by
side.

``signoff_21``
--------------

The run started at 21:32 UTC and ended at 22:29 UTC (57 minutes for both
designs, with the unit tests at the end), with exit 0. A local CI run
(``.ci/run`` with an empty HOME, niced beside it) passed in the same time
window::

   SIGNOFF PASS rld_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rld_engine_143: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rld_engine_2k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rld_slice: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rld_slice_143: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rld_slice_2k: 30 passed; not applicable: frozen, rebuilt, faults, record
   every sign-off step passed

The lock check passed in all six, with the six limits files as the locked
set. The engines' routed DEFs and merged GDS files are byte for byte those of
``signoff_18`` and ``signoff_20``, so their figures did not move. The tops'
routed DEFs are the same files as the ones the main build made at the same
commit, so the run repeats.

============================== ================================================ ================================================
Check                          Released design                                  Derivative
============================== ================================================ ================================================
Floorplan checks               PASS, both levels; 16 and 32 clusters; engine    PASS, both levels; 16 and 32 clusters; engine
                               chains of 882 and 883; top chains of 989 (20)    chains of 958; top chains of 1,050 and 1,051
Equivalence, control rule on   equal: engine, slice at ``test_mode`` 0 and 1    equal: engine, slice at ``test_mode`` 0 and 1
GDS cells                      209 and 251 cells, 0 mismatches                  221 and 252 cells, 0 mismatches
Power breakdown                PASS at 8.5 and 7.0 ns                           PASS at 8.5 ns
Engine pin check               0 of 1,260 pins over; +0.0263 ns at              0 of 1,260 pins over; +0.0226 ns at
                               ``u_engine2/disp_data[51]``, +53.59 fF at        ``u_engine3/disp_data[45]``, +57.04 fF at
                               ``u_engine2/disp_credit`` (slow)                 ``u_engine1/req_wdata[4]`` (slow)
Flat timing                    PASS at 8.5 and 7.0 ns: setup +1.416 and         PASS at 8.5 ns: setup +1.084 ns, hold
                               +0.518 ns, hold +0.108 ns; 521 top tree cells,   +0.072 ns; 672 top tree cells, mean arrival
                               mean arrival 1.919 ns                            2.070 ns
Summed static drop             0.132% VDD, 0.149% VSS at 8.5 ns; 0.161% and     0.128% VDD, 0.102% VSS
                               0.181% at 7.0 ns
Scan shift                     4 and 20 chains passed                           4 and 20 chains passed
Flag paths, slow, 8.5 ns       setup +5.064 and +6.663 ns                       setup +6.043 and +7.115 ns
Flag paths, fast               hold +0.801 and +0.371 ns                        hold +0.518 and +0.235 ns
Unit tests and four-state      both designs passed (``make ci-tests``)          (run once for both)
============================== ================================================ ================================================

The flag's paths are the stretch from ``cfg_prior_valid`` to the flag
register and the one from the flag register to bit 59 of the merge register,
in that order in each cell (``make flag-paths``). At 7.0 ns the released
slice keeps +3.564 and +5.163 ns of setup on them.

Figures against release 1.5
---------------------------

=================================== ================= ================= ================= =================
Figure                              Released, 1.5     Released, 1.7     Derivative, 1.5   Derivative, 1.7
=================================== ================= ================= ================= =================
Engine layout                       ``signoff_18``    the same DEF      ``signoff_18``    the same DEF
Top's cells synthesized             16,078            16,089            16,071            16,156
Top's cells placed                  27,515            28,526            28,236            27,734
Top's cell area                     605,712 um2       631,948 um2       623,952 um2       616,031 um2
Slice setup, flat, 8.5 ns           +1.477 ns         +1.416 ns         +1.120 ns         +1.084 ns
Slice setup, flat, 7.0 ns           +0.466 ns         +0.518 ns         -                 -
Slice hold, flat                    +0.100 ns         +0.108 ns         +0.106 ns         +0.072 ns
Slice hold, sign-off                +0.100 ns         +0.108 ns         +0.105 ns         +0.097 ns
Top tree cells                      623               521               571               672
Mean clock arrival, slow            1.881 ns          1.919 ns          2.090 ns          2.070 ns
Power, 8.5 ns                       63.53 mW          63.20 mW          76.54 mW          75.32 mW
Power, 7.0 ns                       77.13 mW          76.74 mW          -                 -
Clock pin slew, typical             118.4 ps          128.2 ps          136.3 ps          116.8 ps
Engine pins, input margin           +0.0086 ns        +0.0263 ns        +0.0300 ns        +0.0226 ns
Engine pins, output load margin     +26.48 fF         +53.59 fF         +42.57 fF         +57.04 fF
Global route, edges over reserve    4                 5                 13                6
=================================== ================= ================= ================= =================

The synthesized counts are sign-off's ``synth_cells``, and the placed counts
its ``placed_cells``, both with the spares. The released top's synthesis took
11 cells more for the flag's register and gates, and the derivative's 85
more, where synthesis built some of the merger's logic differently. The
released top's placed count and area rose with its repair, which took 514
``sg13g2_buf_16`` cells against 82 (``runs/fold_no_prior.rst``).

Thinner margins
---------------

- The derivative's flat hold fell from +0.106 to +0.072 ns at the run input
  (``run_valid`` to a copy of the capture gate), against the bar of
  0.050 ns. Sign-off's own hold of the top is +0.097 ns.
- The derivative's top tree took 672 cells against the limit of 700 (571 on
  the release 1.5 base). Its leaves are large buffers again, as in release
  1.5 (``runs/slice_power_rise.rst``).
- The derivative's least input margin at the engine pins is +0.0226 ns at
  ``u_engine3/disp_data[45]``, under the ECO's aim of about 0.025 ns at
  sign-off. Its driver is an inverter that also feeds engine 1's buffer, and
  the ECO's reroute slowed its edge after the rule had judged it
  (``runs/engine_pins.rst``).

- The released slice's clock pin slew at the typical corner rose from 118.4
  to 128.2 ps, against the 7.0 ns grade's 135 ps.

Hand-off
--------

After the run, ``make handoff`` and ``make handoff VARIANT=_2k`` built the
views of all four levels in the same clone from ``signoff_21``'s databases,
with their manifests, and read them back once with no failure (the views
carry the run name ``c964b3b-unrecorded``, since ``HANDOFF_RUN`` was not
set). Every spare list gives every spare as free::

   spares build/handoff/rld_engine/rld_engine_spares.csv: read, 16 clusters, 224 cells, 0 used, ...
   spares build/handoff/rld_slice/rld_slice_spares.csv: read, 32 clusters, 448 cells, 0 used, ...
   spares build/handoff/rld_engine_2k/rld_engine_2k_spares.csv: read, 16 clusters, 224 cells, 0 used, ...
   spares build/handoff/rld_slice_2k/rld_slice_2k_spares.csv: read, 32 clusters, 448 cells, 0 used, ...

The whole read-back is in ``runs/signoff_21/handoff_readback.txt``. In the
released slice's views the internal setup slack at the slow corner is
+2.018 ns at 8.5 ns and +0.518 ns at 7.0 ns.

What was not run
----------------

Release 1.6's ECO configurations are retired and were not run.

After the run, ``make antenna-strict`` (not a step of ``make signoff``) read
both tops' merged GDS in the same clone, with each diode counted only from
the metal that joins it::

   antenna strict: build/rld_slice/results/ihp-sg13g2/rld_slice/eco/6_final.gds (rld_slice): 0 markers
   antenna strict: build/rld_slice_2k/results/ihp-sg13g2/rld_slice_2k/eco/6_final.gds (rld_slice_2k): 0 markers
