Ourinhos-RLD plan
=================

Ourinhos-RLD is the run-length fail-bitmap differencer slice of a
memory-tester ASIC, built in IHP SG13G2 at 117.6 MHz (8.5 ns). The ASIC carries
two slices, one for each device under test. For every test insertion the slice
compares the fail bitmap with the one stored from the previous insertion and
reports what changed, as runs classified new, recurring, healed or dense.

Fails arrive from the pin-electronics compare block as runs (row, first column,
last column) on a 64-bit valid/ready stream, sorted by column within a row. The
same stream carries configuration words for the window base, the dense-row
threshold, the class enables and the insertion tag. The top level
(``rld_slice``) decodes the stream, sends each row to one of four engines,
connects the engines to eight segment banks through a 4x8 crossbar, and merges
the classified runs onto a 64-bit result stream to the DMA block. The engine
(``rld_engine``) is one hardened partition placed four times. Everything runs
on one clock, ``clk``.

What is seen at the ports, bit by bit and cycle by cycle, is specified in
*Interface of the slice and the engine*. Where that document and this plan
differ, the interface is right. This plan explains how the design meets it, and
derives the sizes and margins of the floorplan, the clocks and the grid.
A derivative with 2,048 rows in a window, ``rld_slice_2k``, is planned in
section 2K-window derivative.

Rows, segments and banks
------------------------

A window holds 1,024 rows. Its base is a multiple of 1,024. A row is in the
window when ``row[15:10]`` equals the base, and its offset is ``o = row[9:0]``.
Columns are 14 bits wide. The sweep compares them as 15-bit numbers, because
the touching test adds one to a last column and column 16,383 must not wrap to
touch column 0.

The stored form of a row is a list of segments. A segment packs a 4-bit
recurrence count with the first and last column into 32 bits, and one 64-bit
bank word holds two segments. With ``SEGMENTS_PER_ROW`` at its planned value of
8, a row needs four words, and the window needs 4,096 words. These are spread
over eight banks of 512 words, one ``RM_IHPSG13_1P_512x64_c2_bm_bist`` each.
The row's count, dense flag and tag are kept apart from the segments, in the
engine's directory.

The engine of a row is the XOR fold of the offset's bit pairs,
``e = o[1:0] ^ o[3:2] ^ o[5:4] ^ o[7:6] ^ o[9:8]``, and its directory index is
``o[9:2]``. A plain ``o[1:0]`` would put all even rows on two engines and a
stride of four on one. With the fold, rows 0, 2, 4 and 6 go to engines 0, 2, 1
and 3, and so do rows 0, 4, 8 and 12 in some order. The engine learns its own
number from ``engine_id``, tied at the top, so that it can rebuild ``o`` from a
directory index during the close.

Word ``w`` of a row is in bank ``{o[2], (w + e) mod 4}`` at address
``{o[9:3], e}``. The map is one-to-one. Given the bank and the address we know
``o[2]``, ``o[9:3]`` and ``e``, which give ``o[1:0]`` back through the fold and
``w`` as the bank's low bits minus ``e``. The four words of a row are in four
different banks, and each engine reaches all eight. Only the words that hold
segments are read or written. A row with ``n`` segments thus costs
``ceil(n/2)`` bank accesses each way.

For example, offset 0x2B5 (693) has bit pairs 01, 01, 11, 10 and 10, which fold
to engine 3. Its directory index is 173, and its bank address is
``{86, 3}``, that is 347.

====== ====== =======
Word   Bank   Address
====== ====== =======
0      7      347
1      4      347
2      5      347
3      6      347
====== ====== =======

The word formats of the streams, the dispatched run, the segment and the
directory entry are given in *Interface of the slice and the engine*, sections
Input words, Results and Ports of the engine.

Engine
------

Each engine keeps the rows of one quarter of the window. It buffers incoming
runs until the prior segments of their row are fetched, sweeps the two sorted
lists against each other, and writes the row back.

==================== ================================================================
Unit                 Function
==================== ================================================================
``rld_run_queue``    Run buffer in ``RM_IHPSG13_1P_256x64_c2_bm_bist``, row descriptors,
                     credit return
``rld_row_ctrl``     Directory in ``RM_IHPSG13_1P_256x16_c2_bm_bist``, prior-segment
                     fetch ahead of the sweep, in-flight row check, directory write,
                     close scan
``rld_sweep``        The one-cycle sweep loop and the classification
``rld_pack``         Coalescing, recurrence count, packing into words, dense decision
``rld_bank_port``    Bank request port register, read and write ordering, read return
``rld_result_out``   Class-enable filter, result word, output queue
==================== ================================================================

The sweep is the hardest unit, and its loop is fixed to one cycle. Each cycle
it compares the remainder of the current run with the remainder of the current
prior segment (two compares of 14-bit columns), selects one of three cases,
emits one piece, and muxes the split remainder back for the next cycle. When
the run starts first, the piece is new up to the prior's start or the run's
end. When the prior starts first, the piece is healed. When both start
together, the piece is recurring up to the earlier end, and the interval that
ends there is retired, or both when they end together. New pieces get count 1,
recurring pieces the prior count plus one (saturating at 15), and healed pieces
keep the prior count.

The example of *Interface of the slice and the engine*, section
Classification, runs like this. The priors are [100,199] with count 2 and
[300,309] with count 15, and the runs are [150,249] and [310,320].

===== ============== ================ ============ ========== =====
Cycle Run remainder  Prior remainder  Piece        Class      Count
===== ============== ================ ============ ========== =====
1     [150,249]      [100,199]        [100,149]    healed     2
2     [150,249]      [150,199]        [150,199]    recurring  3
3     [200,249]      [300,309]        [200,249]    new        1
4     [310,320]      [300,309]        [300,309]    healed     15
5     [310,320]      none             [310,320]    new        1
===== ============== ================ ============ ========== =====

Each cycle retires at least one of the row's interval boundaries. A row of
``r`` runs and ``p`` prior segments therefore takes at most ``2(r + p)``
cycles.

