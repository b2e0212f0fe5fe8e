Mutant survivors of the slice and the engine
============================================

Sign-off draws its mutants twice, once in all of the slice's RTL and once in
the engine's modules alone, and both draws run the slice testbench. Each draw
has 30 mutants over all modules, of which 26 must be caught, and 20 in control
logic, of which 14 must be caught. We ran both on the RTL of ``cff3d28`` with
the default seed, one level at a time::

    signoff run signoff/rld_slice.toml --only mutants,coverage --out build/signoff/slice_mutants
    signoff run signoff/rld_engine.toml --only mutants,coverage --out build/signoff/engine_mutants

The slice passed with three survivors. The engine failed its bar::

    FAIL  mutants      1 of 2 items passed, 181 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Every survivor was first worked through by hand. Three of them got new
stimulus in the generated cases, and the other eight cannot be caught at the
slice's ports, for the reasons given below. The design, the draw and the
testbench were not changed.

Results
-------

====== ======= ============== ============= ===================
Level  Draw    Caught before  Caught after  Lines and branches
                                            covered after
====== ======= ============== ============= ===================
slice  all     28 of 30       29 of 30      99.5 %, 98.2 %
slice  control 19 of 20       19 of 20
engine all     24 of 30       26 of 30      99.1 %, 97.8 %
engine control 18 of 20       18 of 20
====== ======= ============== ============= ===================

After the change both levels pass their bars. One mutant of each level's draw
over all modules was replaced as proved equivalent, before and after.

All ten bench runs pass in 3.2 s of simulation with the larger cases
(``rtl_simulation_s=3.181``), against the limit of 40 s.

New tests
---------

**In-flight check against stale entries** (slice 6, ``rld_row_ctrl.sv:198``,
bit 0 of ``flight_read`` stuck at 1 in the age of in-flight entry 7). The
in-flight list keeps the index of every row it has held, and its entries are
never cleared. An entry is a match only while its age is below
``flight_count``, and the entry that is written next has an age equal to the
count. The mutant makes that entry one younger whenever ``flight_read`` is
even, but no earlier case ever fetched a row whose own index was still in the
entry being written. The ``errors`` case now ends with two groups of
insertions that send the same eight rows to each engine in the same order, so
every fetch meets its own stale entry. A group starts after a reset, and the
second group has four leading rows that move the rows half way round the list.
Rows of one to three runs with gaps of 0 to 10 cycles give every entry of
every engine between one and at least four rows in flight (entry 7 sees one to
seven). The mutant takes a row for a returning one::

    BENCH FAIL: case errors, cycle 139102: end word 400a000000000001 (tag 10, dropped 0, errors 1)
    left while 3 records of its segment were still due (engines 0 to 3: 3 0 0 0)

