Derivative slice equivalence: the undecided proof traced
========================================================

Release 1.4 left the project's own proof of ``rld_slice_2k``'s placed netlist
undecided at ``test_mode`` 0 and 1 (``signoff/pending``, row
``slice_2k_equivalence``). Every compared point was proved. What stayed open
was the proof's guard against clock and clear pulses that the RTL lacks: it
found no partner of its own in the RTL for one merger register,
``u_merge.g_queue[1].u_queue.head_data[38]``. This record traces that register
by structure on release 1.4's layout, then on the spare base of release 1.5.

Structure of the register's clock
---------------------------------

We traced the clock pin on the placed netlist and on the netlist written
right after the clock gate split. ``head_data[38]`` is clocked by
``u_head_gate.u_gate_copy22``, one of 48 instances of queue 1's head gate, and
that copy also drives ``head_data[40]``. Right after the split the copy's
``GATE`` pin is on the same net as the gate's own instance (``_01566_``), and
after placement repair it is three buffers down the same tree. The enable and
test enable of all 48 instances, evaluated over the cells' functions, equal
the synthesized gate's, with ``scan_en`` and ``test_mode`` held and free.
That function reads the 28 sources of the RTL's ``head_load``. Synthesis did
not merge, invert or rename either register on the copy: their data, clears
and polarity match the synthesized netlist, and in the reference they are bits
38 and 40 of the one 64-bit head register on ``head_clk``::

   3_place.v    sg13g2_sdfrbpq_1 \u_merge.g_queue[1].u_queue.head_data[38]$_DFF_PP0_  (...
                  .CLK(_01155__copy22), .RESET_B(net10141), .SCD(...head_data[40] ), .D(_03750_), .SCE(net9165));
                sg13g2_slgcp_1 \u_merge.g_queue[1].u_queue.u_head_gate.u_gate_copy22  (.GATE(net8917),
                  .SCE(net9165), .CLK(clk), .GCLK(_01155__copy22));
   3_3_place_gp sg13g2_slgcp_1 \u_merge.g_queue[1].u_queue.u_head_gate.u_gate_copy22  (.GATE(_01566_), ...
   1_2_yosys.v  sg13g2_dfrbpq_1 \u_merge.g_queue[1].u_queue.head_data[38]$_DFF_PP0_  (...
                  .CLK(_01155_), .D(_03750_), .RESET_B(_01221_));

Cause
-----

The circuit is right, and the verdict is a limit of the proof. In about 40
runs on copies of the proof's inputs, the verdict followed register names and
not the circuit:

===================================================================== ===========
Change to the placed netlist                                          Verdict
===================================================================== ===========
none (the flow's job, also without hints, at ``test_mode`` 1, on the  undecided
final netlist and on the netlist right after the split)
``head_data[38]``'s clock pin moved to the gate's own instance        equal
``head_data[38]``'s clock pin moved to another copy                   undecided
one register renamed to a name with no partner (six registers tried,  equal
among them bits 38 and 40 of queue 1 and bit 38 of queue 2)
a cell, a net or a gate copy renamed, or a name respelled so that it  undecided
still pairs, or the instance moved within the file
===================================================================== ===========

The guard accepts the 47 other registers on copies of the same gate, which
are built exactly alike, and a netlist that differs by one instance name
passes it. While every register pairs by name, the search stops on the guard
for this bit. Once one name fails to pair, the registers are paired by their
behaviour and the step is proved. The released slice's proof never stops on
the guard. The cause inside the proof was not found, since the evidence is
from its verdicts alone. The design was not changed, and no name was changed
to pass the guard.

On the spare base
-----------------

The spare flip-flops of release 1.5 have no partner in the RTL. On the spare
base the same proof, unchanged, ends equal at ``test_mode`` 0 and 1, for the
released and the derivative slice alike. The trace of ``head_data[38]`` on the
spare base's netlists shows the same structure: the register now hangs on
``u_gate_copy16`` of the same gate, and all 30 instances of the gate share
the enable root ``_01479_`` and the test enable root. No instance, pin or
register differs from the others or from synthesis.

This agrees with the cause above: with unpaired registers in the netlist, the
proof pairs registers by behaviour. It also means the guard's limit is still
there and is no longer exercised on this layout. A later layout with every
register paired by name could end undecided again with no change to the
circuit.

Not run
-------

The functions of the gate copies were compared by 1,024 random vectors for
each cone, not by a proof, although after the split the copies share the
gate's enable net by structure. The proof ran on two threads in these
experiments, against six in the flow, with the same baseline verdict. Only
three settings of the proof were tried besides those of release 1.4.
