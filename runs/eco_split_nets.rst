Nets that split in the extraction of the routed DEF
===================================================

Sign-off extracts each level from its routed DEF. In ``signoff_7`` it found
one net of the slice, ``_10434_``, open, while the database, the flow's own
extraction and LVS had it whole (see the record of ``signoff_7``). Until now
the ECO stage routed that net again because the slice's ``config.mk`` named
it. The ECO stage now finds such nets on any layout by itself, routes them
again, and fails when one remains.

Cause
-----

The DEF is not at fault. It carries the router's wiring exactly as the
database holds it, one path per segment and per via, with no junctions. We
decoded the wire of ``_10434_`` from release 1.2's routed database and from
its DEF read into OpenROAD, and both give the same twelve paths in the same
order. These are the net's lines of the DEF::

   - _10434_ ( _21251_ B ) ( _20815_ Y ) ( rebuffer6200 A ) ( rebuffer12140 A ) ( rebuffer12141 A ) ( rebuffer12142 A ) + USE SIGNAL
     + ROUTED Metal2 ( 1275840 1744680 ) ( * 1748040 )
     NEW Metal2 ( 1275360 1763160 ) ( * 1766430 )
     NEW Metal2 ( 1275360 1748040 ) ( * 1763160 )
     NEW Metal2 ( 1275360 1763160 ) ( 1276320 * )
     NEW Metal2 ( 1273920 1763160 ) ( 1275360 * )
     NEW Metal2 ( 1275360 1748040 ) ( 1275840 * )
     NEW Metal1 ( 1275360 1766430 ) Via1_XY
     NEW Metal1 ( 1276320 1763160 ) Via1_XY
     NEW Metal1 ( 1275360 1763160 ) Via1_XY
     NEW Metal1 ( 1273920 1763160 ) Via1_YY
     NEW Metal1 ( 1275840 1748040 ) Via1_XY
     NEW Metal1 ( 1275840 1744680 ) Via1_XY ;

The split is made by OpenROAD's extraction, which first orders such a wire
into trees from the pins. Four Metal2 segments and the via down to
``rebuffer6200/A`` meet at (1275360, 1763160). After ``extract_parasitics``
the wire has a tree from the driver ``_20815_/Y`` that ends at that point, and
a second tree from ``_21251_/B`` that passes through the same point with no
junction to the first. The driver's via and its 3.27 um stub (the second line
above) are therefore a network of their own.

The result depends on the order and direction in which the segments are
listed. We cut the DEF down to the six cells and this net and ran
``flow/scripts/split_nets.tcl`` on it and on two variants:

=================================================== ===============================
Cut-down DEF                                        Extracted network
=================================================== ===============================
as routed                                           two pieces, ``_20815_/Y`` alone
the stub's line moved after the other Metal2 lines  whole
``( 1275360 1748040 ) ( * 1763160 )`` reversed      whole
=================================================== ===============================

With the same join of the network, 38 of the 384 orders and directions of the
four segments that meet at the point split the net. In 16 of them the driver's
stub is cut off and in 22 the stub to ``rebuffer12141/A``. Every one of the 38
has a path that ends at the point followed at once by a path that starts
there, but 226 orders with such a pair stay whole. We found no simple rule on
the wire's shape, so the check judges the network that the extraction builds.
The flow's own extraction keeps the wire as it is and finds the net whole,
which is why only sign-off saw it.

Fix
---

``flow/scripts/split_nets.tcl`` reads a routed DEF into OpenROAD, runs
``extract_parasitics`` with the kit's rules, and joins the nodes of each
signal net's network through its resistors. A net with two pins or more whose
pins do not all reach one piece is listed, and a pin with no node counts as a
piece of its own. ``do-eco`` now runs three steps:

1. The check on the variant ``base``'s ``6_final.def`` writes
   ``6_split_nets.txt``.
2. ``eco.tcl`` routes those nets again. Their wires are destroyed inside the
   incremental global route, as before for the nets of ``ECO_REROUTE_NETS``,
   and the script now writes ``6_1_fill.def`` beside its database.
