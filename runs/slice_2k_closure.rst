Closure of the 2K-window slice
==============================

From the floorplan of ``runs/slice_2k_floorplan.rst`` on, the derivative's
top ``rld_slice_2k`` was taken through the clock tree, routing and the
post-route ECO by the Makefile's own targets (``make slice-eco VARIANT=_2k``),
and judged by a whole sign-off run and the project's own checks. Three faults
were found on the way. The layout that was signed off is that of run
``signoff_16`` (``runs/signoff_16.rst``).

The extra clock taps' nets
--------------------------

The top has ten early clock branches (four engines and six bank groups, since
the two banks of a pair lie 586 um apart) against one early trunk net that
may drive eight loads, so the tree hook adds two ``sg13g2_buf_16`` taps beside
that net's driver. The first layout named each tap's output net as the tap
itself (``clock_tap1``). The first whole sign-off run of ``rld_slice_2k``
failed nine groups on it::

   fail slow_1p08V_125C: 2 of 29541 loaded nets have no or partial parasitics (unrouted or open?): clock_tap1, clock_tap2
   error run: ... final.v:67101: ERROR: Cannot add cell `\clock_tap1' because a signal with the same name was already created

The extraction's name map held ``clock_tap1`` once as a net and once as an
instance, and the netlist readers of the gate simulation, equivalence, RTL,
structure, crossing, power and drop groups refused the final netlist. The
nets are now ``clock_tap1_net`` and ``clock_tap2_net`` (``12e71e4``). The
next run of the same layout from its clock tree passed all 30 checks.

The size of the top's tree
--------------------------

Flat timing of that layout failed the release 1.2 target of at most 700
buffers and inverters in the top's tree, with 736. The tree builder's leaves
aimed at the libraries' pace, 84 ps at the registers, and drove 5.8 of their 8
allowed sinks on average (589 leaves for 3,427 sinks). With the leaves aimed
at 150 ps at the slow corner (``f9d0279``), they fill up:

==================================== ============ ============
Figure                               84 ps aim    150 ps aim
==================================== ============ ============
Top tree cells                       736          572
Mean arrival, all registers, slow    2.189 ns     2.084 ns
Skew over all registers, slow        0.489 ns     0.261 ns
Clock pin slew, typical (sign-off)   not read     110.5 ps
Slice power                          76.18 mW     71.51 mW
Flat setup, slow                     +1.141 ns    +1.100 ns
Flat hold, fast                      +0.121 ns    +0.121 ns
==================================== ============ ============

The second column is ``signoff_16``. The slew at the registers stays within
sign-off's 150 ps at the typical corner.

Flat timing's reading of the engine's budgets
---------------------------------------------

``scripts/flat_timing.tcl`` reads the engine's constraints in a bare
interpreter that ignored every ``source``, so the derivative's constraints,
which source the engine's own, gave it no clock and all four sessions
stopped (``can't read "::period"``). The reader now follows a sourced
constraint file (``2a9caad``).

The equivalence proof
---------------------

The project's proof of the placed netlist against the RTL (``make
slice-equivalence VARIANT=_2k``) ends undecided in both values of
``test_mode``, and stays in ``signoff/pending``. Every compared point is
proved; what stays open is the proof's guard against clock and clear pulses
that the RTL lacks, which finds no partner of its own in the RTL for one
register of the merger, ``u_merge.g_queue[1].u_queue.head_data[38]``. We ran
the same proof on the netlists of earlier stages:

======================================= =====================
Netlist                                 Result
======================================= =====================
Synthesis (``1_2_yosys.v``)             equal
After global placement with IO skipped  equal
After global placement and gate split   undecided, same register
Placed (``3_place.v``)                  undecided, same register
Final, after the ECO                    undecided, same register
======================================= =====================

The split of the clock gates after global placement is what changes, and it
makes copies of a gate on the gate's own input nets, as in the released slice,
whose proof ends equal. The register's gate copy drives it and one other
register of the same word. Without the guard the placed netlist proves equal,
and three other settings of the proof (tools/README.rst) ended undecided as
above. Sign-off's own equivalence group passed the final netlist in
``signoff_16``. The cause was not found.

Global route
------------

The global route of ``signoff_16`` ends with 9 gcell edges one track over the
reserve, each with free tracks, two of them in the middle of the spine and the
rest near the channel mouths; detailed routing leaves no violation. This is
the kind that the released slice signs off with (15 edges), and it was not
worked on further.
