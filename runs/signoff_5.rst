Whole sign-off with the release 1.1 ECO: signoff_5
===================================================

``make signoff`` was run at ``3f8714b`` with a clean work tree, after the
build folders of both levels, the hand-off and the ECO sources had been
emptied. It rebuilt release 1.0.1 and signed off both levels as in
``signoff_4``, then built the patched sources, ran the ECO on the routed
slice, proved its netlist, signed off the ECO's configuration with
``--record``, and ran flat timing, the drop, the scan shift and the GDS cell
check on the ECO layout. Every step passed, in 73 minutes::

   SIGNOFF PASS rld_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rld_slice: 30 passed; not applicable: frozen, rebuilt, faults, record
   engine pin check: slow, 1260 pins of 4 placements, ... 0 over
   engine pin check: fast, 1260 pins of 4 placements, ... 0 over
   flat timing: PASS
   static drop: PASS
   XSTATE PASS
   97 passed, 0 failed                       (patched model's self-test)
   13 passed, 0 failed                       (patched dispatcher counter test)
   equivalent (exit 0)                       (ECO netlist against the patched RTL)
   differs: 2 failing points, PASS           (against the released RTL: threshold[0] and [3])
   SIGNOFF PASS rld_slice_eco: 31 passed; not applicable: rebuilt, faults, record
   flat timing: PASS                         (ECO layout)
   static drop: PASS                         (ECO layout)
   20 passed, 0 failed                       (scan shift of the ECO netlist)
   every sign-off step passed

Release 1.0.1 came out the same: both levels' DEFs have the sha256 of
``signoff_4`` (engine ``7aa5bcd3a818...``, slice ``d01ea62af3de...``), so
every figure of ``signoff_4`` stands. The only change to the inputs since
then is a comment in the engine's constraints.

The ECO
-------

The ECO script moved the same three gate inputs as in its trial
(``runs/eco_threshold.rst``) and routed the touched nets again with no
violation. The sign-off figures of ``rld_slice_eco``:

============================== ================= =================
Figure                         Release 1.0.1     Release 1.1 (ECO)
============================== ================= =================
Cells moved, added             (start)           0, 0 (goals 0, 24)
Nets rerouted                  (start)           5 (goal 200)
Frozen items                                     7 of 7 kept
Setup slack, slow, top alone   +0.771 ns         +0.771 ns
Hold slack, fast, top alone    +0.082 ns         +0.082 ns
Flat setup, slow               +0.770 ns         +0.770 ns
Flat hold, fast                +0.082 ns         +0.082 ns
Static drop, VDD / VSS         0.101 / 0.120 %   0.101 / 0.120 %
Power, engines included        96.32 mW          96.32 mW
Lines and branches covered     99.5%, 98.2%      99.5%, 98.2%
Mutants caught, all, control   96.7%, 95%        96.7%, 95%
Workload, runs per 1,000       981               981
cycles
Hold at the threshold D pins,  +0.709 ns         +0.709 ns
slow
============================== ================= =================

The bench of the ECO has 12 cases, the two new ones among them, and all
pass. The ECO layout's scan chains shift intact, and its GDS draws every cell
as its source GDS does. Sign-off's own ``equiv`` and ``rtl`` checks passed
against the netlist synthesized from the patched RTL and against the patched
RTL.

Not checked
-----------

The engine pin check was not rerun on the ECO layout, since the ECO touches
no net at an engine pin. The hand-off views of the ECO layout were built by
``make handoff HANDOFF_LAYOUT=threshold HANDOFF_RUN=signoff_5`` after the run
(``runs/handoff.rst``).
