Port budgets
============

The engine partition is timed on its own, against port delays that stand for
the top level around it. Every engine port is registered inside the engine,
and the dispatcher, the crossbar and the merger register their side too (see
*Interface of the slice and the engine*, section Ports of the engine). A port
path therefore runs from a register of one level to a register of the other,
and the budget splits one period between the two.

All budgets count from the mean clock arrival at the engine's registers, as
sign-off counts them. The top balances its tree so that its registers see the
same mean arrival (see *Ourinhos-RLD plan*, section Clock and reset), so the
insertion delay is in neither share. One set of budgets serves all four
placements of the engine, R0, MY, MX and R180, since every port group ends at
the spine whatever the orientation, and the top's wires are the same length in
each.

Functional ports
----------------

Of the 8.5 ns period, 0.25 ns goes to setup uncertainty. The rest is split
5.5 ns outside and 2.75 ns inside. Inside, a port path is a buffer, the wire to
the port register and its setup (or the register's clock to output and the
buffer that drives the pin). With the port register within 300 um of its pin
this takes about 1 ns at the slow corner, which leaves room for the 0.5 ns of
register skew that sign-off allows at a level with macros. Outside, the top's
path crosses the spine from its register to the port group, up to about
1.2 mm, which takes about 2.5 ns with buffers, clock to output and setup.

==================================== === =================================== ========================= =================
Ports                                Dir Register in the engine              Register in the top       Top stage
==================================== === =================================== ========================= =================
``disp_valid``, ``disp_data``        in  run queue input register            dispatcher, per engine    dispatch
``disp_credit``                      out run queue credit register           dispatcher credit counter dispatch
``cfg_base``, ``cfg_tag``,           in  configuration copies                dispatcher configuration  insertion control
``cfg_prior_valid``, ``cfg_classes``
``close_req``                        in  close request copy                  dispatcher sequencer      insertion control
``close_done``, ``idle``             out row control, engine status          dispatcher sequencer      insertion control
``req_valid``, ``req_write``,        out bank port request register          crossbar request queue    bank read stage 1
``req_bank``, ``req_addr``,
``req_wdata``
``req_ready``                        in  bank port ready copy                crossbar queue level      bank read stage 1
``rsp_valid``, ``rsp_data``          in  bank port response register         crossbar return register  bank read stage 6
``out_valid``, ``out_data``          out result output register              merger result queue       result merge
``out_credit``                       in  result credit register              merger credit register    result merge
``engine_id``                        in  engine number copy                  none, tied at the top     none
==================================== === =================================== ========================= =================

``engine_id`` is a constant in the top and meets its budget by any margin. It
is given the same budget as the other inputs so that the engine is timed alike
in every placement.

Reset and test controls
-----------------------

``rst_n`` arrives from the top's reset synchronizer and reaches every engine
register, about 3,500 of them, through a buffer tree. It is timed by recovery
and removal checks. Of the 8.25 ns it gets 4.0 ns outside, for the top's tree
from the synchronizer to the four engines, and 4.25 ns inside, for a tree of
four levels at a fan-out of 8 across the engine and the recovery time.

``scan_en`` and ``test_mode`` are held constant by case analysis in both
sign-off modes. The flow times them anyway, with the same 4.0 ns as the reset,
so that the scan enable tree is built and the shift paths are repaired for hold
at the functional period.

The scan chains pass through the top from its own scan pins, which have 10 ns
outside in ``shift``. The top's wire from its south edge to an engine port
group is at most about 2 mm, about 3 ns, so the engine's scan ports get 15 ns
outside of the 40 ns shift period, and keep 25 ns inside. In ``func`` they take
the 5.5 ns of the functional ports.

Delays in the constraints
-------------------------

=========================================== ======= ============= =============
Ports                                       Modes   Input delay   Output delay
                                                    min / max     min / max
