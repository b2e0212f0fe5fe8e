Engine pins in the slice against the engine's constraints
=========================================================

The engine is timed on its own against a driver at every input and a load on
every output. Release 1.0 stated both in its constraints (an ``sg13g2_buf_2``
at each input, 20 fF on each output) and in *Port budgets*, but nothing held
the top to them. The top's own wires and buffers decided what each engine pin
saw, and only flat timing covered the difference.

The check
---------

``make engine-pin-check`` (``scripts/check_engine_pins.tcl``) runs two
sessions at each of the slow and fast corners. The first reads the engine's
signed-off netlist, its sign-off parasitics and its constraints in ``func``,
and writes the constraints' side for every port: the transition at each
input port, from the constraints' driving cell into the engine's own
extracted load, and the load that ``set_load`` puts on each output. The
second reads the slice's signed-off netlist and parasitics with the engine's
timing views and measures every pin of the four placements: the transition
that arrives at each input pin, and the top's wire and pin capacitance on each
output pin (the engine pin's own capacitance left out). It lists every pin
over its figure and fails on one, on a net without extracted wire, on an
engine pin missing from the table, or on a count of placements other than four.

Release 1.0
-----------

Run on the release 1.0 layout (``signoff_3``), with the constraints of that
release, the check fails at the slow corner on 1,219 of the 1,260 connected
pins:

::

   engine pin check: over: u_engine0/req_valid output 131.89 20.00 -111.89
   engine pin check: over: u_engine1/cfg_tag[10] input 1.1404 0.0498 -1.0906
   engine pin check: slow, 1260 pins of 4 placements, worst input margin -1.0898 ns
     at u_engine1/cfg_tag[10], worst output margin -142.50 fF at u_engine2/idle, 1219 over

580 outputs drove more than 20 fF (up to 162.5 fF, on ``idle`` of engine 2),
since the top's registers for them sit in the spine, up to 1 mm away. 639
inputs arrived slower than a ``buf_2`` would give them, up to 1.14 ns against
0.05 ns, since the top drove them from far away, often through one net that
reached two engines.

The fix
-------

Outputs. The engine's constraints now load every output with 0.25 pF, the
largest load of the four placements in release 1.0 (209 fF with the engine
pin's own capacitance) and some room, and the engine is closed against it.
One set of constraints still serves every placement. The flow sizes the
engine's output buffers for that load, so the top needs no buffer of its own
at the outputs.

Inputs. The driving cell of the engine's constraints stays ``sg13g2_buf_2``,
as its port budgets give it, and now has the library's slowest transition
(2.5074 ns) at its own input. Below an engine pin, that model gives the
slowest edge that a ``buf_2`` can give at that load. The top puts an
``sg13g2_buf_4`` beside every engine input that switches (all but ``clk``,
which the tree drives, and ``engine_id``, which tie cells hold), 648 in all,
each on a net of its own and held against resizing
(``flow/scripts/slice_hold.tcl``). Fed within the library's transition
limit, which sign-off's electrical check holds, a ``buf_4`` gives a faster
edge than the model at every load, so the margin does not depend on how the
top reaches the buffer.

A tighter model was not possible: with an ideal input edge, a ``buf_2``
driving the few femtofarads behind an unread or buffered engine pin gives
0.02 to 0.05 ns, which no real edge meets, and the sign-off command accepts
only a driving cell, named as in the port budgets, at a block's inputs.

After the fix
-------------

In ``signoff_4`` (``make signoff`` at ``d13e0ea``) the check passes at both
corners, on the signed-off netlists and sign-off's own parasitics of both
levels:

::

   engine pin check: slow, 1260 pins of 4 placements, worst input margin +0.0287 ns at u_engine2/disp_data[31],
     worst output margin +72.09 fF at u_engine3/disp_credit, 0 over
   engine pin check: fast, 1260 pins of 4 placements, worst input margin +0.0289 ns at u_engine2/disp_data[31],
     worst output margin +71.29 fF at u_engine3/disp_credit, 0 over

=================== ======== ======================== ======================== ========================
Pins, slow corner   Release  Worst margin             Largest figure           Pins over
=================== ======== ======================== ======================== ========================
inputs              1.0      -1.090 ns                1.220 ns                 639 of 660
inputs              1.0.1    +0.029 ns                0.282 ns                 0 of 660
outputs             1.0      -142.5 fF                162.5 fF                 580 of 600
outputs             1.0.1    +72.1 fF                 177.9 fF                 0 of 600
=================== ======== ======================== ======================== ========================

The smallest input margins are at pins with almost no load inside the engine
(``disp_data[31]`` is one of the unread bits), where both edges are short:
0.079 ns from the top's ``buf_4`` against 0.107 ns in the model. The largest
output load is ``disp_credit`` of engine 3 at 178 fF, whose register in the
dispatcher sits in the spine. The engine itself met its constraints with them,
at +1.338 ns of setup and +0.081 ns of hold.

Not checked: the pins in ``shift``. The check reads ``func``, and the
drivers, loads and nets are the same in both modes.

signoff_8
---------

Release 1.2 changes what the top puts at two kinds of engine pin. Each
engine's ``clk`` is fed from an early branch of the top's tree, and the
engine's own clock gates change its loads behind the inputs. The first whole
run of release 1.2 (``signoff_6``) failed the check on the clock pins of the
north engines at the fast corner, 0.0858 and 0.0869 ns against 0.0851 ns,
because the last stage of each branch stopped short of its pins. With each
branch ending at its pins' centre, ``signoff_8`` (``make signoff`` at
``22df981``) passes at both corners:

::

   engine pin check: slow, 1260 pins of 4 placements, worst input margin +0.0228 ns at u_engine1/disp_data[43],
     worst output margin +87.79 fF at u_engine3/close_done, 0 over
   engine pin check: fast, 1260 pins of 4 placements, worst input margin +0.0312 ns at u_engine3/disp_data[50],
     worst output margin +87.40 fF at u_engine3/close_done, 0 over

=================== ======== ======================== ======================== ========================
Pins, slow corner   Release  Worst margin             Largest figure           Pins over
=================== ======== ======================== ======================== ========================
inputs              1.1      +0.029 ns                0.282 ns                 0 of 660
inputs              1.2      +0.023 ns                0.304 ns                 0 of 660
outputs             1.1      +72.1 fF                 177.9 fF                 0 of 600
outputs             1.2      +87.8 fF                 162.2 fF                 0 of 600
=================== ======== ======================== ======================== ========================

Release 1.1 has the engine pins of release 1.0.1, since its ECO moved no
cell, so its rows are those of ``signoff_4`` above.

The clock pins now see 0.030 to 0.031 ns at the fast corner against the
engine's 0.0851 ns, which leaves +0.054 ns, and 0.055 to 0.056 ns at the slow
corner against 0.142 ns. The smallest input margin is again at an unread bit
of ``disp_data``, 0.084 ns from the top's ``buf_4`` against 0.107 ns in the
model. The largest output load is ``close_done`` of engine 3, whose register
in the dispatcher sits in the spine. The per-group figures are in *Port
budgets*, section Drivers and loads.

Both corners read the fast parasitics. In the make recipe the corner is the
shell's loop variable, which reaches ``flat_corner`` as the text
``$corner``. The function never matches it to ``slow``, so every session reads
the ``fast_1p32V_m40C`` extraction of each level, as the session logs show,
and has done so since the check was written. The slow figures of this record
and of release 1.0.1 are therefore slow cells on fast-corner wire. The slice's
wire capacitance is 605 pF in the slow extraction and 475 pF in the fast one,
so the true slow loads lie higher.

We ran the two slow sessions once more by hand, on the sign-off outputs of
``signoff_8`` with the same script and each level's ``slow_1p08V_125C``
extraction. No pin is over, and the margins shrink:

::

   engine pin check: slow, 1260 pins of 4 placements, worst input margin +0.0114 ns at u_engine1/disp_data[43],
     worst output margin +44.64 fF at u_engine3/close_done, 0 over

=========================== ===================== =====================
Slow corner                 Fast extraction       Slow extraction
                            (``signoff_8``)       (by hand)
=========================== ===================== =====================
Worst input margin          +0.023 ns             +0.011 ns
Largest output load         162.2 fF              205.4 fF
Worst output margin         +87.8 fF              +44.6 fF
Clock pins                  0.056 ns of 0.142 ns  0.061 ns of 0.143 ns
=========================== ===================== =====================

The recipe now picks the extraction in the shell, where the corner is known.
``make engine-pin-check`` on the outputs of ``signoff_8``, after the run,
reads each level's ``slow_1p08V_125C`` extraction at the slow corner (the
session logs name the file) and gives the by-hand figures above, with no pin
over at either corner. ``signoff_8`` itself ran the check with the old
recipe. Flat timing, which reads each corner's own parasitics, passed at both
corners on the same layout.

