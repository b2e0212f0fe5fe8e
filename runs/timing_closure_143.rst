Timing closure at 142.9 MHz
===========================

Release 1.3 closes both levels at 7.0 ns (142.9 MHz) on one layout each, and
judges the same layouts at 8.5 ns. This record gives each class of the
measurements of release 1.2 at 7.0 ns (*Release 1.2 layouts at 7.0 ns*, a
run record) before and after, the changes that moved them, and the runs that
made each figure.

Runs
----

- Before: the layouts of ``signoff_9`` (release 1.2, commit ``28a9706``),
  judged at ``3789407`` as that record says.
- After: ``signoff_14``, ``make signoff`` at ``7d583db`` from an empty build
  folder (``runs/signoff_14.rst``). ``signoff_13`` at ``5179a94`` made the
  same layouts and figures. Its sign-off runs are
  ``engine_signoff_14``, ``engine_143_signoff_14``, ``slice_signoff_14`` and
  ``slice_143_signoff_14``; its flat timing is ``flat_timing_14``.
- The class table of the top comes from ``python3 scripts/slack_classes.py
  build/signoff/rld_slice_143`` (and ``rld_slice`` for 8.5 ns), which reads
  sign-off's own endpoint table of each run, worst setup at the slow corner
  and hold at the fast corner. The bank stages and the engine edges come from
  the flat timing report of the same run (``build/flat/143/flat_timing.rpt``).
  The engine's paths come from the endpoint table of ``engine_143_signoff_14``.

Setup at 7.0 ns, slow corner, by class
--------------------------------------

=============================== ============ ============ =========================================
Class                           Release 1.2  Release 1.3  Worst path in release 1.3
=============================== ============ ============ =========================================
Inside an engine, reset         +0.614 ns    +0.655 ns    ``rst_n`` (3.0 ns outside) to
recovery                                                  ``u_row_ctrl.u_fetched.write_ptr[1]``
Inside an engine, registers     -0.196 ns    +0.720 ns    ``u_fetched.read_ptr`` to
                                                          ``u_row_ctrl.decoded_row``
Sweep ``a_last`` to ``credit``  -0.196 ns    +1.234 ns    ``u_sweep.b_last[2]`` to ``credit[3]``
Row controller ``g_marks``      +0.212 ns    +0.869 ns    ``g_marks[14]`` to ``g_marks[9]``
Bank read stage 1               +2.217 ns    +3.079 ns    engine 3 ``req_valid`` to a queue gate
Bank read stage 2               +1.079 ns    +1.105 ns    ``head_valid[3]`` to ``bank_addr[6]``
Bank read stage 3               +2.422 ns    +3.172 ns    ``bank_read[5]`` to bank 5 ``A_MEN``
Bank read stage 4               +0.549 ns    +0.474 ns    bank 1 ``A_DOUT[2]`` to ``read_data[66]``
Bank read stage 5               +1.583 ns    +2.063 ns    ``read_data[152]`` to ``eng_rsp_data[152]``
Bank read stage 6               +3.966 ns    +4.016 ns    ``eng_rsp_valid[3]`` to engine 3's return
                                                          gate
Top's own paths                 +0.575 ns    +1.036 ns    ``head_valid[1]`` to ``eng_req_ready[2]``
Run input port                  +0.744 ns    +0.715 ns    ``run_valid`` to a run capture gate copy
Run ready output                +1.386 ns    +1.080 ns    the ``run_ready`` register to the port
Result ports                    over +1.5 ns +1.639 ns    ``res_ready`` to a skid buffer gate copy
Engine edges, ``close_req``     0.161 ns     1.257 ns     of 4.55 ns spare, engine 2
Engine edges, scan              0.178 ns     0.095 ns     of 4.55 ns spare, ``scan_in[2]`` of
                                                          engine 0
