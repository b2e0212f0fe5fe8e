Ourinhos-RLD integration notes
==============================

The slice is delivered as one hard block of 2,360 by 2,881 um in IHP SG13G2,
with its four engine partitions and eight segment banks inside. It has one
clock, one asynchronous reset, the run input stream on its west edge, the
result stream on its east edge, and its clock, reset and test pins on its
south edge. The ASIC carries two slices, one for each device under test. They
share no signal, and each is placed, connected and timed on its own.

The behaviour at the ports is specified in *Interface of the slice and the
engine*. These notes give what the chip needs around the block.

Release 1.3 offers the slice at two grades on one layout: 117.6 MHz (8.5 ns,
the specification's) and 142.9 MHz (7.0 ns). The section *Both grades in
release 1.3* gives the clock arrivals, the ``clk_outside`` latencies, the
budgets and the port slack of the layout of ``signoff_14`` (commit
``7d583db``) at both. The later sections give release 1.2's figures
(``signoff_8``) where they name that run; the placement, pins, supply,
reset, scan and views are unchanged in release 1.3, except where that
section says so.

Both grades in release 1.3
--------------------------

The hand-off holds each level's constraints for both grades:
``rld_slice_func.sdc`` and ``rld_slice_shift.sdc`` at 8.5 ns, and
``rld_slice_func_143.sdc`` and ``rld_slice_shift_143.sdc`` at 7.0 ns, and
the same four for the engine (``make handoff HANDOFF_RUN=signoff_14``). The
timing views, netlists, parasitics, LEF and GDS are one set for both grades.
The chip picks the grade by the constraint file; the shift mode is 40 ns at
both.

Budgets. The time outside the slice in ``func``, counted from the mean clock
arrival at its registers, as the constraints of each grade give it:

=================================== ===== ============ ============ ========
Ports                               Dir   8.5 ns       7.0 ns       Load
=================================== ===== ============ ============ ========
``run_valid``, ``run_data``         in    5.5 ns       4.55 ns
``run_ready``                       out   5.5 ns       4.55 ns      50 fF
``res_valid``, ``res_data``         out   3.8 ns       3.15 ns      20 fF
``res_ready``                       in    3.8 ns       3.15 ns
``scan_in``, ``scan_out``           in,   2.125 ns     1.75 ns      20 fF
                                    out                             (out)
``rst_n`` (bound from the pin)      in    4.0 ns       3.5 ns
=================================== ===== ============ ============ ========

In ``shift`` both grades give the scan ports 10 ns and ``rst_n`` a bound of
20 ns. The 7.0 ns budgets keep release 1.2's shares of the period
(*Port budgets*, section Budgets at 142.9 MHz).

Clock. The slice's tree and the ``clk_outside`` latencies are the same at
both grades, since the layout is one. Mean arrivals at the slow and fast
corners, counted from the slice's ``clk`` pin, late and early, from the flat
timing of ``signoff_14``:

================================ ===================== =====================
Registers                        Slow, late and early  Fast, late and early
================================ ===================== =====================
Top registers (5,636)            2.102, 1.902 ns       0.928, 0.839 ns
Engines 0 and 1 (3,516 each)     2.011, 1.820 ns       0.933, 0.844 ns
Engines 2 and 3 (3,516 each)     1.955 to 1.959,       0.896 to 0.900,
                                 1.769 to 1.773 ns     0.811 to 0.814 ns
================================ ===================== =====================

Over all 19,684 registers the nominal mean at the slow corner is 1.923 ns
(1.802 to 2.102 ns, skew 0.300 ns). Sign-off gives the slice a clock latency
of 2.003 ns and a skew of 0.231 ns, and the engine alone 1.124 ns and
0.120 ns. The hand-off constraints give ``clk_outside`` these latencies, the
same in the files of both grades:

============ =================== ===================
Level        Slow, early, late   Fast, early, late
============ =================== ===================
Slice        1.9021, 2.1023 ns   0.8392, 0.9276 ns
Engine       1.0680, 1.1804 ns   0.4948, 0.5468 ns
============ =================== ===================

Release 1.2's slice latencies were 2.007 and 2.218 ns at slow and 0.855 and
0.945 ns at fast, so a chip built around release 1.2 brings the slice's
``clk`` pin about 0.11 ns too early at the slow corner and 0.02 ns at the
fast corner. Each input then loses and each output gains that much setup,
and the reverse for hold; this is arithmetic, not a timing run. The chip
should take the new latencies.

Port slack of the layout of ``signoff_14``, from sign-off's own endpoint
tables (``scripts/slack_classes.py`` on ``build/signoff/rld_slice`` and
``rld_slice_143``), setup at the slow corner and hold at the fast corner, in
``func``:

============================ ============ ============ =========== ===================================
Ports                        Setup, 8.5   Setup, 7.0   Hold, both  Worst setup path
============================ ============ ============ =========== ===================================
``run_valid``, ``run_data``  +1.265 ns    +0.715 ns    +0.071 ns   ``run_valid`` to a run capture gate
``run_ready``                +1.630 ns    +1.080 ns    +0.320 ns   from the ready register
``res_valid``, ``res_data``, +2.489 ns    +1.639 ns    +0.227 ns   ``res_ready`` to a skid buffer gate
``res_ready``
``scan_in``, ``scan_out``    +2.571 ns    +1.446 ns    +0.128 ns   ``scan_in[2]`` to ``u_engine0``
``rst_n``                    +3.550 ns    +3.050 ns                to the reset synchronizer
============================ ============ ============ =========== ===================================

In ``shift`` the scan ports keep +26.196 ns of setup and +0.128 ns of hold,
and ``rst_n`` +16.617 ns against its bound. Hold does not depend on the
period. The read-back of the hand-off gives the slice's outputs +1.428 ns at
8.5 ns and +0.878 ns at 7.0 ns of setup, 0.202 ns below sign-off at
``run_ready`` (section Output setup in the read-back); those are the figures
to plan with.

The engine's own port slack at 7.0 ns, from the read-back on its hand-off
views at the slow corner: inputs +0.655 ns (``rst_n``, recovery, at 3.0 ns
outside), outputs +0.659 ns. Its functional port budgets at 7.0 ns are
4.55 ns outside and 3.0 ns for ``rst_n`` (*Port budgets*).

Placement
---------

The outline is a rectangle of 2,360 by 2,881 um (aspect 1.22). The plan's
first height of 2,830 um was for engines of 820 um, and the engine grew to
836 um after its first routing. The slice's own core is inset from the
outline by 20.16 um on the west, 20.00 um on the east, 22.68 um on the south
and 19.54 um on the north. That ring holds only the pins and the ends of the
TopMetal2 supply stripes.

The abstract obstructs every layer from Metal1 to TopMetal2 over the whole
outline, apart from the pins. The outline is thus the keep-out: chip signals
and chip supply stripes go around the slice, and nothing of the chip is placed
or routed over it. Inside, the slice keeps a halo of 10 um around each engine
and bank for its own placement. Any halo that the chip sets around the slice
is for the chip's wires to reach the pins.

Two slices are placed side by side, at the same height, which takes 4,720 um
of width plus the channel that the chip leaves between them. R0 and MY keep
the clock and test pins on the south edge and the supply stripes at the same
heights, and one set of chip stripes then meets both slices. A copy placed MY
has its run input on the east edge and its results on the west. Two copies in R0
and MY thus bring either both result edges or both run edges to the middle.
MX and R180 would put the clock and test pins on the north edge and move the
supply stripes to mirrored heights. The slice's own timing does not change
with orientation, but the chip's wires and budgets must follow the edges.

Pins
----

============================ ====== ====== ================= ========================================
Pins                         Count  Edge   Layers            Position
============================ ====== ====== ================= ========================================
``run_valid``,               66     West   Metal3, Metal5    Within the 62 um central band, between
``run_data[63:0]``,                                          1,408.5 and 1,470.4 um from the south
``run_ready``                                                edge
``res_valid``,               66     East   Metal3, Metal5    The same band
``res_data[63:0]``,
``res_ready``
``clk``, ``rst_n``,          44     South  Metal2, Metal4    Within the 39.84 um gap between the two
``scan_en``, ``test_mode``,                                  south engines, between 1,160.16 and
``scan_in[19:0]``,                                           1,200.00 um from the west edge
``scan_out[19:0]``
``VDD``, ``VSS``             2      West,  TopMetal2         Stripes across the whole width, see
                                    east                     Supply
============================ ====== ====== ================= ========================================

The run pins sit next to the capture registers and the ``run_ready`` register,
since the input budget leaves under 3 ns inside the slice. The result
registers are placed by timing, as the result budgets leave 4.45 ns inside.
Each stream brings 66 wires into a 62 um window, and the south edge takes
44 into 40 um. The chip must leave room outside those edges for the wires to
fan in. The exact positions are in the LEF view.

Supply
------

The slice has one supply, ``VDD``, and one ground, ``VSS``. The SRAM array
supply (``VDDARRAY``) is joined to ``VDD`` inside. The supply pins are the
horizontal TopMetal2 stripes of the slice's grid, 2.2 um wide, which run across
the whole width and reach both the west and the east edge. ``VDD`` and ``VSS``
take turns 37.8 um apart, each at a pitch of 75.6 um. In the layouts of runs
``signoff_4`` (commit ``d13e0ea``) and ``signoff_8`` (commit ``22df981``)
their centres lie at these heights above the south edge:

======== ======= ================ ================
Net      Stripes Lowest           Highest
======== ======= ================ ================
``VSS``  38      36.28 um         2,833.48 um
``VDD``  37      74.08 um         2,795.68 um
======== ======= ================ ================

The grid below them uses TopMetal1 stripes north to south over the core, and
Metal5 straps over the banks. Each engine brings its own grid up to TopMetal1,
where the slice's TopMetal2 meets it. Since commit ``d67df49`` the slice's
TopMetal1 stripes stop at the core. No supply pin lies on TopMetal1 or on any
lower layer, and the ring outside the core carries only TopMetal2.

TopMetal2 is the top layer of the kit, and the slice covers it. The chip grid
can therefore meet the slice only on TopMetal2, at the west and east ends of
the stripes. The chip's TopMetal2 stripes must run at the same heights as the
slice's and join them at the edge. The chip's TopMetal1 must stay outside the
outline.

The specification's 3% static drop per rail is shared out as 1.5% to the
top grid and 1.5% to each engine grid, counted from the TopMetal2 pins with
an ideal supply there. The drop of the chip grid up to those pins is the
chip's own.

Clock
-----

``clk`` is 8.5 ns (117.6 MHz) in the functional mode ``func`` and 40 ns
(25 MHz) in the scan shift mode ``shift``. The constraints carry 0.25 ns of
setup and 0.05 ns of hold uncertainty, and 5% OCV on cells and wires. Setup is
timed at the slow corner (1.08 V, 125 C), hold at the slow and the fast corner.

The slice's tree runs from the south pin through the gap between the south
engines to a root in the spine, and it is built for the top's own registers.
The four engine clock pins and the clock pins of the eight banks hang from
early branches off the trunk. The delay that brings the top's registers to
about the engines' arrival is put once on the trunk, where every top register
shares it. An engine's registers therefore see the clock at the arrival of its
pin plus the engine's own insertion. Release 1.1 balanced the whole top tree
against the engines' insertion instead.

Every port budget counts from the mean clock arrival at the slice's registers,
which is the insertion delay of its tree. The chip's tree must therefore reach
the slice's ``clk`` pin earlier than the registers of the compare block and of
the DMA block, by that delay. The standalone constraints of the hand-off views
state it as the latency of a virtual clock, ``clk_outside``, which clocks the
registers outside the ports. Its early and late latencies are the mean arrival
times 0.95 and 1.05, and the corner is picked by ``SIGNOFF_CORNER``.

The arrivals below are nominal, midway between the early and the late
arrival, and are counted from the slice's ``clk`` pin unless the row says
otherwise. All are from the layout of ``signoff_8`` (commit ``22df981``).

======================================== ============ ============ ============ ==========================
Mean clock arrival                       Slow         Typical      Fast         Run
======================================== ============ ============ ============ ==========================
Top registers (5,636)                    2.113 ns     1.345 ns     0.901 ns     ``signoff_8``
Engine registers, mean of each engine    1.897 to                  0.869 to     ``flat_timing_8``
                                         1.934 ns                  0.894 ns
Engine clock pins                        0.875 to     0.573 to     0.403 to     timing session of the top
                                         0.913 ns     0.605 ns     0.427 ns     on ``signoff_8``
Bank clock pins                          1.018 to     0.673 to     0.475 to     timing session of the top
                                         1.036 ns     0.682 ns     0.482 ns     on ``signoff_8``
Engine registers, from the engine's      1.133 ns     0.756 ns     0.525 ns     ``signoff_8``
own ``clk`` pin
======================================== ============ ============ ============ ==========================

The clock pin figures come from a timing session of the top alone on the
netlist and parasitics of ``signoff_8``, with the engines' hand-off views, as
the top's sign-off times it. That session gives the top registers' means
within a picosecond of sign-off's. The flat timing runs at the slow and the
fast corner only, so the engine registers have no typical figure in the
slice. At the slow corner the
engines' registers see the clock 0.18 to 0.22 ns before the top's, the south
engines (2 and 3) first, and the banks about 1.1 ns before. At the fast
corner the engines are within 0.032 ns of the top. The mean over all 19,684
registers is 1.972 ns at the slow corner. Inside the slice an engine's own
insertion is about 1.02 ns at the slow corner, 0.11 ns less than its
sign-off figure, since the branch gives its pin a sharper edge than the
engine's constraints assume (see *Port budgets*, section Drivers and loads).

The hand-off constraints carry these latencies of ``clk_outside``
(``make handoff HANDOFF_RUN=signoff_8``). They differ from the sign-off means
above by a picosecond at most.

============ =================== =================== ===================
Level        Slow, early         Fast, early         Mean, slow and fast
             and late            and late
============ =================== =================== ===================
Slice        2.007, 2.218 ns     0.855, 0.945 ns     2.113, 0.900 ns
Engine       1.076, 1.189 ns     0.499, 0.551 ns     1.133, 0.525 ns
============ =================== =================== ===================

The port registers of the slice lie within 0.077 ns of the mean at the slow
corner. The clock skew is 0.166 ns over the top's registers and 0.362 ns over
all registers of both levels (``signoff_8`` and ``flat_timing_8``).

A chip that was built around release 1.1 brings the slice's ``clk`` pin early
by release 1.1's insertion, which was 2.954 ns at the slow corner, 1.883 ns at
typical and 1.299 ns at fast. Release 1.2's top registers see the clock 0.841,
0.538 and 0.398 ns sooner (the mean over all registers fell by about 1.0 ns at
the slow corner, from 2.969 to 1.972 ns). If the chip keeps the old offset,
the slice's registers run that far ahead of the compare block and the DMA
block. Every input of the slice then loses that much setup and gains it as
hold, and every output does the reverse. Shifted by hand from the slacks
in Port timing, the run input would keep about +0.47 ns of setup at the slow corner,
and the DMA side's hold on the result outputs (+0.231 ns) and the compare
side's hold on ``run_ready`` (+0.228 ns) would fall to about -0.17 ns at the
fast corner. This is arithmetic and not a timing run. The chip must take the
new arrivals, which the ``clk_outside`` latency gives, and time the run input
setup and the result hold again.

Port timing
-----------

The delays below are the time outside the slice, counted from the mean clock
arrival at its registers. The minimum delay of every port is 0 ns. Every
input, ``clk`` included, is driven by a cell of the strength of
``sg13g2_buf_2``.

========================================= ===== ============== ============== ========
Ports                                     Dir   ``func``       ``shift``      Load
========================================= ===== ============== ============== ========
``run_valid``, ``run_data``               in    5.5 ns         5.5 ns
``run_ready``                             out   5.5 ns         5.5 ns         50 fF
``res_valid``, ``res_data``               out   3.8 ns         3.8 ns         20 fF
``res_ready``                             in    3.8 ns         3.8 ns
``scan_in``                               in    2.125 ns       10 ns
``scan_out``                              out   2.125 ns       10 ns          20 fF
``rst_n`` (bound from the pin)            in    4.0 ns         20 ns
``scan_en``, ``test_mode``                in    held at 0      held at 1
========================================= ===== ============== ============== ========

The functional budgets are the specification's. ``run_ready``, ``res_valid``
and ``res_data`` come straight from registers, and ``run_ready`` does not
depend on ``run_valid`` in the same cycle. These outputs change only right
after a rising edge of ``clk``, at a reset as at any other time, so their
budgets hold at a reset too. After ``rst_n`` falls the ports close on the
second to the fourth rising edge of ``clk`` at its pin, so a reset needs
``clk`` running (see Reset).
``res_ready`` drives the clock gate enables of the result skid buffer. The scan
ports get a quarter of the period in each mode, the tester's timing in
``shift``.

The slack of each port group in the layout of ``signoff_8`` (commit
``22df981``) is below, from sign-off's own timing with extracted parasitics.
Setup is taken at the slow corner and hold at the fast corner, where each is
smallest. Every path of a group ends or starts at the port, so its slack is
what the slice leaves of the budget.

============================ ========= =========== =========== ==========================================
Ports                        Mode      Setup, slow Hold, fast  Worst setup path
============================ ========= =========== =========== ==========================================
``run_valid``, ``run_data``  ``func``  +1.307 ns   +0.092 ns   ``run_data[15]`` to its capture register
``run_ready``                ``func``  +1.936 ns   +0.228 ns   from the ready register in the dispatcher
``res_valid``, ``res_data``  ``func``  +2.706 ns   +0.231 ns   from ``res_data[23]`` in the merger
``res_ready``                ``func``  +2.532 ns   +0.151 ns   to the enable of the skid buffer's clock
                                                               gate
``scan_in``                  ``shift`` +26.289 ns  +0.156 ns   ``scan_in[1]`` to ``u_engine0``
``scan_out``                 ``shift`` +27.724 ns  +0.277 ns   from a merger queue register
``scan_in``                  ``func``  +2.664 ns   +0.156 ns   ``scan_in[1]`` to ``u_engine0``
``scan_out``                 ``func``  +4.099 ns   +0.277 ns   from a merger queue register
``rst_n``                    ``func``  +2.810 ns               to the first stage of the synchronizer
``rst_n``                    ``shift`` +16.466 ns              to the ``rst_n`` pin of ``u_engine0``
============================ ========= =========== =========== ==========================================

The run input has the least setup to spare and also the least hold
(``run_data[23]`` into its capture register). ``res_ready`` and the scan
inputs follow on hold (``scan_in[19]`` into a merger queue register). The hold
of ``res_ready`` is that of its path to the skid buffer's valid register, and
the worst result port for hold is ``res_data[49]``. The reset has no hold
check.

``rst_n`` is not timed against the clock. It has a maximum delay from the pin,
with no clock latency and no hold check: in ``func`` to the two capture stages
of the reset synchronizer, and in ``shift``, where the synchronizer is
bypassed, to every asynchronous reset pin of the top and the engines'
``rst_n``. The resets that the synchronizer's fourth and fifth stages give are
timed from the clock pins of those stages like any other register path.
``scan_en`` and ``test_mode`` are constants in both sign-off modes. The flow
also times them free, with 1.0 ns outside, so that a capture cycle (``scan_en``
0 with ``test_mode`` 1) at the functional period is built for, but no sign-off
mode covers that cycle.

Reset
-----

``rst_n`` is asynchronous and active low, and may fall and rise at any time.
It does not clear the SRAM contents. ``rld_reset_sync`` catches it in two
flip-flops that ``rst_n`` clears at once and passes it on through three
flip-flops without a reset, so the slice enters and leaves reset only on
rising edges of ``clk``. The fifth stage clears every register of the top but
the port registers, and drives the ``rst_n`` pin of each engine. The port
registers (``run_ready``, ``res_valid`` and ``res_data``) have a synchronous
reset from the fourth stage, which takes effect at the same edge.

A reset needs three things of the chip. ``clk`` must keep running, because
the reset acts on its edges. The low pulse must last 1 ns or more, and then
resets the slice even when no rising edge of ``clk`` falls inside it. The slow
Liberty view gives the two capture stages (``sg13g2_dfrbpq_1`` and
``sg13g2_sdfrbpq_1``) a least reset pulse of 0.166 and 0.176 ns at 18.6 ps of
slew, growing with the slew to 0.85 ns at 0.52 ns, and the pulse also narrows
on its way from the pin, so the 1 ns leaves room for both. At power-up the
port outputs are unknown until the ports first close, so the neighbours must
not take from them before ``clk`` has run for four cycles with ``rst_n`` low.

In the table, e1 is the first rising edge of ``clk`` at which the
synchronizer has taken the fall of ``rst_n``, and r1 the first at which it
has taken the rise.

=============================== ============== ============= ==========================================
Rising edge of ``clk``          ``run_ready``  ``res_valid`` State after the edge
                                after it       after it
=============================== ============== ============= ==========================================
e1 and e2, after the fall       as usual       as usual      Stages 3 and then 4 at 0
e3                              0              0             Ports closed, every register in reset
r1 to r4, after the rise        0              0             Stages 1 to 4 at 1 in turn
r5                              1              0             Reset released everywhere
=============================== ============== ============= ==========================================

A transfer at e1, e2 or e3 takes place, and a word offered right after r5 is
taken at r6 like any other. For a short pulse the rows overlap: the rise can
be taken at e1 or e2, so r1 is then e1 or e2, the ports still close on e3,
and they open on r5 (e5 for a pulse that no edge takes before its rise).
Counted at the slice's ``clk`` pin, the clock reaches the synchronizer later
than the pin, and a change close to an edge of the synchronizer is taken there
or at the next edge, so the ports close on the second to the fourth rising
edge after ``rst_n`` falls and open on the fourth to the sixth after it rises.
*Interface of the slice and the engine*, section Reset, gives the rules.

After reset the slice has no insertion. The first word should be a tag word:
runs before it are dropped and counted as protocol errors in the first
insertion's end word. The first valid tag word is always accepted and sends no
end word. Its close rewrites every directory entry, and ``run_ready`` stays
low while each engine reads and rewrites its 256 entries, one access a cycle on
its single-ported directory. Words in flight at a reset are lost, and no end
word is sent for the insertion open at the reset.

In test, ``test_mode`` at 1 bypasses the synchronizer, and ``rst_n`` then
clears every register but the port registers directly. The port registers keep
their synchronous reset from the fourth stage. ``rst_n`` must be held high
while the chains shift. After a scan test the synchronizer and the port
registers hold pattern values, and when ``test_mode`` falls the clears switch
to the fifth stage at once, so a functional reset with ``clk`` running must
follow before the ports are used.

Scan
----

Scan is full, with mux-D scan flip-flops and clock gates whose test enable is
``scan_en``. Every flip-flop but the first stage of the reset synchronizer is
on a chain.
There are 20 chains of 989 or 990 flip-flops, the spare flip-flops included
(1,050 or 1,051 in the derivative). The top's own
flip-flops are shared out among them: each engine chain goes on through a
segment of top flip-flops near the engine's scan output, and the four top
chains take the rest.

========================= ============================================================= ==========
Chain                     Path                                                          Length
========================= ============================================================= ==========
``scan_in[4e+k]``,        ``u_engine<e>`` chain ``k`` (882 or 883 flip-flops, four of   989       
e and k from 0 to 3       them spares), then 106 or 107 top flip-flops, then
                          ``scan_out[4e+k]``
``scan_in[16]`` to        top flip-flops alone, to ``scan_out`` of the same bit         989 or 990
``scan_in[19]``
========================= ============================================================= ==========

In the derivative each engine chain holds 958 flip-flops and takes 92 or 93
top flip-flops behind it, and the top chains hold 1,051. One load takes
990 x 40 ns = 39.6 us at 25 MHz (1,051 x 40 ns = 42.0 us in the derivative). The chip's test controller can
drive the 20 chains in parallel or join them outside the slice. The order of
the flip-flops in each chain follows placement, and patterns must be made from
the netlist of the same layout as the GDS.

================ ============= ============= ============================================
Mode             ``scan_en``   ``test_mode`` Constraints
================ ============= ============= ============================================
``func``         0             0             Both held by case analysis, clock 8.5 ns
``shift``        1             1             Both held by case analysis, clock 40 ns,
                                             ``rst_n`` held high
================ ============= ============= ============================================

``test_mode`` also holds the enable of every SRAM low. The macros then ignore
the random values that shift through the request registers, and scan tests
neither the arrays nor the paths through them.

SRAM test pins
--------------

The 16 SRAM macros (eight 512x64 banks in the top, a 256x64 run buffer and a
256x16 directory in each engine) sit behind wrappers that tie their test pins.
None of the built-in self-test pins is brought out. The chip has no test
access to the arrays other than through the function.

===================================================== ================================================
Macro pins                                            Tied to
===================================================== ================================================
``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``,        0
``A_BIST_WEN``, ``A_BIST_REN``
``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``        all 0
``A_BM``                                              all 1, so every bit of a word is written
``A_DLY``                                             1, as the macro's datasheet asks
``A_MEN``                                             the wrapper's read or write, and not
                                                      ``test_mode``
===================================================== ================================================

Spare cells
-----------

From release 1.5 every level holds spare cells, so that a later change of the
function can be made on the metal and via layers alone. They stand in clusters
of 14 cells, each with its own tie cells.

================ =================== =========
Cell             Master              In each
                                     cluster
================ =================== =========
NAND2            ``sg13g2_nand2_1``  2
NOR2             ``sg13g2_nor2_1``   2
Inverter         ``sg13g2_inv_1``    2
2:1 mux          ``sg13g2_mux2_1``   2
AOI21            ``sg13g2_a21oi_1``  1
OAI21            ``sg13g2_o21ai_1``  1
Buffer           ``sg13g2_buf_8``    1
Scan flip-flop   ``sg13g2_sdfrbp_1`` 1
Tie low          ``sg13g2_tielo``    1
Tie high         ``sg13g2_tiehi``    1
================ =================== =========

============================== ======== ====== ========== ==================================================
Level                          Clusters Cells  Area       Where
============================== ======== ====== ========== ==================================================
``rld_engine``,                16       224    3,222 um2  A grid of four in each scan strip, over the rows
``rld_engine_2k``                                         above the SRAMs
``rld_slice``,                 32       448    6,445 um2  Eight over the crossbar's queues in the spine,
``rld_slice_2k``                                          four beside the dispatcher, four beside the
                                                          return select, eight over the merger, and one in
                                                          the channel in front of each bank, 40 um from
                                                          its pins
============================== ======== ====== ========== ==================================================

Cluster ``k`` is made of ``spare_<kk>_<role>`` (for example ``spare_07_nand2_1``
or ``spare_07_flop``), with the tie nets ``spare_<kk>_low`` and
``spare_<kk>_high``. Every gate input is on the tie-low net, and every gate
output is open. The flip-flop takes its data from the tie-low net and its
``RESET_B`` from the tie-high net. It is clocked from the ungated clock, has
``scan_en`` on its scan enable and is on a scan chain like any other
flip-flop, so it is tested by every scan load. The gates, the tie cells and
the tie nets are dont_touch in the database, so that repair neither uses nor
removes them. The flip-flops are left free, because the clock tree builder
must reach them. Every spare is placed as fixed.

Each level's spare list, ``<level>_spares.csv`` among the hand-off views,
gives the cluster, instance, master and location of every spare, and its
state: ``free`` while every input other than the flop's clock and scan pins
is on its cluster's tie nets, ``used`` once a change has joined one of them
to another net, with those nets in the last column. The read-back of the
views checks the state of each spare against the hand-off netlist. A change
uses them as follows:

1. Take the clusters nearest the nets that change, from the spare list.
2. On the routed database that sign-off judged, move each input that is used
   from its tie net to the functional net, and join the output to its loads.
   A flip-flop's data input takes the new function, and its ``RESET_B`` moves
   to the level's reset if the register needs one. It keeps its clock, its
   scan enable and its place in the chain, so scan stays full.
3. Clear dont_touch on the spares that are used, route the changed nets
   again, and leave every other spare input on its tie. No cell is added,
   removed or moved, so the base layers stay as they are.
4. Repeat a long branch with the spare buffers, or with pairs of spare
   inverters.

The engine's spares are inside its layout and views. A change in the engine
uses them and changes all four placements of the engine, and with them the
engine's views. A change in the top uses the top's own spares.

Release 1.6's change of the end word's no-prior flag is the worked example
of these steps. It added one register to the merger, ``end_prior``, loaded
from ``cfg_prior_valid`` at ``close_req``, and put ``send_end`` and the
register's inverse into bit 59 of the merge register (*Ourinhos-RLD plan*,
section The no-prior flag). In the released slice it went as follows:

