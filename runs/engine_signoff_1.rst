First whole sign-off run of the engine
======================================

The routed engine of ``engine_final_2`` was rebuilt from the committed RTL of
``ca40424`` (``make engine-final RTL_COMMIT=ca40424``; the netlist is the same
as at ``dd13107``, since the commits between add only assertions) and given to
the whole sign-off run. The configuration was a scratch copy of
``signoff/rld_engine.toml`` with a ``[files]`` table added, which the committed
one does not have yet:

::

   [files]
   synth = "build/rld_engine/results/ihp-sg13g2/rld_engine/base/1_2_yosys.v"
   def = "build/rld_engine/results/ihp-sg13g2/rld_engine/base/6_final.def"
   gds = "build/rld_engine/results/ihp-sg13g2/rld_engine/base/6_final.gds"

The run took 21 minutes, 16 of them in DRC. Of its checks 26 passed, among them
equivalence, the RTL and gate-level simulations, crossings, every timing check,
placement, grid, routing, antenna, power, drop, DRC and LVS. Three failed:

::

   FAIL  structure  unread_input: 18 unread inputs not listed under [[allow]]:
                    disp_data[14], disp_data[15], disp_data[30], disp_data[31], ...
   FAIL  mutants    80 % (at least 85), 24 of 30 caught
   ERROR record     runs/signoff.csv has no row for rld_engine_full

None of the three is a fault of the layout. The unread inputs are the bits of
the dispatched run word that its format leaves 0 (see *Interface of the slice
and the engine*, section Ports of the engine), and the configuration needs an
``[[allow]]`` entry with that reason. The mutants are the testbench's to catch.
The record row follows from a run with ``--record`` of the configuration that
is committed.

=================================== ==============
Figure                              Value
=================================== ==============
Setup slack, func, slow corner      +1.318 ns
Hold slack, func, fast corner       +0.064 ns
Clock latency, skew, port skew      1.949, 0.095, 0.050 ns
Utilization                         51.9%
Placed cells, cell area             18,283, 351,005 um2
Synthesized cells                   15,098
Power, static drop                  17.0 mW, 0.02%
Router violations, DRC violations   0, 0
Workload                            981 runs per 1,000 cycles
=================================== ==============

The drop is small because the block is fed at all of its TopMetal1 pins. The
top's own drop to those pins is not part of this figure.
