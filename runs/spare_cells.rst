Spare cell placement
====================

Release 1.5 puts spare-cell clusters into all four levels, ahead of the scan
stitch, so that the next release can change the function on the metal and via
layers alone (*Ourinhos-RLD plan*, section Spare cells and the no-prior flag).
One script, ``flow/scripts/spare_cells.tcl``, serves every level. Each stitch
script sources it first, in the hook after the first global placement.

How the clusters are placed
---------------------------

A cluster is 14 cells in one row, 53.3 um long, with its tie-low cell at the
west end and its tie-high cell at the east end. Each cluster goes to a target
point, and the script searches the rows outward from the point for the
nearest stretch where the whole cluster fits between held cells, hard
blockages and the macros with their halos. The cells are then locked, which
the later global placement, legalization and repair leave alone, and which the
DEF writes as ``FIXED``.

The targets come from queries, with the counts from each level's settings:

- Engine (``SPARE_GRID_ROWS = 4``): one column per scan strip, at the median
  position of the strip's flops along x, as the stitch will cut them, and four
  rows spread evenly over the standard-cell band above the SRAMs' halos. This
  puts four spare flops in each strip.
- Top (``SPARE_GROUPS``): the cells of each named group are halved at the
  median of the longer side until there is one part per cluster, and each
  cluster goes to the centre of its part. Eight go over the crossbar's queues
  (the spine), four over the dispatcher, four over the return select and
  eight over the merger.
- Top (``SPARE_CHANNEL_DEPTH = 40``): one cluster per bank, in the channel
  that the bank's pins face, 40 um from the pin edge at the middle of the
  bank. The read-data registers that are held beside the pins before the next
  global placement keep the first rows, and the hold script now takes the
  sites under the spares out of its free rows.

Trials
------

The first try stopped in the hook twice. The macro halo setting is not
exported to the placement stages, so the script has its own
(``SPARE_MACRO_HALO``), and the database takes ``LOCKED`` where a placement
status of ``FIXED`` was first written. The third try placed the engine's 16
clusters and stitched them::

   [INFO FLW-0160] 16 spare clusters placed and held, 224 cells, 3222 um2
   scan stitch: chain 0 has 882 flops
   scan stitch: chain 1 has 883 flops
   scan stitch: chain 2 has 882 flops
   scan stitch: chain 3 has 883 flops

The derivative's top then came out with engine chains of 1,050 flops and top
chains of 1,052 and 1,053. Each engine segment was sized by rounding the mean
less the engine's chain, and the top chains took what was left, three flops
over. The segments now take the floor of the mean or one more, with the top
chains served first, so every chain is within one flop of the others. The
released top had come out balanced by the old rule (988 and 989 flops).

=================== ============== ============== ================== ==================
Level               Clusters       Cells, area    Utilization placed Chains
=================== ============== ============== ================== ==================
``rld_engine``      16             224, 3,222 um2 51.36%, 51.01%     882 and 883
                                                  without spares
``rld_engine_2k``   16             224, 3,222 um2 51.37%, 51.05%     958
``rld_slice``       32             448, 6,445 um2 84.94%, 84.84%     988 and 989
``rld_slice_2k``    32             448, 6,445 um2 78.65%, 78.58%     1,050 and 1,051
=================== ============== ============== ================== ==================

The figures are the floorplan checks' on the trial databases, with the
derivative's top after the segment fix. The tops' utilization counts the
engines and banks.

The trial flows, each level to its routed ECO stage, ended with the flow's
own figures at the grade each level closes at (7.0 ns for the released
levels, 8.5 ns for the derivative)::

   rld_engine      [INFO FLW-0190] routed: setup 0.751 ns, hold 0.110 ns, 0 slew, 0 capacitance and 0 fanout violations
   rld_slice       [INFO FLW-0190] routed: setup 0.206 ns, hold 0.028 ns, 0 slew, 0 capacitance and 0 fanout violations
   rld_slice_2k    [INFO FLW-0190] routed: setup 0.138 ns, hold 0.023 ns, 0 slew, 0 capacitance and 0 fanout violations

Sign-off passed on the trial engines at every grade and on the released
trial top at both grades, and the placed netlists of the three proved equal
to their RTL (the top at ``test_mode`` 0 and 1). The derivative's trial top
after the segment fix also proved equal at both values of ``test_mode``
(``runs/slice_2k_equivalence.rst``). The whole sign-off of the spare base is
``runs/signoff_18.rst``.

Not checked
-----------

The spare gates' own timing is not checked, since their inputs are tied. The
power of the free spare flops was not measured apart from the rest.
