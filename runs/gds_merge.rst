The GDS merge by content
========================

The engine GDS that the slice merged in ``slice_signoff_1`` was not the file
that the engine's passing run ``engine_signoff_2`` had judged, although both
came from the same DEF. Sign-off's levels and LVS checks then failed at the
slice, since no engine run on record covered the file.

Cause
-----

Two things combined. The flow's merge target depends on a phony target, so
every call of the flow's ``finish`` streams the GDS again, whatever has
changed. And the stream writer stamps the time of writing into every library
and structure record, so each merge gives a new file. Two calls on the same
routed engine gave different files::

   2387f70203b3...  6_final.def    (both calls)
   624996ddc0f3...  6_final.gds    (first call)
   c783fa9f7392...  6_final.gds    (second call)

Fix
---

The Makefile now runs the flow to its final database and merges separately
(``merge_gds``). Beside each GDS it keeps the checksums of the DEF, of the
other GDS merged in (the engine's, at the slice) and of the GDS itself. While
they all match, the merge is skipped. After a merge, ``scripts/gds_dates.py``
clears the dates in place, so the same layout always streams to the same
bytes. The ECO stage is skipped the same way while the routed database and its
script are unchanged.

Result
------

On the engine of ``engine_final_3``, with the stamp file removed so that the
merge ran again, and a third call after it::

   54223a5323a4...  6_final.gds    (first merge, dates cleared)
   54223a5323a4...  6_final.gds    (second merge)
   .../6_final.gds: merge inputs and output unchanged   (third call, no merge)

The engine's ECO stage passed the database on unchanged, and its DEF, netlist
and GDS equal those of the routed database byte for byte. The engine GDS that
the slice merges is therefore the file that the engine's whole run judges.

The date clearing was seen to fail on a cut GDS file (``bad record of 44 bytes
at offset 972``). Dates in the records of a GDS carry no design content.

Every cell drawn once
---------------------

The GDS of release 1.0 draws some cells two or three times. The flow's merge
reads the routed DEF, empties the cells of the LEF macros and then reads every
GDS of its list into that same layout. KLayout's reader adds the contents of a
cell to a cell of the same name that is already there, so a cell that two of
the files carry is drawn once per file. At the engine, 72 of the cells that
the kit's two SRAM files share (bit cell parts, column and row drivers, delay
cells) are drawn twice. At the slice, the engine's GDS brings the 53 standard
cells a second time, the 72 cells that the 512x64 SRAM shares with the
engine's SRAMs a second and a third time, and the nine vias that both DEFs
name alike (``VIA_Via1_XY`` and the like) a second time. The copies lie
exactly on each other, so the geometry is unchanged, but an integrator who
merges our GDS again gets one more copy, and shape counts mean nothing.

``scripts/gds_merge.py`` now does the merge, as ``do-merge`` in
``flow/targets.mk``, which ``merge_gds`` calls in place of the flow's
``do-gds``. It reads the DEF with the technology file that the flow generates
and empties the LEF cells as before. Then it reads each GDS into a layout of
its own and copies in only the cells that still wait for a drawing, with the
new cells below them. A cell that is drawn already is never read again, but
the file's cell of that name must have the same drawing (flat XOR on every
layer, and the same labels), or the merge fails. It also fails on a missing or
unreadable input, a DEF without the top cell, and any cell left empty that
``GDS_ALLOW_EMPTY`` of the platform does not name, and then writes no GDS. The
GDS is written without dates (``scripts/gds_dates.py`` found none to clear in
either new GDS), so that script is no longer needed and was removed. The
merge's stamp now holds the checksum of the script too, so a changed script
merges again.

Two things in the kit's files are worth knowing. The two SRAM files label some
shared cells with and without text alignment, so the comparison leaves the
alignment out. And the shared cells of the 256x16 file place their contacts
under other generated names (``M1_GatPoly_CDNS_7564811192548`` in place of
``M1_GatPoly_CDNS_6861388388148``) with the same geometry. Those 36 cells are
no longer in the engine's GDS, since the shared cells come from the 256x64
file.

``make gds-check`` runs ``scripts/check_gds_cells.py`` on the ECO GDS of both
levels. Every cell that is also in a reference file (the standard cells, each
SRAM of the level, and at the slice the engine's GDS) must have the same shape
count on every layer and the same instance count. On the GDS of release 1.0::

   gds cells: .../release_1.0/rld_engine/6_final.gds: 244 cells compared, 144 mismatches in 72 cells, 0 unreadable or unused references, FAILED
   MISMATCH RM_IHPSG13_1P_BITKIT_CELL_SUB against RM_IHPSG13_1P_256x64_c2_bm_bist.gds: 68 shapes, reference 34; 6 instances, reference 4; ...
   gds cells: .../release_1.0/rld_slice/6_final.gds: 329 cells compared, 259 mismatches in 134 cells, 0 unreadable or unused references, FAILED
   MISMATCH sg13g2_a21o_1 against sg13g2_stdcell.gds: 144 shapes, reference 72; 0 instances, reference 0; ...
   MISMATCH RM_IHPSG13_1P_BITKIT_CELL_SUB against RM_IHPSG13_1P_512x64_c2_bm_bist.gds: 102 shapes, reference 34; 8 instances, reference 4; ...
   MISMATCH VIA_Via1_XY against 6_final.gds: 6 shapes, reference 3; 0 instances, reference 0; ...

The new merge ran on the DEFs of release 1.0 in a scratch work folder, the
engine first and the slice with the new engine GDS. Both checks pass::

   gds cells: .../rld_engine/.../6_final.gds: 208 cells compared, 0 mismatches in 0 cells, 0 unreadable or unused references, passed
   gds cells: .../rld_slice/.../6_final.gds: 246 cells compared, 0 mismatches in 0 cells, 0 unreadable or unused references, passed

======================================  ================  ================
Item                                    Release 1.0       New merge
======================================  ================  ================
Engine GDS cells                        261               225
Engine cells compared, mismatched       244, 72           208, 0
Slice GDS cells                         339               256
Slice cells compared, mismatched        329, 134          246, 0
Engine GDS bytes                        24,688,008        24,332,748
Slice GDS bytes                         69,050,704        68,003,612
Merge time, engine and slice            5.7 s, 14.1 s     6.9 s, 12.0 s
======================================  ================  ================

The release's merge times are those of the flow's merge in the build's latest
ECO runs, from the same design. A second run of the new merge gave the same
bytes at both levels. KLayout's ``strmxor`` of the flat layouts, release 1.0
against the new GDS, found no differences at either level (engine 200 s,
slice 53 minutes and 9.2 GB, on one thread).

The merge was seen to fail on a missing GDS file, on a cut GDS file, without
the standard cell GDS (53 cells without a drawing), and with a standard cell
file in which ``sg13g2_antennanp`` had one more box (``cell sg13g2_antennanp
... differs from the cell of that name already merged``). The check was seen
to fail on a missing and on a cut reference file.

Not run: the sign-off DRC and LVS of the new GDS, which the next full
sign-off runs, and the new merge in the build's own flow folders. The
slice's check compares its engine cells with the engine GDS that the new merge
wrote from the same release.
