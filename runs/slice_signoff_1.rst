First whole sign-off run of the slice
=====================================

The routed slice of ``slice_route_3`` (RTL ``edc0db8``) was given to a whole
run of the configuration as committed at ``ce27407``::

    signoff run signoff/rld_slice.toml

It took three hours on a loaded machine, most of it in DRC of the 2,360 by
2,881 um die. Of its checks 25 passed, among them bench, gate simulation,
coverage, mutants, equivalence, rtl, every timing check (setup +1.172 ns,
hold +0.048 ns), placement, grid, routing, antenna, power (28.9 mW, the
engines left out) and the static drop. Six failed:

::

   FAIL  structure  unread_input: 12 unread inputs not listed under [[allow]]: run_data[30], run_data[31], ...
   FAIL  crossings  unlisted/func: rst_n (asynchronous) to u_reset_sync.stage2 (clk)
   ERROR lvs        inside/rld_engine: nothing shows that this macro is clean
   FAIL  drc        rule/metal1_pin_Offgrid: 5120 markers, first at (2267.12, 2761.78) in rld_slice
   FAIL  levels     rld_engine: no run of its own has judged this GDS
   ERROR record     runs/signoff.csv has no row for rld_slice
   SIGNOFF FAIL rld_slice (not signed off): 25 passed

What followed:

- structure and crossings: the configuration now lists the ignored fields of
  the input word and the reset's crossing through ``rld_reset_sync``, each
  with its reason (``4c170cc`` and the commit after it). Not yet rerun.
- lvs and levels: the engine's GDS was streamed again at 07:23 by a make call
  whose inputs had newer dates but the same content, so its file no longer
  equals the one that ``engine_signoff_2`` passed, although the DEF is the same
  (``2387f70203b3...``). The engine's whole run must be repeated on the
  current GDS before the slice's. A rerun was started and had not finished when
  this was written.
- drc: the off-grid Metal1 pin markers lie in the north-east engine, placed in
  R180. The cause was not found. An engine origin that is on the placement
  grid but off the 5 nm drawing grid in that orientation is the first thing
  to check.
- record: needs a whole run with ``--record``.

All open items stand in ``signoff/pending``.
