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
