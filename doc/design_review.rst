Ourinhos-RLD design review
==========================

The plan of the slice was reviewed before design work, against the
specification alone, by working concrete cases through it and recomputing its
budgets. That review gave the fifteen findings of the first table. A second
reading of the plan found the five cases of the second table. Every fix is in
*Ourinhos-RLD plan* or in *Interface of the slice and the engine*, and each
row names the testbench case (``+case=NAME``), test or run that covers it.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The four run buffers hold 1,024 runs. A slice that retires half a run
       per cycle fills them just as the 2,048th run of an insertion is taken,
       so a figure of accepted runs still shows 1,000 per 1,000 cycles.
     - serious
     - The figure runs from the first accepted run to the departure of the last
       result record of the insertion's rows, with a goal of 970.
     - ``+case=workload``
   * - 2
     - The result port takes one word a cycle. Runs [100,109] and [300,309]
       against priors [200,209] and [400,409] give four records for two runs,
       and the slice settles at half a run per cycle.
     - serious
     - The throughput holds while the enabled classes give at most one record
       per run, and the workload is built to that.
     - ``+case=workload``, which also prints records per run
   * - 3
     - With the engine chosen by ``o[1:0]``, fails on even rows use two engines
       and a stride of four uses one.
     - serious
     - The engine is the XOR fold of the offset's bit pairs, and the bank map
       is rebuilt on it, still one-to-one.
     - ``+case=even_rows``
   * - 4
     - An engine learns that a row ended only from a run of another row. After
       the last row a tag word waits for idle forever, and a config word inside
       a row hangs or splits it.
     - serious
     - The dispatcher looks one word ahead and marks the last run of each row.
       Threshold and class words travel with the runs and apply from the next
       row start. A window base waits for the next tag.
     - ``+case=config`` (config words between two runs of a row),
       ``+case=close`` (a row's last run right before the tag)
   * - 5
     - After reset the current tag holds a reset value. A first tag equal to it
       is refused as a repeat, and any first tag closes an insertion that never
       began and sends a stray end word.
     - serious
     - A no-insertion state after reset. Runs before the first tag are
       protocol errors. The first valid tag is always taken, sends no end
       word, and its close writes every entry with the tag's low bit inverted.
     - ``+case=close`` (tag 0 after reset), ``+case=errors`` (runs before the
       first tag), ``+case=reset``
   * - 6
     - For rows A, B, A on one engine, the second visit's directory read is
       issued before the first visit's write. It sees the previous tag and
       overwrites the first visit's write-back.
     - serious
     - Each fetched index is also compared with the rows not yet written back.
       Each engine reports its errors in a count word at the end of its close.
     - ``+case=errors``
   * - 7
     - Tag A, runs in window 1, base W2, tag B. A's healed records would leave
       under W2, and rows left from window 1 would later heal as rows of W2.
     - serious
     - The base word waits for the next tag, so A closes under the old base.
       The insertion after a base change has no prior, and its close sends
       nothing.
     - ``+case=config``
   * - 8
     - The engine outline of 1,060 by 740 um was sized before scan and repair,
       which take it from 51% to 61%.
     - serious
     - The outline is sized for the routed area, 1,140 by 820 um, and the top
       grows to 2,360 by 2,830 um with a 711 um spine. Counted over the inset
       core this still lands at 53.6 to 56.1%, so the outline is corrected from
       the first routed engine (about 1,165 by 845 um for 52%).
     - Utilization of each placed and routed engine run, and the floorplan
       check in CI
   * - 9
     - A fetch takes about 9 cycles. With one row of lookahead, rows of one run
       and one prior alternating with rows of three and three keep an engine
       sweeping 16 cycles in 21, or 762 runs per 1,000 cycles for the slice.
     - serious
     - The fetch runs up to three rows ahead into a prior-word queue, with no
       sweep bubble between rows.
     - ``+case=workload`` (rows of one to three runs mixed)
   * - 10
     - The locked cell limits are twice the estimates of 16,000 and 14,000, and
       limits at the estimates were asked for.
     - serious
     - Not adopted. The specification gives the counts as estimates, and
       synthesis settings alone move a count by about half. The count is
       steered by ``SEGMENTS_PER_ROW`` instead.
     - Cell count of each synthesis run against both estimates
   * - 11
     - With the bank clock only 0.5 ns early and the request registers tens of
       microns from the pins, hold at the SRAM data inputs misses by 0.31 ns at
       the slow corner.
     - minor
     - The bank clock pins take a branch 1.0 ns early, and the request
       registers are placed in the spine.
     - Sign-off hold at the slow and fast corners
   * - 12
     - About 280 wires of two banks pass each channel mouth, and a 100 um
       channel leaves about 296 tracks.
     - minor
     - Channels of 140 um, and Metal5 over the banks for read data where
       needed.
     - Global route overflow of the top
   * - 13
     - A stream over the whole device drops 129,024 runs, which a 16-bit field
       shows as 63,488.
     - minor
     - Both counts of the end word saturate.
     - ``+case=errors``, whose returning visits of 65,536 runs saturate the
       protocol errors of an engine and of the end word, and the dispatcher's
       counter test (``tests/dispatch_counters``), which saturates both of the
       dispatcher's counts and sees them restart in the next insertion.
   * - 14
     - Tag 0x0005 followed by 0x0805 is either a repeat or a new tag that
       matches no stored row.
     - minor
     - Tag values above 2,047 are protocol errors.
     - ``+case=errors``
   * - 15
     - The close scan needs ``o[1:0]`` for the bank, the address and the
       record's row, and the engine does not know its number.
     - minor
     - ``engine_id[1:0]``, tied at the top.
     - ``+case=close`` (healed rows in every engine)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 16
     - An engine that got no run since a class-enable change filters the
       close's healed records with stale per-row enables.
     - serious
     - ``cfg_classes`` carries the enables in force when the tag word arrived,
       and is held through the close.
     - ``+case=config``
   * - 17
     - The close can start while the insertion's last run is still on its way
       to an engine, because idle is sampled too early.
     - serious
     - The dispatcher waits for every run credit and for idle. The engine then
       starts its scan only once its input register, run buffer and pipeline
       are empty.
     - ``+case=close``
   * - 18
     - A registered ``req_ready`` loses bank requests when a crossbar queue
       fills, because the engine sees the fall a cycle late.
     - serious
     - ``req_ready`` is an early warning with a reserve of three entries, and
       the queue accepts every valid request. An assertion in the crossbar
       checks that it never overflows.
     - ``+case=contention``, ``tests/xbar_latency`` (contended pass)
   * - 19
     - The records of dense rows are not defined.
     - serious
     - Three cases are defined: a row that becomes dense, a dense prior with
       runs, and a dense prior without runs.
     - ``+case=dense``
   * - 20
     - The clock insertion delay seems to use up the ``run_ready`` output
       budget. Budgets count from the mean clock arrival at the registers, so
       the common insertion delay is not part of them. The skew of the
       ``run_ready`` register against the mean and its path to the pin are.
     - minor
     - ``run_ready`` comes straight from a register in the central band at the
       west edge. The budget is checked in placed and routed timing, and the
       clock check holds port registers near the mean.
     - Placed timing of the top now, and sign-off timing once the top is
       routed (not built yet)

Review of the power recovery
----------------------------

Release 1.2 recovers power with clock gates and two rebuilt clock trees (*Ourinhos-RLD plan*, section Power). Its plan was
reviewed in the same way, by a reader who had no part in it, for failures at
mode changes and against the budgets. Scan shift and capture, reset and
``test_mode``, the flip-flop count of the chains, the gates' enable setup and
the savings of T2 and T4 were worked through without a fault. The seven
findings below were each fixed in the plan before the layout work.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 21
     - Gating the read-data registers breaks three flow scripts that find them
       by their direct connection to an ``A_DOUT`` pin. With a mux in front,
       the placement script finds none and the placer pulls 512 registers
       toward the spine, and the bank clock tap finds no register and stops
       the tree stage. With the gate alone, the tap search walks up from a
       gated clock, and a bank hung below a gate copy would get no edge in
       any cycle without a read.
     - serious
     - The read-data registers stay free. The other gated groups are not
       read by those scripts.
     - The bank branch report of the tree stage, the bank stage report
       (``4_bank_stages.rpt``) and the bench on the routed netlist in
       sign-off's gate-level runs
   * - 22
     - A gate copy that drives eight flops directly misses the 150 ps clock
       slew limit at the typical corner. ``sg13g2_slgcp_1`` reaches it at
       about 35 fF, eight clock pins take 23.5 fF, and eight read-data bits
       beside the bank pins span 79 um of wire.
     - serious
     - The split bounds each cluster by load: six flops or fewer, or eight
       within about 40 um.
     - Sign-off's clock slew figure (``clock_slew_ps``) and its electrical
       check at both levels
   * - 23
     - The 700-buffer target holds only if the tree builder adds no cell
       below a gate copy. In release 1.1 each of the 35 gates drives one
       inverter that the tree builder added, with a subtree of 14 to 27
       cells, and with a cell below each of about 620 copies the top would
       need about 870.
     - minor
     - The plan states that the copies are the tree builder's sinks and get
       no cell below them.
     - The flat clock figures (``make flat-timing``), which count the top's
       tree cells
   * - 24
     - The crossbar's queue heads load on ``head_free``, which is high
       whenever the head is empty or pops, so a gate on it passes almost
       every edge, and the plan counted 1.5 mW of saving there.
     - minor
     - The heads are left free, and T1 counts the queue store alone.
     - Power by gate in the power recovery record
   * - 25
     - E1 claimed 4.0 to 4.8 mW. The plan's own unit costs give at most
       4.1 mW, and gating the prior-word and result queues per entry, which
       are already gated on their push, costs about as much as it saves.
     - minor
     - E1 was restated at 3.6 to 4.2 mW with the totals that follow. The two
       queues take a gate per entry all the same, for about 0.3 mW an
       engine, because the gate then replaces the FIFO's write mux.
     - Power by unit in the power recovery record
   * - 26
     - Keeping each register's load condition at its input as well as on its
       gate adds a mux to 1,352 top flops that have no enable today, lengthens
       stage 2 of the bank read by about 0.3 to 0.4 ns, and serves no mode:
       in shift each flop takes its scan input, and in capture the gate
       follows the enable.
     - minor
     - The gate is the only enable of a newly gated register, as in the
       merger's queues.
     - The bank stage report and the equivalence proofs
   * - 27
     - The slice's insertion delay falls, so the hand-off's clock latency and
       Liberty view change. A chip that keeps release 1.1's clock offset loses
       setup on the run input, and the DMA block sees result data earlier at
       the fast corner. Separately, CI proves the placed netlist, so a split
       after that netlist would first be proved at sign-off.
     - minor
     - The integration notes and the release note give the new arrivals. The
       split runs inside the placement stage, so CI's equivalence proof of
       the placed engine covers it.
     - ``make handoff`` and CI's equivalence job

Review of the timing plan at 142.9 MHz
--------------------------------------

The levers F1 to F6 of *Ourinhos-RLD plan*, section Timing at 142.9 MHz, were
reviewed by a reader who had no part in them, against the mode changes and
the budgets, with the figures of *Release 1.2 layouts at 7.0 ns* and of the
grade's first layouts of both levels as the flow left them (routed with the
grade's settings, read before their sign-off). Short timer sessions on those
layouts gave the new figures below. None of them is a sign-off figure, and
neither sign-off, flat timing nor the netlist's equivalence proof was run for
this review.

F1 was proved equal to the old credit update. The register's old and new
``always_ff`` blocks, with their reset, were put into a miter with
``credit``, ``decoded_words``, ``job_push`` and ``word_free`` left free, and
the SAT solver of the open synthesis tool proved the outputs equal by
induction at every cycle. The proof covers every 4-bit value of the credit and
of the word count, so it includes the wrap at both ends, ``job_push`` and
``word_free`` together, the reset value 8 and any state that a scan load
leaves. A miter with ``+ word_free`` dropped from the old form failed, as it
should, at ``job_push`` and ``word_free`` both high. The register has no clock
gate, and its enable is still ``job_push`` or ``word_free``, so shift and
capture with ``scan_en`` low behave as before.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 28
     - F4 lowers the split bound to 25 fF at the top only. The engine keeps
       30 fF with the same 135 ps limit, which is the bound that gave the
       slice's run capture gates 147 ps. On the grade's first engine layout
       the copy ``u_row_ctrl.g_marks[13].u_gate.u_gate_copy1`` (6 clock pins)
       reaches 136.2 ps at typical with the flow's own extraction, and
       ``u_rows.g_entry[2]`` 131.5 ps. By the same measure the grade's first
       top, split at 25 fF, reads 126.5 ps at worst. Release 1.2's 124.6 ps
       in the engine came from that placement, not from the bound.
     - serious
     - ``CLOCK_GATE_LOAD = 25`` in the engine as well, and F4 names both
       levels.
     - The clock slew figure (``clock_slew_ps``) of the engine's grade
       sign-off, at most 135 ps
   * - 29
     - The flow-to-sign-off hold offset that sets F5 and F6 is one pair of
       worst figures, and its sign differs between the levels: sign-off read
       0.057 ns below the flow at the engine's run buffer and 0.025 ns above
       it at the top. The ECO times both corners on the flow's one
       extraction, so the offset depends on the wire in each path's clock
       branches and is not a constant. On the grade's first layouts the
       worst flow endpoints are other paths, whose offsets were never
       measured. The engine's is a scan input of the result queue at
       +0.153 ns (the run buffer's data inputs are at +0.178 ns or more). The
       top's are the run capture registers, ``u_dispatch.capture_word[48]``
       at +0.074 ns after its ECO put in 369 hold buffers for 4 endpoints,
       and their clock comes through the gate copies that F4 splits anew. An
       offset like the engine's would leave them at about +0.02 ns. The bank
       SRAM inputs, on an early branch like the run buffer, start at
       +0.136 ns in a session at the fast corner alone on the flow's
       extraction (which reads ``capture_word[48]`` at +0.089 ns), and
       would keep about +0.08 ns even so.
     - minor
     - On each grade layout, the 50 lowest hold endpoints of each level are
       compared between the flow's extraction and sign-off's fast one, and
       each ECO target is set from the worst offset found rather than from
       the worst pair. The run record gives that table.
     - The hold goal (``hold_slack_ns``, at least 0.050 ns) of all four
       sign-off configurations and the flat hold bar at both grades
   * - 30
     - F3 reads as a relief, but a margin of 2.0 ns at 7.0 ns repairs the
       top to an effective 5.0 ns, against 6.0 ns with 2.5 ns at 8.5 ns. On
       the grade's first top the repair worked on every one of 10,311
       endpoints below the margin, with the engines' ``rst_n`` pins worst.
       The plan expects every engine edge to keep 0.3 ns of its 4.55 ns. For
       ``close_req`` the engine's part is 8.25 - 4.389 - 2.881 = 0.98 ns, so
       0.3 ns of spare needs 1.52 ns of whole-cycle slack, which 2.0 ns asks
       for. For ``scan_in[1]`` into engine 0 the engine's part is
       8.25 - 4.747 - 2.824 = 0.68 ns, and at 7.0 ns the whole cycle has
       6.75 - 4.372 - 0.68 = 1.70 ns. The share then keeps 0.178 ns of spare
       unless the repair takes 0.12 ns off the wire from the south edge. At
       8.5 ns that path had 2.82 ns, above the 2.5 ns margin, so the repair
       has never worked on it.
     - minor
     - The plan states F3 as a tighter target and expects 0.15 ns or more of
       spare at the scan inputs until the flat shares show better. The
       margin is kept only while the top's power and hold stay within their
       goals.
     - The flat table of shares against budgets at 7.0 ns (``make
       flat-timing``, grade 143) and the slice's power goal
   * - 31
     - The plan says that the 7.0 ns budgets are tighter than the 8.5 ns
       ones, so meeting the first meets the second. That holds in ``func``.
       In ``shift`` the engine's functional and scan ports keep the grade's
       port budget on the 40 ns clock, so grade 143 allows 35.2 ns inside
       where grade 117 allows 34.25 ns, and the slice's run and result ports
       differ the same way. No path comes near, since the engine's shift
       setup slack is +23.3 ns. The engine's ``scan_en`` and ``test_mode``
       keep 4.0 ns outside at both grades, although *Port budgets* gives them
       the reset's budget, which is now 3.0 ns. A comment in the slice's
       constraints still gives those engine pins 4.0 ns outside, which no
       longer holds for ``rst_n``.
     - minor
     - The plan's sentence is limited to ``func``, with the shift slack
       named. *Port budgets* gives the flow's test-control budget as 4.0 ns
       at both grades, or the engine takes the reset's budget there too.
     - Sign-off's shift mode in both grades' configurations of each level
   * - 32
     - From the grade's plan review (*Ourinhos-RLD plan review*, section
       142.9 MHz grade, the engine's reset budget). Kept at 4.0 ns outside,
       the reset would leave the engine 2.75 ns at 7.0 ns, about 0.3 ns short
       of its recovery path, and 4.0 ns for the functional ports would fail
       ``close_req``, which takes 4.389 ns of the top's time.
     - serious
     - The engine's 7.0 ns budgets come from the measured shares: 4.55 ns
       outside for the functional ports and 3.0 ns for ``rst_n``. On release
       1.2's layouts the engine's recovery then keeps +0.614 ns and the flat
       table leaves ``rst_n`` 1.165 ns of its budget.
     - The engine grade's sign-off (recovery and setup) and the flat table
       of shares against budgets at 7.0 ns
   * - 33
     - From the same review (the hold margin at each level). The grade's
       limits held no hold figure, so an engine at +0.020 ns would pass, and
       flat and level hold differ by up to 0.15 ns at the result ports.
     - serious
     - A goal of at least 0.050 ns on ``hold_slack_ns`` in both grade
       limits, and the same bar in the project's flat timing. The flat bar
       failed as it should on release 1.2's layouts (40 endpoints below it).
     - The hold goal of all four sign-off configurations and ``make
       flat-timing`` at both grades
   * - 34
     - From the same review (the power bar's origin). The grade's limit
       called 86.7 mW a budget of the ASIC, which the specification does not
       give.
     - minor
     - The limit's comment names it release 1.2's power goal, kept at the
       grade.
     - The power goal of the slice's grade sign-off, at an expected 72 mW

Checked and found sound:

- F1 removes the three-term add from the end of the path. ``word_free`` now
  selects between two sums formed ahead of it and keeps driving the
  register's enable. Its other endpoints are unchanged (``u_runs.count`` at
  +0.585 ns and ``u_priors.position`` at +0.799 ns on release 1.2's engine at
  7.0 ns), so the engine's next class is ``g_marks`` at +0.21 ns, as the plan
  says. The grade's first engine layout closes with +0.74 ns of setup in the
  flow.
- Hold buffers cannot cost the run buffer its setup. At the slow corner and
  7.0 ns the data inputs keep +5.66 ns on release 1.2's engine and +5.46 ns
  on the grade's first, whose fast hold there reads +0.178 ns or more with
  the flow's extraction (+0.020 ns at release 1.2's sign-off). At the slow
  corner their hold is +0.19 ns.
- Each engine budget at 7.0 ns leaves the engine less time than at 8.5 ns:
  2.20 against 2.75 ns inside for the functional ports and 3.75 against
  4.25 ns for ``rst_n``, whose recovery keeps +0.614 ns at 3.0 ns outside.
  The top's share of ``rst_n`` (1.835 ns) fits 3.0 ns. The slice's port
  budgets (4.55 and 3.15 ns against 5.5 and 3.8 ns), its reset bound
  (3.5 against 4.0 ns, an absolute bound met with +0.49 ns on the grade's
  first top) and its scan budget in ``func`` (1.75 against 2.125 ns) are
  tighter at 7.0 ns as well, and the scan budget in ``shift`` is 10 ns at
  both. ``close_req`` needs 6.75 - 4.55 - 0.98 = 1.22 ns of whole-cycle
  slack to fit 4.55 ns, as the flow's comment says.
- The bank offset is a time, so hold at stages 3 and 4 and at the SRAM
  inputs is the same at both grades, and setup gains 1.5 ns at 8.5 ns. Stage
  4 keeps +0.549 ns at 7.0 ns and +2.05 ns at 8.5 ns, and stage 3 +2.422 and
  +3.92 ns. At the slow corner the earliest data change reaches the SRAM
  pins 1.29 ns after the bank clock, against 1.05 ns of hold and 0.05 ns of
  uncertainty. On the grade's first top the bank clocks land within 0.033 ns
  of their aim, and stage 4 reads +0.47 ns in the flow.
- F4 suits the top. The gate's transition at typical rises about 4.0 ps
  per fF near 25 fF (105 ps at 23.4 fF and 167 ps at 39 fF), so the capture
  gates' 147 ps at 30 fF of estimated load becomes about 127 ps at 25 fF.
  The grade's first top reads 126.5 ps at worst with the flow's extraction.
- Release 1.2's 59.74 mW, less 0.011 mW of leakage, scales by 8.5 / 7.0 to
  72.5 mW.

Review of the 2K-window derivative
----------------------------------

One reader worked the derivative's plan (*Ourinhos-RLD plan*, section
2K-window derivative) through against the specification, the released design
and the kit's LEF and Liberty views of the new macros. The plan includes the
fixes of the five findings below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 35
     - The first top floorplan put a stacked pair of 1024x64 banks into each
       engine row, with the pair's shared channel behind the bank nearer the
       spine. The bank's LEF blocks Metal1 to Metal4 over the whole macro and
       Metal5 runs east to west, so no wire crosses a bank from north to
       south. The pair's 282 wires, and in the south row the 44 clock, reset
       and test pins, had only the two gaps of 25 um beside the pair, 208
       tracks on Metal2 and Metal4.
     - serious
     - The nearer bank faces the spine directly, with its read-data registers
       at the spine's edge, and only the farther bank's 141 wires use the
       gaps. These become channels of about 60 um that hold repeaters and
       registers. A global route of the empty top with the bank, engine-port
       and pin nets decides before the floorplan is frozen, and the released
       arrangement widened to aspect 1.3 is the fallback.
     - The global route trial of the empty top, in the derivative's floorplan
       record, and the routed top of ``rld_slice_2k``
   * - 36
     - With the die height fixed first, a middle-band column of two banks and
       a 140 um channel left 110 um of the band's height over, plain gaps of
       55 um above and below the column, beyond the 40 um that the
       specification allows.
     - minor
     - The middle band's height follows from its columns, with a channel of
       about 180 um and plain gaps of at most 40 um.
     - The floorplan check of ``rld_slice_2k``
   * - 37
     - The plan took the engine's growth as 3%. The first 256 directory marks
       added 8.3% to the synthesized engine, so 256 more would have put the
       planned outline of 1,140 by 886 um near 54%.
     - minor
     - An outline of about 1,140 by 923 um, corrected from the first routed
       engine, with the top and the fallback recomputed from it.
     - The utilization of the first routed ``rld_engine_2k``, in the
       derivative's engine outline record
   * - 38
     - The derivative's workload has about 4,096 runs an insertion. A slice at
       0.98 runs a cycle prints about 971 and passes the goal of 970, while
       the same slice fails over 2,048 runs.
     - minor
     - The derivative's goal is 980, which fails a slice below about 0.99 runs
       a cycle and passes the expected 990.
     - The workload run of ``rld_slice_2k`` in sign-off
   * - 39
     - Read as ``value[15:11]``, base word 0x0C00 equals 0x0800. Runs of rows
       4,096 to 5,119 are then dropped as out of the window, and every stored
       row of 2,048 to 3,071 leaves as healed, with no protocol error.
     - minor
     - A base word with ``value[10]`` set is dropped as a protocol error, and
       the base in force is kept.
     - ``+case=errors`` of the derivative's bench (base words 0x0400 before
       the first tag, 0x1400 between two runs of a row, and 0x07FF) and its
       ``+case=config`` (0x1C00 behind a held base word)