**Saturating error count** (engine 2, ``rld_result_out.sv:68``, bit 14 of the
error counter's increment stuck at 0). No case had come near 16,384 protocol
errors in one engine. The ``errors`` case now has an insertion with four
returning visits of 16,384 single-column runs and one run more, all on
engine 0, so the engine's count and the end word saturate at 65,535. The case
grew to 66,753 runs and 157,000 cycles, under 2 s in Verilator::

    BENCH FAIL: case errors, cycle 135362: sent end word 4007000000000001 (tag 7, dropped 0, errors 1),
    expected entry 64, end word 400700000000ffff (tag 7, dropped 0, errors 65535)

**Sweep waiting for prior words inside a row** (engine 15, ``rld_sweep.sv:113``,
``b_valid`` stuck at 0 in ``supplied``). The prior-word queue had always been
ahead of the sweep, so the sweep never had to wait for a prior segment in the
middle of a row, and a mutant that does not wait was never seen. The
``contention`` case now adds four insertions over 256 more rows with even
directory indices. Two insertions build eight touching prior segments a row
with alternating counts, and two more send one run over all of them. That is
one recurring piece and one prior segment a cycle in every engine, while the
crossbar carries four reads and four write-back words a row for each engine
into banks 0 to 3. No class is enabled in those two insertions, because eight
records a row would let the result port set the pace (with all classes enabled
the sweep never waited). A scratch probe counted 156 cycles in which a sweep
waited for a prior word inside a row. Neighbouring rows have different columns,
so a segment taken before its word has arrived is wrong, and the last insertion
shows it::

    BENCH FAIL: case contention, cycle 30556: engine 1 sent record 100801e130524140 (class 1, tag 8,
    row 481, count 3, columns 320 to 329), expected entry 10315, record 100801e150524140 (class 1,
    tag 8, row 481, count 5, columns 320 to 329)

Our first version gave every row the same columns. The mutant then took the
word written eight words earlier, which held the same segments, and passed.

Survivors that the ports cannot show
------------------------------------

The eight survivors below change nothing that reaches ``run_ready``,
``res_valid`` or ``res_data`` under any input the slice's ports can give. The
sign-off proof ran out of time on each of them. For four, a scratch probe on the
ten bench runs confirmed that the condition needed to show the mutant never
occurred, while the condition next to it did. That is evidence, not a proof.

============ ===================================== =========================================================
Mutant       Change                                Why no test at the ports catches it
============ ===================================== =========================================================
slice 11     ``CLK`` inverted at the clock gate    The entry is written at the falling edge, half a cycle
             of merger queue 0, entry 6            early, with the same data. It could differ only if one
                                                   entry were written and read in the same cycle, which
                                                   needs seven stored words and the head full plus a push.
                                                   That is nine words against eight result credits. The
                                                   probe saw queues of seven stored words but never a write
                                                   and a read of one entry.
slice 105    ``ready_q`` of engine 1's bank port   ``req_ready`` comes from a crossbar register that is
             never reset                           reset to 0, and the synchronized reset lasts at least two
                                                   clock edges, so ``ready_q`` loads 0 in reset anyway. Until
                                                   that first edge every request queue of the port is in
                                                   reset and nothing is issued. A reset with no edge in it
                                                   would need ``test_mode``, outside ``func``.
engine 4     bit 3 of ``position`` stuck at 0 in   ``position`` counts up to the row's segment count minus
             the row-end compare of the prior      one, and the count is clamped to 8, so bit 3 is never
             queue                                 set (probe: never set).
engine 7     ``req_wdata`` never reset             The crossbar writes ``req_wdata`` into a bank only with a
                                                   write request, and every write request loads
                                                   ``req_wdata`` in the same cycle. On reads the SRAM ignores
                                                   its data pins.
engine 108   ``req_wdata`` loaded in every cycle   The same as engine 7. The extra loads are seen only on
                                                   read requests.
engine 11    the packer's clock gate enable        The enable is a power-saving one. In a cycle that it
             stuck at 1                            gates, nothing is in the packer, and every register that
                                                   would load either holds its value or feeds only an
                                                   output whose valid bit is low.
engine 12    ``!downstream_busy`` stuck at 1 in    The dispatcher raises ``close_req`` only when every engine
             the close scan's wait                 reports ``idle``, which covers the sweep, packer and bank
                                                   port, and sends no run until the close has started. The
                                                   engine's own wait is redundant in the slice (probe: never
                                                   seen busy there).
engine 103   the split branch of                   After a recurring piece that keeps part of the run, the
             ``a_first_minus`` never taken         next prior segment starts at or after the run's remainder,
                                                   because stored segments are sorted and do not overlap. The
                                                   register is therefore reloaded before any healed piece can
                                                   read it (probe: 20 to 65 such splits an engine in the
                                                   random case, never followed by a read).
============ ===================================== =========================================================

Release 1.2 survivors
---------------------

Release 1.2 put a clock gate on each group of 16 directory marks in the row
controller (``g_marks[g].bits``). The marks are cleared at the close and set
when a row is visited or sent by the close scan. Sign-off's mutant run of
release 1.2 left seven survivors at the two levels. One of them is now caught
by a test of our own, and the others are listed in the table after it.