Release 1.3 (signoff_12 to signoff_14)
--------------------------------------

The check now runs at both grades' constraints (``build/pins/117`` and
``build/pins/143``). The transitions and loads do not depend on the period,
so both grades give the same figures.

The first whole run of the grade's layout, ``signoff_12`` (``make signoff``
at ``2bd489a``), failed the check at the slow corner on three pins:

::

   engine pin check: over: u_engine1/cfg_tag[6] input 0.1164 0.1152 -0.0012
   engine pin check: over: u_engine1/disp_data[45] input 0.1130 0.1072 -0.0058
   engine pin check: over: u_engine3/disp_credit output 267.30 250.00 -17.30
   engine pin check: slow, 1260 pins of 4 placements, worst input margin -0.0058 ns at u_engine1/disp_data[45],
     worst output margin -17.30 fF at u_engine3/disp_credit, 3 over

A timing session on that run's netlist and slow extraction showed the cause
of the two inputs: their ``buf_4`` stood 102 and 117 um from the pins after
legalization, with 23 and 33 fF of wire, and were fed with transitions of
1.24 and 0.89 ns from the dispatcher's registers. 109 of the 648 input
buffers stood more than 50 um from their pins. In the same session a
``buf_8`` in place of each of the two gave 0.089 and 0.086 ns. The output is
``disp_credit`` of engine 3, whose register in the dispatcher sits in the
spine.

