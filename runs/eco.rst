Post-route ECO stage
====================

Each level has a scripted ECO stage on its routed database, run by
``make engine-eco`` and ``make slice-eco`` and by ``make signoff`` ahead of
sign-off. It works in the flow variant ``eco``: ``flow/scripts/eco.tcl`` loads
the routed database of the variant ``base`` with its extracted parasitics,
reports setup and hold slack and the slew, capacitance and fanout violations,
and repairs when any of them fails. The repair removes the fillers, runs
``repair_design`` and ``repair_timing`` for setup and hold inside an
incremental global route, legalizes, destroys the wires of every cell that is
new, resized or moved, routes again in detail, and places the fillers. The
flow's final report then extracts the result again and writes the DEF, the
netlist and the SPEF, and the GDS is merged as in ``runs/gds_merge.rst``.
Sign-off reads the files of the variant ``eco``.

What it changed
---------------

Nothing, at either level. Both routed databases meet every target with their
extracted parasitics, so each is passed on as it is::

   engine  [INFO FLW-0190] routed: setup 1.277 ns, hold 0.077 ns, 0 slew, 0 capacitance and 0 fanout violations
           [INFO FLW-0191] nothing to repair, the routed database is passed on unchanged
   slice   [INFO FLW-0190] routed: setup 0.619 ns, hold 0.065 ns, 0 slew, 0 capacitance and 0 fanout violations
           [INFO FLW-0191] nothing to repair, the routed database is passed on unchanged

The DEF, netlist and GDS of the engine's ECO equal those of its routed
database. These slacks take the one extracted SPEF at both corners; sign-off
extracts each corner on its own.

The repair path
---------------

Since neither level needs a repair, the path was run once on the engine in a
scratch variant, with ``ECO_HOLD_TARGET=0.15`` asking for 0.15 ns of hold
slack against the 0.077 ns it has. It took 14 s::

   [INFO RSZ-0046] Found 387 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 621 hold buffers.
   [INFO FLW-0192] 756 cells new, resized or moved
   [INFO DRT-0199]   Number of violations = 0.

The router repaired 21 antenna violations on the rerouted nets, and the final
report's worst hold slack after extraction was 0.15 ns. That database was not
used further.