1. Cluster 13 beside the merger gave the flop, one mux, the AOI21 and one
   inverter, and the buffer of cluster 18 lay on the way of
   ``cfg_prior_valid``.
2. The mux, selected by ``close_req``, chose between the branch of
   ``cfg_prior_valid`` and the flop's own Q and drove the flop's D. The
   flop's ``RESET_B`` moved from its tie to a merger reset net with fewer
   than eight loads. The AOI21 took ``send_end`` and the flop's Q_N on its A
   inputs and the old D of bit 59 on B1, and the inverter after it drove the
   new D of bit 59.
3. The new nets, named ``eco_*``, were routed again, and every other input
   of clusters 13 and 18 stayed on its tie.
4. The spare buffer took the branch from a buffered copy of
   ``cfg_prior_valid`` that already passed near it, so no further repeater
   was needed.

The derivative used the flop, one mux, both NOR2s and one inverter of
cluster 06 and the buffer of cluster 15, since its nearest ``send_end`` net
is inverted. The spare list of those layouts gives these cells as ``used``.
The layouts of release 1.6 can be built again from commit ``42f58c2``
(``git checkout 42f58c2`` and then ``make signoff``). From release 1.7 the
same function is in the RTL and built from ordinary cells, so every spare of
every level is free again.

Views
-----