The slice's post-route ECO now holds the pins to the engine's constraints
(``flow/scripts/eco.tcl``, ``ECO_BLOCK_INPUT_WIRE`` and
``ECO_BLOCK_OUTPUT_LOAD`` in the slice's configuration): every ``buf_4`` at
an engine input with more than 10 fF of wire becomes a ``buf_8``, and an
engine output that drives more than 200 fF in the flow's extraction gets a
``buf_8`` beside its pin. On this layout it resized 284 buffers and buffered
two outputs. The check then passes at both corners and both grades:

::

   engine pin check: slow, 1260 pins of 4 placements, worst input margin +0.0130 ns at u_engine0/disp_data[50],
     worst output margin +32.20 fF at u_engine2/idle, 0 over
   engine pin check: fast, 1260 pins of 4 placements, worst input margin +0.0300 ns at u_engine3/disp_data[47],
     worst output margin +78.01 fF at u_engine2/idle, 0 over

These lines are from ``make engine-pin-check`` in ``signoff_13``
(``5179a94``) and ``signoff_14`` (``7d583db``), which made the same layout; a
trial at ``5179a94`` before them gave the same. The
thresholds are not derived from each pin's own figure: the flow's extraction
reads more wire than sign-off's (284 buffers over 10 fF against 98 in
sign-off's extraction of ``signoff_12``), so the rule resizes more buffers
than needed. The 200 fF output rule (``ECO_BLOCK_OUTPUT_LOAD``) held up to
release 1.6. Release 1.7 replaced it with a margin against each output's own
figure (next section).

Release 1.7: engine input edges and output loads
------------------------------------------------

``signoff_20`` signed off the release 1.5 layout with the thinnest engine pin
margins of any release so far:

::

   rld_slice     engine pin check: slow, 1260 pins of 4 placements, worst input margin +0.0086 ns at u_engine0/disp_data[52],
                   worst output margin +26.48 fF at u_engine2/idle, 0 over
   rld_slice_2k  engine pin check: slow, 1260 pins of 4 placements, worst input margin +0.0300 ns at u_engine1/disp_data[50],
                   worst output margin +42.57 fF at u_engine0/req_wdata[6], 0 over

We traced the released design's two pins on the ECO's ``6_final.odb`` with
sign-off's slow SPEF.

The input ``u_engine0/disp_data[52]`` is driven by the ``sg13g2_buf_4``
``u_engine0_in1820`` that ``slice_hold.tcl`` placed, 36 um south of the pin.
Its net has a fanout of one and about 40 um of wire (Metal2 34 um, Metal3
3 um, Metal4 2 um), 5.6 fF in all, which is under the ECO's 10 fF rule. The
pin's limit is 0.1072 ns. The bit is unread, so the engine was closed with
its ``buf_2`` fed at the library's slowest edge (2.5074 ns) into almost no
load. The short margin comes from the buffer's own input edge of 1.36 ns. The
dispatcher flop ``u_dispatch.disp_data[52]`` (``sg13g2_sdfrbpq_1``) in the
spine drives 199 fF into four loads: the buffers of engines 0 and 1, a
rebuffer and a scan input. A ``buf_4`` at light load follows its input edge,
and the same cell gives 0.081 ns from a 1.04 ns edge. The same net feeds
``u_engine1/disp_data[52]`` (+0.014 ns). In all, 49 inputs were within
0.03 ns of their figure, 35 of them ``disp_data`` pins, and 2 outputs within
50 fF.

The output ``u_engine2/idle`` drives one ``nand4_1`` 988 um to the north,
with no buffer, over about 1,050 um of wire (Metal4 714 um, Metal2 282 um).
The ECO buffered outputs over 200 fF in the flow's extraction, which read
this net as 191.6 fF. Sign-off's slow SPEF scales capacitance by 1.12 (its
``C_UNIT``), and its extractor reads about 3% higher besides, which gives
223.5 fF. ``u_engine2/disp_credit`` (+44.39 fF) is the same case, and so is
the derivative's ``u_engine0/req_wdata[6]`` (207 fF at sign-off, under 200 fF
in the flow). The derivative's ``u_engine1/disp_data[50]`` was not traced
separately.

