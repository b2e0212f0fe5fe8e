Port budgets
============

The engine partition is timed on its own, against port delays that stand for
the top level around it. Every engine port is registered inside the engine,
and the dispatcher, the crossbar and the merger register their side too (see
*Interface of the slice and the engine*, section Ports of the engine). A port
path therefore runs from a register of one level to a register of the other,
and the budget splits one period between the two.

All budgets count from the mean clock arrival at the engine's registers, as
sign-off counts them. The top feeds each engine's clock pin from an early
branch and puts the delay that lines its own registers up with the engines'
on its trunk (see *Ourinhos-RLD plan*, section Clock and reset), so the
insertion delay is in neither share. Whatever offset is left between the two
levels falls into the top's share. In release 1.2 the top's registers see the
clock 0.19 to 0.23 ns after the engines' at the slow corner, which adds to the
top's share on the inputs and takes from it on the outputs. One set of
budgets serves all four placements of the engine, R0, MY, MX and R180, since
every port group ends at the spine whatever the orientation, and the top's
wires are the same length in each.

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
sign-off modes. The flow times them anyway, with 4.0 ns outside at both
grades, so that the scan enable tree is built and the shift paths are repaired
for hold at the functional period.

The scan chains pass through the top from its own scan pins, which have 10 ns
outside in ``shift``. The top's wire from its south edge to an engine port
group is at most about 2 mm, about 3 ns, so the engine's scan ports get 15 ns
outside of the 40 ns shift period, and keep 25 ns inside. In ``func`` they take
the 5.5 ns of the functional ports.

Budgets at 142.9 MHz
--------------------

At 7.0 ns the engine's budgets are derived again from the shares measured in
release 1.2, not by keeping the top's part fixed. The functional ports need
at least 4.39 ns outside, since ``close_req`` takes 4.389 ns of the top's
time, and at most about 5.3 ns, since ``idle`` uses 1.43 ns inside. They get
4.55 ns outside and 2.20 ns inside. The reset takes about 3.1 ns inside at
8.5 ns, so 4.0 ns outside would leave it 2.75 ns and fail its recovery check
by about 0.3 ns. It gets 3.0 ns outside and 3.75 ns inside, against the
top's 1.835 ns. The shares measured on release 1.2's layouts at 7.0 ns
(*Release 1.2 layouts at 7.0 ns*, a run record) confirm the split: every
engine edge keeps its budget, ``close_req`` by 0.161 ns and ``rst_n`` by
1.165 ns. The constraints take the grade from the variable ``RLD_GRADE``
(117 or 143), which each sign-off configuration sets for its modes and the
flow sets to 143.

Each budget at 7.0 ns leaves the engine less time in ``func`` than at 8.5 ns,
so a layout that meets the first meets the second. In ``shift`` the
functional ports keep the grade's budget on the 40 ns clock, which leaves the
inside more time at 7.0 ns than at 8.5 ns. The engine's shift setup slack of
over 23 ns covers that.

On release 1.3's layouts (run ``flat_timing_14``, ``make signoff`` at
``7d583db``) the flat table of shares against budgets at 7.0 ns confirms the
split again: every engine edge keeps its budget at the slow corner. The
least spare is the scan input of engine 0 in ``func`` (``scan_in[2]``,
4.455 of 4.55 ns, 0.095 ns to spare), then the dispatch inputs (1.059 ns),
the reset (1.202 ns of its 3.0 ns) and ``close_req`` (1.257 ns). The scan
input's share is the port's 1.75 ns outside the slice plus the top's wire to
the engine; it passes, but thinly.

Delays in the constraints
-------------------------

=========================================== ======= ============= ============= ============= =============
Ports                                       Modes   Input delay   Output delay  Input delay   Output delay
                                                    8.5 ns        8.5 ns        7.0 ns        7.0 ns