Checked and found sound:

- The sizes and clock-to-output figures of the 1024x64 and 512x16 macros, and
  their input setup and hold, which equal those of the 512x64 and 256x16 at
  both corners. The early bank branch therefore serves the same input hold.
- Stage 4 of the bank read keeps about +1.1 ns at 8.5 ns and would miss by
  about 0.35 ns at 7.0 ns, so the derivative has no 142.9 MHz grade.
- The directory's output feeds only the fetched-entry queue, so its longer
  access is not on a long path.
- The bank map is one-to-one over all 2,048 offsets, with 512 rows in each
  engine and an even spread for strides of 2 to 512 rows.
- The engine keeps 315 signal pins, and in every placement its port group
  lies over the spine.

The plan first misstated the length of a close. The scan reads and rewrites
only the entries of rows that were not visited, so a close takes up to 1,024
directory cycles, plus the bank reads of the healed rows. The plan was
corrected.

Review of the spare cells and the no-prior flag
-----------------------------------------------

One reader worked the plan's section on spare cells and the no-prior flag
(*Ourinhos-RLD plan*, section Spare cells and the no-prior flag) against the
specification, the released RTL, the flow's hooks and the sign-off notes on
spares and ECOs. The plan includes the fixes of the three findings below. The
runs named are the spare base's ``make signoff`` (``signoff_18``,
``runs/signoff_18.rst``) and the spare placement record
(``runs/spare_cells.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 40
     - The no-prior flag was planned as a metal-only change on the slices of
       release 1.4, which hold no spare cell. Its flop, mux and gates would
       have to be added, and a ``[frozen]`` table that keeps the placement
       and base layers fails. Placing spares re-places every level and gives
       the engines new views, so all six configurations must pass again
       before any change.
     - serious
     - The spare base is a release of its own (1.5), signed off in all six
       configurations, with its RTL, scripts and settings then frozen. The
       metal-only change is made on that release's routed slices.
     - ``signoff_18``: SIGNOFF PASS for all six configurations on the spare
       base; the ECO's ``[frozen]`` goals in the next release
   * - 41
     - The chains are stitched in the hook after the first global placement,
       so spares placed later are on no chain and the engine's floorplan
       check fails. On a six-by-four grid the 24 spare flops give the four
       strips 8, 8, 4 and 4 more flops, and the chains differ by 4 where the
       check allows 1, which reaches the top's segments through the engine's
       chain length. A spare flop could also stand ahead of the reset
       synchronizer's second stage, which has no partner in the RTL.
     - serious
     - The clusters are placed in the same hook, ahead of the stitch, and
       then held: four in each engine strip, so the engine chains grow from
       878 and 879 to 882 and 883 flops. The top sizes its segments from the
       engine's new chain length, and the stitch never puts a spare flop
       ahead of the synchronizer.
     - The floorplan checks' spare and chain rules, each seen to fail on a
       broken database; the scan shift simulation and both levels'
       equivalence proofs in ``signoff_18``
   * - 42
     - The cluster as listed holds 14 cells, not 10, so 24 clusters are 336
       cells and 0.52 point of the engine's core, which takes the routed
       engine from 52.15% to about 52.7% in its locked outline. The first
       change also needs more than the one mux of a cluster.
     - minor
     - 16 engine clusters, four in each strip, about 0.35 point, and two
       muxes in each cluster. Every cell and area figure is also given
       without the spares.
     - The routed engine's utilization with and without spares and the
       floorplan check's summary line in ``signoff_18``

The review's estimate of about 0.3 mW for the free spare flops was low: in
``signoff_18`` the spare cells take 0.163 mW at the top and 0.081 mW in each
engine, 0.49 mW in all at 8.5 ns, nearly all of it at the flops' clock pins.
The flag's own cases belong to the next release and were not checked here.

Findings of the no-prior ECO
----------------------------

The rows below were found while the no-prior flag of release 1.6 was made on
the spare base (*Ourinhos-RLD plan*, section The no-prior flag), by the
patched bench, by faults planted in scratch copies of the patched RTL, and by
the ECO's own proofs and sign-off runs, and by the hand-off of the ECO
layouts. The runs named are release 1.6's ``make signoff`` runs
(``signoff_19``, the first, and ``signoff_20``, after the fixes;
``runs/eco_no_prior.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 43
     - Read live at the end word, ``cfg_prior_valid`` already holds the next
       insertion's value in every case tried, even for the first insertion
       after reset, because the dispatcher sets it as soon as all four
       engines report ``close_done``. The flag is then wrong in both
       directions.
     - serious
     - The merger captures the flag at ``close_req`` in a register of its
       own, as the plan has it.
     - ``+case=close +then=no_prior``, whose insertion 5 sends its end word
       after the dispatcher has set insertion 6's flag; each of four planted
       faults fails it
   * - 44
     - Both designs' benches already had twelve runs, the most that sign-off
       takes, so the flag's cases could not have a run of their own.
     - minor
     - The patched bench runs a second case file in the same run
       (``+then=no_prior``), from a reset of its own, with a summary for
       each case. No case or check was dropped.
     - The bench of ``rld_slice_eco`` and ``rld_slice_2k_eco``
   * - 45
     - ``send_end`` is no named net, and the two slices build it differently
       (a NAND3 and inverter in the released slice, an inverted NAND2 form in
       the derivative's), so a search by structure would not serve both.
     - minor
     - The ECO script finds it by its function over the merger's nine close
       registers, evaluated over all 512 states, in either sense.
     - The ECO log of both slices, and the equivalence proofs of both ECO
       netlists
   * - 46
     - The project's proof of the ECO netlist with ``test_mode`` at 1 ends
       undecided: the tool finds no partner of its own for the reset
       synchronizer's second stage. It does so with the flag register reset
       or not, while the same proof of the base netlist passes.
     - minor
     - The flag register is cleared with the merger, as the plan allows. The
       proof with ``test_mode`` at 1 runs with the tool's rule against new
       pulses on clocks and clears turned off, and its pass says so; the
       proof with ``test_mode`` at 0 keeps the rule. Listed as a weakness.
       The release 1.5 routed netlist against the patched RTL ends undecided
       at the same point, so it is not made by the ECO's cells.
     - ``make slice-no-prior-equivalence`` in ``signoff_19`` and
       ``signoff_20``
   * - 47
     - Sign-off's frozen check could not read the router's database of the
       base (a newer schema), so the first trial of the ``[frozen]`` table
       failed to run.
     - minor
     - The table starts from the base's routed DEF, which holds the fill,
       the special wires and every cell.
     - The ``frozen`` check of the three ECO configurations
   * - 48
     - In the released slice the ECO joined the flag flop's reset to the
       reset net of bit 59 itself, which then drove 9 loads against the
       library's fanout limit of 8: sign-off's electrical group failed
       ``rld_slice_eco`` and ``rld_slice_eco_143`` in ``signoff_19``.
     - serious
     - The script takes the nearest merger reset net with fewer than eight
       loads (``4b7543c``).
     - Sign-off's ``electrical`` check of the three ECO configurations in
       ``signoff_20``
   * - 49
     - ``make handoff HANDOFF_LAYOUT=no_prior`` stopped at once: the ECO's
       flow variant had no ``6_final.sdc``, which the hand-off reads.
     - minor
     - The ECO stage copies the released layout's, since the ECO changes no
       constraint (``d3cca6c``).
     - The hand-off of both ECO layouts after ``signoff_20``, read back
   * - 50
     - The spare list of an ECO layout gave the used spares like the free
       ones, so a later change could take a cell that already carries the
       flag.
     - minor
     - The list gives each spare as free or used, with the nets it was
       joined to, and the read-back checks that state against the hand-off
       netlist (``bc1dc9d``).
     - The hand-off read-back of both ECO layouts (5 and 6 used); seen to
       fail on the base's list read against the ECO netlist

Findings of the fold
--------------------

Release 1.7 takes the flag into the mainline sources and builds a new base of
all four levels from them (*Ourinhos-RLD plan*, section Folding the flag into
the mainline). The release 1.6 targets, configurations and flow variant that
the rows above name were retired with the fold, and build only from
``42f58c2``. The rows below were found while the fold was made and its layouts
were built, and the runs named are the fold's first build of the tops
(the flow of ``bf11ae8``) and its ``make signoff`` (``signoff_21``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 51
     - The bench's case files left the lock for this release, because every
       expected file changes. A regenerated expected file could then change
       in any bit, and a stimulus file could change too, with no check that
       sees it.
     - serious
     - A script compares every case of both designs with release 1.5's
       files: stimulus byte for byte, expected files word by word, where only
       bit 59 of an end word may differ. The files return to the lock after
       the release.
     - ``tests/cases/check_fold.py`` (``runs/fold_cases.rst``); seen to fail
       on a copy with bit 58 of one end word changed
   * - 52
     - The ECO's rule for engine inputs looked only at the wire behind the
       top's buffer. ``u_engine0/disp_data[52]`` had 5.6 fF of wire, under
       the 10 fF rule, and still kept only +0.0086 ns of its 0.107 ns
       transition, since the dispatcher flop ahead of the buffer drove 199 fF
       into two engines' buffers and gave it a 1.36 ns edge.
     - minor
     - The ECO reads each engine port's own figure from the engine pin
       check's table, and sizes the buffer and the cell ahead of it where an
       input comes within 0.035 ns.
     - ``make engine-pin-check`` in ``signoff_21`` (``runs/engine_pins.rst``)
   * - 53
     - The ECO buffered an engine output only above 200 fF of load in the
       flow's extraction. The flow read ``u_engine2/idle`` at 191.6 fF, where
       sign-off's slow extraction (1.12 times the wire capacitance and about
       3% more) reads 223.5 fF, so the margin to the engine's 250 fF was
       26.48 fF.
     - minor
     - The flow's wire counts 1.15 times, and an output within 50 fF of the
       engine's figure gets a buffer beside its pin.
     - ``make engine-pin-check`` in ``signoff_21``
   * - 54
     - The first build with the new pin rules stopped in the engine's own
       post-route ECO, which has no partition and so no pin margin to read.
     - minor
     - The rules run only at a level with partitions (``c964b3b``). The
       engines' routed DEFs then came out as release 1.5's.
     - The engine ECO's DEF compared with release 1.5's in ``signoff_21``
   * - 55
     - Besides FLW-0181 and FLW-0197, the spare placement of release 1.5 had
       taken two message numbers that the top's tree and placement hooks
       already used (FLW-0161 and FLW-0162), so a log search could mix them.
     - minor
     - Each of the four takes a number of its own (``ae6f650``).
     - A search of the flow's scripts for numbers used twice
   * - 56
     - The global route's overflow count follows the thread count: the same
       release 1.7 netlist gave 5 edges over at 6 threads and 2 at 4, so a
       change of a few edges is a draw and not a cause.
     - minor
     - Attempts are judged against a reference run at the same thread count.
       The overflow stays in the pending list with its cause.
     - ``runs/route_overflow_17.rst``

Review of the reset on clock edges
----------------------------------

Release 1.8 takes the slice's reset on clock edges (*Ourinhos-RLD plan*,
section Clock and reset). Rows 57 and 58 are the two faults of release 1.7's
reset that led to it, found on the RTL. The plan, the interface and the
integration notes of the new reset were then reviewed by a reader who had no
part in the change, from those documents and the constraints alone, by working
pulse widths and placements, metastability at each stage, transfers at the
closing and opening edges, the gate in front of ``res_data``, scan, the
engines' reset pins, power-up, a reset during a close and a reset right after
another. No simulation or timing run was made for that reading. Rows 59 to 67
are its findings, each fixed in the documents named.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 57
     - Ten rows of one run, a tag word, the same rows with two runs each, and
       then a ``rst_n`` pulse with no clock edge in it, or one, while the bank
       reads are in flight: the crossbar's read-bound assertion fired after
       the release, since its five-edge history of ``$past`` values reached
       back across the reset, which had lost the read.
     - serious
     - The assertion judges an attempt only when the reset was high at each
       of its five edges of history (``rtl/rld_xbar.sv``).
     - ``+case=reset_reads`` in both designs
   * - 58
     - ``rst_n`` falling in mid-cycle while both ports are busy cleared
       ``run_ready``, ``res_valid`` and ``res_data`` through their
       asynchronous clears at that instant, outside every port budget, and
       the neighbours, which the slice's reset does not reset, could take a
       word with ``res_valid`` still 1 and some data bits already 0.
     - serious
     - The reset enters and leaves the slice only on clock edges: two capture
       stages, three plain flops, a synchronous reset of the port registers
       from the fourth at the edge at which the fifth clears the rest.
     - ``+case=reset_ports`` in both designs; sign-off's timing of the ports
   * - 59
     - Edges counted at the ``clk`` pin: the clock reaches the synchronizer
       about 2 ns after the pin at the slow corner, so a fall in the first
       nanosecond or so after a pin edge is taken by that edge, and the
       ports close on the second pin edge, not the third.
     - minor
     - The edges are counted where the synchronizer takes the change, and the
       documents give the range at the pin: closing on the second to the
       fourth edge, opening on the fourth to the sixth.
     - *Interface of the slice and the engine*, section Reset
   * - 60
     - A 0.2 ns pulse: the capture flops need 0.166 and 0.176 ns at 18.6 ps
       of slew, growing with the slew, and the pulse narrows on its way from
       the pin, so 0.2 ns holds only at a sharp edge.
     - minor
     - The least pulse is 1 ns.
     - Integration notes, section Reset
   * - 61
     - Power-up with the pulse over before ``clk`` starts: stages 3 to 5 and
       the port registers are unknown until the first closing edge, where
       the old clears set them at once.
     - minor
     - The neighbours must not take from the ports before ``clk`` has run for
       four cycles with ``rst_n`` low. The ports are not cleared
       asynchronously, since that is the fault of row 58.
     - Interface, section Reset; the four-state check
   * - 62
     - A result word waiting on ``res_ready`` low is withdrawn at the closing
       edge, against the handshake rule that the slice never lowers
       ``res_valid`` while ``res_ready`` is low.
     - minor
     - The rule names the closing edge of a reset as its one exception.
     - Interface, section Ports
   * - 63
     - The scan chain lengths of the integration notes count the old
       synchronizer, and the three new scan flops change them.
     - minor
     - The lengths are restated from the stitched layout of release 1.8.
     - The floorplan check's chain walk in ``signoff_23``
   * - 64
     - The SDC's comment says that ``rst_n`` reaches only the capture stages,
       but in the flow, with ``test_mode`` free, the same bound also holds the
       path through the bypass to every clear.
     - minor
     - The comment says so.
     - ``constraints/rld_slice.sdc``
   * - 65
     - A pulse that no edge takes before its rise: the integration notes'
       table gives e1 and e2 as "as usual" and r1 to r4 as closed, which for
       r1 equal to e1 name the same edges twice.
     - minor
     - A sentence under the table gives the short pulse.
     - Integration notes, section Reset
   * - 66
     - After a scan test the synchronizer and the port registers hold pattern
       values, and when ``test_mode`` falls the clears switch to the fifth
       stage at once, not on a clock edge.
     - minor
     - A functional reset with ``clk`` running must follow a scan test.
     - Integration notes, section Reset
   * - 67
     - The port timing table gives ``rst_n`` 4.0 ns under a heading of time
       outside the slice, where the figure is a bound from the pin.
     - minor
     - The row says that it is a bound from the pin.
     - Integration notes, section Port timing
