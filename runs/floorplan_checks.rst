Floorplan checks of both levels
===============================

``make engine-check-floorplan`` held only the engine to its floorplan. The
slice now has ``make slice-check-floorplan`` (``scripts/check_slice_floorplan.tcl``,
with its targets in ``flow/rld_slice/config.mk``), and ``make signoff`` runs
both on the placed databases. The slice's check reads the placed DEF with the
engine's abstract and holds it to:

- a rectangular die with an aspect of at most 1.3, and 12 blocks
- the engine orientations MX, R180, R0 and MY for ``u_engine0`` to ``u_engine3``
- the bank rows, north to south R0 (banks 0 and 1), MX (2, 3), R0 (6, 7) and MX (4, 5), each with its banks west to east
- every plain channel between facing blocks at most 40 um, the spine and the
  bank channels, which hold logic, aside
- run ports on the west edge, result ports on the east, clock, reset, scan and
  ``test_mode`` on the south, with no port outside a group
- no signal pin, wire or layer setting above Metal5

In ``make signoff`` at ``aa73c5a`` (``signoff_3``)::

   floorplan check: rld_slice, 2360 x 2881 um, aspect 1.22, 12 blocks
   floorplan check: engines u_engine0 MX, u_engine1 R180, u_engine2 R0, u_engine3 MY; bank rows north to south R0 (0 1), MX (2 3), R0 (6 7), MX (4 5)
   floorplan check: 6 plain channels of 25.84 to 39.84 um
   floorplan check: pins 44 bottom from 1160.16 to 1199.52 um, 66 right from 1409.10 to 1435.98 um, 66 left from 1409.10 to 1470.42 um
   floorplan check: PASS

The engine's check passed in the same run (aspect 1.36, utilization 50.8 %,
chains of 878 and 879 flops). The gap between the engines of a row is
39.84 um, 0.16 um inside the limit, since it is rounded to the site grid.

The slice's check failed on edited copies of the placed DEF: one engine turned
from MY to R0 and a result port moved to the west edge (2 faults), a notched
and taller die with an engine moved 10 um, a bank flipped and a pin and a wire
on TopMetal1 (7 faults), and two banks swapped (2 faults). The engine's check
had called a method that does not exist on a routed signal wire and stopped
with an error instead of a fault; it now reads wire layers through a wire
decoder, and reported a TopMetal1 wire added to a copy of the engine's DEF.
