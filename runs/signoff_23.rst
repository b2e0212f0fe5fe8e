Whole sign-off of release 1.8: signoff_22 and signoff_23
========================================================

Release 1.8 lays out all four levels of both designs again with the reset
taken on clock edges (``runs/reset_edges.rst``). It is judged by one ``make
signoff`` from a clean clone beside the lock, with an empty build folder. The
engines' flows ran on 8 threads and the tops' on 6, both designs side by side.

``signoff_22``, failed
----------------------

``make signoff`` at ``1515a2d``, 06:09 to 06:55 UTC (46 minutes), exit 2.
Every layout was built and every own check of both designs passed, but all
six configurations failed sign-off's gate-level check, and the slices also
failed ``levels`` because their engine's report said FAIL::

   SIGNOFF FAIL rld_engine (not signed off): 28 passed; failed: gatesim
   SIGNOFF FAIL rld_slice (not signed off): 28 passed; failed: gatesim, levels
   fail synth/case=classes: fails from seed1, seed2, seed3, ones: BENCH FAIL: case classes, cycle 2:
   res_valid, res_data moved at 4.250 ns, not at a rising edge of clk (the latest edge was at 12.750 ns)

From a random start the port registers move at the first rising edge
(4.25 ns), which is legal, but the bench's new edge check compared every move
with the latest edge at the first falling edge that it judged, after the
second rising edge. The RTL benches start from zeros and never showed it. The
bench now judges the moves at each rising edge against the edge they came at
(``558110d``), passed gate-level runs of all three designs on the same
netlists (24 of 24 each) and still fails on a copy of the RTL in which
``run_ready`` is cleared by the capture stage::

   BENCH FAIL: case reset_ports, cycle 1188: run_ready moved at 10102.080 ns, not at a rising edge
   of clk (the latest edge was at 10093.750 ns)

``signoff_23``
--------------

``make signoff`` at ``558110d``, 06:58 to 07:43 UTC (45 minutes, with a
local CI run niced beside it), exit 0 (``runs/signoff_23/summary.txt``)::

   SIGNOFF PASS rld_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rld_engine_143: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rld_engine_2k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rld_slice: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rld_slice_143: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rld_slice_2k: 30 passed; not applicable: frozen, rebuilt, faults, record
   every sign-off step passed

The lock check passed in all six. The routed DEFs of all four levels are
byte for byte those of ``signoff_22``, since the bench is no input of the
layout. The engines' sign-off figures are ``signoff_21``'s but for power,
whose workload run is two cycles longer with the longer power-on reset
(10.5087 against 10.5094 mW).

============================== ================================================ ================================================
Check                          Released design                                  Derivative
============================== ================================================ ================================================
Floorplan checks               PASS, both levels; 16 and 32 clusters; engine    PASS, both levels; 16 and 32 clusters; engine
                               chains of 882 and 883; top chains of 989 (17)    chains of 958; top chains of 1,050 and 1,051
                               and 990 (3)
Equivalence, control rule on   equal: engine, slice at ``test_mode`` 0 and 1,   equal: engine, slice at ``test_mode`` 0 and 1,
                               the slice from 6 ticks of reset                  the slice from 6 ticks of reset
GDS cells                      209 and 248 cells, 0 mismatches                  221 and 253 cells, 0 mismatches
Power breakdown                PASS at 8.5 and 7.0 ns                           PASS at 8.5 ns
Engine pin check               0 of 1,260 pins over; +0.0263 ns at              0 of 1,260 pins over; +0.0251 ns at
                               ``u_engine2/disp_data[15]``, +58.52 fF at        ``u_engine0/disp_data[47]``, +77.43 fF at
                               ``u_engine3/close_done`` (slow)                  ``u_engine0/req_wdata[17]`` (slow)
Flat timing                    PASS at 8.5 and 7.0 ns: setup +0.868 and         PASS at 8.5 ns: setup +1.149 ns, hold
                               +0.318 ns, hold +0.094 ns; 531 top tree cells,   +0.091 ns; 594 top tree cells, mean arrival
                               mean arrival 1.864 ns                            2.259 ns
Summed static drop             0.131% VDD, 0.139% VSS at 8.5 ns; 0.159% and     0.152% VDD, 0.136% VSS
                               0.168% at 7.0 ns
Scan shift                     4 and 20 chains passed                           4 and 20 chains passed
Flag paths, slow, 8.5 ns       setup +6.209 and +6.684 ns                       setup +5.978 and +7.071 ns
Flag paths, fast               hold +0.522 and +0.365 ns                        hold +0.524 and +0.263 ns
Unit tests and four-state      both designs passed (``make ci-tests``)          (run once for both)
============================== ================================================ ================================================

