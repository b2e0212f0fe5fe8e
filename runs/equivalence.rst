Equivalence of both levels
==========================

Each level's placed netlist is proved equal to its RTL by ``make
engine-equivalence`` and ``make slice-equivalence``, which ``make signoff``
runs ahead of each level's sign-off. The scan outputs leave both designs and
the proof holds the test controls at their functional values.

Cause of the undecided slice proof
----------------------------------

With only ``scan_en`` held, the slice's proof ended undecided (exit 2, see
the log excerpts in ``tools/README.rst``), on a register that resets to 1,
``u_dispatch.cfg_classes[0]``, for which the proof found no partner of its own
in the RTL under the control rule.

Every clear of the top passes the reset synchronizer's bypass
(``rst_sync_n = test_mode ? rst_n : stage2``). The 45 registers that reset to
1 are built as flops that clear to 0 and hold the complement, and the proof
could not pair them with the RTL's presets under a clear that ``test_mode``
can switch. The synthesized netlist, with no scan at all, showed the same
hazard on another register, so the scan swap is not its cause.

Fix
---

The slice's proof also holds ``test_mode`` at 0, its functional value
(``EQUIVALENCE_CONSTANTS`` in ``flow/rld_slice/config.mk``). Every clear then comes
from the synchronizer alone. The control rule stays on, and every functional
output (``run_ready``, ``res_valid``, ``res_data``) and every pin of the 12
macros is compared. Left out are the test-mode paths alone: the reset bypass,
the clock gates' test enable and the SRAM enables that ``test_mode`` blocks.
Holding ``control_rule: off`` instead also concluded in a trial, but it drops
the glitch guard everywhere, so it was not used.

A first stitch put the top's scan segments ahead of the engines, which drove
the engines' ``scan_in`` pins from top flops and failed the proof and
sign-off's equiv and rtl checks on those 16 pins. The segments now follow the
engines (``runs/scan_balance.rst``), so the macro pins keep their
connections.

Result
------

On the placed slice at ``aa73c5a`` the proof ends equivalent (exit 0) in about
20 s on 4 threads, with ``scan_en`` and ``test_mode`` held at 0 and the 12
macros compared at their pins. In ``signoff_3`` it passed again at both levels.

The engine's proof is unchanged (``scan_en`` held, ``test_mode`` free, 2 boxes)
and passes in 13 s. The proof was seen to fail on copies of the slice's netlist
with one gate changed from AND to OR (NOT-EQUIVALENT in 52 s, the changed gate
named as the suspect) and with two ``cfg_classes`` pins of an engine swapped
(NOT-EQUIVALENT, both pins named).