``make handoff`` builds the views from the databases that sign-off judged, the
post-route ECO stage of each level, and reads every view back. None is
committed. It builds the views of the base layouts only. The functional ECOs
of release 1.1 and release 1.6 were both folded into the RTL later and have
no layout of their own in the current sources.

================ ===============================================================
View             Content
================ ===============================================================
GDS              Full layout, engines and SRAMs merged, every cell drawn once and
                 as in the kit's or the engine's own GDS (``make gds-check``)
LEF              Outline, pins and obstructions for the chip's placement and routing
Liberty          Timing model of the ports, at the slow, typical and fast corners
Netlist          Verilog of the routed slice, with and without supply connections
SPEF             Parasitics of the top and of each engine, at the slow and fast corners
SDC              Standalone constraints of ``func`` and ``shift``
Spare list       Cluster, instance, master and location of every spare cell
Manifest         Checksums of the views and of the database they came from
================ ===============================================================

The Liberty view times the ports only. For chip sign-off the slice should be
timed flat, from the netlist and the SPEF of each level, as the slice itself
is signed off. Note that the kit's fast SRAM view is characterized at -55 C,
while the cell library's fast corner is at -40 C. The fast corner pairs the two
as they are.

Two hold readings traced
------------------------

Release 1.1 left two hold figures at the fast corner unexplained: the result
port ``res_data[56]`` read +0.227 ns in the top's sign-off and +0.082 ns in
the flat timing, and the slice's Liberty view read -0.116 ns in the read-back
wrapper of the hand-off. Both were traced by ``make trace-port-hold``, which
runs ``scripts/trace_port_hold.tcl`` in five sessions at the fast corner and
in ``func``. Release 1.1 was traced on the layout of ``signoff_5`` (the
release 1.1 ECO, then judged as ``rld_slice_eco``), whose flat timing
``flat_threshold`` gives the same hold as ``flat_timing_4``. Release 1.2 was
traced again on the layout and hand-off views of ``signoff_8``, which the
defaults of the target point at. Its flat session reads the netlists and
parasitics that ``flat_timing_8`` reads. To repeat the trace on a new layout,
point ``FLAT_TOP_SIGNOFF`` and ``FLAT_ENGINE_SIGNOFF`` at its sign-off runs
and ``TRACE_HANDOFF`` at its views. The sessions write their paths and a
summary under ``build/trace_port_hold``. The whole trace takes about 35 s on
2 threads.