=========================================== ======= ============= ============= ============= =============
functional inputs and outputs               all     0 / 5.5 ns    0 / 5.5 ns    0 / 4.55 ns   0 / 4.55 ns
``rst_n``                                   all     0 / 4.0 ns                  0 / 3.0 ns
``scan_en``, ``test_mode``                  flow    0 / 4.0 ns                  0 / 4.0 ns
``scan_in``, ``scan_out``                   shift   0 / 15 ns     0 / 15 ns     0 / 15 ns     0 / 15 ns
``scan_in``, ``scan_out``                   func    0 / 5.5 ns    0 / 5.5 ns    0 / 4.55 ns   0 / 4.55 ns
=========================================== ======= ============= ============= ============= =============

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
stays below theirs. ``clk`` comes from the end of the engine's early branch of
the top's tree and ``engine_id`` from tie cells. Behind each output lie the
top's own wire and registers, with no buffer of the top at the pin, and
0.25 pF covers the largest such load of the four placements with room to
spare.

``make engine-pin-check`` (``scripts/check_engine_pins.tcl``) holds the
routed slice to this, and ``make signoff`` runs it. It measures every pin of
the four engines, 1,260 in all, with the slice's extracted parasitics and the
cell libraries of the slow and the fast corner: the transition that arrives at
each input and the load on each output. It compares each with the engine's
figure for the same pin, which is the transition of the constraints' driver
into the engine's own load, or 250 fF, and fails on any pin over. Each
corner reads its own extraction of each level. Until release 1.2 both
corners read the fast one (*Engine pins in the slice against the engine's
constraints*, section signoff_8), so the table below, from ``signoff_8``'s
own run of the check, has slow cells on fast-corner wire. With the slow
extraction, run after ``signoff_8`` on its outputs, the same layout keeps
+0.011 ns at the inputs and +44.6 fF at the outputs (205 fF on
``close_done`` of engine 3), with no pin over.

The table gives the largest figure of each group in the four placements of
release 1.2 (run ``signoff_8``) at the slow corner, with the engine's figure
for that pin and the margin. Input figures are transitions and output figures
are loads.

============================ === ======================= ================= =============== ======== ===========
Ports                        Dir Constraints assume      Top puts at the   Largest         Engine   Margin
                                                         pin               figure          figure
============================ === ======================= ================= =============== ======== ===========
runs from the dispatcher     in  ``sg13g2_buf_2``        ``sg13g2_buf_4``  0.304 ns (3)    0.451 ns +0.147 ns
run credits                  out 0.25 pF                 wire, registers   158.3 fF (3)    250 fF   +91.7 fF
insertion control            in  ``sg13g2_buf_2``        ``sg13g2_buf_4``  0.238 ns (2)    0.355 ns +0.118 ns
``close_done``, ``idle``     out 0.25 pF                 wire, registers   162.2 fF (3)    250 fF   +87.8 fF
``req_ready``                in  ``sg13g2_buf_2``        ``sg13g2_buf_4``  0.104 ns (3)    0.175 ns +0.071 ns
bank requests                out 0.25 pF                 wire, registers   130.5 fF (3)    250 fF   +119.5 fF
bank returns                 in  ``sg13g2_buf_2``        ``sg13g2_buf_4``  0.285 ns (1)    0.435 ns +0.150 ns
``out_credit``               in  ``sg13g2_buf_2``        ``sg13g2_buf_4``  0.140 ns (1)    0.217 ns +0.078 ns
results                      out 0.25 pF                 wire, registers   143.5 fF (1)    250 fF   +106.5 fF
``rst_n``                    in  ``sg13g2_buf_2``        ``sg13g2_buf_4``  0.052 ns (0)    0.128 ns +0.076 ns
``scan_en``, ``test_mode``   in  ``sg13g2_buf_2``        ``sg13g2_buf_4``  0.010 ns (2)    0.259 ns +0.250 ns
``scan_in``                  in  ``sg13g2_buf_2``        ``sg13g2_buf_4``  0.208 ns (0)    0.295 ns +0.087 ns
``scan_out``                 out 0.25 pF                 wire, registers   15.6 fF (1)     250 fF   +234.4 fF
``clk``                      in  ``sg13g2_buf_2``        early branch      0.056 ns (2)    0.142 ns +0.086 ns
``engine_id``                in  ``sg13g2_buf_2``        tie cells         0.001 ns (0)    0.119 ns +0.118 ns
============================ === ======================= ================= =============== ======== ===========

