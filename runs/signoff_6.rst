Whole sign-off of release 1.2, first run: signoff_6
===================================================

``make signoff`` was run at ``a4a3e6b`` from a clean build, the first whole
run with release 1.2's clock gates, split gates and both new clock trees. It
took 47 minutes. The sign-off command passed at both levels, and four of the
project's own steps failed::

   SIGNOFF PASS rld_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rld_slice: 30 passed; not applicable: frozen, rebuilt, faults, record
   FAIL make slice-check-floorplan slice-equivalence
   FAIL make power-breakdown
   FAIL make engine-pin-check
   FAIL make flat-timing

The figures of the run (engine and slice): setup +1.114 and +1.036 ns at the
slow corner, hold +0.020 and +0.105 ns at the fast corner, 9.19 and
59.62 mW, clock latency 1.133 and 2.125 ns, clock skew 0.139 and 0.214 ns.
Its ``--record`` rows were not kept, since the run did not pass.

What failed, and the fix
------------------------

**Slice equivalence undecided.** Both of the slice's proofs stopped on a
control hazard at ``u_xbar.bank_wdata[56]``, which the proof could not pair
with a register of the RTL. The scan stitch had put that flop right before
``u_reset_sync.stage2`` in its chain, so its output reached the input of the
register that drives every clear of the top. In release 1.1 the same position
held ``u_xbar.bank_addr[55]``, on the free clock, and the proof paired it.
With release 1.2's gates, ``bank_wdata`` sits behind a split gate. The stitch
now moves the synchronizer's second stage behind the nearest flop on the free
clock in its chain (``e9ac1da``). On the next layout both proofs end
equivalent, and the layout of this run stands as the input on which the
proof is seen to fail.

**Engine pin check.** The clock pins of the two north engines saw 0.0858 and
0.0869 ns of transition at the fast corner, against the 0.0851 ns that the
engine is closed for. The last stage of each early branch sat short of its
pins, and drove the rest of the way on a wire of up to 300 um. Each branch
now ends at its pins' centre (``adce6e2``), and the worst input margin became
+0.030 ns.

**Flat clock figures.** A run of three single-load tree cells sat above
``u_dispatch.capture_word[22]``: the tree builder gives a cluster that lies
alone in its part of the H-tree a buffer at every level on its way. The
post-tree hook now cuts such runs to two cells before the branches and the
delay line are set (``adce6e2``).

**Power breakdown.** The breakdown stopped on 11 cells of the new early
branches and trunk delay line, whose names no rule knew. They are now clock
tree lines of their own (``5175820``).

Found while fixing
------------------

On the layout with the two clock fixes alone, the flat timing failed one
engine budget: the top's part of the path from the south engines' ``idle``
to the tag register used 5.74 ns of its 5.5 ns. The whole path had 1.13 ns of
slack, but the top reads it through the engine's view and saw no reason to
size its cells (a ``sg13g2_nand2_1`` drove 112 fF). The top's repair now works
to a setup margin of 2.5 ns (``adce6e2``). With 1.5 ns the path still used
5.55 ns, and with 2.5 ns it uses 4.16 ns. Top-alone setup rose from +1.036 to
+1.307 ns, and hold stayed at +0.090 ns.

The whole chain of fixes was checked on one layout before the next run:
sign-off's slack, clock and electrical groups, the engine pin check, the flat
timing with its clock figures, the floorplan check and both equivalence
proofs passed, with 3 overflowed gcell edges at global route. That layout
was built on 6 threads, so the slice's flow now runs on 6 (``c2376cd``).