3. The check on ``6_1_fill.def``, with ``SPLIT_NETS_FAIL=1``, ends in
   ``FLW-0197`` and a nonzero exit when any net is listed.

``ECO_REROUTE_NETS`` is no longer read.

Results
-------

Release 1.2's routed slice (``_10434_`` not routed again) is the bad input.
All runs used 4 threads.

============================================== ======================= ========
Input                                          Nets split (checked)    Time
============================================== ======================= ========
slice, routed DEF                              1 (27483): ``_10434_``  34 s
slice, DEF after the ECO                       0 (27483)               29 s
slice, DEF of the ECO with no net routed again 1 (27483), stage fails  31 s
engine, routed DEF                             0 (13472)               15 s
engine, DEF after the ECO                      0 (13472)               12 s
============================================== ======================= ========

The count of 27483 checked nets equals the count of loaded nets in sign-off's
report. The check found ``_10434_`` and nothing else on the slice, and nothing
on the engine. The whole ``do-eco`` took 57 s and 68 s in two runs at the
slice and 27 s at the engine. The ECO routed the net again with no violations::

   [INFO FLW-0196] _10434_ falls into 2 pieces: rebuffer12141/A, rebuffer6200/A, rebuffer12140/A, rebuffer12142/A, _21251_/B | _20815_/Y
   [INFO FLW-0195] 1 of 27483 signal nets of 6_final.def split in extraction
   [INFO FLW-0194] _10434_ routed again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0195] 0 of 27483 signal nets of 6_1_fill.def split in extraction

To see the last step fail, ``eco.tcl`` was run with an empty list, so that it
passed the routed database on unchanged (31 s for both steps). Its DEF
equals the routed DEF byte for byte, and the check stopped the stage::

   [INFO FLW-0195] 1 of 27483 signal nets of 6_1_fill.def split in extraction
   [ERROR FLW-0197] 1 nets split in extraction: _10434_

The slice's ``6_1_fill.def`` after the ECO, and the ``6_final.def`` that the
final report then wrote from it, equal the ECO DEF of ``signoff_8`` byte for
byte, which sign-off passed. The engine's equals its own ECO DEF of
``signoff_8``.

Not run
-------

Sign-off itself was not run on these files. The check stands in for its
extraction with OpenROAD's. On the routed DEF it lists the one net that
sign-off named in ``signoff_7``, and on the ECO DEF that ``signoff_8`` passed
it lists none. The check looks at connectivity only, so the choice of rules
file does not matter. No new layout was made, and neither was a whole
``make signoff``. When a net's new route splits again, the stage fails
without another try. The Makefile starts the ECO again only when the
routed database, its constraints, its parasitics or ``eco.tcl`` change, not
when ``split_nets.tcl`` does.

Release 1.3
-----------

In ``signoff_14`` (``make signoff`` at ``7d583db``) the check found no split
net at either level, on the routed DEF, on the DEF after the ECO and on the
final DEF::

   [INFO FLW-0195] 0 of 27364 signal nets of 6_final.def split in extraction     (slice, routed)
   [INFO FLW-0195] 0 of 27472 signal nets of 6_1_fill.def split in extraction    (slice, after the ECO)
   [INFO FLW-0195] 0 of 27472 signal nets of 6_final.def split in extraction     (slice, final)
   [INFO FLW-0195] 0 of 14272 signal nets of 6_final.def split in extraction     (engine, routed)
   [INFO FLW-0195] 0 of 14458 signal nets of 6_1_fill.def split in extraction    (engine, after the ECO)
   [INFO FLW-0195] 0 of 14458 signal nets of 6_final.def split in extraction     (engine, final)

Sign-off's parasitics group passed on both levels' final DEF in all four
configurations. The slice's ECO of this release also resizes engine input
buffers and buffers two engine outputs (``runs/engine_pins.rst``), so it
routes 427 cells' nets again; the check after it found none split.