The engine is given in parentheses. The smallest margins are not always at
the largest figure, because the engine's own load, and so its figure, differs
from pin to pin. The smallest input margin is +0.023 ns at ``disp_data[43]``
of engine 1 (0.084 against 0.107 ns), one of the unread bits, and the
smallest output margin is +87.8 fF at ``close_done`` of engine 3. At the fast
corner the smallest margins are +0.031 ns at ``disp_data[50]`` of engine 3
and +87.4 fF at the same ``close_done``. No pin is over at either corner:

::

   engine pin check: slow, 1260 pins of 4 placements, worst input margin +0.0228 ns at u_engine1/disp_data[43], worst output margin +87.79 fF at u_engine3/close_done, 0 over
   engine pin check: fast, 1260 pins of 4 placements, worst input margin +0.0312 ns at u_engine3/disp_data[50], worst output margin +87.40 fF at u_engine3/close_done, 0 over

Against release 1.1, whose engine pins are those of ``signoff_4``, the
smallest input margin fell from +0.029 to +0.023 ns and the smallest output
margin rose from +72.1 to +87.8 fF. The largest output load is now
``close_done`` of engine 3 at 162 fF, against 178 fF on ``disp_credit`` of the
same engine before.

Flat slack against the budgets
------------------------------

The budgets were checked on the signed-off layouts of release 1.2 by flat
timing (run ``flat_timing_8`` in ``make signoff`` at ``22df981``, run
``signoff_8``, see *Flat timing of the routed slice*). For each group of
engine ports and each direction, the run takes the top's share of every port
path and compares it with the maximum delay that the engine constraints give
the port. The share runs from the top's register to the engine's first or
last cell on the port net and counts from the mean clock arrival at that
engine's registers, as the budget does. It includes the short wire inside the
engine between the pin and that cell, and takes no clock reconvergence
credit, so it errs on the large side.

The first table is for ``func`` at the slow corner and gives the worst of the
four engines, mirrored ones included, and names that engine. The last column
is the spare of release 1.1 (``flat_timing_4``).

============================ === ======= =========== ======== ====== =================== ===========
Ports                        Dir Budget  Top's share Spare    Engine Port                Spare,
                                                                                         release 1.1
============================ === ======= =========== ======== ====== =================== ===========
runs from the dispatcher     in  5.5 ns  2.981 ns    2.519 ns 3      ``disp_data[24]``   2.425 ns
run credits                  out 5.5 ns  2.823 ns    2.677 ns 1      ``disp_credit``     2.406 ns
insertion control            in  5.5 ns  4.389 ns    1.111 ns 2      ``close_req``       1.945 ns
``close_done``, ``idle``     out 5.5 ns  3.569 ns    1.931 ns 3      ``idle``            0.404 ns
``req_ready``                in  5.5 ns  1.422 ns    4.078 ns 3      ``req_ready``       4.471 ns
bank requests                out 5.5 ns  3.190 ns    2.310 ns 3      ``req_valid``       0.937 ns
bank returns                 in  5.5 ns  2.039 ns    3.461 ns 3      ``rsp_data[40]``    3.595 ns
``out_credit``               in  5.5 ns  1.376 ns    4.124 ns 1      ``out_credit``      4.521 ns
results                      out 5.5 ns  2.613 ns    2.887 ns 1      ``out_valid``       2.560 ns
``rst_n``                    in  4.0 ns  1.835 ns    2.165 ns 3      ``rst_n``           0.724 ns
``scan_in``                  in  5.5 ns  4.747 ns    0.753 ns 0      ``scan_in[1]``      0.849 ns
``scan_out``                 out 5.5 ns  0.752 ns    4.748 ns 2      ``scan_out[0]``     4.903 ns
============================ === ======= =========== ======== ====== =================== ===========

The second gives the flat slack of the worst path across the edge of any of
the four engines in ``func``, for setup and hold at both corners, with the
engine in parentheses. Engines 0 to 3 are placed MX, R180, R0 and MY. Where
a port register of release 1.2 sits behind a clock gate, the worst setup
path can end at the enable of the gate copy (``disp_valid``, ``req_valid``,
``rsp_valid`` and ``out_valid``), which is checked against the gate's own
clock.

