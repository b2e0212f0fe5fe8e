Engine clock tree for release 1.2
=================================

Release 1.1's engine tree has 709 buffers on 3,516 sinks (3,514 registers and
the two SRAM clock pins) and is 23 levels deep. Sign-off measured a mean
arrival at the registers of 1.968 ns at the slow corner, with 0.090 ns of
skew. Release 1.2 asks for at most 1.40 ns and 0.15 ns, with fewer buffers.

Cause
-----

The tree log of release 1.1 gives 0.77 to 2.02 ns before balancing. We timed
the saved tree (slow corner, placement parasitics, late derate) and walked it
from every sink to the port. The two SRAM clock pins are reached after 12
levels at 0.81 ns, every register at 2.05 to 2.12 ns. The tree
builder, which spends skew on timing unless a limit bounds it, had clocked the
registers about 1.2 ns behind the SRAMs to meet the SRAM input hold, which is
up to 1.05 ns for ``A_DIN`` and ``A_BM`` at the slow corner. The SRAM pins lie
700 and 1,360 um from the clock pin at the east end of the north edge, so
their branch cannot arrive much before 0.6 ns, and the whole register tree
was pulled up to about 2 ns behind them. The three clock gates sat at level 16
or 17 with five more levels below each of them, since a gate with 213 or 512
registers needs a subtree at the fanout limit of 8, and the trunk above was
padded with single-sink ``sg13g2_buf_1`` cells to match.

Three trees built on the same placement showed it:

============================================= ============ ===========================
Tree (release 1.1 RTL, at CTS)                 Registers    SRAM pins
============================================= ============ ===========================
With the flow's settings                       2.01 ns      0.72 and 0.86 ns
Skew bounded to 0.15 ns, SRAMs on the tree     1.46 ns      1.41 ns, ``A_DIN`` hold -0.68 ns
Skew bounded, SRAMs off the tree               1.13 ns      not clocked
============================================= ============ ===========================

So the 2 ns comes from the trade for SRAM hold, made at the registers' cost,
and not from one slow branch.

Fix
---

The SRAM clock pins are taken off the clock net before the tree is built
(``engine_cts_pre.tcl``). The tree is built on the port's net alone, so that
it ends at the clock gates, with a ``sg13g2_buf_16`` root at the pin, its
skew bounded and its leaves aimed at 180 ps at the slow corner. Its trunk
routes on Metal4 and Metal5, which took the registers from 1.20 to 1.04 ns
with release 1.1's RTL. After the tree, ``engine_cts_post.tcl`` feeds each
SRAM from the root's net by a line of inverters, an ``sg13g2_inv_8`` and then
``sg13g2_inv_16`` every 250 um, down from the pin and along the SRAM's pin
edge. It reaches the SRAMs at 0.53 and 0.66 ns, against 1.20 ns at the
registers. A branch taken from the port itself added 0.11 ns to every
register, because the port's driver model is slow. The rest of the SRAM hold
is repaired after the tree with about 50 hold buffers. The tree, the gates'
nets and the branch are then kept through repair.

Every clock gate whose registers would need more than one copy is split after
global placement (``clock_gate_split.tcl``): copies of the same cell on the
same nets, each driving a cluster of registers and placed at its centre. The
clusters are bounded by load, not by count alone. ``sg13g2_slgcp_1`` reaches
the 150 ps slew limit at the typical corner at about 35 fF, and with plain
clusters of 8, 153 of the 155 copies of release 1.1's gates were over it. A
copy now drives at most 8 pins and 30 fF, counting 0.2 fF per um of the
half-perimeter of its registers.

With release 1.2's RTL (96 gates) the first such tree reached 0.178 ns of
skew at sign-off. The tree balances the gates' clock pins within about
0.03 ns, but not the gate delay behind them, which ran from 0.20 ns for a copy
with one register to 0.33 ns for one with five. Cutting each over-loaded
cluster on its own had left many copies with one or two registers. The split
now takes one more cluster for the whole gate instead, so the clusters of a
gate differ by one register at most, and skew fell to 0.144 ns.

Results
-------

Sign-off's figures (``--only slack,clocks,electrical``), all checks passing
in each run:

================================ ============ ============ ============ ============
Figure                           Release 1.1  1.1 RTL      1.2 RTL,     1.2 RTL,
                                 (signoff_5)  (ec_try)     uneven       even
                                                           (ec_try2)    (ec_try3)
================================ ============ ============ ============ ============
``clock_latency_ns`` (slow)      1.968        1.034        1.218        1.196
``clock_skew_ns``                0.090        0.111        0.178        0.144
``clock_slew_ps`` (typical)      52.5         111.9        123.2        125.1
Setup slack, slow (ns)           1.338        1.328        1.198        1.118
Hold slack, fast (ns)            0.081        0.090        0.078        0.090
Tree buffers and inverters       709          392 + 12     227 + 12     214 + 12
Clock gate cells                 3            287          984          1,057
================================ ============ ============ ============ ============

