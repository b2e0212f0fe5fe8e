Whole sign-off of release 1.2, second run: signoff_7
====================================================

``make signoff`` was run at ``5175820`` from a clean build, with the fixes that
followed ``signoff_6``. It took 45 minutes. The engine signed off, and every
own check of the project passed: both floorplan checks, the three
equivalence proofs, the GDS cell check, the engine pin check, flat timing
with its clock figures, the summed drop, the scan shift of all 24 chains, the
power breakdown and the unit tests. The slice failed one sign-off check::

   SIGNOFF PASS rld_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 1 of 27483 loaded nets have no or partial parasitics
           (unrouted or open?): _10434_
   SIGNOFF FAIL rld_slice (not signed off): 29 passed; failed: parasitics

The net is whole. It has six pins, and its DEF gives a wire to every one of
them, joined at one point on Metal2. The flow's own extraction of the routed
database, in the final report, gives the net one connected RC network, and
sign-off's LVS of the same GDS passed. Sign-off's extraction reads the DEF,
and in its network the driver's via and its 3.3 um stub are a node apart from
the other five pins. The DEF lists that stub as a path of its own, starting
at the point where the other paths meet, and the extraction joined the other
paths there but not it. This is the reading of one topology, and release
1.2's earlier layouts and every release before had none.

The post-route ECO now routes the nets that ``ECO_REROUTE_NETS`` names again,
and the slice names ``_10434_`` (``22df981``). On the same placement the new
wiring reads back whole, and sign-off's parasitics, slack, clock and
electrical groups pass with the same figures (setup +1.307 ns, hold
+0.090 ns). The net's name belongs to this layout: a new placement can lay
out a net that the DEF reading cuts elsewhere, and then sign-off names it.

The layout of ``signoff_7`` is the one of the fix runs before it, and the
same on 6 and on 8 threads. ``signoff_8`` follows with the reroute.