============================ === ============= ============= ============= =============
Ports                        Dir Setup, slow   Setup, fast   Hold, slow    Hold, fast
============================ === ============= ============= ============= =============
runs from the dispatcher     in  +4.224 (3)    +6.808 (3)    +1.564 (0)    +0.495 (0)
run credits                  out +4.204 (1)    +6.602 (1)    +0.800 (0)    +0.333 (0)
insertion control            in  +2.881 (2)    +6.300 (2)    +1.613 (0)    +0.490 (0)
``close_done``, ``idle``     out +3.253 (3)    +6.347 (3)    +1.053 (0)    +0.419 (0)
``req_ready``                in  +6.174 (3)    +7.504 (3)    +1.102 (1)    +0.337 (1)
bank requests                out +3.717 (3)    +6.576 (3)    +0.411 (0)    +0.193 (0)
bank returns                 in  +5.466 (3)    +7.210 (3)    +1.171 (0)    +0.348 (0)
``out_credit``               in  +6.193 (1)    +7.510 (1)    +0.909 (0)    +0.284 (0)
results                      out +4.557 (1)    +6.810 (1)    +0.345 (0)    +0.174 (0)
``rst_n``                    in  +3.354 (3)    +6.298 (3)    +1.867 (1)    +0.653 (0)
``scan_in``                  in  +2.824 (0)    +4.956 (0)    +0.797 (3)    +0.233 (3)
``scan_out``                 out +6.460 (2)    +7.483 (2)    +0.429 (1)    +0.204 (1)
============================ === ============= ============= ============= =============

All figures are in ns. The reset's setup and hold are its recovery and
removal checks. Every share fits its budget, in both modes and at both
corners. At the fast corner every share is smaller (the scan inputs take
3.012 ns and the bank requests 1.187 ns). In ``shift`` the functional ports
keep the same shares, and the scan ports have 15 ns, of which the scan inputs
use 12.622 ns (engine 0) and the scan outputs 0.752 ns. The reset is not
clocked in ``shift``, where the top bounds it by a maximum delay instead, and
its flat setup there is +15.526 ns. The hold figures in ``shift`` are those of
``func``, except for the reset, which has none there.

The scan inputs in ``func`` now come closest, with 0.753 ns of spare on
``scan_in[1]`` into engine 0. They carry the top's own 2.125 ns of input delay
(a quarter of the period) and the wire from the south edge to the engine.
``close_req`` follows with 1.111 ns, on its way from the dispatcher to the
four engines. The outputs that came closest in release 1.1 gained the most:
``idle`` from 0.404 to 1.931 ns and the bank requests from 0.937 to
2.310 ns. Two changes act on them. The top's repair now works to a setup
margin of 2.5 ns, which sizes the top's cells on paths that the engine views
hide, and the offset between the two levels' clocks (above) takes about
0.2 ns from every output share and adds it to every input share. Their parts
were not separated. The reset's share fell from 3.276 to 1.835 ns, and the
cause was not traced.

The scan outputs use only 0.752 ns, because the top's scan segments follow
the engine chains. Each engine's ``scan_out`` feeds the scan input of a top
register and not one of the slice's ``scan_out`` pins.

