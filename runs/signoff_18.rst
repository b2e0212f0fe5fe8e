Whole sign-off of release 1.5: signoff_17 and signoff_18
========================================================

Release 1.5 is the spare base: all four levels of both designs rebuilt with
spare-cell clusters (``runs/spare_cells.rst``), from the RTL of ``0022ba6``.
It is judged by one ``make signoff`` from an empty build folder that builds
both designs side by side, with every own check of both and ``--record``. The
engines' flows ran on 8 threads and the tops' on 6.

=============== =========== ===================================================== ====================================
Run             Commit      Result                                                Fix that followed
=============== =========== ===================================================== ====================================
``signoff_17``  ``722dd33`` all six configurations SIGNOFF PASS; three own steps  ``238d12d``: the breakdown has a
                            failed: the power breakdown at both grades and of     line for the spare cells;
                            the derivative, which found the spare cells in no     ``0463bf2``, ``9f77b6e``: the
                            unit, and the released design's flat timing, whose    released top's leaves aim at
                            top tree took 742 cells against the limit of 700      150 ps, as the derivative's do
``signoff_18``  ``c0bd422`` all six configurations SIGNOFF PASS, and every own    none
                            check of both designs passed
=============== =========== ===================================================== ====================================

The top tree of ``signoff_17``
------------------------------

The released top's tree builder aimed its leaves at the libraries' pace,
84 ps, as it had in every earlier release. On the spare base it built 712
buffers for 5,660 sinks, 602 of them leaves, and the top's tree came to 742
buffers and inverters (512 in release 1.3). The 32 spare flip-flops are not
the cause by themselves: traced up from each one, every spare shares its leaf
with other registers, and only one spare has a leaf buffer of its own. The
tree builder's result moves with every change of the placement, and the
derivative's top had shown the same symptom in release 1.4 (736 cells), cured
by aiming the leaves at 150 ps at the slow corner. The released top now does
the same. At the tree stage it then built 591 buffers, 496 of them leaves, and
the top's tree came to 623 cells, with the registers' skew at 0.133 ns
against 0.204 ns::

   signoff_17  [INFO FLW-0165] 742 clock buffers and inverters, 1833 clock gates, top registers 10 to 11 cells deep
   signoff_18  [INFO FLW-0165] 623 clock buffers and inverters, 1833 clock gates, top registers 10 to 10 cells deep

The clock slew that sign-off judges at the typical corner was 121.6 ps in
``signoff_17``, at a gate copy's register, against 135 ps at 7.0 ns.

``signoff_18``
--------------

``make signoff`` at ``c0bd422``, started at 05:36 UTC and done at 06:30 UTC
(54 minutes for both designs, with the unit tests at the end). It ended with
exit 0::

   SIGNOFF PASS rld_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rld_engine_143: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rld_engine_2k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rld_slice: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rld_slice_143: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rld_slice_2k: 30 passed; not applicable: frozen, rebuilt, faults, record
   every sign-off step passed

The engines and the derivative are those of ``signoff_17``, since nothing of
their flows changed between the two runs: their sign-off figures in
``runs/signoff.csv`` are the same, and the derivative top's netlist is the same
file.

============================== ================================================ ================================================
Check                          Released design                                  Derivative
============================== ================================================ ================================================
Floorplan checks               PASS, both levels; 16 and 32 clusters; engine    PASS, both levels; 16 and 32 clusters; engine
                               51.36% placed (51.01% without spares), chains    51.37% (51.05%), chains of 958; top chains of
                               of 882 and 883; top chains of 988 and 989        1,050 and 1,051
Equivalence                    equal: engine, slice at ``test_mode`` 0 and 1    equal: engine, slice at ``test_mode`` 0 and 1
GDS cells                      209 and 251 cells, 0 mismatches                  221 and 253 cells, 0 mismatches
Power breakdown                PASS at 8.5 and 7.0 ns                           PASS at 8.5 ns
Engine pin check               0 of 1,260 pins over; +0.0086 ns at              0 of 1,260 pins over; +0.0300 ns at
                               ``u_engine0/disp_data[52]``, +26.48 fF at        ``u_engine1/disp_data[50]``, +42.57 fF at
                               ``u_engine2/idle`` (slow)                        ``u_engine0/req_wdata[6]`` (slow)
Flat timing                    PASS at 8.5 and 7.0 ns: setup +1.477 and         PASS at 8.5 ns: setup +1.120 ns, hold
                               +0.466 ns, hold +0.100 ns; 623 top tree cells,   +0.106 ns; 571 top tree cells, mean arrival
                               mean arrival 1.881 ns                            2.090 ns