Output hold at ``res_data[56]``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The launch side is the same in every session. The clock reaches the output
register ``u_merge.res_data[56]`` early (with the 5% OCV derate) at 1.228 ns
in release 1.1 and 0.871 ns in release 1.2, and the data reaches the pin
through ``output3084`` (``sg13g2_buf_2``) at 1.510 and 1.210 ns. The minimum
output delay is 0 ns, counted from the register that ``at_mean_arrival``
picks as nearest the mean clock arrival. What differs is that register and
the time the timer takes at it.

============================ ========= ========= ========= ========= ========= =========
\                            Top alone, OpenROAD Top alone, flow's   Flat, flow's timer
                             (as sign-off)       timer               (as flat timing)
---------------------------- ------------------- ------------------- -------------------
Release                      1.1       1.2       1.1       1.2       1.1       1.2
============================ ========= ========= ========= ========= ========= =========
Registers in the mean        5,636     5,636     5,636     5,636     19,700    19,700
Mean arrival                 1.298 ns  0.900 ns  1.298 ns  0.900 ns  1.346 ns  0.887 ns
Reference, early arrival     1.234 ns  0.856 ns  1.234 ns  0.856 ns  1.278 ns  0.842 ns
Reference, late arrival      1.364 ns  0.946 ns  1.363 ns  0.946 ns  1.413 ns  0.931 ns
Capture time taken           early     early     late      late      late      late
Pessimism removed            0         0         0.045 ns  0.051 ns  0.035 ns  0.015 ns
Hold uncertainty             0.050 ns  0.050 ns  0.050 ns  0.050 ns  0.050 ns  0.050 ns
Data arrival                 1.510 ns  1.210 ns  1.510 ns  1.210 ns  1.510 ns  1.210 ns
Slack                        +0.227 ns +0.304 ns +0.142 ns +0.265 ns +0.082 ns +0.245 ns
============================ ========= ========= ========= ========= ========= =========

