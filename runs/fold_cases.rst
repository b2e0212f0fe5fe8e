Case files of the no-prior fold against release 1.5
===================================================

The fold of the no-prior flag into the mainline changes the function that the
bench expects, so every case file of both designs was written again by
``tests/cases/gen_cases.py`` for release 1.7 (``adfa9ee``). The flag is bit 59
of the end-of-insertion word, and no other bit of any word changes. A case
that existed in release 1.5 must therefore keep its stimulus file byte for
byte, and its expected file may differ from release 1.5's only in bit 59 of
end words. Release 1.5's case files are those of commit ``42f58c2``.

The check
---------

``tests/cases/check_fold.py`` reads each case folder of the work tree and
release 1.5's files of the same folder from git (``git show
42f58c2:tests/cases/NAME``). Stimulus files are compared as bytes. Expected
files are compared line by line as 68-bit entries (the entry code in bits
[67:64] and the word below it). An entry may differ only in bit 59, and only
where both versions are end words (entry code 2, kind 1 in bits [63:62]). The
check fails on any other changed bit, on a changed line count, on a missing
file and on a line that is not a comment or 17 hex digits, and prints one line
per case. A case with no release 1.5 files is listed as new and only read.

::

   python3 tests/cases/check_fold.py [--commit 42f58c2] [FOLDER ...]

The folders default to ``tests/cases`` and ``tests/cases_2k``. Each folder is
compared with ``tests/NAME`` of the commit, ``NAME`` being the folder's own
name, so a copy of a case folder can be checked in its place.

Result
------

Run on the case files of ``915d3ae``, which the work tree held unchanged,
the check passes for both designs:

::

   tests/cases against 42f58c2:tests/cases
     classes          ok   stimulus same, 155 expected words compared, 19 end words, bit 59 changed in 1, 0 other differences
     close            ok   stimulus same, 103 expected words compared, 5 end words, bit 59 changed in 1, 0 other differences
     config           ok   stimulus same, 66 expected words compared, 7 end words, bit 59 changed in 2, 0 other differences
     contention       ok   stimulus same, 12704 expected words compared, 8 end words, bit 59 changed in 1, 0 other differences
     dense            ok   stimulus same, 192 expected words compared, 3 end words, bit 59 changed in 1, 0 other differences
     errors           ok   stimulus same, 4793 expected words compared, 24 end words, bit 59 changed in 3, 0 other differences
     even_rows        ok   stimulus same, 4100 expected words compared, 2 end words, bit 59 changed in 1, 0 other differences
     no_prior         new, 470 stimulus and 881 expected entries, not compared
     random           ok   stimulus same, 1942 expected words compared, 18 end words, bit 59 changed in 5, 0 other differences
     reset            ok   stimulus same, 2138 expected words compared, 5 end words, bit 59 changed in 3, 0 other differences
     threshold        ok   stimulus same, 277 expected words compared, 3 end words, bit 59 changed in 1, 0 other differences
     threshold_reset  ok   stimulus same, 181 expected words compared, 9 end words, bit 59 changed in 6, 0 other differences
     workload         ok   stimulus same, 4100 expected words compared, 2 end words, bit 59 changed in 1, 0 other differences
   tests/cases_2k against 42f58c2:tests/cases_2k
     classes          ok   stimulus same, 363 expected words compared, 19 end words, bit 59 changed in 1, 0 other differences
     close            ok   stimulus same, 2218 expected words compared, 7 end words, bit 59 changed in 1, 0 other differences
     config           ok   stimulus same, 66 expected words compared, 7 end words, bit 59 changed in 2, 0 other differences
     contention       ok   stimulus same, 12704 expected words compared, 8 end words, bit 59 changed in 1, 0 other differences
     dense            ok   stimulus same, 192 expected words compared, 3 end words, bit 59 changed in 1, 0 other differences
     errors           ok   stimulus same, 4799 expected words compared, 24 end words, bit 59 changed in 3, 0 other differences
     even_rows        ok   stimulus same, 8196 expected words compared, 2 end words, bit 59 changed in 1, 0 other differences
     no_prior         new, 471 stimulus and 881 expected entries, not compared
     random           ok   stimulus same, 2245 expected words compared, 18 end words, bit 59 changed in 3, 0 other differences
     reset            ok   stimulus same, 2138 expected words compared, 5 end words, bit 59 changed in 3, 0 other differences
     threshold        ok   stimulus same, 277 expected words compared, 3 end words, bit 59 changed in 1, 0 other differences
     threshold_reset  ok   stimulus same, 181 expected words compared, 9 end words, bit 59 changed in 6, 0 other differences
     workload         ok   stimulus same, 8196 expected words compared, 2 end words, bit 59 changed in 1, 0 other differences
   FOLD CASES PASS, 0 failing
   exit 0

Every stimulus file is unchanged. Of the end words of the twelve older cases,
26 of 105 in the released design and 24 of 107 in the derivative changed, all
of them from 0 to 1 (counted apart from the check). The files were also
written again from ``gen_cases.py`` into a scratch folder, for both designs,
and came out identical to the committed ones.

The check was seen to fail on a copy of ``tests/cases``, made in a scratch
folder, in which bit 58 of one end word of ``close.exp.hex`` was flipped:

::

   cases against 42f58c2:tests/cases
     classes          ok   stimulus same, 155 expected words compared, 19 end words, bit 59 changed in 1, 0 other differences
     close            FAIL stimulus same, 103 expected words compared, 5 end words, bit 59 changed in 1, 1 other differences
         close.exp.hex line 45: bits changed 58, 24001000000000000 is now 24401000000000000
     config           ok   stimulus same, 66 expected words compared, 7 end words, bit 59 changed in 2, 0 other differences
     contention       ok   stimulus same, 12704 expected words compared, 8 end words, bit 59 changed in 1, 0 other differences
     dense            ok   stimulus same, 192 expected words compared, 3 end words, bit 59 changed in 1, 0 other differences
     errors           ok   stimulus same, 4793 expected words compared, 24 end words, bit 59 changed in 3, 0 other differences
     even_rows        ok   stimulus same, 4100 expected words compared, 2 end words, bit 59 changed in 1, 0 other differences
     no_prior         new, 470 stimulus and 881 expected entries, not compared
     random           ok   stimulus same, 1942 expected words compared, 18 end words, bit 59 changed in 5, 0 other differences
     reset            ok   stimulus same, 2138 expected words compared, 5 end words, bit 59 changed in 3, 0 other differences
     threshold        ok   stimulus same, 277 expected words compared, 3 end words, bit 59 changed in 1, 0 other differences
     threshold_reset  ok   stimulus same, 181 expected words compared, 9 end words, bit 59 changed in 6, 0 other differences
     workload         ok   stimulus same, 4100 expected words compared, 2 end words, bit 59 changed in 1, 0 other differences
   FOLD CASES FAIL, 1 failing
   exit 1

Not checked
-----------

The check only bounds where the files may differ from release 1.5. It does
not decide which end words must carry the flag, and it reads the new
``no_prior`` case without comparing it. Both rest on the reference model and
its self-test, and on the bench, which were not run for this record. The
check is run by hand and is not part of CI.
