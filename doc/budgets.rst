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
least its register's clock to output and wire on top of that.

Drivers and loads
-----------------

The engine is closed for the worst pin that the top can give it. Every input,
the clock too, is driven by ``sg13g2_buf_2`` whose own input has the library's
slowest transition, 2.5074 ns, and every output drives 0.25 pF. The top puts
an ``sg13g2_buf_4`` beside each of the 648 engine input pins that switch (all
inputs but ``clk`` and ``engine_id``), on a net of its own. That buffer is
faster than the constraints' one at any load, so its transition at the pin
stays below theirs. ``clk`` comes from the top's tree and ``engine_id`` from
tie cells. Behind each output lie the top's own wire and registers, with no
buffer of the top at the pin, and 0.25 pF covers the largest such load of the
four placements with room to spare.

``make engine-pin-check`` (``scripts/check_engine_pins.tcl``) holds the
routed slice to this, and ``make signoff`` runs it. It measures every pin of
the four engines, 1,260 in all, with the slice's extracted parasitics at the
slow and the fast corner: the transition that arrives at each input and the
load on each output. It compares each with the engine's figure for the same
pin, which is the transition of the constraints' driver into the engine's own
load, or 250 fF, and fails on any pin over.

The table gives the largest figure of each group in the four placements of
``signoff_4`` at the slow corner, with the engine's figure for that pin and
the margin. Input figures are transitions and output figures are loads.

============================ === ======================= ================= =============== ======== ===========
Ports                        Dir Constraints assume      Top puts at the   Largest         Engine   Margin
                                                         pin               figure          figure
============================ === ======================= ================= =============== ======== ===========
runs from the dispatcher     in  ``sg13g2_buf_2``        ``sg13g2_buf_4``  0.267 ns (1)    0.394 ns +0.126 ns
run credits                  out 0.25 pF                 wire, registers   177.9 fF (3)    250 fF   +72.1 fF
insertion control            in  ``sg13g2_buf_2``        ``sg13g2_buf_4``  0.187 ns (0)    0.266 ns +0.078 ns
``close_done``, ``idle``     out 0.25 pF                 wire, registers   166.8 fF (3)    250 fF   +83.2 fF
``req_ready``                in  ``sg13g2_buf_2``        ``sg13g2_buf_4``  0.124 ns (1)    0.221 ns +0.097 ns
bank requests                out 0.25 pF                 wire, registers   130.3 fF (3)    250 fF   +119.7 fF
bank returns                 in  ``sg13g2_buf_2``        ``sg13g2_buf_4``  0.282 ns (0)    0.429 ns +0.147 ns
``out_credit``               in  ``sg13g2_buf_2``        ``sg13g2_buf_4``  0.140 ns (1)    0.226 ns +0.086 ns
results                      out 0.25 pF                 wire, registers   102.2 fF (1)    250 fF   +147.9 fF
``rst_n``                    in  ``sg13g2_buf_2``        ``sg13g2_buf_4``  0.054 ns (2)    0.129 ns +0.075 ns
``scan_en``, ``test_mode``   in  ``sg13g2_buf_2``        ``sg13g2_buf_4``  0.015 ns (2)    0.281 ns +0.266 ns
``scan_in``                  in  ``sg13g2_buf_2``        ``sg13g2_buf_4``  0.163 ns (0)    0.226 ns +0.064 ns
``scan_out``                 out 0.25 pF                 wire, registers   20.0 fF (2)     250 fF   +230.0 fF
``clk``                      in  ``sg13g2_buf_2``        top's clock tree  0.059 ns (2)    0.131 ns +0.072 ns
``engine_id``                in  ``sg13g2_buf_2``        tie cells         0.004 ns (1)    0.189 ns +0.185 ns
============================ === ======================= ================= =============== ======== ===========

The engine is given in parentheses. The smallest margins are not always at
the largest figure, because the engine's own load, and so its figure, differs
from pin to pin. The smallest input margin is +0.029 ns at ``disp_data[31]``
of engine 2 (0.079 against 0.107 ns), and the smallest output margin is
+72.1 fF at ``disp_credit`` of engine 3. At the fast corner the same two pins
keep +0.029 ns and +71.3 fF. No pin is over at either corner:

::

   engine pin check: slow, 1260 pins of 4 placements, worst input margin +0.0287 ns at u_engine2/disp_data[31], worst output margin +72.09 fF at u_engine3/disp_credit, 0 over
   engine pin check: fast, 1260 pins of 4 placements, worst input margin +0.0289 ns at u_engine2/disp_data[31], worst output margin +71.29 fF at u_engine3/disp_credit, 0 over

Flat slack against the budgets
------------------------------