The two top sessions count from the register that sign-off picks, which was
``u_merge.g_queue[3].u_queue.g_entry[2].data[36]`` in release 1.1 and is
``u_xbar.eng_rsp_data[219]`` in release 1.2. The flat session picks a
register in ``u_engine0`` in both releases:
``u_bank_port.u_writes.entries[0][15]`` before and
``u_bank_port.return_word[51]`` now. The gap between sign-off and flat has
shrunk from 0.145 to 0.059 ns. Both causes found in release 1.1 are still
there, but the second now works through the credit alone.

The timers read a reference pin differently. OpenROAD, which sign-off runs,
counts the external hold check from the early arrival at the reference
register, with no pessimism removed. The timer of the flow, which also runs the
flat timing (see ``tools/README.rst``), counts from its late arrival and takes
off the pessimism of the clock path that the reference shares with the
launching register. With the same reference register and the same top, this
alone moves the slack from +0.304 to +0.265 ns in release 1.2 (0.090 ns
between early and late, less 0.051 ns of credit). In release 1.1 it moved it
by 0.085 ns (0.129 ns less 0.045 ns). The shorter tree has less OCV spread
between early and late. Left to pick
for itself, the flow's timer chooses
``u_merge.g_queue[3].u_queue.g_entry[3].data[30]``, another register at the
same mean, and reads +0.266 ns.

