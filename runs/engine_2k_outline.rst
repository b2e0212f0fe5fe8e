Outline of the derivative's engine
==================================

The derivative's engine ``rld_engine_2k`` is the engine's RTL built with
``RLD_2K`` (at ``0022ba6``). Its directory is the 512x16 SRAM
(236.8 by 191.34 um) in place of the 256x16, and the close scan keeps 512
marks. Both engines take their flow settings from ``flow/engine.mk``, and
the derivative's ``config.mk`` adds its name, its SRAMs, the ``RLD_2K``
define and its outline. It is closed at 8.5 ns, the only grade it is offered
at, where the released engine is closed at 7.0 ns.

Synthesis
---------

The first synthesis gives 10,090 cells besides the two SRAMs, 3,816 of them
registers, with 250,767 um2 of cell area. The count is 37% below the
estimate of 16,000 cells. The released engine, synthesized from the same
source without ``RLD_2K``, has 8,916 cells and 226,888 um2. To compare at one
clock we also synthesized the derivative at 7.0 ns, in a scratch folder:

========================== ============== ============== ==============
Synthesis                  ``rld_engine`` ``_2k``        ``_2k``
                           at 7.0 ns      at 8.5 ns      at 7.0 ns
========================== ============== ============== ==============
Cells besides the SRAMs    8,916          10,090         10,154
Registers                  3,514          3,816          3,816
Cell area                  226,888 um2    250,767 um2    251,813 um2
SRAM area                  121,308 um2    138,490 um2    138,490 um2
========================== ============== ============== ==============

At the same clock the derivative is 11.0% larger, where the plan took 8% for
the added marks. Of the 302 new registers, 256 are the marks and the rest
hold the wider index, base and bank address. The latest path at synthesis is
the close scan's pick of the lowest unmarked entry, which now runs over 512
marks. Synthesis estimated it with only 0.03 ns to spare at 8.5 ns, before
scan, but after placement it has more than 1.3 ns (below).

Placement and routing
---------------------

The first run used the plan's outline of 1,140 by 923 um (core 1,119.84 by
899.64 um, 238 rows). The run buffer sits at the west end of the south edge,
the directory at the east end under the ports, both MX. The directory stands
72.6 um taller than the run buffer, which leaves the logic a notch over it at
the port end. The floorplan check passes at placement:

::

   floorplan check: rld_engine_2k, 1140 x 923 um, aspect 1.24, utilization 51.0% (cells 375773 um2, macros 138490 um2, core 1007453 um2)
   floorplan check: 2 macros, 315 signal pins, chains of 954 954 954 954 flops
   floorplan check: PASS

The placed netlist is proved equal to the RTL from a reset, and the early
sign-off run passes lock, sdc, constrained and exceptions. The clock gates
are split into 1,454 copies (1,566 gate cells in all), and the tree has 321
buffers and inverters in 6 levels above them. The SRAM branch reaches the
directory at 0.53 ns and the run buffer at 0.67 ns, against 1.15 ns at the
registers. The first global routes overflowed 608 tracks on 440 gcell edges,
and the router ended with none. Its tightest spot is 92% full, at
(418, 360) um, in the logic above the run buffer. Detailed routing left no
violation, and the ECO added 222 hold buffers and resized 33 cells.

================================ ============ ============ ============ ============
Figure                           Placement    Global route Routed ECO   Sign-off
================================ ============ ============ ============ ============
Setup slack, slow (ns)           +0.952       +1.318       +1.285       +1.214
Hold slack, fast (ns)            -0.540       +0.105       +0.154       +0.144
Cells besides the SRAMs          14,758                    15,539       15,539
Cell area (um2)                  375,773                   383,620      383,620
Utilization                      51.0%                     51.8%        51.8%
================================ ============ ============ ============ ============

Placement and global route figures are the flow's own, with ideal clocks at
placement, and the routed ECO's come from its own extraction. Hold before the
tree misses at the run buffer's data inputs, as in the released engine, and
the repair after the tree clears it.

Sign-off's figures (``--only slack,clocks,electrical``, every check passing,
and the two clock goals passing in a run of ``clocks`` and ``goals``):

========================================= ============= ==================
Figure                                    Derivative    Target
========================================= ============= ==================
``setup_slack_ns`` (slow)                 1.214         0
``hold_slack_ns`` (fast)                  0.144         0.050 wanted
``clock_latency_ns`` (slow)               1.130         1.40
``clock_skew_ns`` (slow)                  0.119         0.15
``port_skew_ns``                          0.062
``clock_slew_ps`` (typical)               103.2         150
========================================= ============= ==================