The fold build of release 1.7 (the flow of ``bf11ae8``) has the same kind of margins.
Its own sign-off extraction, with ``make engine-pin-check`` and the ECO still
without the new rules, gives the released slice +0.0104 ns at
``u_engine3/disp_data[42]`` and +64.45 fF at ``u_engine2/disp_credit`` at the
slow corner, with no pin over, and +0.0302 ns and +100.18 fF at the fast
corner.

The fix
~~~~~~~

The slice's post-route ECO now judges every engine pin against the engine's
own figure (``flow/scripts/eco.tcl``, ``flow/targets.mk`` and both slices'
``config.mk``, in ``aba8922``, ``9359e7b`` and ``c964b3b``). The ECO stage
first runs the engine session of ``scripts/check_engine_pins.tcl`` on the
routed engine, so it reads each port's figure from the same table that the
check uses.

- An engine input within 0.035 ns of its figure (``ECO_BLOCK_INPUT_MARGIN``)
  gets a ``buf_8``, and the cell that feeds its buffer takes the next drive
  size of its kind, never a ``dont_use`` cell. This runs for up to three
  passes, and once more after hold repair, which is run again if anything
  changed. Sign-off read the weakest pins 0.006 to 0.007 ns below the flow,
  so 0.035 ns in the flow aims at about 0.025 ns at sign-off.
- An engine output gets a ``buf_8`` beside its pin when its load, with the
  flow's wire counted 1.15 times (``ECO_BLOCK_CAP_SCALE``), comes within
  50 fF (``ECO_BLOCK_OUTPUT_MARGIN``) of its 250 fF figure. This replaces the
  200 fF test.