The flat session counts the engines' registers in the mean. In the top alone
the engines are blocks with a timing view, and ``at_mean_arrival`` leaves
blocks out, so only the top's 5,636 registers count. Flat, the engines'
14,064 registers join them. In release 1.1 they saw the clock later than the
top's registers, which moved the mean later and cost 0.060 ns. In release
1.2 they see it earlier (0.869 to 0.894 ns at the fast corner, against
0.900 ns), so the mean moves to 0.887 ns and the reference's late arrival to
0.931 ns, 0.015 ns earlier, which by itself would gain hold. The reference is
now in an engine, though, and an engine's clock leaves the trunk on its early
branch, so it shares less of its path with the launching register in the
merger. The credit falls from 0.051 to 0.015 ns, and the flat slack ends
0.020 ns below the flow's top-alone figure.

Derates, uncertainty and the data path are the same in all sessions, and the
engine view's own clock latency plays no part, since this path does not touch
an engine.

``res_data[56]`` is no longer the worst result port. In sign-off's timing of
release 1.2 that is ``res_data[49]``, and ``make trace-port-hold
TRACE_PORT='res_data[49]'`` traced it the same way: +0.231 ns in the top
alone, +0.211 ns in the flow's timer from sign-off's reference and +0.172 ns
flat. Its register is clocked at 0.848 ns and its data reaches the pin at
1.137 ns, and its credit against sign-off's reference is 0.070 ns.

The flat reading is the one to use for integration, for the reasons found in
release 1.1. The DMA block's registers are clocked by the chip's tree, which
shares nothing with the slice's tree beyond the ``clk`` pin, so their clock
has to be taken late for a hold check, as the flat session does. The mean
that the budget counts from is the mean over every register of the slice,
engines included, which only the flat session sees. Note that even the flat
figure takes credit for a shared clock path that the DMA block does not have
(0.015 ns at both ports). The integration should therefore allow for these
points in release 1.2:

* The result data changes no earlier than 1.137 ns after the edge at the
  slice's ``clk`` pin at the fast corner (``res_data[49]``).
