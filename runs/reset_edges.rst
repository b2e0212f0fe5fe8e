Release 1.8: the slice's reset taken on clock edges
===================================================

Release 1.7's reset had two faults, both in the RTL of both slices. The
crossbar's read-bound assertion fired after a ``rst_n`` pulse with no clock
edge in it, or one, while bank reads were in flight. And ``rst_n`` cleared
the port registers at the instant it fell, so ``run_ready``, ``res_valid``
and ``res_data`` changed anywhere in the cycle, outside their port budgets,
at neighbours that the slice's reset does not reset. Release 1.8 mends both
and lays out both designs again. The engines' RTL did not change.

Cause
-----

``rld_reset_sync`` cleared both of its stages as soon as ``rst_n`` fell, so
the synchronized reset fell without a clock and cleared every register of the
slice through its asynchronous clear at once. The constraints gave ``rst_n``
a maximum delay to the synchronizer and timed no path from it through the
clear arcs to the ports, so nothing bounded when the 66 outputs moved.

The assertion of ``g_queue[e]`` in ``rld_xbar`` compared ``$past`` values of
the request five edges back with the response now, under ``disable iff
(!rst_n)``. A short pulse holds the synchronized reset low for two or three
edges only, so the attempts at the first edges after the release used values
sampled before the reset, and expected a return that the reset had cleared.

Fix
---

- ``rld_reset_sync`` keeps its two clearing stages, which catch a pulse too
  short to hold across an edge, and passes the reset through three plain
  flops. Stage 3 can go metastable when stage 2 falls near an edge, so stage
  4 and stage 5 are the resets. Stage 5 drives every clear of the top and the
  engines' ``rst_n`` pins, as stage 2 did. ``test_mode`` still bypasses the
  synchronizer for the clears.
- ``run_ready`` (dispatcher), ``res_valid`` and ``res_data`` (merger) have a
  synchronous reset from stage 4, which acts at the edge at which stage 5
  clears the rest. Each port thus closes on the edge at which the logic
  behind it enters reset and opens on the edge at which it leaves it, and its
  outputs come straight from registers at a reset too. The output gate in
  front of ``res_data`` opens during the port reset through its test enable,
  which keeps the reset off the ``res_ready`` path to the gate's enable.
- The read-bound assertion judges an attempt only when the reset was high at
  each of its five edges of history. No other assertion of the RTL reaches
  back in time.
- Flow: the scan stitch keeps every synchronizer stage from the second on
  behind a functional flop on the free clock, and the floorplan check holds
  the chains to it (the rule that stage 2 alone had). The slice's own
  equivalence proof starts from six ticks of reset, since the reset now takes
  three edges to reach the clears.