Engine edges, reset             not taken    1.202 ns     of 3.0 ns spare, engine 2 ``rst_n``
=============================== ============ ============ =========================================

Release 1.2's figures are those of the record before; it took the engine's
reset budget inside the engine (+0.614 ns of recovery) and not as a share of
the top, hence "not taken". Every class
meets at 7.0 ns. The worst path of the slice at 7.0 ns is stage 4 of the bank
read (+0.474 ns flat, +0.473 ns in ``slice_143_signoff_14``), and the worst of
the engine is its reset recovery (+0.655 ns).

Bank read stages 3 and 4 use the banks' early branch, 1.0 ns ahead of the top
registers' mean as in release 1.2: in the flow's tree report (slow corner,
nominal delays, at placement) the bank clock pins land at 0.984 to 1.081 ns
against the top registers' 2.028 ns, 0.044 ns before to 0.053 ns after the
aim. Stage 4 keeps +0.474 ns at
7.0 ns and +1.974 ns at 8.5 ns, stage 3 +3.172 ns and +4.672 ns.

Hold, clock slew, power and pins
--------------------------------

========================================= ============== ============== =============================
Figure                                    Release 1.2    Release 1.3    Run
========================================= ============== ============== =============================
Engine hold, fast corner                  +0.020 ns      +0.141 ns      ``engine_143_signoff_14``
Run buffer ``A_DIN`` hold, fast           +0.020 ns      +0.184 ns      same
Slice hold, fast corner                   +0.090 ns      +0.071 ns      ``slice_143_signoff_14``
Flat hold, ``func`` and ``shift``, fast   +0.020 ns      +0.062 ns      ``flat_timing_14``
Endpoints below 0.050 ns, flat            40             0              same
Slice clock pin slew, typical             147.27 ps      123.1 ps       ``slice_143_signoff_14``
Engine clock pin slew, typical            124.6 ps       103.3 ps       ``engine_143_signoff_14``
Slice power with engines, 7.0 ns          not run        81.34 mW       ``slice_143_signoff_14``
Slice power with engines, 8.5 ns          59.74 mW       66.99 mW       ``slice_signoff_14``
Engine power, 7.0 ns                      not run        12.91 mW       ``engine_143_signoff_14``
Engine power, 8.5 ns                      9.19 mW        10.63 mW       ``engine_signoff_14``
Engine pins, least input margin, slow     +0.0114 ns     +0.0130 ns     ``make engine-pin-check``
(``disp_data``)                           (``disp_data   (``u_engine0/  in ``signoff_14``, both
                                          [43]``)        disp_data      grades
                                                         [50]``)
Engine pins, least output margin, slow    +44.6 fF       +32.2 fF       same
========================================= ============== ============== =============================

The pin check reads the same transitions and loads at both grades, since the
drivers and loads do not depend on the period, and passes with no pin over at
both corners. The hold bar of 0.050 ns holds at each level alone (sign-off's
goal on ``hold_slack_ns``) and flat (the project's ``hold_margin`` check,
which failed on the release 1.2 layouts with 40 endpoints below).

What moved them
---------------

The plan's levers (*Ourinhos-RLD plan*, section Timing at 142.9 MHz) and
three fixes found on the way:

- F1, RTL (``3f218b6``): the row controller's credit update precomputes its
  two sums and ``word_free`` only selects. The path of the record, -0.196 ns,
  is now +1.234 ns, more than the +0.9 ns the plan expected. The engine was
  also repaired at 7.0 ns (F2), and the two levers were not measured apart.
- F2: both flows take the 7.0 ns constraints (``RLD_GRADE = 143``), and the
  engine's repair keeps 0.1 ns of setup margin. The next engine class,
  ``g_marks``, rose from +0.212 to +0.869 ns.
- F3: the top's setup margin fell from 2.5 to 2.0 ns. ``close_req`` has
  1.257 ns of its budget to spare, against 0.161 ns. The scan input of engine
  0 did not gain: it has 0.095 ns to spare (0.178 ns before), short of the
  plan's 0.3 ns (Open below).