=========================================== ======= ============= =============
functional inputs and outputs               all     0 / 5.5 ns    0 / 5.5 ns
``rst_n``                                   all     0 / 4.0 ns
``scan_en``, ``test_mode``                  flow    0 / 4.0 ns
``scan_in``, ``scan_out``                   shift   0 / 15 ns     0 / 15 ns
``scan_in``, ``scan_out``                   func    0 / 5.5 ns    0 / 5.5 ns
=========================================== ======= ============= =============

The minimum delay of every port is 0. The engine's port registers must then
hold against data that changes at the mean clock arrival, and the top gives at
least its register's clock to output and wire on top of that. Every input,
the clock too, is driven by ``sg13g2_buf_2``. Each output
drives 20 fF, a top register's input behind the buffer that the top puts near
the pin.

Flat slack against the budgets
------------------------------

The budgets were checked on the routed slice with its four routed engines by
flat timing (run ``flat_timing_2``, see *Flat timing of the routed slice*).
For each group of engine ports and each direction, the run takes the top's
share of every port path and compares it with the maximum delay that the
engine constraints give the port. The share runs from the top's register to
the engine's first or last cell on the port net and counts from the mean
clock arrival at that engine's registers, as the budget does. It includes the
short wire inside the engine between the pin and that cell, and takes no
clock reconvergence credit, so it errs on the large side.

The table is for ``func`` at the slow corner and gives the worst of the four
engines. The flat slack columns hold the worst path across the edge of any
engine, for setup at the slow corner and for hold at the fast corner.

============================ === ======= =========== ======== ====== ========== ==========
Ports                        Dir Budget  Top's share Spare    Engine Flat setup Flat hold
============================ === ======= =========== ======== ====== ========== ==========
runs from the dispatcher     in  5.5 ns  4.320 ns    1.180 ns 3      +3.010 ns  +0.326 ns
run credits                  out 5.5 ns  3.518 ns    1.982 ns 2      +3.117 ns  +0.552 ns
insertion control            in  5.5 ns  3.944 ns    1.556 ns 3      +3.358 ns  +0.502 ns
``close_done``, ``idle``     out 5.5 ns  3.851 ns    1.649 ns 3      +2.878 ns  +0.438 ns
``req_ready``                in  5.5 ns  1.527 ns    3.973 ns 2      +5.729 ns  +0.253 ns
bank requests                out 5.5 ns  4.741 ns    0.759 ns 0      +1.690 ns  +0.287 ns
bank returns                 in  5.5 ns  2.520 ns    2.980 ns 1      +4.834 ns  +0.239 ns
``out_credit``               in  5.5 ns  0.981 ns    4.519 ns 2      +6.370 ns  +0.238 ns
results                      out 5.5 ns  2.117 ns    3.383 ns 1      +4.760 ns  +0.228 ns
``rst_n``                    in  4.0 ns  1.967 ns    2.033 ns 3      +3.389 ns  +0.757 ns
``scan_in``                  in  5.5 ns  4.711 ns    0.789 ns 0      +2.357 ns  +0.235 ns
``scan_out``                 out 5.5 ns  4.090 ns    1.410 ns 0      +2.165 ns  +0.251 ns
============================ === ======= =========== ======== ====== ========== ==========

Every share fits its budget, in both modes and at both corners. In ``shift``
the scan ports use 12.6 ns of their 15 ns in, and 12.0 ns out. The reset is
not clocked in ``shift``, where the top bounds it by a maximum delay instead.

The bank requests come closest. ``req_valid`` of engine 0 feeds the write
selects of its whole request queue, and its port buffer drives 170 fF there,
not the 20 fF of the engine constraints. The buffer then takes 0.93 ns, where
the engine timed alone gives it 0.57 ns. The share counts the buffer inside
the engine, as the budget does, so the 0.36 ns that the larger load costs
shows only in the flat slack. The scan inputs in ``func`` come next, with
0.79 ns to spare, and then the runs into engine 3, at 4.32 ns, over a long
wire of the top that small inverters drive (one ``sg13g2_inv_1`` drives
212 fF).

The minimum delays of 0 ns are not split. With clock reconvergence credit on
both sides of the edge, the split would move by up to about 0.2 ns. Flat hold
covers those paths, and its smallest margin across an edge is +0.228 ns.
