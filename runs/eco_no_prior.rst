Release 1.6: the no-prior flag, a metal-only ECO on the spare base
==================================================================

From release 1.6 bit 59 of the end-of-insertion word is 1 when the closed
insertion had no prior (*Interface of the slice and the engine*, section
Result words). The change is made on the routed slices of release 1.5 in both
designs, on spare cells alone (*Ourinhos-RLD plan*, section The no-prior
flag). The RTL, bench, model, case generator and flow scripts of release 1.5
are not edited: the changes are patches in ``eco/`` that ``make eco-sources``
applies to a copy under ``build/eco/src``.

Sources
-------

The RTL patch adds ``end_prior`` to the merger, loaded from the dispatcher's
``cfg_prior_valid`` at ``close_req`` and cleared with the merger, and puts its
inverse into bit 59 of the end word. The model sets the bit, its self-test has
six new checks, and the generator writes a new case, ``no_prior``, for both
designs. Both benches already had the twelve runs that sign-off allows, so the
patched bench takes ``+then=CASE`` and runs a second case file after the
first, from a reset of its own. The run ``+case=close`` became
``+case=close +then=no_prior``; no run or check was dropped.

The ``no_prior`` case covers a tag word offered in the first cycle after
reset (the first insertion), an insertion with a prior, a base word equal to
the base in force, a base changed and changed back, a close whose healed
records queue at the port while a base change and runs follow the next tag
word, the insertion after a base change, a reset in mid-close followed by the
first insertion, and a base word as the first word after a reset. In the
derivative it also has a base word with ``value[10]`` set, which is dropped
and keeps the prior.

On the patched copy every run of both benches passes, with 981 (released) and
990 (derivative) runs per 1,000 cycles on the workload. With the patched bench
and cases on the released RTL every run of both designs fails, for example::

   BENCH FAIL: case close, cycle 1080: sent end word 4000000000000000 (tag 0, no prior 0, dropped 0,
     errors 0), expected entry 1, end word 4800000000000000 (tag 0, no prior 1, dropped 0, errors 0)

Four faults planted in scratch copies of the patched RTL each fail the
``no_prior`` case: a live ``cfg_prior_valid`` with no capture register, a flag
set only after reset, any base word taken as a change, and a fault that shows
only where an insertion with a prior is followed by one without. The first
shows that the capture register is needed even for the first insertion after
reset, since the dispatcher sets the next flag before the end word leaves.
``make eco-tests`` runs the patched model's self-test, the slice's read bound
test and the four-state check on the patched RTL of both designs.

The netlist change
------------------

``flow/scripts/eco_no_prior.tcl`` runs on the routed database of release 1.5
(the post-route ECO's ``6_final.odb``) in the flow variant ``no_prior``. It
finds bit 59 of the merge register, ``close_req`` and ``cfg_prior_valid`` by
their registers' names, and ``send_end`` by its function: no net carries that
name, and the two slices build it differently, so every net within six gates
of the merger's nine close registers is evaluated over all 512 states of
those registers, and one that gives ``send_end`` or its inverse is taken. The
nearest cluster then gives the flop, a mux, the gates and an inverter, and a
spare ``sg13g2_buf_8`` drives the branch of ``cfg_prior_valid`` from the copy
of that net that passes nearest, with a further buffer every 500 um of the
remaining way (none was needed). The new nets are named ``eco_*``.

::

   end_prior D  = close_req ? cfg_prior_valid : end_prior Q       (spare mux)
   merge[59] D  = old D | (send_end & end_prior QN)             (spare a21oi and inverter)

The derivative's nearest ``send_end`` net is inverted, so there the term is
two NOR2s and the inverter. The flop's reset pin leaves its tie for the
nearest merger reset net with fewer than eight loads. Each cell keeps its
place, and no cell was added, removed or resized. The released slice
(``eco_no_prior_2``, after the fix below):

===================== ================ ================== ======= ===================== ==========================
Instance              Master           Location (um)      Pin     Before                After
===================== ================ ================== ======= ===================== ==========================
``spare_18_buf``      sg13g2_buf_8     (1398.5, 958.2)    A, X    tie, open             ``net3138``, ``eco_prior_valid_1``
``spare_13_mux2_0``   sg13g2_mux2_1    (1348.8, 1234.2)   A1, A0  ties                  ``eco_prior_valid_1``, the flop's Q
``spare_13_mux2_0``                                       S, X    tie, open             ``net10172`` (close_req), ``eco_end_prior_next``
``spare_13_flop``     sg13g2_sdfrbp_1  (1337.3, 1234.2)   D       tie                   ``eco_end_prior_next``
``spare_13_flop``                                         RESET_B tie high              ``net12432``, a merger reset net
``spare_13_flop``                                         Q_N     open                  ``eco_end_no_prior``
``spare_13_a21oi``    sg13g2_a21oi_1   (1357.2, 1234.2)   A1, A2  ties                  ``net13506`` (send_end), ``eco_end_no_prior``
``spare_13_a21oi``                                        B1, Y   tie, open             ``_02237_`` (old D), ``eco_end_flag_n``
``spare_13_inv_0``    sg13g2_inv_1     (1326.0, 1234.2)   A, Y    tie, open             ``eco_end_flag_n``, ``eco_merge_data_59_next``
merge register bit 59 sg13g2_sdfrbpq_1 (1417.2, 1321.1)   D       ``_02237_``           ``eco_merge_data_59_next``
===================== ================ ================== ======= ===================== ==========================

The derivative uses cluster 06 (flop at (2065.4, 1559.2), mux, two NOR2s and
an inverter beside it) and ``spare_15_buf`` at (1962.0, 1532.8). The tap nets
are buffered copies that the flow's repair had already run towards the south
engines' input buffers (``net3138`` from ``rebuffer3157``, and ``net3162`` in
the derivative), so the branch is about 0.2 mm of new wire to the spare
buffer and 0.35 mm (0.1 mm) from it to the flop, not 0.6 mm from the
dispatcher. The full lists are in the flow's reports
(``6_no_prior_changes.txt`` and ``6_no_prior_nets.txt``).