The minimum delays of 0 ns are not split. With clock reconvergence credit on
both sides of the edge, the split would move by up to about 0.2 ns. Flat hold
covers those paths. Its smallest margin across an edge is +0.174 ns at the
fast corner, between registers of both levels (``out_data[24]`` of engine 0
into an entry of the merger's queue 0). The bank requests follow with
+0.193 ns (``req_wdata[39]`` of engine 0 into its request queue), and the
smallest from a pin of the slice is +0.233 ns (``scan_in[14]`` into engine 3).
Both of the smallest are outputs of engine 0, which the later clock of the
top's registers favours on setup and costs on hold.

2K-window derivative
--------------------

The derivative's engine, ``rld_engine_2k``, is timed with the budgets of this
document at 8.5 ns. Its functional ports get 5.5 ns outside and 2.75 ns
inside, ``rst_n`` 4.0 ns outside and 4.25 ns inside, ``scan_en`` and
``test_mode`` 4.0 ns in the flow, and the scan ports 15 ns outside in
``shift``. Minimum delays, drivers and loads are those of the released engine.
It has no 7.0 ns budgets, because the derivative is not offered at 142.9 MHz.
Two port groups change width, and the engine keeps 315 signal pins, 1,260 in
the four placements.

==================================== === =============== ==================
Ports                                Dir Released engine ``rld_engine_2k``
==================================== === =============== ==================
``cfg_base``                         in  6               5
``req_addr``                         out 9               10
Inputs that switch, in each engine   in  162             161
Inputs that switch, in four engines  in  648             644
==================================== === =============== ==================

The budgets carry over because the top's paths to the engines grow little. In
the planned floorplan (*Ourinhos-RLD plan*, section 2K-window derivative) every
port group still ends over the spine, and one set of budgets serves the four
placements. The far end of a port group lies about 1.2 mm from the middle of
the spine, against 0.9 mm in the released slice, which is still the 1.2 mm
that the outside share was derived for in Functional ports. A path from the
middle of the spine thus gets about 0.3 mm longer, about 0.2 ns at the plan's
1 ns per 1.5 mm. On release 1.2's layouts ``close_req`` kept 1.111 ns of its
budget, so it should keep about 0.9 ns. The scan inputs enter through the gaps
beside the south bank pair and reach a north engine's port group over about
1.9 mm, against about 2 mm before, so their share does not grow.

The longer wires also load the engine's outputs more. The largest output load
of release 1.2 was 162 fF at ``close_done`` of engine 3. At about 0.18 fF per
um, 0.3 mm more wire would bring it near 220 fF, still within the 250 fF of
the constraints. These were estimates before the layout.

Measured on the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat timing of the signed-off layouts of run ``signoff_16`` (``make
flat-timing VARIANT=_2k``) takes the top's share of every port path of the
four ``rld_engine_2k`` placements, as in section Flat slack against the
budgets. In ``func`` at the slow corner, worst of the four engines:

============================ === ======= =========== ======== ======
Ports                        Dir Budget  Top's share Spare    Engine
============================ === ======= =========== ======== ======
runs from the dispatcher     in  5.5 ns  4.315 ns    1.185 ns 1
run credits                  out 5.5 ns  3.489 ns    2.011 ns 3
insertion control            in  5.5 ns  4.284 ns    1.216 ns 1
``close_done``, ``idle``     out 5.5 ns  4.115 ns    1.385 ns 1
``req_ready``                in  5.5 ns  1.314 ns    4.186 ns 0
bank requests                out 5.5 ns  2.501 ns    2.999 ns 0
bank returns                 in  5.5 ns  2.407 ns    3.093 ns 0
``out_credit``               in  5.5 ns  1.211 ns    4.289 ns 2
results                      out 5.5 ns  2.782 ns    2.718 ns 3
``rst_n``                    in  4.0 ns  1.470 ns    2.530 ns 2
``scan_in``                  in  5.5 ns  4.720 ns    0.780 ns 1
``scan_out``                 out 5.5 ns  0.526 ns    4.974 ns 0
============================ === ======= =========== ======== ======

Every share fits its budget, at both corners and in both modes; in ``shift``
the scan inputs use 12.595 ns of their 15 ns. The engine alone meets its side
of the same budgets with +1.214 ns of setup and +0.144 ns of hold (sign-off
of ``rld_engine_2k`` in ``signoff_16``), so the split of the released design
holds for the derivative and its budgets are those of the 8.5 ns grade above.
The engine pin check (``make engine-pin-check VARIANT=_2k``) finds no pin
over the engine's constraints in any placement: the least input margin is
+0.0288 ns of transition at ``u_engine2/disp_data[49]`` and the least output
margin +57.85 fF at ``u_engine1/close_done`` at the slow corner (+0.0358 ns
and +96.35 fF at the fast corner).
