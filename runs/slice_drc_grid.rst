Off-grid Metal1 pins in the slice's DRC
=======================================

The first whole run of the slice (``slice_signoff_1``) failed DRC with 5,120
``metal1_pin_Offgrid`` markers, the first at (2267.12, 2761.78) um in the
north-east engine ``u_engine1``, which is placed R180. We expected an engine
origin that lands off the 5 nm drawing grid in one orientation. That is not
the cause.

Where the markers are
---------------------

The merged slice GDS of ``slice_route_4`` was read with KLayout's Python
module, and every Metal1 pin shape (layer 8/2) below each engine placement was
transformed to the slice's coordinates and held to the 5 nm grid. All four
placements show the same off-grid shapes, and every one of them lies in the
SRAM cell ``RM_IHPSG13_1P_BLDRV``::

   rld_engine r180 *1 2340000,2858300 pins 408568 offgrid 960  first in RM_IHPSG13_1P_BLDRV
   rld_engine m0 *1 20160,2858300     pins 408568 offgrid 960  first in RM_IHPSG13_1P_BLDRV
   rld_engine r0 *1 20160,22680       pins 408568 offgrid 960  first in RM_IHPSG13_1P_BLDRV
   rld_engine m90 *1 2340000,22680    pins 408568 offgrid 960  first in RM_IHPSG13_1P_BLDRV

The kit's SRAM layouts carry these shapes on their own, read straight from the
kit's GDS with no placement at all:

==================================== ================== ========
Kit SRAM                             Metal1 pin shapes  Off grid
==================================== ================== ========
RM_IHPSG13_1P_256x64_c2_bm_bist      10,188             256
RM_IHPSG13_1P_256x16_c2_bm_bist      4,530              64
RM_IHPSG13_1P_512x64_c2_bm_bist      11,995             256
==================================== ================== ========

Each engine holds one 256x64 and one 256x16 SRAM, so 320 off-grid shapes of
four edges each, and 5,120 markers for the four engines. The first marker
named lies in ``u_engine1`` only because that placement comes first in the
report. The engine and bank origins are all on the grid.

Cause
-----

Sign-off takes the kit's SRAMs as black boxes, and an engine as one too once
a whole run of the engine has passed on the same GDS file. In
``slice_signoff_1`` no engine run covered the engine's GDS, because the merge
had streamed it again with new dates (``runs/gds_merge.rst``). The slice's DRC
then read the engine flat, with the kit's SRAM layout inside it. The same
cause failed LVS and levels.

Result
------

With the merge by content, the engine GDS that the slice merges is the one
that the engine's passing run judged, and the check run of the slice
(``slice_signoff_2``, 30 minutes) found nothing under DRC, LVS and levels. Each
failed only on its pending row, which no longer had a fault under it::

   FAIL  lvs          11 of 12 items passed, 1709 s
        fail pending/inside/rld_engine: nothing fails under the pending row rld_slice:lvs:inside/rld_engine: remove the row
        note: black boxes, not checked inside: rld_engine (passed in build/signoff/rld_engine/report.json)
   FAIL  drc          3 of 4 items passed, 1781 s
        fail pending/rule/metal1_pin_Offgrid: nothing fails under the pending row rld_slice:drc:rule/metal1_pin_Offgrid: remove the row
        note: black boxes, not checked inside: rld_engine (passed in build/signoff/rld_engine/report.json)
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   FAIL  levels       1 of 2 items passed, 0 s
        fail pending/*: nothing fails under the pending row rld_slice:levels: remove the row

Every placement keeps its orientation, no marker is waived, and the three
pending rows of DRC, LVS and levels were removed. The extra rules are left
out as at a release, which sign-off allows over 10,000 cells. The engine's own
whole run keeps them.

A weakness was noticed and left alone: the merge writes a cell that several
GDS files contain once, with the content of all of them. ``RM_IHPSG13_1P_BLDRV``
has 210 shapes in the kit, 420 in the engine's GDS and 630 in the slice's, and
the slice's standard cells have each shape twice. The copies are identical,
so the layout does not change.