* The mean arrival of all the slice's registers at the fast corner is
  0.887 ns, which is 0.013 ns earlier than the top-alone figure of 0.900 ns
  that the hand-off's ``clk_outside`` latency carries.
* The DMA block's capture clock, taken late, must reach its registers no
  later than 1.087 ns after the edge at the slice's ``clk`` pin at the fast
  corner, less their own hold time (1.137 ns less the 0.05 ns of hold
  uncertainty), or the hold must be fixed on the chip's side.

Sign-off's +0.231 ns at ``res_data[49]`` is the figure that the slice's
limits are judged by, and the integration can rely on +0.172 ns of it.

Hold in the read-back of the Liberty view
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read-back of the hand-off places the slice's view in a wrapper and sets
every port to 0 ns from an ideal clock at ``clk``. The slow, typical and fast
views are all read into that one session, one corner each. With an ideal
clock the timer takes each view's clock tree path off its arcs, so that the
ports count from the registers' clock. For every corner it takes that path
from the view read first, the slow one. In release 1.1 that path was 1.651 ns
at its minimum, and the fast view's clock-to-output arc of ``res_data[56]``
(1.535 ns, falling, at the smallest slew and load) less 1.651 ns gave the
-0.116 ns. In release 1.2 the slow view's path is 0.844 ns at its minimum and
2.021 ns at its maximum, and the same arc is 1.192 ns.

==================================== =========== =========== =========== ===========
\                                    Every view loaded       Fast view alone
------------------------------------ ----------------------- -----------------------
Release                              1.1         1.2         1.1         1.2
==================================== =========== =========== =========== ===========
Clock tree path taken off, minimum   1.651 ns    0.844 ns    0.814 ns    0.412 ns
                                     (slow)      (slow)      (fast)      (fast)
``clk`` to ``res_data[56]``          -0.116 ns   +0.348 ns   +0.721 ns   +0.781 ns
Worst hold, ideal clock              -0.116 ns   +0.241 ns   +0.220 ns   +0.181 ns
Its port                             ``res_data  ``run_      ``scan_     ``scan_
                                     [56]``      ready``     in[18]``    in[19]``
Worst hold, propagated clock         -1.151 ns   -0.707 ns   -1.151 ns   -0.707 ns
Its port                             ``scan_     ``scan_     ``scan_     ``scan_
                                     in[18]``    in[19]``    in[18]``    in[19]``
==================================== =========== =========== =========== ===========

The explanation still holds, since the every-view session still takes the
slow view's clock tree path at the fast corner. It no longer gives a negative
reading, because the slow view's shortest path (0.844 ns) is now shorter than
the fast view's earliest clock-to-output arcs. The wrapper's worst figure is
+0.241 ns at ``run_ready``, which is also the read-back's figure for the fast
corner. The reading remains an artefact of the wrapper and says nothing about
the slice. Read alone, the fast view gives +0.181 ns. That is the input hold
of ``scan_in[19]`` into a merger queue register, whose hold arc of 0.707 ns
lies within the view's latest clock tree path of 0.888 ns. The typical row of
the read-back (+0.780 ns) loads its view the same way and was not traced. The
engine's read-back, which loads its views alike, was not traced either.

An integrator who reads the view with the chip's clock propagated and the
ports at 0 ns from the ``clk`` pin will see -0.707 ns at ``scan_in[19]``.
That is not a miss either, because the budgets count from the mean clock
arrival at the registers, which is about 0.9 ns after the pin at the fast
corner. The integration must therefore observe these rules:

* Read each corner's view in a session of its own, or in a session where the
  clock is propagated.
* Time the ports against the handed-off SDC, whose ``clk_outside`` latency
  gives the mean arrival, or clock the neighbouring blocks by a tree that
  reaches them that much later than the slice's ``clk`` pin.
* For hold at the result ports, take the flat figure above.

Not traced
~~~~~~~~~~

Only the fast corner and ``func`` were traced, and in release 1.2 only
``res_data[56]`` and ``res_data[49]``. The flat session was run only in the
flow's timer, since OpenROAD links the flat netlist only with the abstracts
read, which dissolves the engine instances that their parasitics are read
into. It is not settled which timer reads ``-reference_pin`` as its authors
intend. The trace shows only that the two differ and which of their readings
is on the safe side.

Output setup in the read-back
-----------------------------

The read-back of the hand-off times the slice's netlist with its handed-off
SDC and slow SPEF. Its output line gives +1.724 ns of setup at ``run_ready``,
where sign-off gives +1.936 ns. ``make trace-output-setup`` times the port at
the slow corner in ``func`` in two sessions, one on the layout, parasitics and
constraints that sign-off read, and one on the hand-off views as the
read-back reads them. It was run on the layout and views of ``signoff_9``,
which are those of ``signoff_8``, and took about a minute on 2 threads. The
first session gives sign-off's +1.936 ns and the second the read-back's
+1.724 ns.

The two paths agree up to the capture clock. Both read the same SPEF, and
the launch clock, the clock-to-output, the output buffer at its 70.1 fF
(the 50 fF port load plus the wire) and the 5% derate are the same to the
last digit. Only the time at which the register outside the port captures
differs:

==================================================== ============ ============
Stage of ``u_dispatch.run_ready`` to ``run_ready``   Sign-off     Read-back
==================================================== ============ ============
Clock source latency                                 0            0
Launch clock path to the register, late              2.2052 ns    2.2052 ns
of which the ``clk`` input and its driver            0.1209 ns    0.1209 ns
Clock to output (``sg13g2_sdfrbpq_1``)               0.4646 ns    0.4646 ns
Net to the output buffer                             0.0036 ns    0.0036 ns
Output buffer (``sg13g2_buf_2``, 70.1 fF)            0.3481 ns    0.3481 ns
Net to the port                                      0.0115 ns    0.0115 ns
Data arrival                                         3.0329 ns    3.0329 ns
Capture clock latency                                2.2191 ns    2.0070 ns
Setup uncertainty                                    -0.25 ns     -0.25 ns
Clock reconvergence pessimism removed                0            0
Output delay                                         -5.5 ns      -5.5 ns
Required time                                        4.9691 ns    4.7570 ns
Slack                                                +1.9362 ns   +1.7241 ns
==================================================== ============ ============

