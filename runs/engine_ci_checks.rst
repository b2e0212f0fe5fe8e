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

============================================ ========================================================= ======
Broken input                                 What the check printed                                     Exit
============================================ ========================================================= ======
``disp_ready``, which is no port, added to   ``placed check: constraint matches nothing: get_ports     error
the data inputs of the constraints           disp_ready``
The ``scan_out`` output delays removed       ``placed check: constraints leave paths untimed:``        error
                                             ``There are 4 unconstrained endpoints.``
The directory SRAM moved to x = 500.003 um,  ``macro u_row_ctrl.u_directory.u_sram is not fixed``,     error
unfixed                                      ``... is off the manufacturing grid``, ``... overlaps
                                             u_run_queue.u_buffer.u_sram``
``VSS`` of one NAND gate disconnected        ``supply pin _10608_/VSS is not on a GROUND net``         error
Run buffer placed R0 in the placed DEF       ``floorplan check: macro u_run_queue.u_buffer.u_sram is   1
                                             R0, not MX``
Utilization window 40 to 45% and the top     ``utilization 48.2% is outside 40% to 45%``, ``the flow   1
routing layer TopMetal1                      routes signals up to TopMetal1, not Metal5``
One ``sg13g2_nand2_1`` of the placed         ``Verdict: NOT-EQUIVALENT (exit 1)``                      1
netlist replaced by ``sg13g2_nor2_1``
============================================ ========================================================= ======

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