**Mark left set by the close** (slice, ``rld_row_ctrl.sv:445``, bit 6 of the
constant inverted in ``bits <= '0;``, in ``u_engine3.u_row_ctrl.g_marks[15].bits``).
A mark that survives the close hides its row from the next close scan. The
entry then keeps its older tag, and segments stored in it never leave as
healed. Mark 6 of group 15 is directory index 246, which in engine 3 is row
offset 984. The cases send offset 984 only in ``even_rows`` and ``workload``,
and there it has runs in every insertion, so no close ever has to scan it.
In every other case its entry stays empty, and an empty entry with an older
tag shows nothing at the ports.

``tests/close_marks`` drives one ``rld_row_ctrl`` with the sweep and packer
stood in for. The first close after reset sets every mark through the scan.
We then visit all 256 rows in a shuffled order, which sets every mark through
the visits, and close with nothing left to scan. Two closes with no visits
follow, and each must send every index down the row port exactly once and
end with one count word. The test is in ``make ci-tests``. On a copy of the
RTL under ``build/`` whose clear loads ``16'h0040`` into group 15 it fails::

    FAIL cycle 1621: close with no visits: index 246 (group 15, mark 6) left as a close row 0 times, expected 1
    FAIL cycle 2148: second close with no visits: index 246 (group 15, mark 6) left as a close row 0 times, expected 1

On ``rtl/`` it passes. The simulation takes 0.011 s (18 us of simulated
time), and the whole script about 14 s, nearly all of it the Verilator build
on two jobs. Note that sign-off's mutant run uses only the slice testbench,
so this mutant still counts as a survivor there.

============================ ====================================== =================================================
Mutant                       Worked through                         Why it is not caught
============================ ====================================== =================================================
Slice, ``CLK`` inverted at   No                                     The registers behind the gate load at the falling
a clock gate                                                        edge, half a cycle early, with the value they
                                                                    would load at the next rising edge. A zero-delay
                                                                    simulation shows a difference only where such a
                                                                    register is read in the cycle that it is written
                                                                    (slice 11 above). Which gate it was, and whether
                                                                    that can happen there, was not examined.
Slice, ``ready_q`` of        Yes, by reading the RTL                As slice 105 above. ``req_ready`` comes from a
``u_engine1.u_bank_port``                                           crossbar register that is reset to 0, and the
never reset                                                         synchronized reset spans at least two edges, so
                                                                    ``ready_q`` loads 0 in reset anyway.
Engine,                      Yes, by reading the RTL                As engine 4 above. The row controller clamps the
``u_row_ctrl.u_priors``                                             segment count to 8, so ``position`` counts no
``position[3]`` stuck at 0                                          higher than 7.
in ``row_last``
Engine, ``u_bank_port``      Yes, by reading the RTL                ``busy`` then falls in the cycle that the last
``req_valid`` stuck at 0 in                                         request sits in the port register, one cycle
``busy``                                                            early. It only lets ``idle`` rise or the close go
                                                                    on. The request is already ahead of every later
                                                                    request of the engine, which the crossbar keeps
                                                                    in order, so no later read sees a different word.
Engine, ``!downstream_busy`` For the wait, yes. For the drain, no   In ``CLOSE_WAIT`` it is engine 12 above. The
stuck at 1 in                                                       dispatcher raises ``close_req`` only after every
``close_state``                                                     engine is idle. In ``CLOSE_DRAIN`` the count word
                                                                    could pass the healed records of the last
                                                                    scanned row, which the ``close`` case has (row
                                                                    offsets 1020 to 1023 are index 255). We therefore
                                                                    take the survivor to be the wait's, but did not
                                                                    run the drain's.
Engine, ``a_first_minus``    Yes, by reading the RTL                As engine 103 above. The register is read only for
split branch stuck at 0                                             a healed piece that ends below the run's
                                                                    remainder. After a split the next prior segment
                                                                    starts at or after the remainder, so the run
                                                                    register is reloaded before such a read.
============================ ====================================== =================================================

Not checked
-----------

Other seeds of the draw were not run. The reasons in the last table rest on
reading the RTL and on the probes, which were scratch builds and are not kept.

The release 1.2 table was not checked with a mutant build or a probe, except
for the mark survivor, and sign-off's mutant run was not repeated after the
new test.