Summed static drop             0.131% VDD, 0.138% VSS at 8.5 ns; 0.159% and     0.190% VDD, 0.203% VSS
                               0.167% at 7.0 ns
Scan shift                     4 and 20 chains passed                           4 and 20 chains passed
Unit tests and four-state      both designs passed (``make ci-tests``), the     (run once for both)
                               bank map test among them
============================== ================================================ ================================================

Figures against the releases before
-----------------------------------

=================================== ================= ================= ================= =================
Figure                              Released, 1.3     Released, 1.5     Derivative, 1.4   Derivative, 1.5
=================================== ================= ================= ================= =================
Engine setup, 8.5 ns                +1.155 ns         +1.182 ns         +1.214 ns         +1.105 ns
Engine setup, 7.0 ns                +0.655 ns         +0.682 ns         -                 -
Engine hold                         +0.141 ns         +0.144 ns         +0.144 ns         +0.146 ns
Engine insertion, skew              1.124, 0.120 ns   1.099, 0.128 ns   1.130, 0.119 ns   1.156, 0.130 ns
Engine utilization, routed          52.2%             52.4% (52.0%      51.8%             52.2% (51.8%
                                                      without spares)                     without spares)
Engine cells placed                 14,342            14,604 (14,380)   15,539            15,932 (15,708)
Slice setup, flat, 8.5 ns           +1.350 ns         +1.477 ns         +1.100 ns         +1.120 ns
Slice setup, flat, 7.0 ns           +0.473 ns         +0.466 ns         -                 -
Slice hold, flat                    +0.062 ns         +0.100 ns         +0.121 ns         +0.106 ns
Top's own cells placed              26,513            27,515 (27,067)   27,292            28,236 (27,788)
Top tree cells                      512               623               572               571
Mean clock arrival, slow            1.923 ns          1.881 ns          2.084 ns          2.090 ns
Power, 8.5 ns                       66.99 mW          63.53 mW          71.51 mW          76.54 mW
Power, 7.0 ns                       81.34 mW          77.13 mW          -                 -
Global route, edges over reserve    15                4                 9                 13
=================================== ================= ================= ================= =================

Figures in parentheses leave the spares out. The utilization counts the
cells and the SRAMs over the core, from sign-off's cell area. The released
slice's power fell with the top tree's leaves aimed at 150 ps. The
derivative's rose by 5.03 mW, most of it in the top tree's leaves, whose
clock comes in the other sense on this placement (``runs/slice_power_rise.rst``).

Thinner margins
---------------

- Engine pins, released design: the least input transition margin is
  +0.0086 ns at ``u_engine0/disp_data[52]`` (+0.013 ns in release 1.3), and
  the least output load margin +26.48 fF at ``u_engine2/idle`` (+32 fF). An
  engine input's limit is the transition that an ``sg13g2_buf_2`` gives into
  the engine's own load at that pin (0.1072 ns here), and the output's the
  load that the engine's budget allows. Both follow the re-placed engine and
  the top's buffers beside its pins, which the spares moved.
- Engine pins, derivative: the least output load margin is +42.57 fF at
  ``u_engine0/req_wdata[6]`` (+57.85 fF in release 1.4), for the same reason.
- Flat hold of the derivative: +0.106 ns (+0.121 ns in release 1.4), on a
  scan path between two crossbar queue registers at the fast corner, against
  the bar of 0.050 ns.
- Stage 4 of the released bank read at 7.0 ns: +0.466 ns flat (+0.473 ns).

The margins that release 1.3 named as thin grew: the released flat hold is
+0.100 ns (+0.062 ns at the run input in release 1.3, which now has
+0.245 ns at the slow corner and more than +0.100 ns at the fast one), and
engine 0's scan input at 7.0 ns keeps 0.819 ns of its 4.55 ns budget
(0.095 ns), now at ``u_engine1``'s ``scan_in[0]``.

The global route of the released top ends with 4 gcell edges one track over
the reserve (15 in release 1.3), the derivative's with 13 (9 in release 1.4);
the router and sign-off's DRC found no violation in either. It stays in
``signoff/pending``.

After the run
-------------

``make handoff HANDOFF_RUN=signoff_18`` and ``make handoff VARIANT=_2k
HANDOFF_RUN=signoff_18`` wrote both designs' hand-off views, the spare lists
among them, and read every one back (``build/handoff/readback.txt`` and
``readback_2k.txt``). ``make engine-picture slice-picture`` for both designs
drew the routed pictures in ``doc/images/`` with the spare clusters marked.

Not run
-------

The spare gates' own timing is not judged, since their inputs are tied.
After the run, ``make antenna-strict`` read both slices' GDS of this run and
found no marker (``runs/antenna_strict.rst``).
