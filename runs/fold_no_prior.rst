Release 1.7: the no-prior flag folded into the mainline
=======================================================

Release 1.6 gave the end word's no-prior flag (bit 59) as a metal-only ECO on
the spare cells of release 1.5's routed slices, with the RTL, model,
generator, bench and case changes as patches in ``eco/`` (``runs/eco_no_prior.rst``).
Release 1.7 takes those patches into the mainline files, retires the ECO's
machinery, and builds a new base of all four levels from the folded RTL
(*Ourinhos-RLD plan*, section Folding the flag into the mainline). The
function is release 1.6's, and the engines' RTL does not change.

Sources
-------

The patches of ``eco/series`` were applied to the mainline files with
``patch -p1 --fuzz=0`` (``adfa9ee``), and the case files of both designs were
written again by the patched generator. The folded RTL is the patched copy
that release 1.6 built under ``build/eco/src``, byte for byte: ``diff -r rtl
build/eco/src/rtl`` and ``diff -r tb build/eco/src/tb`` printed nothing. The
source diff against release 1.5 (``42f58c2``) is small::

   designs/rld_slice.json    |   2 +-      the close run takes +then=no_prior
   designs/rld_slice_2k.json |   2 +-      the same
   model/rld_model.py        |  11 +++--  bit 59 of the end word
   model/test_rld_model.py   | 101 +++++  the flag's self-test
   rtl/rld_merge.sv          |  17 ++++-  end_prior, captured at close_req, into bit 59
   rtl/rld_slice.sv          |   1 +      cfg_prior_valid to the merger
   tb/rld_slice_tb.sv        |  46 +++--  +then, and the end word's flag in its messages
   tests/cases/gen_cases.py  |  88 +++++  the no_prior case

The merger's new register ``end_prior`` loads ``cfg_prior_valid`` at
``close_req`` and is cleared with the merger, and the end word carries its
inverse in bit 59. The ``no_prior`` case joins the mainline list as
``+case=close +then=no_prior``, so both benches keep their twelve runs.

Every stimulus file of a release 1.5 case is unchanged, and every expected
file differs from release 1.5's only in bit 59 of end words: 26 of 105 end
words in the released design and 24 of 107 in the derivative, each from 0 to
1 (``runs/fold_cases.rst``, ``tests/cases/check_fold.py``, which fails on a
copy with bit 58 of one end word changed).

Retired with the fold (``bf11ae8``): the patches and ``eco/eco.mk``, the flow
variant ``no_prior`` with ``flow/scripts/eco_no_prior.tcl`` and its picture
script, the configurations ``rld_slice_eco``, ``rld_slice_eco_143`` and
``rld_slice_2k_eco``, the targets ``eco-sources``, ``eco-tests``,
``slice-no-prior``, ``slice-no-prior-equivalence``, ``signoff-eco-grades``,
``no-prior-checks``, ``no-prior-paths`` and ``slice-eco-picture``, and the
hand-off's ``HANDOFF_LAYOUT``. Release 1.6's ECO layouts build from
``42f58c2``. The flag's paths are now timed by ``make flag-paths`` on the
base layout, a step of ``make signoff``.

Equivalence
-----------

The project's own proofs of both placed slices against the folded RTL, with
the proof tool's control rule on (the rule that release 1.6's ECO proofs at
``test_mode`` 1 had to leave off), ended equivalent at ``test_mode`` 0 and at
1 in the first build of the folded tops (the flow of ``bf11ae8``) and again in
``signoff_21``. The engines' proofs are those of their unchanged netlists.

=========================== ============= =============
Proof                       ``test_mode`` Verdict
=========================== ============= =============
``rld_slice``, placed       0             equivalent
``rld_slice``, placed       1             equivalent
``rld_slice_2k``, placed    0             equivalent
``rld_slice_2k``, placed    1             equivalent
=========================== ============= =============

Release 1.6's undecided point, the reset synchronizer's second stage, was
seen only when the patched RTL was proved against a routed release 1.5
netlist. The fold's proofs read the placed netlist synthesized from the
folded RTL itself, and no point ended undecided, so there is nothing to trace
and no pending row for it. The routed netlists are compared with the RTL by
sign-off's own ``equiv`` group, which passed in all six configurations.

Layouts
-------

The engines' layouts came out as release 1.5's. Their RTL and flow scripts
are unchanged but for four message numbers (``ae6f650``), and both engines'
routed DEFs and merged GDS files in ``signoff_21`` are byte for byte those of
``signoff_20``, so every engine figure of ``signoff_18`` stands.

The tops were built again, first with the flow of ``bf11ae8`` (the fold
build) and then, with the post-route ECO's new engine-pin rules
(``runs/engine_pins.rst``), at ``c964b3b`` in ``signoff_21``. Both DEFs of
the second build are the same files that the main build made at the same
commit. Every figure of the layouts before and after the fold is in
``runs/signoff_21.rst``, section Figures against release 1.5. The flag costs one register and a few gates at
the merger, and the branch of ``cfg_prior_valid`` is buffered by repair like
any other net. The tops' placements, trees and repairs differ from release
1.5's, as any change of the netlist makes them.

=============================== ============= ============= ============= =============
Top, figure of sign-off         Released, 1.5 Released, 1.7 Derivative,   Derivative,
                                                            1.5           1.7
=============================== ============= ============= ============= =============
Cells synthesized               16,078        16,089        16,071        16,156
Registers                       5,628         5,629         5,650         5,651
Cells placed, with the spares   27,515        28,526        28,236        27,734
Cell area                       605,712 um2   631,948 um2   623,952 um2   616,031 um2
=============================== ============= ============= ============= =============

Release 1.5's figures are from ``signoff_18`` (the same layouts as
``signoff_20``), release 1.7's from ``signoff_21``. Each top takes exactly
one register more. The derivative's synthesis took 85 cells more for it,
where the released top's took 11, since synthesis built some of the merger's
logic differently.

The released top's repair took many more large buffers than release 1.5's
(``sg13g2_buf_16`` from 82 to 514 cells in the routed top, most of them
rebuffers of the repair at a setup margin of 2.0 ns and slew repairs), which
accounts for most of its larger cell area. The count moves with the
placement. It was not traced further, since the top keeps its timing, power
and drop figures.

The flag's paths
----------------

``make flag-paths`` times the two stretches of the flag in ``signoff_21``'s
layouts, in func, as sign-off times the top (its netlist and parasitics, the
engines by their views):

================================== ========= ========= ========= =========
Stretch, slack in ns               Released  Released  Released  Derivative
                                   8.5 ns    7.0 ns    fast      8.5 ns,
                                   slow      slow                slow / fast
================================== ========= ========= ========= =========
``cfg_prior_valid`` to the flag,   +5.064    +3.564    +0.801    +6.043 /
setup at slow, hold at fast                                      +0.518
The flag to bit 59 of the merge    +6.663    +5.163    +0.371    +7.115 /
register, setup, hold                                            +0.235
================================== ========= ========= ========= =========

Hold at the fast corner is the same at both grades. The branch of
``cfg_prior_valid`` is buffered by repair like any other net, and the flag
register sits in the merger, so neither stretch is near its limit.

What was not run
----------------

The bench's ``no_prior`` case was not run against faults planted in the
folded RTL again; release 1.6's four planted faults were run on the same RTL
(``runs/eco_no_prior.rst``).
