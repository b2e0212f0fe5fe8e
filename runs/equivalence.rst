Equivalence of both levels
==========================

Each level's placed netlist is proved equal to its RTL by ``make
engine-equivalence`` and ``make slice-equivalence``, which ``make signoff``
runs ahead of each level's sign-off. The scan outputs leave both designs and
``scan_en`` is held at 0. The engine's proof leaves ``test_mode`` free. The
slice is proved twice, with ``test_mode`` held at 0 and then at 1.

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
macros is compared. The test-mode paths are left to the second proof below.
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

Test-mode proof
---------------

``make slice-equivalence`` runs a second proof of the same placed netlist
with ``test_mode`` at 1 and ``scan_en`` at 0 (``EQUIVALENCE_TEST_CONSTANTS``
in ``flow/rld_slice/config.mk``). It runs even when the functional proof
fails, and the target fails if either does. The job is otherwise the
functional one: the control rule is on, registers are free, and the 12 macros
are compared at their pins. With ``test_mode`` at 1 every clear of the top
comes straight from ``rst_n`` through the bypass, so the registers that reset
to 1 again see a single clear and pair as they do in the functional proof.

Together with the functional proof, it covers the following:

- the bypass side of the reset mux, and the clear tree from the mux to every
  top register and to the engines' ``rst_n`` pins;
- the bank enables that ``test_mode`` holds off, compared at each bank's
  enable pin;
- the test enable of every clock gate, which must stay off while ``scan_en``
  is 0 whatever ``test_mode`` is. A gate whose test enable followed
  ``test_mode`` would load its registers on every edge.

The job names no gate and no register, so it does not change when clock
gates are added.

Three things stay unchecked by equivalence:

- Scan shift. The netlist shifts its chains where the RTL has none, so no
  proof against the RTL can hold ``scan_en`` at 1. That the gates open and
  every chain shifts is shown by the scan shift simulation (``make
  scan-shift``) alone.
- A change of ``test_mode`` while the slice runs. Each proof holds it for the
  whole trace, so a glitch on the clears while the mux switches is not looked
  at. ``test_mode`` is a static pin, set before reset in both modes.
- The synchronizer's two stages in test mode, which nothing reads while the
  bypass is selected. The functional proof covers them.

A single proof with ``test_mode`` free still ends undecided on
``u_dispatch.cfg_classes[0]``, at release 1.0.1 and at release 1.1. Three
other settings of the job were tried on it with the control rule on: clock
edges ignored as a clear ends, registers allowed to hold their complement,
and clears restricted to one input or one synchronizer.
The first ended undecided again, and the other two were refused, the last one
because the top's clears pass the bypass mux. The lines are in
``tools/README.rst``. Two proofs at fixed values were therefore kept, and
both keep the control rule.

Results
~~~~~~~

The release 1.0.1 netlist is the placed slice of ``signoff_5``, proved
against the RTL of ``c122c1a``. The release 1.1 netlist was synthesized and
placed afresh from the RTL of ``fab01e1`` (18,607 cells, 5,628 of them
registers).

=================  =========  ===========  ==========  ==========================
Netlist            RTL        test_mode    Result      Time (threads)
=================  =========  ===========  ==========  ==========================
Release 1.0.1      c122c1a    1            equivalent  9 s (1)
Release 1.0.1      c122c1a    free         undecided   14 s (1)
Release 1.1        fab01e1    0            equivalent  7 s (3)
Release 1.1        fab01e1    1            equivalent  7 s (3)
Release 1.1        fab01e1    free         undecided   10 s (3)
=================  =========  ===========  ==========  ==========================

Failing inputs
~~~~~~~~~~~~~~

Each of three copies of the release 1.1 placed netlist carries one fault.
The second and third faults act only while ``test_mode`` is 1, so the
functional proof passes them and only the test-mode proof can fail them.

=====================================================  =================  =================
Fault                                                  Functional proof   Test-mode proof
=====================================================  =================  =================
Bypass mux data inputs swapped (``_14115_``)           not equal, 35 s    not equal, 33 s
Bank 1 enable NOR2 made an XNOR2 (``_14123_``)         equal, 7 s         not equal, 31 s
Test enable of one merge-queue gate on ``test_mode``   equal, 7 s         not equal, 40 s
=====================================================  =================  =================

In each case the test-mode proof pointed at the fault: the synchronizer's
output, which now drove the clears, the changed gate, and the input of the
changed clock gate. The first two faults were also put into the release
1.0.1 netlist (``_14111_`` and ``_14119_``). The test-mode proof failed both
there, and the functional proof passed the second. The copies were made with
``sed`` in the build folder and are not kept. Given the second copy as
``EQUIVALENCE_NETLIST``, ``make slice-equivalence`` ran both proofs and
failed (the functional one passed). On the real netlist the whole target took
26 s with placement already done.

Not run: ``make signoff`` with the second proof, and the proof on the routed
netlist, which sign-off's own check covers.


Release 1.2: proofs from reset
------------------------------

Release 1.2 splits every clock gate with more than a few registers into
copies after global placement (*Ourinhos-RLD plan*, section Power), so the
placed netlists of both levels hold gate copies that the RTL does not have.
From a free power-up the proof then found no relation between the registers
of the two designs, in every mode the job offers. Both levels' jobs now start
the proof from two clock cycles with ``rst_n`` at 0 (``EQUIVALENCE_RESET``
in each level's ``config.mk``), and then end equivalent. The claim is
narrower than before: the two designs are proved equal in every state that
follows a reset, and states before the first reset are not compared. The
design defines nothing before reset (*Interface of the slice and the
engine*, section Reset), so nothing that a user can see is left out.

Both of the slice's proofs (``test_mode`` at 0 and at 1) and the engine's
take the same start. On the placed netlists of the integration run before
``signoff_6`` all three ended equivalent, and CI's proof of the placed engine
passed in the same form.

The proof from reset was seen to fail on a bad input. In a copy of the
engine's placed netlist of ``signoff_6`` with one ``sg13g2_nand2_1``
(``_08266_``) changed to ``sg13g2_nor2_1``, the engine's job ended not
equivalent (exit 1), at ``out_data[13]``, and named the gates next to the
changed one as suspects.