The touched nets are routed again by incremental global and detailed
routing, with no violation, and the final report and the merge write the
DEF, netlist, parasitics and GDS. The engines' views and GDS are read as
release 1.5 left them, since the ECO reads and writes only the top.

``signoff_19``
--------------

``make signoff`` at ``9c84292`` in a clean clone (beside the lock, so that
sign-off's lock check ran), started at 11:06 UTC and ended after 95 minutes
with exit 2. Both designs' bases were rebuilt and signed off as in
``signoff_18``, with the same figures, and both ECOs, their proofs and their
own checks ran:

::

   SIGNOFF PASS rld_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rld_engine_143: 29 passed; ...        SIGNOFF PASS rld_engine_2k: 29 passed; ...
   SIGNOFF PASS rld_slice: 30 passed; ...             SIGNOFF PASS rld_slice_143: 30 passed; ...
   SIGNOFF PASS rld_slice_2k: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF FAIL rld_slice_eco, rld_slice_eco_143: electrical
        fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer12483/X 9 (at most 8)
   SIGNOFF PASS rld_slice_2k_eco
   FAIL make signoff-eco-grades

The released ECO had joined the flop's reset to the reset net of bit 59,
which then had nine loads against the library's fanout limit of 8. The fix
(``4b7543c``) takes the nearest merger reset net with
fewer than eight loads. Every other step passed, the ECO proofs and own
checks of both designs among them:

============================================== ======================= =======================
Check, ECO layout                              Released                Derivative
============================================== ======================= =======================
Cells added, removed, moved, resized           0, 0, 0, 0              0, 0, 0, 0
Nets rerouted ([frozen], at most 100)          16                      14
Frozen items kept                              11 of 11                11 of 11
Proof against the patched RTL, test_mode 0     equivalent              equivalent
Proof against the patched RTL, test_mode 1     equivalent, control     equivalent, control
                                               rule off                rule off
Proof against the released RTL                 not equivalent, one     not equivalent, one
                                               point: bit 59 of the    point: bit 59 of the
                                               merge register          merge register
Flat setup, slow, func                         +1.477 ns (8.5 ns),     +1.120 ns
                                               +0.466 ns (7.0 ns)
Flat hold, fast (bar +0.050 ns)                +0.100 ns               +0.106 ns
Scan shift, 20 chains                          all intact              all intact
Engine pins, least margins                     +0.0086 ns, +26.48 fF   +0.0300 ns, +42.57 fF
Summed static drop, VDD                        0.131% (8.5 ns),        0.190%
                                               0.159% (7.0 ns)
Power, slice with engines                      63.52 mW, 77.13 mW      76.53 mW
GDS cells                                      251 equal to source     equal to source
============================================== ======================= =======================

The failing point of the proof against the released RTL::

   differs: u_merge.merge_data[59]$_DFF_PP0_:data (golden _2597_[59]:data, values [0, 1])
   differs: 1 failing points, PASS

The proofs with ``test_mode`` at 1 end undecided with the tool's control rule
on: it finds no partner of its own for the reset synchronizer's second stage
in the ECO netlist, with the flag register reset or not, while the same proof
of the base netlist passes. They run with the rule off, and their pass line
says so; the proofs with ``test_mode`` at 0 keep it. This is a weakness of the
record, not a difference found.

After ``signoff_20`` the proof at ``test_mode`` 1 with the rule on was run by
hand in scratch folders, on the released slice's databases of
``eco_no_prior_2`` (the same files as ``signoff_20``'s), with the job of
``make slice-no-prior-equivalence`` less its ``control_rule`` line:

================================================ ==================== ===========================================
Netlist against RTL, ``test_mode`` 1, rule on    Time                 End
================================================ ==================== ===========================================
ECO netlist against the patched RTL              1.5 min              undecided at the synchronizer's second
                                                                      stage
the same, on 6 threads, or with the base's       1.2 and 1.6 min      the same
synthesis stages as hints
the same, the flag flop's reset left on its tie  1.5 min              the same
release 1.5 routed netlist against the           10 s                 equivalent
released RTL
release 1.5 routed netlist against the patched   17.5 min             the same undecided point, where a
RTL                                                                   difference at bit 59 was due
patched RTL's own synthesized netlist against    3 s                  equivalent
the patched RTL
================================================ ==================== ===========================================

The undecided point follows the patched RTL against a routed netlist of the
release 1.5 layout, with or without the ECO's cells, so it is not made by the
ECO's change; what in the pair trips the rule was not found. In every run
the synthesis stages gave the proof no help (their pairing stopped on the
dispatcher's ``disp_data`` register, also in the proof that passed), and the
proof went on with registers free.

The ECO's own paths, in the top as sign-off times it (``make
no-prior-paths``, released slice of ``signoff_19``, func):

===================================== ============ ============ ============ ============
Endpoint                              Setup, slow  Setup, slow  Hold, fast   Hold, fast
                                      8.5 ns       7.0 ns       8.5 ns       7.0 ns
===================================== ============ ============ ============ ============
flag flop D (from cfg_prior_valid)    +4.952       +3.452       +0.256       +0.256
merge register bit 59 D               +3.075       +1.575       +0.274       +0.274
===================================== ============ ============ ============ ============

In the derivative they are +4.303 and +2.642 ns of setup and +0.258 and
+0.268 ns of hold. The worst setup and hold of every sign-off run are those of
the base, to the picosecond.

After the fix
-------------

``eco_no_prior_2`` ran the fixed script on the databases of ``signoff_18``,
which ``make`` rebuilds unchanged: the ECO of the fix, run again in
``signoff_19``'s clean clone, joined the same nets and took the same spares
(``net12432`` and ``net9507`` for the flops' resets). The three ECO
configurations were signed off again with ``--record``, and the ECO's three
proofs were run again:

::

   SIGNOFF PASS rld_slice_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS rld_slice_eco_143: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS rld_slice_2k_eco: 31 passed; not applicable: rebuilt, faults, record

============================================== ======================= =======================
Figure                                         Released                Derivative
============================================== ======================= =======================
Frozen items kept, cells changed               11 of 11, none          11 of 11, none
Nets rerouted                                  17                      14
Worst setup, hold (sign-off, top)              +1.365 ns, +0.466 ns    +1.120 ns, +0.105 ns
                                               at 7.0 ns; +0.100 ns
The ECO's paths, setup at slow, hold at fast   +3.094 ns (8.5 ns),     +2.674 ns, +0.258 ns
                                               +1.594 ns (7.0 ns),
                                               +0.256 ns
Proofs against the patched RTL                 equivalent at           equivalent at
                                               test_mode 0 and 1       test_mode 0 and 1
Proof against the released RTL                 one failing point,      one failing point,
                                               bit 59 of the merge     bit 59 of the merge
                                               register                register
============================================== ======================= =======================

Flat timing, the drop, the engine pins, scan shift and the GDS check were not
run again on the fixed layouts in this release's time; their figures above
are ``signoff_19``'s, on the layout before the fix, which differs only in
the reset net that the flag flop joins. The whole ``make signoff``, which
the release asks for with all nine configurations passing, was not run
again after the fix in that session; ``signoff_20`` below is that run, and
it ran every one of these checks on the fixed layouts.

In ``signoff_19``'s clean clone, with the fix pulled, ``make slice-no-prior
slice-no-prior-equivalence signoff-eco-grades no-prior-checks`` was started
for both designs from that run's own databases. By the end of this release's
time it had given, for the released slice, the three proofs as above,
SIGNOFF PASS for ``rld_slice_eco`` and ``rld_slice_eco_143`` (31 checks
each), and flat timing and the summed drop passing at both grades; its
engine pin check, scan shift and GDS check, and the derivative's sign-off
and checks, were still running when that session ended and are not
recorded from that clone.

``signoff_20``: the whole run
-----------------------------

``make signoff`` at ``bc1dc9d`` in a clean clone beside the lock (so that
sign-off's lock check ran), from an empty build folder, started at 16:03:41
UTC and ended at 17:45:01 UTC, 101 minutes, with exit 0 and ``every sign-off
step passed``. It built both designs' release 1.5 bases, signed them off,
applied both ECOs with the fix of ``4b7543c``, ran their proofs, signed off
the three ECO configurations with ``--record``, ran every own check of both
ECO layouts and ended with the unit tests of both designs
(``runs/eco_no_prior/signoff_20_summary.txt`` has the status lines)::

   SIGNOFF PASS rld_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rld_engine_143: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rld_engine_2k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rld_slice: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rld_slice_143: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rld_slice_2k: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS rld_slice_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS rld_slice_eco_143: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS rld_slice_2k_eco: 31 passed; not applicable: rebuilt, faults, record

The lock check passed in all nine. The figures that ``--record`` wrote to
``runs/signoff.csv`` are those of ``eco_no_prior_2`` and ``signoff_18``,
unchanged, and both ECO layouts' DEFs and change lists are byte for byte
those of ``eco_no_prior_2``. The own checks of the ECO layouts:

============================================== ======================= =======================
Check, ECO layout (``signoff_20``)             Released                Derivative
============================================== ======================= =======================
Cells added, removed, moved, resized           0, 0, 0, 0              0, 0, 0, 0
Nets rerouted ([frozen], at most 100)          17                      14
Frozen items kept                              11 of 11                11 of 11
Proofs against the patched RTL                 equivalent at           equivalent at
                                               test_mode 0 and 1 (at   test_mode 0 and 1 (at
                                               1 with the control      1 with the control
                                               rule off)               rule off)
Proof against the released RTL                 one failing point, bit  one failing point, bit
                                               59 of the merge         59 of the merge
                                               register                register
Flat setup, slow, func                         +1.477 ns (8.5 ns),     +1.120 ns
                                               +0.466 ns (7.0 ns)
Flat hold, fast (bar +0.050 ns)                +0.100 ns at both       +0.106 ns
                                               grades
The ECO's paths, setup at slow, hold at fast   +3.094 ns (8.5 ns),     +2.674 ns, +0.258 ns
                                               +1.594 ns (7.0 ns),
                                               +0.256 ns
Scan shift, 20 chains, used flop on its chain  all intact              all intact
Engine pins, least margins at slow             +0.0086 ns, +26.48 fF   +0.0300 ns, +42.57 fF
Summed static drop, VDD                        0.131% (8.5 ns),        0.190%
                                               0.159% (7.0 ns)
Power, slice with engines                      63.52 mW, 77.13 mW      76.53 mW
Power breakdown                                PASS at both grades     PASS
GDS cells                                      251, 0 mismatches       253, 0 mismatches
============================================== ======================= =======================

Hand-off views of the ECO layouts
---------------------------------

``make handoff HANDOFF_LAYOUT=no_prior HANDOFF_RUN=signoff_20`` and the same
with ``VARIANT=_2k``, run in ``signoff_20``'s clone after the run, wrote
both designs' views from the ECO layouts and the engines' from their own
layouts, each set with its manifest, and read every view back
(``runs/eco_no_prior/handoff_readback.txt`` and ``handoff_readback_2k.txt``).
The first try of this target, on the databases of ``eco_no_prior_2``,
stopped because the ECO variant had no ``6_final.sdc``; the ECO stage now
copies the released layout's, since the ECO changes no constraint
(``d3cca6c``). In the read-back, the released ECO slice's netlist times at
+1.365 ns of setup at the inputs (8.5 ns, slow) and +0.466 ns inside at
7.0 ns, and +0.100 ns of hold in shift at fast, as sign-off found; the
derivative's at +1.12 ns and +0.105 ns. The spare lists now give each spare
as free or used (``bc1dc9d``): the read-back finds 5 used spares in the
released slice (``spare_13_a21oi``, ``spare_13_flop``, ``spare_13_inv_0``,
``spare_13_mux2_0``, ``spare_18_buf``), 6 in the derivative's
(``spare_06_flop``, ``spare_06_inv_0``, ``spare_06_mux2_0``,
``spare_06_nor2_0``, ``spare_06_nor2_1``, ``spare_15_buf``) and none in
the engines, each state agreeing with the hand-off netlist. The read-back
check was seen to fail when the base layout's list, with every spare free,
was read against the ECO netlist (5 faults).

Pictures
--------

``make slice-eco-picture`` (and ``VARIANT=_2k``), run on ``signoff_20``'s
databases, draws a window around the nets that each ECO touched:
``doc/images/slice_eco.png`` and ``doc/images/slice_2k_eco.png``. The ECO's
new nets are red, the functional nets it joined and routed again blue, and
nets that the router moved orange; the used spares are outlined and the free
ones shaded. The longest blue net in each is the tap of ``cfg_prior_valid``
(``net3138``, 441 by 932 um, and ``net3162``, 628 by 885 um, from the DEF's
wires), a repair buffer's net towards the south engines that the spare
buffer joined: the ECO destroys each touched net's wires and routes the
whole net again, so it is redrawn end to end.
