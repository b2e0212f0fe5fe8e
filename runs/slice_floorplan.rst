Slice floorplan from the first synthesis
========================================

The first complete top level (RTL at ``91e1059``) synthesized to 18,139 cells
of its own, 5,499 of them registers, with 386,984 um2 of cell area besides the
eight banks and the four engines. The estimate is 14,000 cells and the ceiling
28,000, so the count is 30% over the estimate and well inside the ceiling.
Registers are most of it: the merger's four result queues hold 2,048 bits, the
crossbar's request queues about 1,250 and its bank request registers 600, and
the read-data and return registers 768. About 5,600 ``sg13g2_a22oi_1`` cells form
the queue read selects and the 8:1 return select. At ``edc0db8`` the top has
18,611 cells, 5,628 registers and 398,218 um2.

Synthesis at ``edc0db8`` reported 18,623 cells, 12 of them the banks and the
engines, with 5,628 registers, and estimated 0.33 ns to spare at 8.5 ns.

The engine is placed from a provisional abstract until its own flow writes
one: the outline of the engine's floorplan with its 315 ports on Metal4 in a
420 um group at the east end of the north edge, its supply pins as TopMetal1
straps, and a timing view in which every port is a register pin (1.6 ns from
clock to output and 0.35 ns of setup at the slow corner, 0.55 ns from clock to
output and 0.15 ns of hold at the fast one). ``slice_place_7`` is the first run
on the views that the engine's own flow wrote from its routed layout.

Outline
-------

The width follows from two engines side by side and a 40 um gap for the clock,
reset and test pins: 2 x 1,140 + 40 um is the core width of 2,319.84 um, and
the bank columns sit flush with the engines' outer edges, which leaves a spine
of 750.88 um. The height follows from two engine rows and the middle band of
four bank rows, two 140 um channels and the 60 um central band. Each row starts
on the first row of sites at or above its planned distance, so the channels
are 141.30 um and the central band 61.92 um. The band is centred between the
engine rows.

The engine grew twice while the top was laid out, and the top grew with it.

============================ ================ ================ ================
Engine outline               1,140 x 820 um   1,140 x 832 um   1,140 x 892 um
============================ ================ ================ ================
Top die                      2,360 x 2,850 um 2,360 x 2,874 um 2,360 x 2,991 um
Aspect                       1.21             1.22             1.27
Gaps south and north         30.50, 24.12 um  26.06, 27.90 um  26.54, 27.90 um
Gap between engines          39.84 um         39.84 um         39.84 um
============================ ================ ================ ================

The aspect limit of 1.3 allows the engine another 40 um of height at most
before the top must grow in width as well.

Since the engine's outline moves with each of its runs, the flow now takes the
core height from the engine's abstract: two engine rows, the middle band of
1,109.88 um and two gaps of 27 um, rounded up to whole rows. On the engine's
views at 1,140 x 836 um (``slice_place_8``, the first run by ``make
slice-place``) the die is 2,360 x 2,881 um, aspect 1.22, with gaps of 25.84
and 27.90 um; placed slack is +0.83 ns, +16.26 ns in shift, and the global
route leaves one overflowed gcell edge.

Checks
------

A global route of the placed design (Metal2 to Metal5, 30% reserve per layer)
used 28.8% of the resources and left 8 overflowed gcell edges on Metal4 in
``slice_place_6``, and 28.1% with one edge in ``slice_place_7``, so the
floorplan routes.

::

   slice_place_7
   Metal4          321627        109785           34.13%             0 /  0 /  0
   Total          1566568        440649           28.13%             1 /  0 /  1

The core grid's TopMetal2 lands on every engine's TopMetal1 straps with 209 to
228 vias a net, no top TopMetal1 strap crosses an engine, and both supply nets
pass ``check_power_grid``.

Sign-off's early run on the placed DEF passes ``exceptions`` and
``constrained`` in both modes. Its ``sdc`` check fails until the sign-off
configuration gives a port entry for every port and mode that the locked
limits leave out: the drivers of ``clk`` and ``rst_n``, the scan ports in
``func`` and the run and result ports in ``shift``. With those entries and the
engine's views added in a scratch copy of the configuration, the early run on
``slice_place_7`` ends ``SIGNOFF PARTIAL`` with lock, exceptions, constrained
and sdc passed.

Not checked yet: the grid's static drop, which needs the engines' power, and
everything from the clock tree on.
