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
