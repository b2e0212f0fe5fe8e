Antenna check with diodes counted where they are joined
=======================================================

Why
---

The kit's antenna deck decides once per net whether a gate has a protection
diode, from the whole net, and then applies the limit with diode at every
metal step. A gate whose diode is joined only through a higher metal is so
judged protected while the lower metals are etched. At the slice that is the
case across each engine's edge: the gate sits inside the engine, and the
top's wire reaches it from outside, where the router judged it by the antenna
areas of the engine's abstract. Sign-off does not judge this case (the
sign-off command's help, topic closing, section ihp-sg13g2), so the project
runs the check itself.

``make antenna-strict`` runs ``scripts/antenna_strict.py`` on the slice's
merged GDS after its post-route ECO. The script writes a run-time copy of the
kit's antenna deck outside the repository with four edits, each of which must
apply to exactly one place in the kit's text or the check fails:

- the copy reads the kit's rule values from the kit's own folder;
- each metal and via step sees the diodes joined to the gate at that step;
- a step adds its area to a gate's ratio only while no diode is joined;
- every gate is judged against the limit without diode.

It runs the copy in KLayout (4 threads) and passes only when the report
exists, parses, and holds no marker. A missing GDS, a KLayout error, a missing
or unfinished report, or any marker fails it. It is not a step of
``make signoff``, since it takes 23 minutes on its own.

Release 1.2
-----------

The release 1.0 layouts ``slice_route_2`` and ``slice_route_3`` were checked
by hand in the same way (slice route record, section Not checked). On
release 1.2 the check was run by the script:

=============================================== ========== =========
GDS                                             Markers    Time
=============================================== ========== =========
Slice of ``signoff_8`` after its ECO            0          23 min
The same GDS with its 237 ``sg13g2_antennanp``  56         23 min
instances in the top cell taken out
Slice of ``signoff_9`` after its ECO, by        0          17 min
``make antenna-strict`` at ``c5cada2``
=============================================== ========== =========

The GDS of ``signoff_9`` is byte for byte that of ``signoff_8``. The first
``make antenna-strict`` on it, before ``c5cada2``, gave the report path
relative to the build folder; KLayout took it from the GDS's folder, could not
write it, and the script failed with ``no report``, as it should. The script
now passes KLayout absolute paths. The first two rows ran by the script before
``make antenna-strict`` existed, with the same arguments; the first row's runs
shared the machine with ``signoff_9``.

The second row is the bad input that the check was seen to fail on. Taking
the top's diodes out leaves 14 gates over the limit without diode, from
Metal3 upwards (6 markers at Metal3, 8 at Metal4, 14 at each of Metal5,
TopMetal1 and TopMetal2), with cumulative ratios such as 305 at Metal3 where
the limit is 200. The copy was made by a few lines of KLayout's Python on the
``signoff_8`` GDS, run by hand and not committed.

Release 1.4
-----------

``make antenna-strict VARIANT=_2k`` ran on the derivative's slice GDS twice:

=============================================== ========== =========
GDS                                             Markers    Time
=============================================== ========== =========
``rld_slice_2k`` after its ECO, the layout of   0          about
the second run of ``runs/slice_2k_closure.rst``            20 min
(leaves aimed at 84 ps), at ``12e71e4``
``rld_slice_2k`` of ``signoff_16`` after its    0          about
ECO, at ``026c1e8``                                        20 min
=============================================== ========== =========

Both ran beside other work on the machine. The released slice's GDS of
``signoff_16`` was not checked again; its sign-off figures are those of
``signoff_14``.

On the spare base of release 1.5, ``make antenna-strict`` and ``make
antenna-strict VARIANT=_2k`` read the slices' GDS of ``signoff_18`` after
their ECO, one after the other on four threads each, and found no marker in
either::

   antenna strict: build/rld_slice/results/ihp-sg13g2/rld_slice/eco/6_final.gds (rld_slice): 0 markers
   antenna strict: build/rld_slice_2k/results/ihp-sg13g2/rld_slice_2k/eco/6_final.gds (rld_slice_2k): 0 markers

Not checked: the engine's GDS alone (its gates and diodes are all inside
one routed level, which the kit's deck in sign-off's DRC judges), and the
ratios of gates that stay under the limit.

On the base of release 1.7, ``make antenna-strict`` and ``make
antenna-strict VARIANT=_2k`` read both slices' GDS of ``signoff_21``
(``c964b3b``) after the run, side by side on four threads each, and again
found no marker in either::

   antenna strict: build/rld_slice/results/ihp-sg13g2/rld_slice/eco/6_final.gds (rld_slice): 0 markers
   antenna strict: build/rld_slice_2k/results/ihp-sg13g2/rld_slice_2k/eco/6_final.gds (rld_slice_2k): 0 markers

On the layouts of release 1.8, ``make antenna-strict`` and ``make
antenna-strict VARIANT=_2k`` read both slices' GDS of ``signoff_23``
(``558110d``) after the run, side by side on four threads each, and found no
marker in either::

   antenna strict: build/rld_slice/results/ihp-sg13g2/rld_slice/eco/6_final.gds (rld_slice): 0 markers
   antenna strict: build/rld_slice_2k/results/ihp-sg13g2/rld_slice_2k/eco/6_final.gds (rld_slice_2k): 0 markers