- The 10 fF wire rule for the input buffers stays.

The ECO now runs again when the flow's targets or the pin check change. As
first committed (``aba8922``), the rules also stopped the engine's own ECO,
which has no engine pins, and ``c964b3b`` runs them only at a level with
partitions.

Before and after
~~~~~~~~~~~~~~~~

The figures are the flow's own extraction at the slow corner, from
``make engine-pin-check`` on the ECO's ``6_final.v`` and ``6_final.spef``,
not sign-off's extraction. That is why ``signoff_20``'s released slice starts
at +0.0145 ns here against +0.0086 ns above. Each layout was taken through
the ECO without and with the new rules.

====================== ========== ======================== ======================== ===============
Layout                 Design     Least input margin       Least output margin      Inputs within
                                                                                    0.03 ns
====================== ========== ======================== ======================== ===============
``signoff_20``         slice      +0.0145 to +0.0323 ns    +55.68 to +79.60 fF      10 to 0
``signoff_20``         derivative +0.0356 to +0.0356 ns    +65.08 to +80.55 fF      0 to 0
fold build (1.7)       slice      +0.0177 to +0.0363 ns    +89.41 to +80.45 fF      39 to 0
fold build (1.7)       derivative +0.0202 to +0.0287 ns    +57.05 to +80.01 fF      5 to 2
====================== ========== ======================== ======================== ===============

After the change no output came within 50 fF, and no pin was over in any of
the four. The flow's setup and hold moved by less than 4 ps, power rose by
about 0.1%, and the clock skew did not change. Every ECO route ended with no
DRC violation and no split net. The ECO rerun without the new rules gave
``signoff_20``'s ``6_final.def``, ``.v`` and ``.spef`` again, byte for byte.

Weaknesses
~~~~~~~~~~

The rules judge the parasitics from before the ECO, and a net that the ECO
reroutes can come out slower. On the release 1.7 derivative,
``u_engine3/disp_data[45]`` is fed by an ``inv_1`` that also drives engine
1's buffer. Its edge went from 0.67 to 0.89 ns after the reroute, and the pin
ended at +0.0287 ns against the aim of 0.035 ns. Closing that would take an
extraction and a second round inside the ECO. The release 1.7 slice's least
output margin fell from +89.41 to +80.45 fF, at ``u_engine2/disp_credit``,
which we did not trace. The input margin rests on the offset between the
flow's and sign-off's extraction as seen on one build. Sign-off's figures for
release 1.7 are in ``runs/signoff_21.rst``.

At sign-off
~~~~~~~~~~~

In ``signoff_21`` (``c964b3b``), ``make engine-pin-check`` read these least
margins with sign-off's own extraction, slow corner, against release 1.5's
``signoff_18`` and the fold build before the change:

============ ================= ================= =================
Design       Release 1.5       Fold build        Release 1.7
                               (before)          (``signoff_21``)
============ ================= ================= =================
slice, in    +0.0086 ns        +0.0104 ns        +0.0263 ns
slice, out   +26.48 fF         +64.45 fF         +53.59 fF
derivative,  +0.0300 ns        +0.0139 ns        +0.0226 ns
in
derivative,  +42.57 fF         +33.73 fF         +57.04 fF
out
============ ================= ================= =================

The released slice's input margin rose threefold, and ``u_engine2/idle`` now
keeps +239.88 fF, with a buffer beside its pin. Its least output margin is at
``u_engine2/disp_credit`` (196.41 fF), which the ECO read under its bar and
left alone, and which kept +64.45 fF in the fold build. In the derivative the
fold build kept only +0.0139 ns at ``u_engine0/disp_data[43]`` and +33.73 fF
at ``u_engine1/scan_out[0]``. The change raised those to +0.0226 ns and
+57.04 fF, but the input margin, at ``u_engine3/disp_data[45]``, the pin of
the weakness above, stays below release 1.5's +0.0300 ns and under the
rule's aim of about 0.025 ns at sign-off. It stays listed as a weakness.