The packer joins a piece to the one before it when it touches (its first column
is one above the other's last) and has the same class and count. Two touching
runs [10,19] and [20,29] of a new row thus give one new segment [10,29] with
count 1. The new and recurring records are the row's new segments. When there
are more than the row's threshold, the row is written back dense, with no
segments. The packer builds the variable-length write-back from these segments,
two to a word.

A fetch reads the directory entry, then the row's prior words from the banks.
With the six-cycle bank read this takes about 9 cycles. To keep the sweep busy
when short and long rows alternate, the fetch runs up to three rows ahead into
a prior-word queue, and the sweep moves from one row to the next without a
bubble. With only one row of lookahead, a row of one run and one prior (4 cycles
of sweep) would wait 5 cycles for the fetch of the next row.

Both engine memories are single-ported. Run-buffer writes take priority over
the sweep's reads, and the sweep reads ahead into a short queue. This works
because a row of two runs needs four run-buffer accesses in its share of eight
cycles. The directory is read once and written once for each row.

Most of the engine's flip-flops sit behind clock gates (``rld_clock_gate``), and
almost every gate is enabled by the load condition of the registers behind it.
Every entry of the engine's register FIFOs has its own gate, which opens only in
the cycle that the entry is written. The directory marks have one gate for each
group of 16, and the port registers and the wide registers of the fetch, the run
buffer and the result port have their own. For these the gate is the only
enable, and the registers load in every cycle that it is open. In shift
``scan_en`` opens every gate and each flop takes its scan input, and in capture
the gate follows the load condition, so a mux at the input would only add area
and a level of logic. A register with more than one source keeps its select: the
marks are cleared at the close or set by a mark, and the error count is cleared
or counts. The run input register and the bank response word are read only with
their valid bit, so their gates open on that bit alone.

The packer is different. Its main gate opens whenever the packer has work, and
the registers behind it keep their own load conditions. The held segment of the
write-back pairing loads in few of those cycles and has a gate of its own, which
is its only enable. The sweep's registers load in almost every cycle of a row
and stay on the free clock.

Insertions
----------

An insertion starts with a tag word. From then on the dispatcher captures each
run, tests it against the window and the order rules, and sends it to its
engine with the row's threshold and class enables attached. Because a row
cannot be known to have ended until the next word is seen, the dispatcher looks
one word ahead and marks a run as the last of its row once the next accepted run
belongs to another row or a tag word arrives. Threshold and class-enable words
travel with the runs and apply from the next row start. They do not need the
engines to drain.

The dispatcher holds ``RUN_CREDITS`` credits for each engine, one for every run
buffer entry, and spends one per run. The engines return them on
``disp_credit``, so no ready signal crosses a partition edge combinationally.
Results go the same way, from the engines' output queues to the merger under
``RESULT_CREDITS`` credits.

A tag word closes the insertion before it. The sequence is as follows.

1. The dispatcher marks the open rows ended and stops the input.
2. It waits until every run credit of every engine is back and every engine
   reports ``idle``, and then pulses ``close_req``. The engine itself waits
   again, after ``close_req``, until its input register, run buffer, fetch,
   sweep, pack and write-back are empty. Both waits are needed, because a run
   can still be on its way from the dispatcher to an engine that reports idle.
3. Each engine scans the directory entries of its rows that were not visited
   in the insertion, which it finds from a mark kept for each of its 256
   entries. An entry that still holds the previous tag is a row that failed
   before and has no fails now. Its segments are read and leave as healed
   records. Every entry that does not hold the closing tag is rewritten empty
   with it. The healed records are filtered by ``cfg_classes``, the enables in
   force when the tag word arrived, because an engine that got no run since a
   class-enable change holds stale per-row enables.
4. Each engine ends its scan with a count word of its own protocol errors and
   pulses ``close_done``.
5. Once all four engines are done, the merger sends the end-of-insertion word
   with the dispatcher's counts and the engines' errors added. Every record of
   the insertion therefore leaves before its end word.
6. At the same point a window base received since the previous tag word
   takes effect, the new tag becomes current and input resumes. The end word
   can still be on its way out then, and every record of the new insertion
   follows it.

The scan skips the visited rows, and reads and rewrites every other entry,
one access a cycle on the single-ported directory. A close therefore lasts up
to 512 directory cycles, in an engine none of whose rows was visited, plus the
bank reads of the healed rows. The exact order of results and the steps seen
at the ports are in *Interface of the slice and the engine*, section
Insertions.

Throughput
----------

The slice must sustain one run per cycle when rows average two runs and as many
prior segments. A row of two runs and two priors takes an engine at most 8
cycles, so four engines finish four such rows (8 runs) every 8 cycles. The
rate holds while consecutive rows spread over the four engines, as rows in
address order or in random order do. Rows that all fall on one engine get
about 0.4 run a cycle. Rows that visit every engine but come grouped by engine
get about 0.55, because one engine retires one boundary a cycle and its run
buffer holds only 128 rows of two runs, so the input soon waits on the engine
at work.

Because the result port carries one word a cycle, the rate also holds only
while the enabled classes give at most one record per run. Runs [100,109] and
[300,309] against priors [200,209] and [400,409], for instance, give four
records for two runs and hold the slice at half a run per cycle.

The testbench's workload measures the rate over its second insertion of 1,024
rows and 2,048 runs, from the first accepted run to the departure of the last
result record of those rows. A slice that sustains one run a cycle loses only
its fill and drain latency, about 40 cycles, and prints about 2,048 / 2,088 =
981 runs per 1,000 cycles. One that sustains 0.98 run per cycle needs 2,090
cycles plus the same 40 and prints 962. The specification's goal of 970 lies
between them. The figure ends at the last result because the run buffers would
hide a slow engine. The four buffers hold 1,024 runs, and an accept-rate figure
would still print 1,000 for a slice at half the rate.

Special cases
-------------

After reset the slice has no insertion. Runs that arrive before the first tag
word are dropped and counted as protocol errors in the first insertion's end
word. The first valid tag word is always accepted and sends no end word. Its close
writes every directory entry empty with the tag inverted in its low bit,
because the directory holds no valid data after power-up or reset and the
inverted tag can never match the next one.

A window base word is held until the next tag word, and the insertion before it
closes under the old base. The stored bitmap then belongs to the old window.
``cfg_prior_valid`` therefore stays low through the next insertion. Every run
in it is new, and its close rewrites the entries without output. A base word
equal to the base in force changes nothing, and the next insertion keeps its
prior.

No word is ever refused for its content. The dispatcher drops and counts runs
out of the window, runs with the first column above the last, runs that are not
after the previous run of their row, runs before the first tag, words of a
reserved kind or item, tag values above 2,047 and a tag equal to the open one.
The engine finds a row that returns after another row of the same insertion,
either by its directory tag or, while the first visit has not yet been written
back, by comparing the fetched index with the rows in flight. Without the second
test, a stream of row A, row B, row A on one engine would read A's entry before
the first visit's write and overwrite it. Both counters saturate at 65,535,
because the window covers 1,024 of 65,536 rows and a stream over the whole
device drops far more runs than 16 bits hold. The full list is in
*Interface of the slice and the engine*, section Dropped words.

A row becomes dense when it has more new segments than its threshold. Its
pieces leave as usual, followed by one dense record, and it is written back with
no segments. A row whose prior is dense cannot be swept. Its runs are joined
and stored with count 1, or the row stays dense when they are more than its
threshold, and one dense record leaves. A dense prior with no runs
closes as one healed record over the whole row with count 0. The records are
given in *Interface of the slice and the engine*, section Dense rows.

Back-pressure on ``res_ready`` fills the merger's skid buffer, then the merger
and engine queues. The engines stop sweeping when their result credits run out,
the run buffers fill, and the dispatcher stops the input when the run credits
run out. Nothing is lost.

Bank contention only adds whole cycles. Each bank has its own round-robin
arbiter. Reads of one engine are granted in order and return in order, without
an identifier. The crossbar accepts every valid request. Its
``req_ready`` is an early warning that falls while fewer than ``REQ_RESERVE``
entries of the engine's queue are free, which covers the two requests that the
engine can still issue behind the registered copy of ``req_ready``.

Bank read pipeline
------------------

A read issued from an engine's port register must return to that engine within
six cycles for every bank without contention, and no cycle may be added. The
path goes from an engine in a corner, through arbitration, to the farthest bank
and back through the 8:1 return select.

===== ================================================== ============================= ==============
Stage Path                                               Where                         Distance
===== ================================================== ============================= ==============
1     Engine request port register to crossbar queue     Engine port group to spine    up to 0.9 mm
2     Round-robin arbitration, 4:1 select, bank request  Spine                         inside the
      register                                                                         spine
3     Bank request register to SRAM pins, SRAM captures  Spine to bank pins            up to 1.5 mm
4     SRAM access to read-data register                  Beside the bank pins          up to 50 um
5     Read-data register, 8:1 return select, return      Channel to spine              up to 1.5 mm
      register
6     Return register to engine response port register   Spine to engine port group    up to 0.9 mm
===== ================================================== ============================= ==============

The distances of stages 3 and 5 are taken from the middle of the spine to the
farthest bank pin (see Floorplan). The request and return registers can then
sit anywhere in the spine.

Each stage starts from the 8.5 ns period less 0.25 ns of setup uncertainty,
8.25 ns. A scan flip-flop of the kit takes about 0.45 ns from clock to output
and needs about 0.35 ns of setup at the slow corner, and every delay is 5%
longer with OCV. A stage from register to register thus has 8.25 / 1.05 - 0.8 =
7.0 ns of library delay for its logic and wire. We take about 1 ns for 1.5 mm
of buffered wire at the slow corner, an estimate until placed timing gives the
figure. Stages 1, 2, 5 and 6 then keep several nanoseconds for their few levels
of logic, such as the 8:1 select of stage 5.

Stage 4 is the tight one. The SRAM takes 6.6 ns from clock to data at the slow
corner, 6.93 ns with OCV. Clocked together with the registers, the stage would
leave 8.25 - 0.35 - 6.93 = 0.97 ns, or 0.92 ns of library delay for the wire
from the data pins. We therefore take the bank clock pins from an early branch
of the tree, 1.0 ns ahead of the registers. Stage 4 then has 1.88 ns of library
delay for the wire and the OCV of the two clock branches past their common
point (5% of their length, about 0.1 ns). The read-data registers must still
sit within about 50 um of the data pins, to keep the load on the macro outputs
low.

The early clock is paid for by stage 3, which now ends 1.0 ns sooner at the SRAM
inputs. With the worst setup of the SRAM control inputs, about 0.85 ns at the
slow corner, stage 3 has (8.25 - 1.0 - 0.85) / 1.05 - 0.45 = 5.6 ns for up to
1.5 mm of wire, and about 4.6 ns remain after it.

The early clock also fixes hold at the SRAM inputs. The SRAM needs 0.9 to
1.05 ns of hold at the slow corner, depending on the input slew, and the request
registers of the nearest banks are only tens of microns from the pins. The
earliest data change comes 0.95 x 0.3 = 0.29 ns after the register clock (the
fastest clock to output of the flip-flop at a light load, with OCV), which is
1.29 ns after the early bank clock. Against 1.05 ns of hold and 0.05 ns of
hold uncertainty this leaves 0.19 ns before clock OCV. With a branch of only
0.5 ns the same path misses by 0.31 ns. Note that stage 4 and the input hold
share only the 1.0 ns that the early clock gives both. An earlier estimate
gave them the same margin, but the margins are about 1.9 ns and 0.2 ns.

At the fast corner the SRAM hold drops to about 0.41 ns, and the early branch
shrinks with the clock buffers. Hold is therefore checked at both corners. Any
hold repair goes on stage 3, which has time to give.

Writes use stages 1 to 3 only. A write and a later read of the same word come
from the one engine that owns it. They are served in issue order, and the read
returns the written data.

Floorplan
---------

Engine outline
~~~~~~~~~~~~~~

The engine outline is chosen so that the routed engine lands at 52%
utilization, with cells and macros counted over the core. Synthesis gives about
280,000 um2 for the estimated 16,000 cells. Scan adds 11 to 13% on this kit, and
the clock tree and repair another 15 to 20%. The macros add
784.48 x 118.78 um (run buffer) and 236.8 x 118.78 um (directory), together
121,300 um2.

============================= ============= ================ =========== ===========
Growth by scan, tree, repair  Routed cells  Cells and macros Over the    Over the
                                                             outline     core
============================= ============= ================ =========== ===========
Low (1.11 x 1.15)             357,400 um2   478,700 um2      51.2%       53.6%
Middle (1.12 x 1.175)         368,500 um2   489,800 um2      52.4%       54.8%
High (1.13 x 1.20)            379,700 um2   501,000 um2      53.6%       56.1%
============================= ============= ================ =========== ===========

The first outline estimate is 1,140 by 820 um (aspect 1.39, within the 1.5
allowed). It was found from the low end of both growth ranges, 52% of
920,600 um2, with the whole outline counted as core. The core is inset by about
10 um on each side for the rows and the grid, which leaves about 1,120 by 798 um
(893,000 um2), and over it the routed engine lands at 53.6% to 56.1%, above the
target. For 52% at the middle of the growth range, the core must hold
489,800 / 0.52 = 941,900 um2, which is 1,145 by 823 um at aspect 1.39, in an
outline of about 1,165 by 845 um. We start from 1,140 by 820 um because the
growth is only known once an engine is routed, and correct the outline from the
first routed engine. The larger outline would make the top 2,410 by 2,880 um
(aspect 1.20) with a 761 um spine, and leave the middle band as it is.

The width is set by the two memories side by side, 1,021 um together, along the
edge opposite the ports, oriented MX so that their pins face the logic. An
outline of 1,060 by 740 um, sized before scan and repair, would have reached
61% even counted over its whole area.

All engine ports are on the north edge of the master, grouped at its east end.
On every second Metal4 track (0.96 um) the 315 signal pins take about 300 um.
The group must stay within the 335 um of that edge that faces the spine in the
top (see below), so that no port wire has to run along the gap in front of a
bank row. Signals route on Metal1 to Metal5.

Top outline
~~~~~~~~~~~

The top is a rectangle of 2,360 by 2,881 um (aspect 1.22, within the 1.3
allowed). The engines sit in the corners with their port edges toward the
middle, so that every port group ends at the spine.

============== ========== ============== ==========================
Instance       Corner     Orientation    Port group
============== ========== ============== ==========================
``u_engine2``  South-west R0             north edge, east end
``u_engine3``  South-east MY             north edge, west end
``u_engine0``  North-west MX             south edge, east end
``u_engine1``  North-east R180           south edge, west end
============== ========== ============== ==========================

The middle band holds two columns of four banks, with the spine between them.
Each bank is 784.48 by 191.34 um.

========================== ========== ===========================================
Row, south to north        Height     Content
========================== ========== ===========================================
S1                         191.34 um  Banks 4 (west) and 5 (east), MX, pins up
Channel S                  140 um     Read-data registers of S1 and S0
S0                         191.34 um  Banks 6 and 7, R0, pins down
Central band               60 um      Input capture at the west edge, output
                                      registers at the east edge
N0                         191.34 um  Banks 2 and 3, MX, pins up
Channel N                  140 um     Read-data registers of N0 and N1
N1                         191.34 um  Banks 0 and 1, R0, pins down
========================== ========== ===========================================

The outline follows from these sizes with gaps of 20 um between an engine and a
bank row, between a bank and the spine and at the die edge, and 40 um between
the two engines of a row.

The width is that of two engines and their gap, 2 x 1,140 + 40 = 2,320 um,
plus 20 um at each edge, 2,360 um in all. The spine is what the banks leave of
the 2,320 um, 2,320 - 2 x 784.48 - 2 x 20 = 711 um. The middle band is
4 x 191.34 + 2 x 140 + 60 = 1,105.4 um high, 1,109.88 um once each row starts
on the site grid. With two engine rows of 836 um, two gaps of 27 um and the
edges, rounded up to whole rows of 3.78 um, the height is 2,881 um. The
spine starts 20 + 784.48 + 20 = 824.5 um from the west edge and the west
engines end at 1,160 um, so each engine's port edge faces the spine over its
inner 335 um.

The spine holds the dispatcher, the crossbar and the merger. The first
estimate, 14,000 cells at the engine's ratio, was 245,000 um2 synthesized and
would have filled about 40% of the 786,000 um2 spine when routed. The top's own
logic turned out larger (see Sizes). It synthesizes to about 18,600 cells and
398,000 um2, and the routed top of ``slice_route_3`` has 568,000 um2 of cells
with its clock tree and repair, which would fill 72% of the planned spine. Part of it
sits outside the spine, since the read-data registers are in the channels and
the run capture registers in the central band. The plain gaps of 20 and 40 um
stay within the 40 um that the specification allows for plain channels. The
140 um channels are not plain, since they hold the read-data registers.

The farthest bank pins are those at the outer ends of rows S1 and N1. From the
middle of the spine they are 355 + 20 + 784 = 1,160 um across and
30 + 191 + 140 = 361 um up or down, about 1.5 mm in all. An earlier estimate
of 1.4 mm holds for the inner rows S0 and N0 (1.38 mm) only. Stages 3 and 5
are budgeted for 1.5 mm above. No signal crosses an engine.

Each half channel carries the wires of two banks to the spine. A bank has 9
address bits, 64 write-data bits, 3 enables and 64 read-data bits (the bit mask
is tied), and a half channel carries 280 wires. A channel of 140 um has 333
horizontal tracks on each of Metal3 and Metal5 at their 0.42 um pitch. About
62% of them are left after the Metal5 supply straps, the register rows' pin
access and the router's layer adjustment. The 280 wires then fill 68% of the
414 tracks at the mouth. A 100 um channel would leave 296 tracks and fill 95%.
Where the mouth still runs short, read data takes Metal5 over the banks,
between the supply straps.

The run input pins go on the west edge and the result pins on the east edge,
both within the 60 um central band next to their registers. Each interface has
66 pins. Alternating between Metal3 and Metal5, each layer on every third track
(1.26 um), they take about 42 um. Clock, reset and scan pins enter on the south
edge in the 40 um gap between ``u_engine2`` and ``u_engine3``.

Clock and reset
---------------

``clk`` is the only clock, 8.5 ns in the functional mode ``func`` and 40 ns
(25 MHz) in the scan shift mode ``shift``. It enters at the south edge and rises
through the gap between the south engines to a root in the spine. The top's
tree is built for its own registers alone. The four engine clock pins and the
bank clock pins are fed from early branches off the trunk, so an engine's
registers see the clock at their branch's arrival plus the engine's own
insertion. The delay that brings the top's registers to about the engines'
mean arrival is put once on the trunk, where every top register shares it,
and not in chains at the leaves. Release 1.1 balanced the whole top tree
against the engine's insertion instead. Section Power, Clock tree plan, gives
the plan and its targets. In ``flat_timing_8`` the top's tree has 490 buffers
and inverters, and the mean arrival at all 19,684 registers is 1.97 ns at the
slow corner, against 1,370 cells and 2.97 ns in release 1.1.

The port budgets count from the mean clock arrival at the registers, which is
the sign-off convention. The insertion delay that all registers share is
therefore not part of a budget. What counts is the skew of the port register
against the mean and the path between the register and the pin. The budgets
are listed in *Ourinhos-RLD integration notes*, section Ports.

The run input is the tight port. Its 5.5 ns input delay leaves 3.0 ns inside the
block, 2.75 ns after setup uncertainty. The data and valid go straight from the
pins into a capture register at the west edge of the central band. Even with
that register 0.5 ns early against the mean, the most that sign-off allows at
a level with macros, the input buffer and wire have
(2.75 - 0.5 - 0.35) / 1.05 = 1.8 ns. ``run_ready`` comes straight from a
register in the same place. With 0.5 ns of late skew and 0.5 ns from clock to
output with OCV, 1.7 ns remain for the buffer that drives the pin load.

Because ``run_ready`` is a register, the ready decision is made a cycle ahead
from registered state, and nothing from ``run_valid`` or the dispatch stage
reaches the pin in the same cycle. The cost is that up to two words can arrive
after the dispatch stage stalls. A two-entry skid buffer behind the capture
register holds them, and ``run_ready`` falls while it has fewer than two free
entries. The dispatch to the four engines happens one stage later, from the
spine, and its fan-out to the four port groups has a full cycle.

The result port has 3.8 ns outside in each direction, which leaves 4.45 ns
inside. ``res_valid`` and ``res_data`` come from the merger's registered skid
buffer at the east edge. ``res_ready`` drives the enables of that buffer, about
130 flip-flops, and has the 4.45 ns for its buffer tree.

``rst_n`` is asynchronous and active low. ``rld_reset_sync`` catches it in two
stages that ``rst_n`` clears at once, so that a pulse with no clock edge in it
is not missed, and passes it on through three flip-flops without a reset, so
that the slice enters and leaves reset only on clock edges. The second stage
can fall at any point of a cycle, so the third can go metastable, and only the
fourth and fifth serve as resets. The fifth stage clears every register of the
top but the three port registers, and drives the engines' ``rst_n`` pins,
where it is timed as a synchronous input with recovery and removal checks. The
port registers (``run_ready`` in the dispatcher, ``res_valid`` and
``res_data`` in the merger) have a synchronous reset from the fourth stage,
which takes effect at the edge at which the fifth stage clears the rest. Each
port thus closes on the edge at which the logic behind it enters reset and
opens on the edge at which that logic leaves it. Its outputs change only after
a clock edge, so the port budgets hold at a reset too. Both reset nets are
timed from the clock pins of their stages like any other register path, and
``rst_n`` itself reaches only the two capture stages. In test, ``test_mode``
bypasses the synchronizer for the asynchronous clears. The behaviour around
reset, edge by edge, is in *Interface of the slice and the engine*, section
Reset.

Scan
----

Scan is full. Every flip-flop except the reset synchronizer's first stage is a
scan flip-flop, and the clock gates take their test enable from ``scan_en``. In
``func`` both ``scan_en`` and ``test_mode`` are 0, and in ``shift`` both are 1.
``test_mode`` also holds the SRAM enables off. The macros then ignore the
random values that shift through the request registers.

Each engine has four chains and the top has four, 20 in all, on
``scan_in[19:0]`` and ``scan_out[19:0]``. The chains of an engine stay inside
it. The top's flip-flops are shared out so that every chain comes as near the
mean length as whole flops allow. Each engine chain goes on, after the
engine's ``scan_out`` pin, through a segment of top flip-flops near that pin
before it reaches the slice's ``scan_out`` port, and the four top chains take
the rest. All chains are stitched by location after a first global placement.

============= ====== ================================= ===========
Chain         Count  Flip-flops                        Length
============= ====== ================================= ===========
Engine chain  16     878 or 879 of the engine, then    984
                     105 or 106 of the top
Top chain     4      984 or 985 of the top             984 or 985
============= ====== ================================= ===========

An engine has 3,514 flip-flops, and the top has 5,627 scan flip-flops besides
the reset synchronizer's first stage. That makes 19,683 on 20 chains. One load
takes 985 x 40 ns = 39.4 us at 25 MHz. The first estimate was about 3,000
flip-flops in an engine and 2,600 in the top, with chains of about 750 and
30 us of shift. The top's count is corrected in Sizes.

Power
-----

The engine grid uses Metal5 and TopMetal1, with its supply pins on TopMetal1.
Its Metal5 straps cross the Metal4 supply pins of the two memories. The top adds
TopMetal2, which joins the engine pins and the straps over the banks. The SRAM
array supply (``VDDARRAY``) is joined to ``VDD`` at both levels.

The specification allows 3% static drop per rail. Since the drop inside an
engine adds to the drop of the top grid that feeds it, the limit is split 1.5%
to each level, which is 18 mV of the 1.2 V typical supply at each.

Power recovery in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 takes 96.32 mW on the bench's workload at sign-off's power corner
(run ``signoff_5``), and the breakdown by register group and unit is in the
power recovery record. Almost all of it is clock. The slice's 19,683
flip-flops are scan flops whose clock pin costs 3.8 to 6 uW each at
117.6 MHz whatever the data does, and the flops behind the few clock gates
of release 1.1 take 0.03 to 1.3 uW. The engine spends 11.07 of its 16.98 mW
in its 3,514 flops and 4.81 mW in its 709 tree buffers. The top spends
17.47 mW in its 5,628 flops and 8.24 mW in its tree. The 16 SRAMs take under
2 mW together, and the combinational logic under 4 mW.

The goal is 86.7 mW, 10% below release 1.1. Each lever below gates a group
of registers by its own load condition, through ``rld_clock_gate`` with
``scan_en`` as the test enable, as the merger's queues already are. The gate
is the only enable: a register that has no enable today gets no mux at its
input. In shift every flop takes its scan input whatever the gate passes, and
in capture the gate follows its functional enable, so a mux would only cost
area and a level of logic. The estimates take 0.5 uW for a gated flop, 2 uW
for a gate or a copy of one, and the share of cycles in which the group loads
during the workload. An engine lever counts four times.

=== =========================================== ======== ========= ===========
No. Lever                                       Flops    Now (mW)  Saving (mW)
=== =========================================== ======== ========= ===========
E1  A gate per entry in every engine FIFO       2,268    5.87      3.6 to 4.2
    (bank writes and jobs, run and row-start
    queues, fetched rows, prior rows and words,
    result queue)
E2  A gate per group of directory marks         256      1.08      0.8
E3  Wide handshake registers of the engine      about    about 1.9 0.5 to 1.0
    (return word, write data, result word,      400
    in-flight rows, run registers)
E4  Engine tree: gates at the leaves, no        709      4.81      1.0 to 2.0
    balancing chains, fewer buffers             buffers
..  Engine, per copy                                     16.98     5.9 to 8.0
..  Four engines                                         67.92     24 to 32
G1  A gate per entry of the crossbar request    924      4.11      2.5 to 3.0
    queues
G2  Bank request registers, a gate per bank     584      3.14      1.5 to 2.2
G4  Return registers, a gate per engine         256      1.37      0.5 to 0.9
G5  Dispatcher registers where they idle        about    1.5       0 to 0.4
                                                270
G6  Top tree without the chains that wait for   1,370    8.24      3 to 4.5
    the engines, at most 700 buffers            cells
..  Top                                                  28.40     7.5 to 11
..  Slice                                                96.32     31 to 43
=== =========================================== ======== ========= ===========

The goal needs less than a third of the low end. The engine FIFOs alone
(E1) should take about 15 mW from the slice. The prior-word queue and the
result queue were gated on their push already, and a gate per entry saves
only about 0.3 mW an engine there, by the entries' share of the workload's
pushes. They take it all the same, because a gate per entry is then the
FIFO's only write enable and its input mux goes away. Two groups are left
as they are. The crossbar's queue heads load on ``head_free``, which is high
whenever the head is empty or leaves, so a gate on that condition passes
almost every edge. The read-data registers at the banks stay free, because
stage 4 of the bank read is timed from the bank's early clock to them, the
flow finds them by their direct connection to the bank's data pins to place
them, stitch them and tap the bank branch, and a gate in their clock would
sit on the tree above the tap.

Clock tree plan
~~~~~~~~~~~~~~~

Both trees are rebuilt around the new gates. IHP's Liberty limits every pin,
the clock's included, to a fanout of 8, so a gate in front of a 64-bit
register gets a subtree of 8 buffers. The flow therefore splits every clock
gate with more sinks than its output can drive within the clock slew limit,
in the placement stage after global placement: each copy is the same cell on
the same enable and test enable, drives a cluster of flops picked by
location, and is placed beside them. The cluster is bounded by load, not
only by count. ``sg13g2_slgcp_1``, the kit's only gate with a test enable,
reaches the 150 ps slew limit at about 35 fF at the typical corner, and eight
clock pins already take 23.5 fF, so a cluster of six flops or fewer, or one
of eight within about 40 um, is the bound. The tree builder then takes the
copies as its sinks and adds no cell below them, so the gates drive the
leaves and the tree above them has several times fewer sinks. The split is
part of the placed netlist, which the equivalence proof of each level reads.

The engine's tree of release 1.1 reaches its registers 1.968 ns after the
clock pin (slow corner), with 0.09 ns of skew. Release 1.2 aims at 1.40 ns at
most, with at most 0.15 ns of skew. The tree's own log shows branches from
0.77 to 2.02 ns before balancing, so the engine tree is balanced up to its
slowest branch, and the cause of that branch is traced in the engine's clock
tree record before the settings change. The levers are the root and trunk
near the clock pin on the upper layers, the gates placed by their registers,
and buffer and wire settings.

At the top, the tree of release 1.1 has 1,821 buffers and is 37 levels deep,
because the tree builder balances the top's registers against the 1.94 ns
that the engine's view reports from its clock pin to its registers, with
chains at the leaves. Release 1.2 feeds the four engine clock pins from an
early branch, as the banks already are, so that an engine's registers see
the clock at the branch's arrival plus the engine's own insertion. The top's
register tree is built without the engines and the banks. Whatever delay is
still needed to bring the top's registers to the engines' registers is put
once on the trunk, shared by every top register, and the engine branch taps
the tree at the level that lines the two up. The bank branch stays 1.0 ns
ahead of the top registers' mean. The targets are at most 700 buffers at the
top and a mean arrival at all the slice's registers, the engines' included,
of at most 2.60 ns at the slow corner by the flat measure (2.954 ns in
release 1.1).

Hazards at the mode changes and budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scan shift opens every gate through ``scan_en``, so each chain shifts through
gated flops as through free ones. In capture, with ``scan_en`` low, each gate
follows its functional enable, which comes from scanned registers, so a
capture clocks the flops that the loaded state enables. Reset is asynchronous
at every flop that has one, apart from the three port registers, so a closed
gate cannot hold a register out of reset. ``res_data`` is the one port register
behind a gate. The port reset opens that gate through its test enable, which
keeps the reset off the path from ``res_ready`` to the gate's enable. The
first enables after reset come from reset state. ``test_mode`` touches only the
reset bypass and the SRAM enables, and no gate.

A gate's enable must settle before the clock edge at the gate, which sits
earlier than its flops by the gate's own delay. The enables come from
registers through the load logic of their unit, within one cycle. Shorter
trees move every clock arrival, and the port budgets, which count from the
mean arrival at each level's registers, move with them without a change to
any budget. What changes is the skew between a top register and an engine
register on a path across the engine edge, and hold on those paths is
checked by the flat timing at the fast corner.

The slice's own insertion falls as well, so the hand-off changes. The
constraints and the Liberty view give a later clock at the slice's ports the
earlier the tree delivers it: a chip that keeps release 1.1's clock offset
for the slice loses setup on the run input by about the drop in insertion,
and the DMA block sees result data earlier at the fast corner. The
integration notes give the new arrivals, and the hand-off views carry them.

Timing at 142.9 MHz
-------------------

The 142.9 MHz grade (7.0 ns) is closed on one layout of each level, and the
same layouts are judged at 8.5 ns. The release 1.2 layouts at 7.0 ns show
what limits the grade (*Release 1.2 layouts at 7.0 ns*, a run record): one
path inside each engine misses by 0.196 ns, the engine's run buffer keeps
+0.020 ns of hold, and the slice's run capture registers see 147 ps of clock
slew. Every bank read stage, every port and every engine edge meets at 7.0 ns
already. Each lever below names the path of that record that it is for and
the slack we expect from it.

=== ======================================================= ================================ ====================================
#   Lever                                                   For                              Expected
=== ======================================================= ================================ ====================================
F1  The credit update precomputes its two sums, and         engine, ``a_last`` to            about +0.9 ns (a 1.41 ns add becomes
    ``word_free`` only selects (``rld_row_ctrl``)           ``credit``, -0.196 ns            a 2:1 select after ``word_free``)
F2  Both flows take the grade's constraints                 every setup path at 7.0 ns       engine at least +0.1 ns after
    (``RLD_GRADE = 143``), and the engine's repair keeps                                     repair; the next engine class,
    0.1 ns of setup margin                                                                   ``g_marks``, from +0.21 ns up
F3  The top's setup margin falls from 2.5 to 2.0 ns         top share of ``close_req`` and   each engine edge keeps 0.3 ns or
                                                            the engines' scan inputs         more of its 4.55 ns budget
F4  The top's clock gates are split at 25 fF of estimated   run capture clock slew,          about 128 ps at typical, against
    load in place of 30 fF                                  147 ps                           135 ps
F5  The engine repairs hold to 0.15 ns before routing and   run buffer ``A_DIN`` hold,       about +0.07 ns at sign-off's fast
    to 0.13 ns on the routed database                       +0.020 ns                        extraction
F6  The top repairs hold to 0.07 ns on the routed database  slice hold, +0.090 ns            at least +0.07 ns at sign-off
=== ======================================================= ================================ ====================================

The offset of the bank clock stays 1.0 ns ahead of the top registers' mean.
At 7.0 ns, stage 4 of the bank read keeps about +0.55 ns and stage 3 about
+2.4 ns. Moving the banks earlier would balance the two, but the register
tree above them would then need more delay, and the mean arrival and the
tree's power would rise for a stage that already meets. At 8.5 ns both
stages gain the 1.5 ns of the longer period.

Power follows the clock. Release 1.2's 59.74 mW scales to about 72.5 mW at
7.0 ns, and the repair at the shorter period and the hold buffers add a few
percent, well inside the 86.7 mW goal.

The hazards of these levers at the mode changes are few. F1 changes only the
logic in front of ``credit``'s data and enable: in shift the register takes
its scan input as before, and its reset value is unchanged. F2 to F6 change
no function. Stronger hold repair adds delay on paths into the run buffer's
data inputs, which have over 2 ns of setup room at 7.0 ns. The engine is
closed against its 7.0 ns budgets (4.55 ns outside for the functional ports,
3.0 ns for ``rst_n``), which are tighter than its 8.5 ns budgets, so meeting
the first meets the second. The bank offset is a time, not a share of the
period, so hold at stages 3 and 4 is the same at both grades.

Sizes
-----

The sizing parameter is ``SEGMENTS_PER_ROW`` in ``rld_pkg`` (planned 8,
accepted 4 to 8). It moves the engine size most, through the packer, the
prior-word queue and the write-back, and it clamps the dense threshold. The
first estimates were about 16,000 cells for each engine and 14,000 for the
top's own logic, about 78,000 as placed. The sign-off limits hold each count to
at most twice its estimate, because synthesis settings alone move a count by
about half. Each synthesis run reports its count against the estimate, and
``SEGMENTS_PER_ROW`` is set to land nearest 16,000 per engine.

In release 1.2 the engine synthesizes to 8,967 cells at 8 segments per row,
7,000 under its estimate of 16,000, and the top's own logic to 16,078 cells,
2,100 over its estimate of 14,000 (run ``signoff_8``, commit ``22df981``). The
slice then comes to about 52,000 cells synthesized, against the estimate of
78,000. Routed, with scan, clock trees, split clock gates and repair, an engine
has 13,356 cells and the top 26,530, about 80,000 in the slice. Both levels
shrank against release 1.1 because the gate of each FIFO entry now replaces
its write mux. The gate is the entry's only enable, so the select at the input
of each of its flops is gone (section Power, Power recovery in release 1.2).
In the top the same holds for the crossbar's queue entries and its bank
request and return registers. ``SEGMENTS_PER_ROW`` stays at 8, the largest
value accepted and still the one nearest the engine's estimate.

The rest of this section is on release 1.1, and its tables were not redone
for release 1.2. At 8 segments per row the engine of release 1.1 synthesizes
to 15,098 cells, under its estimate. The top's own logic comes to about
18,600 cells, 4,600 over, so the slice comes to about 79,000. The table gives
each unit of the top synthesized alone at the slow corner, with the flow's
synthesis settings and the 8.5 ns clock but no port budgets, at commit
``aa73c5a`` (the RTL of release 1.1, frozen at ``edc0db8``). ``make signoff``
does not synthesize the units alone. Its synthesis of the
whole top in run ``signoff_4`` (commit ``d13e0ea``), with the engines as their
routed timing views, gave 18,593 cells and the same 5,628 flip-flops. The
round-robin arbiter (26 cells alone) and the queue (988 cells alone) are
counted in the units that use them, and the bank wrappers without their
macros.

================================== ======= ========== ===========
Unit                               Cells   Flip-flops Area (um2)
================================== ======= ========== ===========
``rld_xbar``                       11,484  2,764      214,123
``rld_merge``                      4,997   2,364      142,782
``rld_dispatch``                   1,886   498        37,719
``rld_reset_sync``                 4       2          123
``rld_bank_sram``, eight of them   32      0          232
Sum of the units                   18,403  5,628      394,980
The top as a whole                 18,608  5,628      398,331
================================== ======= ========== ===========

The last row is the top synthesized in one piece with the engines and banks
as boxes. It has 205 cells more than the sum, because a unit synthesized alone
drives no neighbour and sees none of their loads.

The estimate of 14,000 cells took the engine's share of flip-flops and gave
the top about 2,600. The top has 5,628, and 5,128 of them sit in the crossbar
and the merger. They are the storage that the bank read pipeline and the
merger of this plan ask for: four request queues of four entries, a request
register and a read-data register at each bank, a return register for each
engine, and a result queue of ``RESULT_CREDITS`` (8) words for each engine.
The estimate left that storage out.

======================================== ======= ========== ==================================
Part                                     Cells   Flip-flops Storage
======================================== ======= ========== ==================================
Crossbar request queues                  5,229   1,288      4 x (82-bit head and 3 entries of
                                                            77 bits)
Crossbar arbiters and request registers  3,725   648        8 x 77 bits, 8 arbiters
Crossbar read-data registers             616     568        8 x 64 bits, owners and selects
Crossbar return selects and registers    1,914   260        4 x 65 bits
Merger result queues                     3,960   2,092      4 x 8 x 64 bits
Merger merge, skid and output registers  587     195        3 x 64 bits
Merger arbiter, credits and close        450     77         counts, tag and state
======================================== ======= ========== ==================================

The gates of each part are those that feed its flip-flops, and a gate shared
by two parts is counted once, so the split of the gates is approximate.

Each stored bit costs more than its flip-flop. The crossbar's queue entries and
queue heads load through an enable at the flip-flop's input, and each word
leaves through a select: the 3:1 read of a queue's store, the 4:1 select in
front of every bank request register, and the 8:1 return select, whose 4 x 64
outputs each choose among 8 banks. The merger's queues load through
clock gates and pay only for the 7:1 read select of each queue.

The planned size of the top's own logic is therefore about 18,600 cells,
with 11,500 in the crossbar, 5,000 in the merger and 1,900 in the dispatcher,
and the slice is about 79,000 cells as placed. The ceiling of 28,000 on the
top holds this count. Neither level was changed to meet its estimate.

2K-window derivative
--------------------

The derivative serves devices that need 2,048 rows in one window.
``rld_slice_2k`` holds them in eight 1024x64 banks around four placements of
``rld_engine_2k``. It keeps the clock, the modes, the ports and their edges,
the port budgets and every limit of the specification at 117.6 MHz, and the
function of the released design apart from the window. Both designs come from
one RTL source. The macro ``RLD_2K`` selects the derivative's sizes in
``rld_pkg`` and its memories in the SRAM wrappers, and gives each of its levels
a module name of its own, so that the hand-off views of both designs can sit in
one library. The released design keeps its layouts and its sign-off at both
grades. The derivative is offered at 117.6 MHz only, because its larger bank
leaves stage 4 of the bank read short at 7.0 ns (see Bank read below).

What the derivative shows at its ports is given in *Interface of the slice and
the engine*, section 2K-window derivative. The floorplan and timing figures
below are those of the plan. The layouts of run ``signoff_16`` kept both
outlines (engine 1,140 by 923 um at 51.8% routed, slice 3,225 by 2,798 um),
and their measured bank-read stages are in *Floorplan note on the bank read*,
section 2K-window derivative.

Rows and banks
~~~~~~~~~~~~~~

The window base is a multiple of 2,048. A row is in the window when
``row[15:11]`` equals the base, and its offset is ``o = row[10:0]``. A window
base word with ``value[10]`` set names an odd multiple of 1,024, which the
released design accepts. The derivative drops such a word as a protocol error
and keeps the base in force. Read as ``value[15:11]``, it would move the window
without notice. Base 0x0C00, for instance, would become 0x0800, the runs of
rows 4,096 to 5,119 would be dropped as out of the window, and every stored row
from 2,048 to 3,071 would leave as healed.

The fold takes ``o[10]`` into its low bit,
``e = o[1:0] ^ o[3:2] ^ o[5:4] ^ o[7:6] ^ o[9:8] ^ {1'b0, o[10]}``, and the
directory index is ``o[10:2]``, so each engine keeps 512 rows. Word ``w`` of a
row is in bank ``{o[2], (w + e) mod 4}`` at the 10-bit address
``{o[10:3], e}``. The map is one-to-one over the 8,192 bank words, and strides
of 2 to 512 rows spread evenly over the four engines. The engine rebuilds ``o``
from its index and ``engine_id`` as before, since ``o[1:0]`` is ``engine_id``
XOR the fold of ``o[10:2]``.

For example, offset 0x6B5 (1,717) lies 1,024 rows above the offset of the
example in section Rows, segments and banks. In the window at base 0x0800 it
is row 0x0EB5 (3,765). Its bit pairs are 01, 01, 11, 10 and 10 as before, and
``o[10]`` is 1, so the fold gives 3 XOR 1, engine 2. Its directory index is
0x1AD (429), and its bank address is ``{214, 2}``, that is 858. Since ``o[2]``
is 1, its words lie in banks 4 to 7.

====== ====== =======
Word   Bank   Address
====== ====== =======
0      6      858
1      7      858
2      4      858
3      5      858
====== ====== =======

Going back from bank 6 at address 858, the address gives ``o[10:3]`` = 214 and
``e`` = 2, and the bank gives ``o[2]`` = 1 and ``w`` = (2 - 2) mod 4 = 0. The
index 429 holds the pairs 01, 11, 10 and 10 and ``o[10]`` = 1, so ``o[1:0]`` is
10 XOR 01 XOR 11 XOR 10 XOR 10 XOR 01 = 01, which gives offset 0x6B5 again.

Memories
~~~~~~~~

The slice holds eight segment banks at the top, and a run buffer and a row
directory in each engine.

============== ==================================== ================== ============ ==================
Memory         Macro                                Size               Clock to     Released design
                                                                       output, slow
============== ==================================== ================== ============ ==================
Segment bank   ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` 784.48 x 336.46 um 7.27 to      512x64,
                                                                       7.41 ns      784.48 x 191.34 um,
                                                                                    6.42 to 6.56 ns
Run buffer     ``RM_IHPSG13_1P_256x64_c2_bm_bist``  784.48 x 118.78 um 5.15 to      the same
                                                                       5.29 ns
Row directory  ``RM_IHPSG13_1P_512x16_c2_bm_bist``  236.8 x 191.34 um  6.25 to      256x16,
                                                                       6.39 ns      236.8 x 118.78 um,
                                                                                    4.99 to 5.13 ns
============== ==================================== ================== ============ ==================

The sizes are those of the kit's LEF views. The clock-to-output figures are
the rising arc from ``A_CLK`` to ``A_DOUT`` in each macro's slow Liberty view
(library ``RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C`` and its like),
at the sharpest clock edge of the table (8 ps) over its loads of 0.8 to 64 fF.
The falling arc is 0.11 to 0.14 ns faster, and a clock edge of 0.1 ns makes
both about 0.04 ns slower. The setup and hold tables of the two new macros
match those of the 512x64 and 256x16 within 0.015 ns at every corner, so the
early bank branch serves the same input hold.

The 1024x64 view blocks Metal1 to Metal4 over the whole macro, apart from slits
of 0.26 um on Metal4 that are too narrow for a wire and its spacing. Metal5
runs east to west, so no wire crosses a bank from north to south.

Engine and close
~~~~~~~~~~~~~~~~

The engine keeps its units and its pipeline. The directory is the 512x16
macro, the close keeps a mark for each of its 512 entries in 32 groups of 16,
and every row index is one bit wider. Two port widths change,
``cfg_base[4:0]`` and ``req_addr[9:0]``, so the engine keeps 315 signal pins.

A close scans the entries of the rows that were not visited, as in the
released design, and reads and rewrites each of them. It takes up to 1,024
directory cycles, in an engine none of whose 512 rows was visited, plus the
bank reads of the healed rows, and the input stays stopped meanwhile.

The directory's access of up to 6.39 ns, 6.71 ns with OCV, ends in the
fetched-entry queue. With that register beside the data pins, about
8.25 - 0.35 - 6.71 = 1.2 ns remain for the wire, so the access is not on a
long path. The close's pick of the lowest unmarked entry now searches 32
groups instead of 16. Its paths (``g_marks``) kept +0.21 ns even at 7.0 ns on
release 1.2's engine, so at 8.5 ns they have over a nanosecond for the added
levels.

Throughput goal
~~~~~~~~~~~~~~~

The derivative's workload runs two insertions of 2,048 rows, about 4,096 runs
in the second, and prints the same ``FIGURE runs_per_kcycle`` line. A slice at
one run a cycle loses the same 40 cycles of fill and drain over twice the runs
and prints about 990 (4,096 runs in 4,136 cycles). At 0.98 runs a cycle it
would still print about 971 and pass a goal of 970, which the same slice fails
over 2,048 runs. The derivative's goal is therefore 980. It fails a slice below
about 0.99 runs a cycle, as 970 does over 2,048 runs.

Bank read
~~~~~~~~~

The six stages and their single cycle each are those of section Bank read
pipeline, and stage 4 is set by the bank. Its access takes up to 7.41 ns,
7.78 ns with OCV, so with the bank clock 1.0 ns early the stage keeps
8.25 - 0.35 - 7.78 + 1.0 = 1.12 ns, or 1.07 ns of library delay, for the
wire from the data pins and the OCV of the two clock branches (about 0.1 ns).
The read-data registers stay within about 50 um of the pins.

The measured figures lead to the same margin. Stage 4 kept +2.05 ns at 8.5 ns
and +0.55 ns at 7.0 ns on release 1.2's layout (*Floorplan note on the bank
read*, and *Ourinhos-RLD design review*, section Review of the timing plan at
142.9 MHz), and the larger bank is 0.89 ns slower with OCV. That leaves
about +1.1 ns at 8.5 ns and about -0.35 ns at 7.0 ns, which is why the
derivative has no 142.9 MHz grade.

Stage 3 keeps (8.25 - 1.0 - 0.85) / 1.05 - 0.45 = 5.6 ns of library delay,
since the SRAM inputs' setup and hold have not changed. The longest bank wire
of the planned floorplan is about 1.9 mm (see below), about 1.3 ns at the 1 ns
per 1.5 mm taken above, so stages 3 and 5 keep over 3 ns. Stages 1 and 6 run
up to about 1.2 mm, from the middle of the spine to the far end of a port
group, against 0.9 mm in the released design.

Outline of the engine
~~~~~~~~~~~~~~~~~~~~~

The outline follows the rule of section Floorplan, with the routed engine at
52% over the core. Release 1.3's engine has 353,334 um2 of routed cells (run
``signoff_14``). The first 256 directory marks added 8.3% to the synthesized
engine (253,927 to 274,956 um2, *Engine outline from synthesis and the first
routed engine*), and we take the next 256 to cost the same. That gives about
382,700 um2, which we round up to 385,000 um2. The macros take
93,180 + 45,309 = 138,490 um2, against 121,308 um2 in the released engine.

At 52%, 385,000 + 138,490 = 523,490 um2 need 1,006,700 um2 of core. Over the
core width of 1,119.84 um this is 899 um, or 238 rows of 3.78 um (899.64 um).
With the released engine's inset of 23.3 um in height, the outline is 1,140 by
923 um (aspect 1.24). The two memories sit side by side along the edge
opposite the ports as before, 1,021.28 um together, and the taller directory
sets the depth of that strip at 191.34 um. The port group keeps its place at
the inner end of the port edge.

Top floorplan
~~~~~~~~~~~~~

The released arrangement does not carry over. Two columns of four 1024x64
banks would make the middle band 4 x 336.46 + 2 x 140 + 60 = 1,686 um tall,
and the slice about 2,360 by 3,620 um, aspect 1.53, over the 1.3 allowed. The
first floorplan therefore puts two banks into each engine row, between its two
engines, and two at each end of the middle band.

===================== ========== =============================================================
Row, south to north   Height     Content
===================== ========== =============================================================
South engine row      923 um     ``u_engine2`` (R0) in the west, ``u_engine3`` (MY) in the
                                 east, and between them a stacked pair with a gap of about
                                 60 um on each side, bank 7 (MX) at the south edge and bank 6
                                 (MX) above it
Middle band           852.92 um  At the west edge bank 2 (MX) below bank 0 (R0), at the east
                                 edge bank 3 (MX) below bank 1 (R0), each column with a channel
                                 of about 180 um between its banks that opens onto the spine,
                                 and the spine between the columns
North engine row      923 um     ``u_engine0`` (MX) and ``u_engine1`` (R180), and between them
                                 bank 4 (R0) next to the middle band and bank 5 (R0) at the
                                 north edge
===================== ========== =============================================================

Every bank has its pins on one long edge, facing south in R0 and north in MX.
Most rows keep their segments in word 0, which for engine ``e`` lies in bank
``e`` or ``e + 4``. Each engine therefore has one of these two banks in the
column on its own side of the middle band and the other in the pair of its own
row.

In a stacked pair the bank nearer the middle band faces the spine across a
plain gap of at most 40 um, and its read-data registers sit at the spine's
edge. The farther bank faces the channel of about 250 um between the two banks
(923 - 2 x 336.46), which holds its read-data registers. No wire can cross the
nearer bank, so the farther bank's 141 wires (10 address bits, 64 write-data
bits, 3 enables and 64 read-data bits) leave the channel through the gaps
beside the pair. In the south row the same gaps take the 44 clock, reset and
test pins, with the chain inputs in the west gap and the chain outputs in the
east gap. The gaps hold repeaters and the pair's registers, so they are not
plain channels. Each has 125 tracks on each of Metal2 and Metal4 at their
0.48 um pitch, 500 in the two gaps of a row, for 185 wires in the south row and
141 in the north row, before the cells in the gaps take their share.

Each column of the middle band works like a half channel of the released
design. Its two banks face the channel between them, which holds their
read-data registers and carries their 282 wires to the spine. A channel of
180 um has 428 tracks on each of Metal3 and Metal5. At the 62% that remained
in the released design after the straps, the registers' pin access and the
router's adjustment, about 530 are left. The run input is captured at the west
edge in the west column's channel, and the results leave from the east
column's channel at the east edge, so each mouth carries the 282 bank wires
and the 66 wires of its stream, 66% of its tracks.

The width is that of two engines and a pair with its gaps,
2 x 1,140 + 784.48 + 2 x 60 = 3,184.5 um, plus 20 um at each edge, about
3,225 um. The height is 2 x 923 um of engine rows, a middle band of
2 x 336.46 + 180 = 852.9 um, two plain gaps and the edges. With gaps of 40 um,
the most allowed, that is 2,818.9 um, about 2,820 um once the rows fall on
the site grid, and with the released design's 27 um it is about 2,800 um.
The slice is then about 3,225 by 2,820 um at most, aspect 1.14 and 9.1 mm2,
against 6.8 mm2 for the released slice. The spine is
3,224.5 - 2 x (20 + 784.48 + 20) = 1,575.5 um wide and as tall as the middle
band, 1.34 mm2. Release 1.3's top has 600,410 um2 of routed cells, which would
fill about 45% of it, and part of them sits in the channels and gaps.

The columns of the middle band are as wide as the released bank rows, so each
engine's port edge faces the spine over its inner 335 um as before, and every
port group ends over the spine in all four placements. The clock, reset and
test pins enter through the gaps beside the south pair, and the clock rises
through them to its root in the spine. From the middle of the spine, the outer
end of a middle-band bank is 787.8 + 20 + 784.5 = 1,592 um across and about
90 um up or down, about 1.7 mm. A pin at the middle of the farther bank of a
pair is reached only through a gap, about 0.42 mm along the channel, 1.03 mm
north or south and 0.42 mm back, about 1.9 mm in all.

Before the floorplan is frozen, a global route of the empty top with the bank,
engine-port and pin nets shows whether the gaps hold their wires. The fallback
is the released arrangement widened to aspect 1.3, about 2,800 by 3,630 um
(10.2 mm2). Its middle band is 1,686 um tall, 1,690 um on the site grid, and
top logic fills the 480 um between the engines of each row, since a plain
channel there may not exceed 40 um.

Clock, scan and power
~~~~~~~~~~~~~~~~~~~~~

Clocking, scan and the grid follow the released design. The bank clock pins
keep their early branch of 1.0 ns. Each engine gains about 290 flip-flops, the
256 marks and the wider indices, so the 20 chains grow to about 1,045
flip-flops and a load to about 42 us at 25 MHz, an estimate until the chains
are stitched. The new macros bring their supplies on Metal4 like the smaller
ones, and the Metal5 straps cross them in the same way. The 3% static drop is
split 1.5% to each level as before.

Spare cells
-----------

From release 1.5 every level of both designs carries spare cells, so that a
later change of the function can be made on the metal and via layers alone.
The spares come from the flow, not from the RTL. Release 1.6 used a few of
them for the no-prior flag. Release 1.7 builds that flag from ordinary cells
(section The no-prior flag), so its spares stay as placed in release 1.5 and
every one of them is free again. A cluster is what a small change needs: two
each of NAND2, NOR2, inverter and 2:1 mux, an AOI21, an OAI21, a strong buffer
(``sg13g2_buf_8``) and one scan flip-flop, with a tie-low and a tie-high cell
of its own. That is 14 cells, 201 um2 and 53 um of one row. Every spare input
is tied, every gate output is open, and the gates are dont_touch so that
repair neither uses nor removes them. The flip-flop is left free for the clock
tree builder, hangs on the ungated clock with its data tied low and its reset
inactive, and is stitched into a chain like any other.

============================== ======== ====== ========== ===========================================
Level                          Clusters Cells  Area       Where
============================== ======== ====== ========== ===========================================
``rld_engine``,                16       224    3,222 um2  a grid of four in each scan strip, over the
``rld_engine_2k``                                         standard-cell rows outside the SRAM halos
``rld_slice``,                 32       448    6,445 um2  the spine, the bank channels, and beside the
``rld_slice_2k``                                          dispatcher, the return select and the merger
============================== ======== ====== ========== ===========================================

The clusters are placed in the hook after the first global placement, ahead
of the scan stitch, and are then held. Four spare flip-flops in each engine
strip keep the engine's four chains within one flop of each other (882 and
883 flip-flops), and the top sizes its chain segments from the engine's new
chain length. No spare flip-flop may stand ahead of a stage of the reset
synchronizer from the second on, since each of them must follow a functional
flip-flop on the free clock.

The engine's clusters add 0.35 point to its utilization, from 52.15% routed
to about 52.5% in the locked outline (52.2% in the derivative's). Utilization
is judged with every cell counted, and each figure of cells or area is also
given without the spares. The layouts of ``signoff_18`` reached 52.4% in the
released engine and 52.2% in the derivative's.

The no-prior flag
-----------------

Bit 59 of the end-of-insertion word is 1 when the closed insertion had no
prior (*Interface of the slice and the engine*, section Results). The
dispatcher's ``cfg_prior_valid`` holds the closing insertion's flag when
``close_req`` is raised. Once all four engines have reported ``close_done``,
the dispatcher sets the next insertion's value, which can be well before the
merger has counted every engine and sends the end word. So the merger
captures ``cfg_prior_valid`` at ``close_req`` in a register of its own
(``end_prior``), beside the end word's tag and counts, and the end word
carries its inverse in bit 59. The register is cleared with the rest of the
merger. It is only read in an end word that follows a ``close_req`` that
loaded it, so its reset value does not matter to the function, but the
equivalence proofs compare resets and it keeps one for them.

From release 1.7 the flag is part of the RTL of both designs. Synthesis
builds the register and its gates from ordinary cells at the merger, and
``cfg_prior_valid`` reaches the merger from the dispatcher buffered like any
other net. Only the top changes.

Folding the flag into the mainline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 gave the flag as a metal-only change on the layouts of release
1.5, so the RTL, the reference model, the case generator, the testbench and
its cases still had release 1.5's function. Release 1.7 takes the change into
all of them, as release 1.2 took in the threshold change of release 1.1, and
builds a new layout of all four levels from the result (commit
``adfa9ee``). The folded RTL is exactly the patched copy that release 1.6
built. The engines' RTL does not change, so their layouts should come out as
in release 1.5. The spares stay where release 1.5 placed them, and every one
of them is free again.

Every expected file of the testbench changes, because the first insertion
after each case's own reset has no prior. The stimulus files are as they
were, and an expected file may differ from release 1.5's in bit 59 of its end
words alone. The ``no_prior`` case runs in the same simulation as ``close``
(``+case=close +then=no_prior``), so the bench keeps its twelve runs.

The patches, the flow variant and the sign-off configurations of release 1.6
are retired with the fold. Its layouts can still be built from commit
``42f58c2``, the last that holds them (``git checkout 42f58c2`` and then
``make signoff``).

The metal-only change of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flag was the first change made on the spares. Release 1.6 made it on the
routed slices of release 1.5 in both designs, with no cell added, removed,
moved or resized, and left the engines untouched. Its patched RTL gave the
flag register a reset, because a register without one had left the proof
with ``test_mode`` at 1 undecided, so the spare flip-flop's reset pin was
joined to the merger's reset net in place of its tie.

In the netlist the change was one spare flip-flop, the spare mux that holds
it apart from ``close_req``, and two or three gates in front of bit 59 of the
merge register:

::

   end_prior D  = close_req ? cfg_prior_valid : end_prior Q
   merge[59] D  = old D | (send_end & end_prior QN)

The old input of bit 59 is 0 whenever the end word is sent, since the
arbiter grants nothing then and bit 59 of every record is 0. The new logic
therefore gave exactly ``send_end ? !end_prior : picked[59]``. The branch of
``cfg_prior_valid`` was planned as about 0.6 mm from the dispatcher to the
merger, repeated with the spare buffers on its way. It was taken instead from
a buffered copy that the repair had already run towards the south engines,
through one spare buffer. In the released slice that gave about 0.2 mm of
new wire to the buffer and 0.35 mm from it to the flop. The cells it took are
listed in *Ourinhos-RLD integration notes*, section Spare cells.
