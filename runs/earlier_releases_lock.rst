The lock at the release commits
===============================

The locked files now hold the limits of the 142.9 MHz grade
(``signoff/rld_engine_143.limits.toml`` and
``signoff/rld_slice_143.limits.toml``), so we ran ``signoff lock`` at each
release commit to see what ``make signoff`` gives there now. Each commit was
checked out detached beside the main checkout, so that the lock is found at
the same place. No flow, ``make`` target or whole sign-off run was started.

What was run
------------

At ``b3a9f20`` (1.0), ``c122c1a`` (1.0.1), ``aebbd50`` (1.1), ``22df981``
(``signoff_8``) and ``28a9706`` (``signoff_9``, release 1.2)::

   signoff lock

It reported the following::

   b3a9f20, c122c1a, aebbd50:
   fail files: 11 of 30 locked files are missing or changed: signoff/rld_engine_143.limits.toml,
     signoff/rld_slice_143.limits.toml, tb/rld_slice_tb.sv, tests/cases/dense.exp.hex,
     tests/cases/dense.stim.hex and 6 more
   pass pending: 0 pending rows are not on the locked list
   LOCK FAIL                                          (exit 1)

   22df981, 28a9706:
   fail files: 2 of 30 locked files are missing or changed: signoff/rld_engine_143.limits.toml,
     signoff/rld_slice_143.limits.toml
   pass pending: 0 pending rows are not on the locked list
   LOCK FAIL                                          (exit 1)

A file by file comparison with the lock gave the same 11 files at the three
older commits. The grade limits and the four ``threshold`` and
``threshold_reset`` case files are missing. The bench, ``gen_cases.py``,
``dense.stim.hex``, ``dense.exp.hex`` and ``random.exp.hex`` differ, because
the lock took the bench and cases of release 1.1's threshold rule when release
1.2 brought that rule into the mainline. ``signoff/rld_engine.limits.toml``
and ``signoff/rld_slice.limits.toml`` are equal to the locked ones at all five
commits, and every configuration there includes only these.

In a sign-off run
-----------------

``make signoff`` at these commits calls no ``signoff lock`` of its own. It runs
``signoff run signoff/NAME.toml --record`` for each level (and for
``rld_slice_eco`` at 1.1), and each such run has a lock group. Every step is
wrapped so that a failure is written to ``build/signoff.status`` and the next
step still runs, and the target exits 1 at the end if any step failed.

We checked what a failed lock group does to the rest of a run::

   b3a9f20$ signoff run signoff/rld_engine.toml --only lock     (and rld_slice)
   FAIL  lock         2 of 3 items passed, 0 s
   SIGNOFF FAIL rld_engine (not signed off): 0 passed; failed: lock; ...

   28a9706$ signoff run signoff/rld_engine.toml --only lock,design
   FAIL  lock         2 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   SIGNOFF FAIL rld_engine (not signed off): 1 passed; failed: lock; ...

So the other groups still run, and the verdict is SIGNOFF FAIL on the lock
alone. The item that passes is the include of the locked limits. The slice's
levels check needs the engine's run to say PASS, so it should fail with it,
but no whole run showed this.

Making the lock pass
--------------------

After every locked file (the pending list aside) was copied into each
checkout, ``signoff lock`` gave ``LOCK PASS`` at all five commits. At
``22df981`` and ``28a9706`` that adds only the two grade limits. We also ran
the command that the README gives, from a checkout of the main line at
``7bd30df``::

   git checkout 28a9706                 -> LOCK FAIL, 2 of 30 (the checkout drops both files)
   git restore --source=1621270 -- signoff/rld_engine_143.limits.toml signoff/rld_slice_143.limits.toml
                                        -> LOCK PASS
   (the same at 22df981)

At the older commits, copying only the two grade limits leaves 9 files that
differ (``LOCK FAIL``, 9 of 30). Copying the rest as well replaces the
release's bench and cases. We ran each commit's own model on the locked
stimulus and compared the result with the locked expected files::

   python3 model/rld_model.py tests/cases/dense.stim.hex 8    against    tests/cases/dense.exp.hex

================ ======================== ===================================
Commit           Own stimulus against own  Locked stimulus against locked
                 expected files           expected files
================ ======================== ===================================
``b3a9f20``      equal                    dense 10, random 240 lines differ
``c122c1a``      equal                    dense 10, random 240 lines differ
``aebbd50``      equal                    dense 10, random 240 lines differ
``28a9706``      equal                    equal
================ ======================== ===================================

The bench of a rebuild of 1.0, 1.0.1, or the base levels of 1.1, with the
locked files copied in is therefore expected to fail, so these releases have
no command whose lock passes with their own bench. At ``aebbd50``
``sh eco/sources.sh`` builds the ECO's patched copy from the committed
sources, and all 26 of its locked bench and case files equal the lock.
The lock compares the checkout's own copies, though, not that copy.

Not checked
-----------

No ``make signoff`` or bench was run at any of these commits, so the steps
beyond the lock rest on ``signoff_3``, ``signoff_4``, ``signoff_5`` and
``signoff_9``, and the expected bench failure rests on the model comparison
alone. The slice's levels check after a failed engine run was not observed.
