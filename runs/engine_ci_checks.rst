Own checks of the engine flow on bad inputs
===========================================

CI runs the engine through detailed placement, and the flow stops in the
placed check (``flow/scripts/post_place.tcl``) on an untimed path, a constraint
that matches nothing, an illegal macro or an open supply. CI then runs the
floorplan check (``scripts/check_floorplan.tcl``), the equivalence check of the
placed netlist and sign-off's early run. Each of our own checks was run once on
an input broken on purpose, on the placed engine of ``engine_place_3`` (RTL
``6c9d9a2``), and each failed as it should. The broken inputs were scratch
copies and none is kept.

============================================================== =========== ===================================================================================
Broken input                                                   Check       Printed
============================================================== =========== ===================================================================================
``disp_ready``, no port, among the data inputs                 placed      ``constraint matches nothing: get_ports disp_ready``
the ``scan_out`` output delays removed                         placed      ``There are 4 unconstrained endpoints.``
directory SRAM unfixed and moved to x = 500.003 um             placed      ``macro ... is not fixed``, ``... is off the manufacturing grid``, ``... overlaps``
``VSS`` of one NAND gate disconnected                          placed      ``supply pin _10608_/VSS is not on a GROUND net``
run buffer placed R0 in the placed DEF                         floorplan   ``macro u_run_queue.u_buffer.u_sram is R0, not MX``
utilization window 40 to 45%                                   floorplan   ``utilization 48.2% is outside 40% to 45%``
top routing layer TopMetal1                                    floorplan   ``the flow routes signals up to TopMetal1, not Metal5``
one ``sg13g2_nand2_1`` of the netlist made a ``sg13g2_nor2_1`` equivalence not equivalent, exit 1                                          
============================================================== =========== ===================================================================================

The placed check stops the flow's placement step with an error, and the other
two exit with 1.

The supply check found the open ground pin, while ``check_power_grid`` alone
did not, since it looks at the grid's shapes and not at each cell's pin. The
placed check therefore also walks every supply pin of every instance.

The first version of the floorplan check followed each scan chain from flop to
flop only. On the real engine it lost three of the four chains, because repair
had put buffers and inverters, some of them the design's own, between a flop's
output and the next scan input. The check now follows a chain through buffers
and inverters, and finds all 3,257 flops of ``engine_place_3`` on four chains of
814 or 815.

Sign-off's early run was not broken on purpose, since it is not our check. On
the placed engine it fails today only because ``signoff/rld_engine.toml`` has
no ``[[timing.port]]`` entries for the engine's budgets. With the entries of
*Port budgets* added to a scratch copy of the configuration it gave
``SIGNOFF PARTIAL`` with lock, exceptions, constrained and sdc passing.
