Scan chain balance
==================

The top's four chains held 1,407 flops each against the engines' 878 and
879, so shift time was set by the top. The slice has 19,683 scan flops on 20
chains, 984.2 on average, and no new port may be added.

Fix
---

The top's stitch (``flow/scripts/slice_scan_stitch.tcl``) now shares its
flops out. Each of the 16 engine chains gets a segment of top flops behind the
engine, between the engine's ``scan_out`` pin and the slice's ``scan_out``
port, sized so that the chain comes out as near the mean as whole flops
allow. Flops go to the nearest engine output that still has room, in order of
distance, and each segment runs from the nearest flop outward. The four top
chains take the rest, in strips by x as before. The engine's chain lengths
follow from its count of scan flops (``ENGINE_SCAN_FLOPS``, read from its
netlist) and the engine's own split.

The segments were first put ahead of the engines. That drove the engines'
``scan_in`` pins from top flops, which sign-off's equiv and rtl checks
compare with the synthesized netlist and the RTL (``16 of 2932 macro inputs
differ``), so they now follow the engines.

Result
------

==================== ======== =============== ======== ========
Chains               Count    Engine flops    Top      Length
==================== ======== =============== ======== ========
Engine chain, before 16       878 or 879      0        878, 879
Top chain, before    4                        1,407    1,407
Engine chain, after  16       878 or 879      105, 106 984
Top chain, after     4                        984, 985 984, 985
==================== ======== =============== ======== ========

::

   [INFO FLW-0136] scan chain 0 has 106 top flops behind u_engine0 (878 flops), 984 in all
   [INFO FLW-0132] scan chain 17 has 985 flops

The scan shift test (``tests/scan_shift``) traces the chains in the routed
netlists and now fails unless every chain is within 5 % of the mean. On the
lengths before balancing it reports ``chain 16 the furthest off at 43.0 %``
and fails. Shift at 25 MHz takes 39.4 us for 985 flops, against 56.3 us for
1,407.