The 12 are the SRAM branch. The final tree is 6 levels deep above the gates.
Routing left 7 tracks of overflow on 7 gcell edges and no DRC, and the
post-route ECO found nothing to repair. The placed netlist with the split
gates is proven equal to the RTL when the proof starts from ``rst_n`` low for
two ticks. From a free power-up it ended undecided, since the gate copies
have no partner in the RTL (``tools/README.rst``).

Open items
----------

- The floorplan check fails: the placed engine is at 54.8%, against 52% at
  most. The 961 gate copies take 29,600 um2, 3.3% of the core. Larger
  clusters would cost skew, which has 6 ps of margin.
- Clock power stays where it was. Sign-off's power run on the final layout
  (``ec_power``, workload at the typical corner) gives 8.32 mW in all against
  16.98 mW for release 1.1, but 4.79 mW of clock power against 4.82 mW. The
  saving is in the registers (2.51 mW of sequential power against 11.07 mW),
  which release 1.2's gates stop. The tree lost 483 buffers, and the 1,057
  gate cells now at the leaves take their place in the clock power. The first
  power run had stopped because an SRAM branch inverter and its net had the
  same name, which the netlist's flattening refuses. They are now named
  apart.
- Sign-off's other checks (equivalence, gate-level bench, structure, DRC,
  LVS) were not run on the new layout, nor was the top rebuilt with the new
  engine views.
- The tree builder's result moved with small changes. The same clusters
  without a fixed root gave 1.66 to 1.76 ns, with a ``sg13g2_buf_4`` root
  130 um from the pin driving one ``sg13g2_buf_8`` that fed five branches of
  400 to 600 um. A limit on the distance between tree cells made it worse
  (1.84 to 2.53 ns).

Skew at the gate copies
-----------------------

The first full sign-off of release 1.2's engine passed every check but the
goal on ``clock_skew_ns``: 0.162 ns at the slow corner, against 0.15. The
earliest registers (1.107 ns) were ``in_run`` and write entry 4's data, the
latest (1.269 ns) ``g_marks[0].bits``.

We timed the routed engine and split each register's arrival into the arrival
at its gate copy's clock pin and the copy's own delay. The copy delay follows
its load closely (0.184 ns plus 4.8 ps per fF, 6 ps of residue), and the loads
run from 3 fF for a copy with one register to 29 fF for one with six, so copy
delays spread over 0.19 to 0.32 ns. The tree spread the clock pins over
0.87 to 0.96 ns and did not set them against the delay behind them: the
correlation between a tap's arrival and the mean delay of its copies was
-0.22. The tails follow from that. ``g_marks[0]``'s heaviest copy (6
registers, 27.5 fF) sits on a late tap (0.930 ns), while the ``in_run`` and
write entry 4 copies drive one register each (3 fF, 0.19 ns). Sign-off's
sinks were 13 ps wider apart than the flow's own extraction showed.

The tree builder keeps back about 0.1 ns of its skew limit for legalizing and
routing, which used up the whole 80 ps limit, so it balanced only the gates'
pins. With a limit of 40 ps it weighs the gate delay behind each tap (the
correlation above becomes -0.62), and the mean register arrival falls as well.
The clusters, copies and split are unchanged.

Sign-off's figures (``--only slack,clocks,electrical,goals``; the goal on
``die_area_um2`` has no figure in such a run and reports an error in both):

================================ ============ ============
Figure                           Skew limit   Skew limit
                                 80 ps        40 ps
================================ ============ ============
``clock_skew_ns`` (slow)         0.162        0.139
``clock_latency_ns`` (slow)      1.182        1.133
``clock_slew_ps`` (typical)      126.1        124.6
Setup slack, slow (ns)           +1.163       +1.114
Hold slack, fast (ns)            +0.026       +0.020
``port_skew_ns``                 0.087        0.064
Tree cells at CTS                232          249
Clock gate cells                 1,133        1,133
================================ ============ ============

The floorplan check passes (49.7%), and the placed netlist is still proven
equal to the RTL from a reset. That proof is on the placed netlist, which the
tree does not change. Clock power was not measured again. The 17 extra tree
cells are its only change to the clock network.

Two other fixes were tried at CTS, timed with placement parasitics, and
dropped:

- Swapping the taps of a late and an early copy within 25 to 60 um of each
  other, to pair heavy copies with early taps. Most taps already drive 7 or 8
  pins, so swaps were the only moves, and the partners within reach sat on
  taps of about the same arrival. Skew went from 0.155 ns to 0.153 ns at
  25 um and to 0.168 ns at 40 um, as the extra wire made the taps later.
- Cutting only the clusters over the limits instead of the whole gate. It
  gave 909 copies against 1,037, but the loads still ran from 3 to 33 fF, and
  the tree built on that placement came out 0.24 ns later (1.378 ns mean)
  with 0.141 ns of skew.

The aim of 0.12 ns is not reached. What remains is the spread within a tap,
up to 0.12 ns, where copies of 3 and 25 fF share one leaf. Copies of even load
across all gates would close it, but a gate whose registers lie far apart
still leaves copies with one register.
