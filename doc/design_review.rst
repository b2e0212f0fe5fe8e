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