The port reset is timed as an ordinary register path (stage 4 to the port
registers' data inputs), the clears from stage 5 by recovery and removal
checks, and ``rst_n`` itself reaches only the two capture stages in ``func``.

Tests
-----

Two cases were added to the bench for each design, chained onto existing
runs so that each bench keeps twelve runs, with a new stimulus op for a reset
pulse timed within a cycle:

- ``reset_reads`` (after ``dense``): ten rows of one run, a tag word, the
  same rows with two runs each in 20 cycles, then 15 pulses (in the low half
  of a cycle, from just after an edge to just before the next, and holding
  one edge, each at 0 to 4 idle cycles after the burst) with the RTL's
  assertions on.
- ``reset_ports`` (after ``threshold``): four pulses that fall in mid-cycle
  with a run offered while ``run_ready`` is high and a record offered while
  ``res_ready`` is high. The bench fails on any move of a port output that is
  not at a rising edge, when the ports are not 0 right after the closing edge
  or open before the opening edge, and on a transfer while they are closed.

A third case, ``heal_all`` (after ``config``), heals every directory entry
of every engine at a close, and catches four mutants that survived the first
full mutant run of the new bench. No existing case file changed
(``tests/cases/check_fold.py`` reads every release 1.5 case as before).

On release 1.7's RTL (``d84b903``) the bench fails at its first reset,
because the old synchronizer opens the ports two edges early. With that
check opened to the third edge in a scratch copy, ``reset_ports`` fails at
its first mid-cycle fall::

   BENCH FAIL: case reset_ports, cycle 1187: run_ready, res_valid, res_data moved at 10085.080 ns,
   not at a rising edge of clk (the latest edge was at 10085.250 ns)

and with release 1.7's ``rld_xbar.sv`` alone on the new reset,
``reset_reads`` stops on the assertion (eight of its 15 pulses trip it when
run one at a time)::

   %Error: rld_xbar.sv:149: Assertion failed in rld_slice_tb.dut.u_xbar.g_queue[3]:
   read of engine 3 missed the six-cycle bound

On the new RTL both cases pass in both designs, in Verilator and in the team
simulator. Sign-off's bench, coverage and mutants on the new bench:

=================== ========================= =========================
Check               ``rld_slice``             ``rld_slice_2k``
=================== ========================= =========================
Bench, 12 runs      passed, 7.5 s simulated   passed, 12.4 s simulated
Lines, branches     99.54%, 98.17%            99.54%, 98.18%
Mutants             29 of 30, 19 of 20        30 of 30, 19 of 20
=================== ========================= =========================

The two survivors were already recorded as not visible at the ports: a
merger queue gate with its clock inverted, and a bank port's ``ready_q``
never reset. The unit tests and the four-state check were brought to the
new reset: the dispatcher's unit tests tie the port reset to their own
reset, and the four-state check judges the outputs from the first closing
edge, with the RTL's assertions on from there, since stages 3 to 5 are
unknown until then from a four-state start.

Layouts
-------

A first build of both designs at ``47b5f17`` in the main build folder reached
the post-route ECO in about ten minutes each. Both slices' own equivalence
proofs ended equal at ``test_mode`` 0 and 1 from six ticks of reset, the
floorplan checks passed with the new stage rule, and sign-off's crossings,
electrical, slack, clocks, exceptions, constrained and sdc groups passed on
the released slice (setup +1.359 ns, hold +0.121 ns at 8.5 ns). The reset
``crossings`` entry still names the two capture stages alone, and the check
passed with it.

``signoff_22`` (``1515a2d``) built the layouts and passed every own check but
failed sign-off's gate-level runs on a fault of the bench's new edge check;
``signoff_23`` (``558110d``) built the same DEFs and gave SIGNOFF PASS in all
six configurations (``runs/signoff_23.rst``). The engines' layouts did not
change. The reset stages' paths in ``signoff_23``'s databases, read in a
timer session at the slow corner and 8.5 ns with sign-off's parasitics and
the engines' hand-off views (a session of its own, not a committed check):

=============================================== ====================== ======================
Path                                            ``rld_slice``          ``rld_slice_2k``
=============================================== ====================== ======================
Stage 3 to stage 4                              +7.53 ns               +7.43 ns
Stage 4 to the port registers, worst            +3.38 ns               +4.59 ns
                                                (``res_data[56]``)     (``res_data[62]``)
Stage 5 to a clear, recovery, worst             +4.93 ns               +5.34 ns
Stage 5 to an engine's ``rst_n``                +3.61 ns               +3.31 ns
=============================================== ====================== ======================

Stage 4 drives its 67 loads (the port registers and the output gate) with a
0.98 ns edge in the released slice, since repair found the path met. The
port outputs themselves are timed by sign-off against their budgets; the
worst of them is ``run_ready`` in the released slice (``runs/signoff_23.rst``).

Review
------

The documents of the new reset were reviewed by a reader with no part in the
change (*Ourinhos-RLD design review*, rows 59 to 67). Its findings were all
fixed in the documents: edges counted where the synchronizer takes the
change, with the range at the ``clk`` pin (closing on the second to the
fourth rising edge after the fall, opening on the fourth to the sixth after
the rise); a least pulse of 1 ns; port outputs unknown at power-up until
the ports first close; a waiting result word withdrawn at the closing edge;
a functional reset after a scan test.

Not checked
-----------

- A zero-delay simulation always closes the ports on the third edge and opens
  them on the fifth. The fourth and sixth edges that a change close to an
  edge gives in silicon, and the edge counts at the pin, rest on the timing
  figures, not on a simulation with delays.
- No timing check covers the least reset pulse at the capture stages; the
  1 ns of the documents is derived from the Liberty's figures with margin.
- The bench does not start a reset while the ports are still closed from the
  one before (it refuses such stimulus).