Sign-off's constraints count the output delay from the register nearest the
mean clock arrival, ``u_dispatch.errors[2]``. OpenROAD takes the late arrival
at that register (2.2191 ns) as the capture time of a setup check, and its
early arrival (2.0078 ns) for hold, and removes no pessimism. The hand-off
SDC gives ``clk_outside`` the mean arrival of 2.1126 ns times 0.95 as its
early latency and times 1.05 as its late one, so its setup capture is taken
early (2.0070 ns). The gap of 0.212 ns is the 5% spread of the mean arrival
(0.211 ns) plus the 0.001 ns by which the reference register's late arrival
passes the mean's. Each session confirms it the other way. With
``clk_outside`` added to the layout, the port reads +1.7241 ns, and the views
with sign-off's reference register read +1.9362 ns, with the same path
report. Turning pessimism removal off changes neither figure.

The read-back's input line agrees with sign-off within a picosecond because
an input path is launched late in both readings (2.2182 ns against
2.2191 ns). Every output group moves by the same spread, in setup and in
hold. At the slow corner in ``func``:

=========================== =========== =========== =========== ===========
Outputs                     Setup,      Setup,      Hold,       Hold,
                            sign-off    read-back   sign-off    read-back
=========================== =========== =========== =========== ===========
``run_ready``               +1.936 ns   +1.724 ns   +0.654 ns   +0.444 ns
``res_valid``, ``res_data`` +2.706 ns   +2.494 ns   +0.687 ns   +0.476 ns
``scan_out``                +4.099 ns   +3.887 ns   +0.810 ns   +0.599 ns
=========================== =========== =========== =========== ===========

On the layout and views of ``signoff_14`` (release 1.3), ``make
trace-output-setup`` gives sign-off's +1.6297 ns and the read-back's
+1.4283 ns at ``run_ready`` at 8.5 ns, with the same cause: the reference
register (now ``u_xbar.read_data[369]``) has its late arrival at 2.1035 ns,
and ``clk_outside`` its early latency at 1.9021 ns, 0.95 times the mean
arrival of 2.0022 ns. The gap of 0.2014 ns is the 5% spread of the mean
(0.2002 ns) plus 0.0012 ns. The launch clock (2.1315 ns late) and the data
path are the same in both sessions. At 7.0 ns every figure moves by the
1.5 ns of the shorter period and the 0.95 ns of the shorter budget, and the
gap is the same.

The read-back's figures are the ones to plan with. The registers of the
compare block and the DMA block are clocked by the chip's tree, which shares
nothing with the slice's tree beyond the ``clk`` pin, so their clock must be
taken early for setup and late for hold, as ``clk_outside`` is. The chip can
therefore rely on +1.724 ns at ``run_ready`` and +2.494 ns at the result
ports at the slow corner. Sign-off's +1.936 ns is still the figure that the
slice's limits are judged by, and both meet the budget. At the fast corner
the spread is about 0.09 ns. For hold at the result ports the flat figures
in *Output hold at* ``res_data[56]`` above, which take the capture late,
remain the ones to use.

Only ``run_ready`` was traced stage by stage, at the slow corner and in
``func``. The other output groups were compared by their worst slack alone,
``shift`` was not traced, and the engine's read-back was not compared with
its sign-off.

2K-window derivative
--------------------

The derivative ``rld_slice_2k`` is a hard block of 3,225 by 2,798 um with the
same ports, pin sides, clock, reset, modes and budgets as the slice above, at
117.6 MHz only (8.5 ns in ``func``, 40 ns in ``shift``). It holds 2,048 rows
in a window, and its behaviour at the ports differs only where *Interface of
the slice and the engine*, section 2K-window derivative, says so. Its
hand-off views carry their own names (``rld_slice_2k``, ``rld_engine_2k``),
so that they can sit in one library with the released design's, and come
from run ``signoff_16`` (``make handoff VARIANT=_2k HANDOFF_RUN=signoff_16``,
read back once with every view read). The constraints are written for
8.5 ns alone.

Clock. Mean arrivals at the registers, counted from the slice's ``clk`` pin,
late and early, from the flat timing of ``signoff_16``:

================================ ===================== =====================
Registers                        Slow, late and early  Fast, late and early
================================ ===================== =====================
Top registers (5,658)            2.255, 2.040 ns       1.017, 0.920 ns
Engine 0 (3,818)                 2.173, 1.966 ns       0.996, 0.901 ns
Engines 1 to 3 (3,818 each)      2.155 to 2.167,       1.017 to 1.023,
                                 1.950 to 1.960 ns     0.921 to 0.926 ns
================================ ===================== =====================

Over all 20,914 registers the nominal mean at the slow corner is 2.084 ns,
from 1.996 to 2.257 ns, a skew of 0.261 ns. The banks' clock pins are on the
early branch at about 1.1 ns. The hand-off constraints give ``clk_outside``
these latencies:

============ =================== ===================
Level        Slow, early, late   Fast, early, late
============ =================== ===================
Slice        2.0398, 2.2546 ns   0.9199, 1.0167 ns
Engine       1.0736, 1.1866 ns   0.4910, 0.5426 ns
============ =================== ===================

The slice's latencies are 0.14 ns longer than the released slice's at the
slow corner (2.0398 against 1.9021 ns early), since its tree spans a larger
die.

Port slack of the layout of ``signoff_16``, from sign-off's own endpoint table
(``scripts/slack_classes.py`` on ``build/signoff/rld_slice_2k``), at the
budgets above:

============================ ============ ============ =====================================================
Ports                        Setup, slow  Hold, fast   Worst setup path
============================ ============ ============ =====================================================
Run input                    +1.350 ns    +0.149 ns    ``run_data[28]`` to ``u_dispatch.capture_word[28]``
``run_ready``                +1.639 ns    +0.301 ns    ``u_dispatch.run_ready`` to the port
Results                      +2.239 ns    +0.225 ns    ``res_ready`` to the output skid buffer's gate
Scan ports (``func``)        +2.766 ns    +0.148 ns    ``scan_in[5]`` to ``u_engine1/scan_in[1]``
Reset                        +3.099 ns                 ``rst_n`` to the reset bypass
============================ ============ ============ =====================================================

The read-back of the hand-off views gives +1.351 ns for the inputs and
+1.423 ns for the outputs at the slow corner in ``func``, the outputs about
0.2 ns below sign-off's for the cause traced above for the released slice.
The engine's port budgets are those of the released engine at 8.5 ns
(*Port budgets*, section 2K-window derivative). The static drop of both levels
together is 0.110% of VDD and 0.114% of VSS at 8.5 ns.