- F4: the top's and the engine's clock gates are split at 25 fF. That gave
  the engine 103 ps. At the top, the run capture registers, held beside
  their pins until global placement, spread out when they were legalized
  after the split, and the capture gate's copies came to 33 fF and 142.5 ps
  on the first layout of the grade at ``5f0583c`` (a trial of sign-off's
  ``clocks`` group with ``--only``).
  The gates are now split a second time after detailed placement, where
  their sinks lie, with the soft blockages taken off first (``2bd489a``).
- F5: the engine repairs hold to 0.15 ns before routing and to 0.13 ns on
  the routed database; its clock tree is built with the list of buffers and
  inverters that keeps ``buf_8`` out from below the root (``cde7594``), which
  took the insertion from 1.351 to 1.124 ns and the skew to 0.120 ns.
- F6: the top repairs hold to 0.10 ns on the routed database (``18ffa01``),
  since the run inputs read up to 0.026 ns below the flow's figure flat.
- The top's delay line: the inverter in front of the register tree's root is
  folded into the line only where the branches tap the net above it
  (``9078b36``, ``5f0583c``). On this build's tree the net above it carried
  the clock inverted, and the fold left the banks no tap (``signoff_11``
  stopped there).
- The top's ECO holds the engine pins to the engine's constraints
  (``5179a94``): the first full layout failed the pin check at the slow
  corner on two inputs (-0.0012 and -0.0058 ns, their buffers 102 to 117 um
  from the pins) and one output (267 fF against 250 fF). 284 input buffers
  with more than 10 fF of wire became ``buf_8`` and two outputs got a buffer
  at the pin.

Where slack moved at 8.5 ns
---------------------------

=============================== ============ ============ ==================================
Figure at 8.5 ns                Release 1.2  Release 1.3  Why
=============================== ============ ============ ==================================
Engine setup, slow              +1.114 ns    +1.155 ns    the engine's worst is now its
                                                          reset recovery; F1 and F2 took
                                                          the sweep path out
Slice setup, slow (top alone)   +1.307 ns    +1.265 ns    stage 4 of the bank read now
                                                          limits, at +1.973 ns, and the run
                                                          input at +1.265 ns
Engine hold, fast               +0.020 ns    +0.141 ns    F5
Slice hold, fast                +0.090 ns    +0.071 ns    the run input, repaired to the
                                                          flow's 0.10 ns, reads lower at
                                                          sign-off
=============================== ============ ============ ==================================

At 8.5 ns the slice's worst setup path is the run input (``run_valid`` to a
copy of the run capture gate, +1.265 ns), 0.042 ns below release 1.2's
figure; the cause was not traced. ``run_ready`` lost 0.306 ns at 7.0 ns
(+1.386 to +1.080 ns), also not traced.

Global route and utilization
----------------------------

The slice's global route ends with 15 gcell edges one track over the
reserve, each with tracks to spare (release 1.2: 3), and detailed routing and
sign-off's DRC find no violation (``slice_signoff_14``). The pending row
stays with the new figure. The engine's cells fill 52.2% of its core
(``utilisation_pct``, ``engine_signoff_14``; release 1.2: 50.2%, the
specification's figure 52%).

Open
----

- The scan input of engine 0 has 0.095 ns of its 4.55 ns budget to spare in
  ``func`` at 7.0 ns (flat, slow). It passes, but F3 did not reach the
  plan's 0.3 ns. The path runs from the ``scan_in[2]`` port, 1.75 ns outside
  in ``func``, across the die to the engine's north-west pins. Not attempted
  further in this release.
- The engines' registers see the clock 0.09 to 0.15 ns before the top's at
  the slow corner (late arrivals, ``flat_timing_14``); flat timing across the
  edges passes.
- Global route overflow, above.
