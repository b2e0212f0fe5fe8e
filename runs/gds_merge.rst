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
