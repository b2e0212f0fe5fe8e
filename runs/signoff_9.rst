Whole sign-off of release 1.2 again: signoff_9
==============================================

Why
---

After ``signoff_8`` the engine pin check was changed to read each corner's
own extraction (``runs/engine_pins.rst``), and it was run again by hand on
``signoff_8``'s outputs. ``signoff_9`` runs the whole of ``make signoff`` once
more at the release's commit, so that every step, the corrected check among
them, passes in one run from an empty build folder.

The run
-------

``make signoff`` was run at ``28a9706`` with a clean work tree, with
``build/`` pointing at an empty folder. It rebuilt both levels from the RTL of
``1124b51``, with the engine's flow on 8 threads and the slice's on 6. Every
step passed, in 55 minutes; two runs of the antenna check of
``runs/antenna_strict.rst`` (7 threads in all) shared the machine for its
first 25 minutes::

   SIGNOFF PASS rld_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rld_slice: 30 passed; not applicable: frozen, rebuilt, faults, record
   floorplan check: PASS                    (engine 49.7 %, slice)
   equivalent (exit 0)                      (engine, and the slice with test_mode at 0 and at 1)
   gds cells: ...rld_engine/eco/6_final.gds: 205 cells compared, 0 mismatches ... passed
   gds cells: ...rld_slice/eco/6_final.gds: 245 cells compared, 0 mismatches ... passed
   engine pin check: slow, 1260 pins of 4 placements, worst input margin +0.0114 ns
                     at u_engine1/disp_data[43], worst output margin +44.64 fF
                     at u_engine3/close_done, 0 over
   engine pin check: fast, 1260 pins of 4 placements, worst input margin +0.0312 ns
                     at u_engine3/disp_data[50], worst output margin +87.40 fF
                     at u_engine3/close_done, 0 over
   flat timing: PASS
   static drop: PASS
   4 passed, 0 failed                       (scan shift of the engine's chains)
   20 passed, 0 failed                      (scan shift of the slice's chains)
   every sign-off step passed

The goals of release 1.2 in the sign-off configurations (``power_mw`` at most
86.7 mW on the slice, ``clock_latency_ns`` at most 1.40 ns and
``clock_skew_ns`` at most 0.15 ns on the engine) passed with the rest.

Same layouts as signoff_8
-------------------------

The run made the same files as ``signoff_8``, byte for byte, at both levels:

=================================================== ==================
File after the post-route ECO                       sha256, first 16
=================================================== ==================
``rld_engine`` ``6_final.def``                      ``f4950f7c7fa2528c``
``rld_engine`` ``6_final.gds``                      ``54d44d08ff06079d``
``rld_engine`` ``6_final.v``                        ``5a42d96d967dfca6``
``rld_slice`` ``6_final.def``                       ``2d9c31f3d6493c73``
``rld_slice`` ``6_final.gds``                       ``e94f574d9926a80a``
``rld_slice`` ``6_final.v``                         ``a93dfb10b64e6a82``
=================================================== ==================

The sign-off rows that ``--record`` wrote into ``runs/signoff.csv`` are the
same as ``signoff_8``'s, so the file did not change, and the flat timing
report is the same line for line. Every figure of the README's tables, and of
the records that name ``signoff_8``, therefore holds for ``signoff_9`` too.
The one figure that differs is the engine pin check at the slow corner: in
``signoff_8`` both of its sessions read the fast extraction (+0.0228 ns and
87.8 fF), and in ``signoff_9`` the slow session read the slow one (+0.0114 ns
and 44.6 fF), the figures that the hand run on ``signoff_8``'s outputs had
given.

After the run
-------------

``make handoff HANDOFF_RUN=signoff_9`` built the hand-off views and read them
back (``runs/handoff.rst``), and ``make antenna-strict`` checked the slice's
GDS (``runs/antenna_strict.rst``).

Not checked
-----------

As in ``signoff_8``: sign-off's mutant run does not read the close-mark
test, which passed in the run's unit tests; power is read at the typical
corner alone.
