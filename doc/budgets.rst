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

The budgets were checked on the signed-off layouts, the routed slice of
``slice_route_6`` with its four routed engines of ``engine_final_3``, by flat
timing (run ``flat_timing_3`` in ``make signoff`` at ``aa73c5a``, see *Flat
timing of the routed slice*). For each group of engine ports and each
direction, the run takes the top's share of every port path and compares it
with the maximum delay that the engine constraints give the port. The share
runs from the top's register to the engine's first or last cell on the port
net and counts from the mean clock arrival at that engine's registers, as the
budget does. It includes the short wire inside the engine between the pin and
that cell, and takes no clock reconvergence credit, so it errs on the large
side.

The first table is for ``func`` at the slow corner and gives the worst of the
four engines, mirrored ones included, and names that engine.

============================ === ======= =========== ======== ====== ===================
Ports                        Dir Budget  Top's share Spare    Engine Port
============================ === ======= =========== ======== ====== ===================
runs from the dispatcher     in  5.5 ns  3.827 ns    1.673 ns 3      ``disp_data[38]``
run credits                  out 5.5 ns  3.533 ns    1.967 ns 1      ``disp_credit``
insertion control            in  5.5 ns  3.219 ns    2.281 ns 3      ``close_req``
``close_done``, ``idle``     out 5.5 ns  3.887 ns    1.613 ns 3      ``idle``
``req_ready``                in  5.5 ns  1.462 ns    4.038 ns 2      ``req_ready``
bank requests                out 5.5 ns  4.701 ns    0.799 ns 2      ``req_valid``
bank returns                 in  5.5 ns  3.063 ns    2.437 ns 2      ``rsp_data[34]``
``out_credit``               in  5.5 ns  1.058 ns    4.442 ns 1      ``out_credit``
results                      out 5.5 ns  2.402 ns    3.098 ns 3      ``out_valid``
``rst_n``                    in  4.0 ns  1.627 ns    2.373 ns 2      ``rst_n``
``scan_in``                  in  5.5 ns  4.577 ns    0.923 ns 1      ``scan_in[2]``
``scan_out``                 out 5.5 ns  0.552 ns    4.948 ns 0      ``scan_out[3]``
============================ === ======= =========== ======== ====== ===================

The second gives the flat slack of the worst path across the edge of any of
the four engines in ``func``, for setup and hold at both corners, with the
engine in parentheses. Engines 0 to 3 are placed MX, R180, R0 and MY.

============================ === ============= ============= ============= =============
Ports                        Dir Setup, slow   Setup, fast   Hold, slow    Hold, fast
============================ === ============= ============= ============= =============
runs from the dispatcher     in  +3.522 (3)    +6.673 (3)    +1.027 (0)    +0.326 (0)
run credits                  out +3.117 (3)    +6.289 (3)    +1.459 (0)    +0.547 (0)
insertion control            in  +4.028 (3)    +6.744 (3)    +1.507 (2)    +0.488 (0)
``close_done``, ``idle``     out +2.872 (3)    +6.230 (3)    +1.166 (0)    +0.435 (0)
``req_ready``                in  +5.823 (2)    +7.410 (2)    +0.945 (3)    +0.281 (3)
bank requests                out +2.193 (2)    +5.930 (2)    +0.831 (1)    +0.320 (1)
bank returns                 in  +4.295 (2)    +6.942 (2)    +0.955 (3)    +0.287 (0)
``out_credit``               in  +6.297 (1)    +7.576 (1)    +0.894 (3)    +0.247 (3)
results                      out +4.692 (3)    +6.921 (3)    +0.577 (1)    +0.226 (3)
``rst_n``                    in  +3.754 (0)    +6.515 (0)    +2.018 (1)    +0.693 (2)
``scan_in``                  in  +2.497 (1)    +4.839 (1)    +0.742 (2)    +0.208 (2)
``scan_out``                 out +6.333 (2)    +7.501 (2)    +0.709 (1)    +0.284 (3)
============================ === ============= ============= ============= =============

All figures are in ns. The reset's setup and hold are its recovery and
removal checks. Every share fits its budget, in both modes and at both
corners. At the fast corner every share is smaller (the bank requests take
1.796 ns). In ``shift`` the functional ports keep the same shares, and the
scan ports have 15 ns, of which the scan inputs use 12.452 ns (engine 1) and
the scan outputs 0.552 ns. The reset is not clocked in ``shift``, where the top
bounds it by a maximum delay instead, and its flat setup there is
+15.766 ns. The hold figures in ``shift`` are those of ``func``, except for
the reset, which has none there.

The bank requests come closest. ``req_valid`` leaves each engine through a
port buffer (``sg13g2_buf_1``) that the engine constraints load with 20 fF.
In the slice it drives 66 fF in engine 2, where it feeds a single buffer of
the top that fans the net out to the request queue, and 195 fF in engine 0,
where it drives eight loads of the top itself. The buffer counts to the
engine's side, as in the budget, so its larger load shows only in the flat
slack. Engine 2 keeps the least, 0.799 ns, since its path then runs through a
long chain of small buffers and inverters to the queue. The scan inputs in ``func`` come next, with 0.923 ns to spare. They
carry the top's own 2.125 ns of input delay (a quarter of the period) and the
wire from the south edge to engine 1 in the north-east. The runs into engine 3
follow at 3.827 ns, over a wire of the top that small inverters drive
(``sg13g2_inv_2`` drives 257 fF on the way to ``disp_data[38]``).

The scan outputs use only 0.552 ns, because the top's scan segments follow
the engine chains. Each engine's ``scan_out`` feeds the scan input of a top
register (a merger queue entry on the worst path) and not one of the slice's
``scan_out`` pins.

The minimum delays of 0 ns are not split. With clock reconvergence credit on
both sides of the edge, the split would move by up to about 0.2 ns. Flat hold
covers those paths. Its smallest margin across an edge is +0.208 ns at the
fast corner, from the slice's ``scan_in[11]`` pin into engine 2, and +0.226 ns
between registers of both levels (result data of engine 3 into a merger
queue entry).