Excerpts of the flat timing, engine pin and flag path reports are in
``runs/signoff_23/``.

Figures against release 1.7
---------------------------

=================================== ================= ================= ================= =================
Figure                              Released, 1.7     Released, 1.8     Derivative, 1.7   Derivative, 1.8
=================================== ================= ================= ================= =================
Top's cells synthesized             16,089            16,015            16,156            16,074
Top's registers                     5,629             5,632             5,651             5,654
Top's cells placed                  28,526            28,215            27,734            28,306
Top's cell area                     631,948 um2       610,226 um2       616,031 um2       618,190 um2
Slice setup, flat, 8.5 ns           +1.416 ns         +0.868 ns         +1.084 ns         +1.149 ns
Slice setup, flat, 7.0 ns           +0.518 ns         +0.318 ns         -                 -
Slice setup, sign-off, 8.5 ns       +1.288 ns         +0.995 ns         +1.084 ns         +1.149 ns
Slice hold, flat                    +0.108 ns         +0.094 ns         +0.072 ns         +0.091 ns
Slice hold, sign-off                +0.108 ns         +0.084 ns         +0.097 ns         +0.089 ns
Top tree cells                      521               531               672               594
Mean clock arrival, slow            1.919 ns          1.864 ns          2.070 ns          2.259 ns
Power, 8.5 ns                       63.20 mW          65.89 mW          75.32 mW          74.47 mW
Power, 7.0 ns                       76.74 mW          80.00 mW          -                 -
Clock pin slew, typical             128.2 ps          128.9 ps          116.8 ps          130.1 ps
Engine pins, input margin           +0.0263 ns        +0.0263 ns        +0.0226 ns        +0.0251 ns
Engine pins, output load margin     +53.59 fF         +58.52 fF         +57.04 fF         +77.43 fF
Global route, edges over reserve    5                 4                 6                 15
=================================== ================= ================= ================= =================

The released top's worst flat setup path is now ``run_ready`` (``+0.868`` ns
at 8.5 ns, ``+0.318`` ns at 7.0 ns): its flop, now with a synchronous reset,
is an ``sg13g2_sdfrbpq_1`` that drives five loads of 151 fF with a 0.95 ns
edge ahead of the output buffer, which repair left as it met the flow's
7.0 ns. The released top's power rose by 2.69 mW at 8.5 ns. Its tree is built
of 466 buffers and 65 inverters against 216 and 305 in release 1.7, and its
clock group reads 12.92 mW; the rise was not traced further. The derivative's
mean clock arrival rose to 2.259 ns and its skew to 0.499 ns, against the
limit of 2.60 ns for the mean.

Thinner margins
---------------

- Released slice, flat setup at 7.0 ns: +0.318 ns at ``run_ready`` (+0.518 ns
  in release 1.7, at a bank read).
- Released slice, sign-off hold: +0.084 ns (flat +0.094 ns against the bar of
  0.050 ns).
- The derivative's global route ends with 15 gcell edges one track over the
  reserve against 6 (``signoff/pending``).
- Both clock pin slews at the typical corner, 128.9 and 130.1 ps, are within
  6 ps of the 7.0 ns grade's 135 ps; only the released design is offered at
  7.0 ns.

Hand-off
--------

After the run, ``make handoff`` and ``make handoff VARIANT=_2k`` built the
views of all four levels in the same clone from ``signoff_23``'s databases,
with their manifests, and read them back once with no failure (run name
``558110d-unrecorded``, since ``HANDOFF_RUN`` was not set). Every spare list
gives every spare as free (``runs/signoff_23/handoff_readback.txt``)::

   spares build/handoff/rld_engine/rld_engine_spares.csv: read, 16 clusters, 224 cells, 0 used, ...
   spares build/handoff/rld_slice/rld_slice_spares.csv: read, 32 clusters, 448 cells, 0 used, ...
   spares build/handoff/rld_engine_2k/rld_engine_2k_spares.csv: read, 16 clusters, 224 cells, 0 used, ...
   spares build/handoff/rld_slice_2k/rld_slice_2k_spares.csv: read, 32 clusters, 448 cells, 0 used, ...

``make antenna-strict`` of both slices' GDS after the run found no marker in
either (``runs/antenna_strict.rst``). The traces of the integration notes
were not run in this release.
