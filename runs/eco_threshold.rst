Release 1.1: threshold word of 0 as the default, by ECO
========================================================

System software writes the dense-row threshold item with value 0 to mean the
default. Up to release 1.0.1 the dispatcher clamped 0 to 1, so every row with
two or more new segments was marked dense. From release 1.1 a value of 0
gives ``SEGMENTS_PER_ROW``, as after reset; 1 to ``SEGMENTS_PER_ROW`` are
unchanged, and anything above still gives ``SEGMENTS_PER_ROW``. The change is
made as an ECO on the routed slice that release 1.0.1 signed off
(``slice_route_7``, the database of ``signoff_4``). The RTL, testbench, model
and flow scripts of release 1.0.1 are not edited.

Sources
-------

The change to the RTL, the model and its self-test, the dispatcher counter
test, the bench and the design's list of bench cases are patches in ``eco/``.
``make eco-sources`` applies them without fuzz to a copy of the committed
sources under ``build/eco/src``, regenerates the case files with the patched
model, and writes the design description of the copy that the ECO's sign-off
reads. The RTL patch is one condition in ``rld_dispatch.sv``:

::

   if (check_word.value == '0 || check_word.value > 16'(SEGMENTS_PER_ROW)) begin
     clamped_threshold = 4'(SEGMENTS_PER_ROW);

Two bench cases are new. ``threshold`` writes 1, 0, ``SEGMENTS_PER_ROW`` + 1
and other values between rows while the other engines are busy; rows of 2, 3,
7 and 8 segments at threshold 0 are written back and a row of 9 is dense.
``threshold_reset`` writes 0, 1 and ``SEGMENTS_PER_ROW`` + 1 each as the first
word after a reset, and resets once in mid-traffic. On the released RTL both
cases fail, and so do ``dense`` and ``random``, which also write 0::

   BENCH FAIL: case threshold, cycle 583: engine 2 sent record 3001025a2009c00a (class 3, tag 1, row 602,
     count 2, columns 10 to 39), expected entry 27, record 000102d7107fc1fb (class 0, tag 1, row 727, ...)

On the patched RTL all twelve cases pass, and the workload still gives 981
runs per 1,000 cycles (978 on even rows).

The netlist change
------------------

In the routed netlist the threshold register's bits 1 and 2 already load 0 for
a value of 0, so only bits 0 and 3 change. Bit 0 must load ``value[0]``
whenever the value is at most 8, and bit 3 must load 1 for a value of 0 as
well as for 8 and more. ``flow/scripts/eco_threshold.tcl`` finds the
registers ``u_dispatch.threshold[0..3]`` by name and their load logic by
walking back from each D pin, checks every gate and net it expects on the way
(it stops on any difference), and moves three gate inputs:

============ ============= ==================== ============================================
Cell         Pin           Net before           Net after
============ ============= ==================== ============================================
``_19637_``  A1            ``_06708_``          ``_06713_``, the load enable
(a22oi_1,                  (!zero and load)
bit 0 D)
``_19634_``  A2            ``_06699_``          ``_06703_``, !z3 (low three bits not zero)
(a21oi_1)                  (z3)
``_19645_``  A2            ``_06718_``          ``_06708_``, now load and (value >= 8 or
(a22oi_1,                  (value >= 8)         value == 0)
bit 3 D)
============ ============= ==================== ============================================

``_19634_``, which gave bit 0 its "value is 0" term, now gives bit 3 that
term with the old one. The inverter ``_19644_`` that gave bit 3 its
``value >= 8`` is left in place with its input, driving nothing.

The change was made on metal alone. No cell was added, moved, resized or
removed, and no tie cell or spare was needed, because the gates of the old
clamp already held every term that the new one needs; only their inputs
were moved. The design has no spare cells. Had the new logic needed a gate
that the clamp lacked, it would have taken a new cell in a free site beside
the dispatcher.

The script then destroys the wires of the touched nets, routes them again
incrementally and in detail (no violation), and the flow's final report and
the merge write the DEF, netlist, parasitics and GDS of the flow variant
``threshold`` (``make slice-threshold``). The engine's views and GDS are
those of ``signoff_4``, since the ECO reads and writes only the top.

Sign-off
--------

``signoff/rld_slice_eco.toml`` holds the slice's settings with the patched
design, the netlist synthesized from the patched RTL for the equivalence
check, and a ``[frozen]`` table against the release 1.0.1 DEF that keeps
ports, pins, pin order, outline, clock tree, placement and base layers. Its
goals are the ECO's: no start cell moved, at most 24 cells added, at most 200
nets rerouted. A trial run on the database of ``signoff_4`` (``--out
build/signoff/eco_try``, without ``--record``) passed every check but
``record``, which needs the row that only ``--record`` writes:

============================== ================= =================
Figure                         Goal              ECO
============================== ================= =================
Cells moved                    0                 0
Cells added                    at most 24        0
Cells removed, resized                           0, 0
Nets rerouted                  at most 200       5
Frozen items                   all kept          7 of 7 pass
============================== ================= =================

============================== ================= =================
Figure                         Release 1.0.1     ECO
============================== ================= =================
Setup slack, slow, top alone   +0.771 ns         +0.771 ns
Hold slack, fast, top alone    +0.082 ns         +0.082 ns
Power, engines included        96.32 mW          96.32 mW
Lines and branches covered     99.5%, 98.2%      99.5%, 98.2%
Mutants caught, all, control   96.7%, 95%        96.7%, 95%
============================== ================= =================

The touched paths are short: the threshold register loads through
two gates, as before, and none of them is among the worst paths.

Equivalence
-----------

``make slice-threshold-equivalence`` proves the ECO's routed netlist equal to
the patched RTL, and requires the proof against the released RTL to end not
equivalent with every failing point on the threshold register:

::

   patched RTL:   equivalent (exit 0)
   released RTL:  not equivalent (exit 1), failing points at
                  u_dispatch.threshold[0] and u_dispatch.threshold[3] alone
   differs: 2 failing points, PASS

The failing points are bits 0 and 3 of the threshold register with every
``check_word`` bit at 0: the released RTL loads 0001 and the ECO 1000 (bit 3
is stored inverted). The first output where it shows is the threshold field of
the dispatch word to engine 0. The check that requires the difference was
seen to fail twice: with a pattern that names other registers, and against
the patched RTL, where the proof ends equivalent. Sign-off's own ``equiv``
and ``rtl`` checks passed against the patched netlist and RTL.

Not run here
------------

The figures above are from the trial. The whole run from a clean checkout,
with ``--record``, flat timing, the drop and the scan shift of the ECO layout,
is recorded in ``runs/signoff_5.rst``.
