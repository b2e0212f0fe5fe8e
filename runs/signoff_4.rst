Whole sign-off of both levels: signoff_4
========================================

``make signoff`` was run at ``d13e0ea`` with a clean work tree, after the
build folder of both levels and of the hand-off had been emptied. It rebuilt
both levels from the RTL (still that of ``edc0db8``), ran the ECO stage, the
floorplan checks and the equivalence proofs of each, the sign-off command with
``--record`` on the engine, the engine's timing views from that run, the top,
the GDS cell check, the sign-off command with ``--record`` on the slice, and
the project's own checks after them. Every step passed, in 49 minutes on 8
threads a level::

   SIGNOFF PASS rld_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   gds cells: .../rld_engine/eco/6_final.gds: 207 cells compared, 0 mismatches in 0 cells, ..., passed
   gds cells: .../rld_slice/eco/6_final.gds: 243 cells compared, 0 mismatches in 0 cells, ..., passed
   SIGNOFF PASS rld_slice: 30 passed; not applicable: frozen, rebuilt, faults, record
   engine pin check: slow, 1260 pins of 4 placements, worst input margin +0.0287 ns at u_engine2/disp_data[31],
     worst output margin +72.09 fF at u_engine3/disp_credit, 0 over
   engine pin check: fast, 1260 pins of 4 placements, worst input margin +0.0289 ns at u_engine2/disp_data[31],
     worst output margin +71.29 fF at u_engine3/disp_credit, 0 over
   flat timing: PASS
   static drop: PASS
   4 passed, 0 failed
   20 passed, 0 failed
   XSTATE PASS
   every sign-off step passed

The layouts are ``engine_final_4`` and ``slice_route_7``. The ECO stage found
nothing to repair at either level. Both sign-off runs wrote their figures to
``runs/signoff.csv``.

What changed since signoff_3
----------------------------

The RTL is unchanged. The changes are in how the layouts are built and
written:

- The GDS of each level is merged by ``scripts/gds_merge.py``, which draws
  every cell once, and ``make gds-check`` compares every cell with the kit's
  or the engine's own GDS (``runs/gds_merge.rst``). The engine's GDS now
  holds 222 cells and the slice's 256, against 261 and 339 in release 1.0,
  and both draw the same geometry as before.
- The engine is closed for 0.25 pF on every output and for an
  ``sg13g2_buf_2`` fed at 2.5074 ns at every input, and the top puts an
  ``sg13g2_buf_4`` beside each of the 648 engine inputs that switch
  (``runs/engine_pins.rst``).
- The top's flow and sign-off time the engines by the engine's hand-off
  views, written one corner a session from sign-off's extraction of the
  routed engine. The slice's sign-off read the same three Liberty files that
  ``make handoff`` then wrote (same sha256).
- The scan stitch orders each read-data register at its bank pin
  (``runs/slice_route.rst``). The chains keep 984 or 985 flops.

============================== ================= =================
Step                           Engine            Slice
============================== ================= =================
Floorplan check                PASS              PASS
Equivalence, placed netlist    EQUIVALENT        EQUIVALENT
GDS cell check                 PASS, 207 cells   PASS, 243 cells
Sign-off                       SIGNOFF PASS      SIGNOFF PASS
Setup slack, slow, top alone   +1.338 ns         +0.771 ns
Hold slack, fast, top alone    +0.081 ns         +0.082 ns
DRC, minutes                   18                16
Power                          16.98 mW          96.32 mW, engines included
Global route overflow, edges   0                 3
Scan chains, shift simulation  4 of 4 pass       20 of 20 pass
============================== ================= =================

Flat timing of the slice with its four engines passed with +0.770 ns of setup
and +0.082 ns of hold (``flat_timing_4``), and the summed static drop is
0.101 % on VDD and 0.120 % on VSS. The four-state check of the RTL passed.

Against signoff_3
-----------------

============================== ============= =============
Figure                         signoff_3     signoff_4
============================== ============= =============
Engine setup, slow             +1.318 ns     +1.338 ns
Engine hold, fast              +0.064 ns     +0.081 ns
Slice setup, slow, top alone   +1.164 ns     +0.771 ns
Slice hold, fast, top alone    +0.073 ns     +0.082 ns
Flat setup, slow               +1.214 ns     +0.770 ns
Flat hold, fast                +0.074 ns     +0.082 ns
Slice clock skew               0.277 ns      0.365 ns
Engine pins over the           not checked   0 of 1,260
constraints, slow              (1,219 over)
Global route overflow, edges   3             3
Static drop, VDD / VSS         0.112 / 0.113 0.101 / 0.120 %
Power, slice with engines      96.64 mW      96.32 mW
============================== ============= =============

The slice's setup slack fell by 0.39 ns. Its worst path now runs inside the
result merger, from a queue's head register to ``merge_data`` (+0.771 ns);
next come the crossbar's arbitration paths from ``head_valid`` (+0.82 ns).
In signoff_3 the run input to its capture registers was worst, at +1.164 ns.
Neither path crosses an engine edge, and the worst flat path across an engine
edge keeps +2.12 ns of setup (``idle`` of engine 1 into the dispatcher). The
layouts were placed anew, and the placer's result moves these paths by
several tenths of a nanosecond from one draw to the next (``runs/slice_route.rst``,
section Bank pin corners, third attempt).

The three overflowed edges moved: two lie in the spine centre and one just
below the spine-side pin corner of bank 6. None lies at the corners of banks
7 and 3 any more. Detailed routing leaves no violation.

Sign-off's notes
----------------

At the slice the engines are black boxes in DRC and LVS, covered by the
engine's passing run on the same GDS, and the kit's SRAMs are black boxes at
both levels. The slice's DRC leaves out the kit's extra rules, as a release
does over 10,000 cells; the engine's runs them. The power figures come from
activity without cell delays, so glitch power is left out. The slice is timed
with the engines as their Liberty views; flat timing covers the paths inside
them. The equivalence and rtl checks compare with ``scan_en`` at 0, and leave
the scan outputs out.

The hand-off views of both levels were built from these layouts by
``make handoff HANDOFF_RUN=signoff_4`` in 1.6 minutes, and every view read
back (``runs/handoff.rst``).