The paths that limit, from sign-off's slow and fast corners in ``func``:

=============================================================== ===========
Path                                                            Slack
=============================================================== ===========
``rsp_valid`` to the enables of the return data's gate copies   +1.214 ns
Close scan, ``g_marks[28]`` to ``g_marks[23]``                  +1.354 ns
A scan output in ``func``, at the functional port budget        +1.341 ns
Recovery from ``rst_n`` at the run queue                        +1.412 ns
Hold, prior-word queue shift path (fast)                        +0.144 ns
Hold, ``rsp_data[13]`` to the return word register (fast)       +0.158 ns
=============================================================== ===========

The gate copies are clocked about 0.3 ns ahead of the registers (0.894
against 1.187 ns at the reference register), so a path from an input to a
gate enable loses that much of the 2.75 ns left inside. ``rsp_valid`` then
takes 1.10 ns through its input buffer and three load buffers to the
gate's 41 cells. The marks chain has grown with the directory but keeps
1.35 ns. Nothing was changed for timing. The hold margins of the released
engine (0.15 ns before routing and 0.13 ns in the ECO) were kept and leave
the fast corner at +0.144 ns.

Outline
-------

The routed engine has 383,620 um2 of cells and 138,490 um2 of SRAMs. At 52%
they need 1,004,058 um2 of core, 237.2 rows over the width of 1,119.84 um:

=========== ============ ================ ============
Core rows   Core height  Core area        Utilization
=========== ============ ================ ============
236         892.08 um    998,987 um2      52.26%
237         895.86 um    1,003,220 um2    52.04%
238         899.64 um    1,007,453 um2    51.82%
=========== ============ ================ ============

As for the released engine, the rows are rounded up, so that the routed
engine does not go above 52%. That gives 238 rows, which is the plan's
outline of 1,140 by 923 um (aspect 1.24). We kept it and the width, which the
two SRAMs and the top's spine are laid out for, so the top's engine rows stay
at 923 um. The plan's figure of 385,000 um2 of routed cells was close. The
derivative is 11% larger at synthesis, but it is closed at 8.5 ns, where
the tree and repair add less than at 7.0 ns (routed cell area 1.53 times the
synthesized, against 1.56 in release 1.3).

With the outline's derivation in its settings, the engine was rebuilt from an
empty folder through the ECO (``make engine-eco VARIANT=_2k``), and the
placed and final DEF and the netlists equal those of the first run.

Note that the tree and repair add only 2.1% to the placed cell area here, so
the engine is at 51.0% already at placement, against the floorplan check's
bound of 52%. An RTL change that adds about 2.5% to the placed cell area
will fail the check, and the outline must then be corrected again.

What was run and what was not
-----------------------------

The first placement stopped while reading the synthesized constraints. The
flow reads a copy of ``constraints/rld_engine_2k.sdc`` from its results
folder, and the engine's own file, which it sources from its folder, is not
there. The derivative's constraints now take that file from beside
``SDC_FILE`` when it is missing beside the copy.

Run on the rebuilt engine: the floorplan check, the equivalence proof of the
placed netlist, the early sign-off run (with lock), and sign-off's slack,
clocks, electrical, goals, size, equiv, rtl, structure, placement, macros,
grid, routing, antenna, parasitics, corners, sdc, constrained, exceptions,
crossings, power, ir, drc and lvs groups, in several runs with ``--only``.
Every one passed. Note that goals has no clock figures in a run without
clocks, and it failed so once before it passed with clocks. The workload
gives 11.88 mW (7.22 mW of it in the clock network), and the static drop is
at most 0.41 mV (0.034%) with the engine fed at its 57 TopMetal1 pin shapes,
against 1.5%. DRC did not check density, and DRC and LVS take the SRAMs as
black boxes.

The engine's views (``make engine-views VARIANT=_2k``) and its hand-off
(``make handoff-engine VARIANT=_2k``) were written. No whole sign-off run was
made, so ``build/signoff/rld_engine_2k`` does not exist, and the hand-off
used parasitics that it extracted itself, not sign-off's.

Not run: the bench, gate-level simulation, coverage, mutants, design,
frozen, levels, rebuilt, faults and record groups. The SRAMs are timed by the
kit's views at each corner.