The budgets were checked on the signed-off layouts, the routed slice of
``slice_route_7`` with its four routed engines of ``engine_final_4``, by flat
timing (run ``flat_timing_4`` in ``make signoff`` at ``d13e0ea``, see *Flat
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
runs from the dispatcher     in  5.5 ns  3.075 ns    2.425 ns 2      ``disp_data[41]``
run credits                  out 5.5 ns  3.094 ns    2.406 ns 2      ``disp_credit``
insertion control            in  5.5 ns  3.555 ns    1.945 ns 2      ``close_req``
``close_done``, ``idle``     out 5.5 ns  5.096 ns    0.404 ns 1      ``idle``
``req_ready``                in  5.5 ns  1.029 ns    4.471 ns 1      ``req_ready``
bank requests                out 5.5 ns  4.563 ns    0.937 ns 1      ``req_valid``
bank returns                 in  5.5 ns  1.905 ns    3.595 ns 1      ``rsp_data[10]``
``out_credit``               in  5.5 ns  0.979 ns    4.521 ns 1      ``out_credit``
results                      out 5.5 ns  2.940 ns    2.560 ns 1      ``out_valid``
``rst_n``                    in  4.0 ns  3.276 ns    0.724 ns 1      ``rst_n``
``scan_in``                  in  5.5 ns  4.651 ns    0.849 ns 0      ``scan_in[2]``
``scan_out``                 out 5.5 ns  0.597 ns    4.903 ns 0      ``scan_out[2]``
============================ === ======= =========== ======== ====== ===================

The second gives the flat slack of the worst path across the edge of any of
the four engines in ``func``, for setup and hold at both corners, with the
engine in parentheses. Engines 0 to 3 are placed MX, R180, R0 and MY.

============================ === ============= ============= ============= =============
Ports                        Dir Setup, slow   Setup, fast   Hold, slow    Hold, fast
============================ === ============= ============= ============= =============
runs from the dispatcher     in  +4.427 (2)    +6.978 (2)    +1.096 (2)    +0.327 (0)
run credits                  out +3.852 (3)    +6.450 (3)    +0.983 (0)    +0.394 (0)
insertion control            in  +3.946 (2)    +6.786 (2)    +1.429 (0)    +0.415 (0)
``close_done``, ``idle``     out +2.124 (1)    +5.927 (1)    +0.844 (0)    +0.394 (0)
``req_ready``                in  +6.551 (1)    +7.647 (1)    +0.620 (0)    +0.182 (0)
bank requests                out +2.404 (1)    +5.969 (1)    +0.757 (0)    +0.292 (0)
bank returns                 in  +5.609 (1)    +7.317 (1)    +0.875 (0)    +0.256 (0)
``out_credit``               in  +6.547 (1)    +7.642 (0)    +0.781 (2)    +0.233 (2)
results                      out +4.264 (1)    +6.769 (1)    +0.590 (2)    +0.247 (2)
``rst_n``                    in  +2.283 (1)    +5.897 (1)    +3.096 (0)    +1.142 (2)
``scan_in``                  in  +2.768 (1)    +4.897 (1)    +0.678 (3)    +0.178 (2)
``scan_out``                 out +6.725 (0)    +7.605 (3)    +0.629 (2)    +0.279 (1)
============================ === ============= ============= ============= =============

All figures are in ns. The reset's setup and hold are its recovery and
removal checks. Every share fits its budget, in both modes and at both
corners. At the fast corner every share is smaller (the bank requests take
1.790 ns). In ``shift`` the functional ports keep the same shares, and the
scan ports have 15 ns, of which the scan inputs use 12.526 ns (engine 0) and
the scan outputs 0.597 ns. The reset is not clocked in ``shift``, where the top
bounds it by a maximum delay instead, and its flat setup there is
+15.206 ns. The hold figures in ``shift`` are those of ``func`` within a
picosecond, except for the reset, which has none there.

The insertion control outputs come closest. The top's share of ``idle`` from
engine 1 is 5.096 ns, on its way to the dispatcher's tag register, and leaves
0.404 ns of the budget. The reset follows with 0.724 ns of its 4.0 ns, then
the scan inputs in ``func`` with 0.849 ns and the bank requests with
0.937 ns. Both the ``idle`` and the reset share grew against the release 1.0
layout (see *Flat timing of the routed slice*), and the cause was not traced.
Both still fit their budgets, and flat setup on those paths keeps +2.124 and
+2.283 ns.

The scan inputs carry the top's own 2.125 ns of input delay (a quarter of the
period) and the wire from the south edge to the engine. The scan outputs use
only 0.597 ns, because the top's scan segments follow the engine chains. Each
engine's ``scan_out`` feeds the scan input of a top register and not one of
the slice's ``scan_out`` pins.

The minimum delays of 0 ns are not split. With clock reconvergence credit on
both sides of the edge, the split would move by up to about 0.2 ns. Flat hold
covers those paths. Its smallest margin across an edge is +0.178 ns at the
fast corner, from the slice's ``scan_in[10]`` pin into engine 2, and +0.182 ns
between registers of both levels (the crossbar's ready register for engine 0
into the engine's ``req_ready`` copy).
