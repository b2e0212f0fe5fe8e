Function of the 2K-window derivative on one RTL source
======================================================

The derivative is the released RTL with the macro ``RLD_2K`` defined, which
``rld_pkg`` turns into the derivative's sizes and which renames the two
levels ``rld_engine_2k`` and ``rld_slice_2k``. Its design descriptions pass
the macro to every tool (``"defines": ["RLD_2K"]`` in
``designs/rld_engine_2k.json`` and ``designs/rld_slice_2k.json``, for the RTL
and the bench), and the flow passes it to synthesis and the equivalence
reference as ``VERILOG_DEFINES = -DRLD_2K``. These runs were made at
``0022ba6`` (RTL) and ``12f16fd`` (bench and cases), before any layout of the
derivative.

The released design is unchanged
--------------------------------

Without ``RLD_2K`` the RTL synthesizes to release 1.3's netlists byte for
byte. Both levels were synthesized from the new RTL and from ``163e749``
(release 1.3) with the same flow settings, the slice against the same placed
engine views, and the netlists compared with ``cmp``:

================ ====================================== ==========
Level            Netlist                                ``cmp``
================ ====================================== ==========
``rld_engine``   ``1_2_yosys.v``, 7.0 ns flow settings  identical
``rld_slice``    ``1_2_yosys.v``, placed engine views   identical
================ ====================================== ==========

Release 1.3's netlists were proved equal to release 1.3's RTL by the
equivalence step of ``signoff_14``, and ``make signoff`` proves the placed
netlist of each level equal to the current RTL again, so the released RTL of
this release is equivalent to release 1.3's at both levels. The released
bench passes every locked case unchanged (981 runs per 1,000 cycles on the
workload, 978 on even rows), and the released cases regenerate byte for byte
from the generator, which now takes the window size.

The derivative's bench and own tests
------------------------------------

``signoff run signoff/rld_slice_2k.toml --only design,bench`` and the same
for ``rld_engine_2k`` passed all twelve runs (17.6 and 18.2 s for the bench
group). The workload measures 4,096 runs in its second insertion:

================= ============== ===== ==================
Design            Run            Bar   runs per kcycle
================= ============== ===== ==================
``rld_slice``     workload       970   981
``rld_slice``     even rows      970   978
``rld_slice_2k``  workload       980   990
``rld_slice_2k``  even rows      980   989
================= ============== ===== ==================

Where each requirement of the derivative is covered:

=================================================================== =====================
Requirement                                                         Case or test
=================================================================== =====================
Rows at offsets 1,024 to 2,047 in every engine and every bank       ``classes``
Dense marks in the upper half of each directory                     ``dense``
Base word with ``value[10]`` set in mid-traffic (0x1400, 0x07FF)    ``errors``
and before the first tag (0x0400)
Base word with ``value[10]`` set behind a held base                 ``config``
Base word with ``value[10]`` set right after reset (0x0C00)         ``reset``
Close healing all 512 entries of engine 1                           ``close``
Upper-half rows under bank contention                               ``contention``
Two insertions of 2,048 rows, bar 980                               ``workload``
Even rows over 2,048 offsets, bar 980                               ``even_rows``
Random rows over the window, with base words of ``value[10]`` set   ``random``
6-cycle read at all 32 engine and bank pairs, both bank halves      ``tests/slice_read_bound``
Crossbar latency with 10-bit bank addresses                         ``tests/xbar_latency``
Saturating counters, 2,048-row window, base word rule               ``tests/dispatch_counters``
Close marks of all 512 entries                                      ``tests/close_marks``
No control output unknown after reset                               four-state check
=================================================================== =====================

Each changed check was seen to fail once on a bad input, in scratch copies
that were not committed: the model's self-test with a fold that drops
``o[10]`` (9 checks fail) and without the base rule (5 fail); the bench with
one expected record changed by a bit; the derivative's cases run against
release 1.3's RTL behind a port wrapper (10 of 12 runs fail; ``threshold``
and ``threshold_reset`` carry no upper-half row and pass); the derivative's
RTL without the ``value[10]`` check (``config``, ``errors`` and ``random``
fail); the crossbar dropping its top address bit (832 failures); the
dispatcher test without the base check or without the ``o[10]`` fold term;
a close-mark clear that leaves one mark of group 31 set; the read bound with
a bank address bit tied low, and with reads delayed a cycle.

Cell counts at the first synthesis
----------------------------------

At 8.5 ns with the derivative's flow settings:

================= ================ ============ ==========
Level             Cells            Registers    Estimate
================= ================ ============ ==========
``rld_engine_2k`` 10,092           3,816        16,000
top's own logic   16,143           5,650        14,000
================= ================ ============ ==========

The engine's cell area grows by 10.3% (227,338 to 250,767 um2), against the
plan's 8%, and its memories take 138,490 um2. The top's count was taken
against stand-in engine views (the released engine's, with the derivative's
port widths), before the derivative engine had a layout.

Weaknesses
----------

- The bench does not see the bank map itself: a map that is one-to-one but
  differs from the specification passes every case. The model's self-test
  checks the map, and the read-bound test checks that every bank is read in
  both halves of its addresses, but no test compares the RTL's map with the
  model's.
- ``threshold`` and ``threshold_reset`` carry lower-half rows only.
- Keeping a held base after a dropped base word is our reading of the
  specification's "dropped"; the interface specifies it so.
- Neither design's dispatcher test moves the base away from 0, so the
  released design's acceptance of a base word with ``value[10]`` set is not
  tested there.
