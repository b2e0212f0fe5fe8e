Interface of the slice and the engine
=====================================

The slice (``rld_slice``) takes a stream of run and config words from the
pin-electronics compare block and gives a stream of result words to the DMA
block. Both streams are 64 bits wide with valid/ready handshakes. Everything is
clocked by ``clk``. This document states what is seen at every port of the slice
and of the engine partition (``rld_engine``), and the outcome wherever two
requests can meet on one address or resource. The reference model in ``model/``
follows it exactly. The 2K-window derivative (``rld_slice_2k`` and
``rld_engine_2k``) differs only as given in section 2K-window derivative.

Ports of the slice
------------------

============== ===== ====== =====================================================
Port           Dir   Width  Function
============== ===== ====== =====================================================
clk            in    1      The only clock, 8.5 ns in ``func``, 40 ns in ``shift``
rst_n          in    1      Asynchronous reset, active low
run_valid      in    1      A word is on ``run_data``
run_data       in    64     Run or config word
run_ready      out   1      The slice takes the word this cycle if ``run_valid`` is high
res_valid      out   1      A word is on ``res_data``
res_data       out   64     Result record or end-of-insertion word
res_ready      in    1      The DMA block takes the word this cycle
scan_en        in    1      Scan shift enable, also the clock gates' test enable
test_mode      in    1      Bypasses the reset synchronizer for the clears and holds the SRAMs disabled
scan_in        in    20     Scan chain inputs; bits 4e+3 to 4e go to engine e, 19 to 16 stay at the top
scan_out       out   20     Scan chain outputs, in the same order
============== ===== ====== =====================================================

A transfer happens on a rising edge where valid and ready are both high. The
slice never lowers ``res_valid`` or changes ``res_data`` while ``res_valid`` is
high and ``res_ready`` is low, except at the closing edge of a reset (see
Reset). ``run_ready`` and ``res_valid`` come from
registers. ``run_ready`` may fall and rise in any cycle, and does not depend
on ``run_valid`` in the same cycle.

In ``func`` both ``scan_en`` and ``test_mode`` are held at 0. In ``shift`` both
are 1, and the functional behaviour is undefined.

Input words
-----------

Bits [63:62] give the kind of a word. Fields not listed must be 0, and are
ignored when they are not.

Run word (kind 0)

========= =====================================
Bits      Field
========= =====================================
[47:32]   row
[29:16]   last column
[13:0]    first column
========= =====================================

Config word (kind 1)

========= =====================================================
Bits      Field
========= =====================================================
[59:56]   item: 0 window base, 1 dense threshold, 2 class enables, 3 insertion tag
[15:0]    value
========= =====================================================

Kinds 2 and 3, and config items 4 to 15, are protocol errors.

============= ================================ ============================================
Item          Value used                       Takes effect
============= ================================ ============================================
window base   ``value[15:10]`` (a row address  at the next tag word, after the close
              that is a multiple of 1,024;     of the insertion before it
              ``value[9:0]`` is ignored)
threshold     ``value[15:0]``, where 0 and     at the next row start
              values above the row size
              give ``SEGMENTS_PER_ROW``
class enables ``value[3:0]``: bit 0 new, 1     at the next row start, and for the close
              recurring, 2 healed, 3 dense     scan that the next tag word starts
tag           ``value[10:0]``                  at once (see Insertions)
============= ================================ ============================================

After reset the window base is 0, the threshold is ``SEGMENTS_PER_ROW`` and
all four classes are enabled. A window base word equal to the base in force
is no change, so the next insertion keeps its prior. Class enables only
choose which records leave; they never change what is written back.

The threshold is read from the whole 16-bit value. Values 1 to
``SEGMENTS_PER_ROW`` are used as they are. From release 1.1, a value of 0 asks
for the default, so it gives ``SEGMENTS_PER_ROW`` as after reset, and so does
any value above ``SEGMENTS_PER_ROW`` (16 included, although its low bits are
0). With eight segments a row, threshold 0 writes back a row of up to eight
new segments, and only a row of nine or more becomes dense. Releases 1.0 and
1.0.1 read 0 as 1, which made every row of two or more new segments dense. Config words other than the tag
never end a row, and the tag word is the only one that stops the input.

Rows and the window
-------------------

A run is in the window when ``row[15:10]`` equals the window base. Its offset is
``o = row[9:0]``, its engine ``e = o[1:0] ^ o[3:2] ^ o[5:4] ^ o[7:6] ^ o[9:8]``
and its directory index ``o[9:2]``. Columns are compared as 15-bit numbers, so
column 16,383 is never taken to touch column 0.

A row is the run of consecutive accepted run words with the same row address.
The first accepted run word of another row, or a tag word, ends it. A config
word for the threshold or class enables, a window base word and any dropped
word do not end a row. The threshold and class enables in force at a row's
first run apply to the whole row.

Dropped words
-------------

No word is ever refused for its content: the slice takes it and drops it.
Each dropped word adds one to a saturating 16-bit counter of the open
insertion.

=========================================================== ===================
Word                                                        Counter
=========================================================== ===================
run word out of the window                                  runs dropped
run with first column above last column                     protocol errors
run whose first column is not above the last column of      protocol errors
the previous accepted run of its row
run while no insertion is open (before the first tag word)  protocol errors
each run of a row that returns after another row of the     protocol errors
same insertion (counted by the engine)
word of kind 2 or 3                                         protocol errors
config word with item 4 to 15                               protocol errors
tag word with a value above 2,047                           protocol errors
tag word equal to the tag of the open insertion             protocol errors
=========================================================== ===================

A tag word stops the input while it is checked, so a tag word that is then
dropped holds ``run_ready`` low for at most four cycles. No other dropped word
stops the input.

The window test is made first: an out-of-window run is counted as dropped
whatever else is wrong with it. A dropped run does not count as the previous
run of its row. A word dropped while no insertion is open is counted in the
first insertion's end word.

A returning row is found by the engine. Its second visit, all its runs, is
dropped, and each of those runs counts one protocol error. The first visit
stands as if the second had not been sent. The returning visit still ends the
row before it. A tag value above 2,047 is a protocol error even as the first
tag after reset.

Insertions
----------

The tag word with a new valid value ``T`` does the following:

1. The row in progress is ended.
2. The input stops: ``run_ready`` falls within two cycles of the tag word's
   transfer. Words taken behind the tag word wait until step 6. The input stays
   stopped while the runs already taken finish, then through the close, which
   takes up to 512 directory cycles (1,024 in the derivative) and the bank
   reads of the healed rows, and for about 15 cycles more. At the first close
   after reset, for example, ``run_ready`` is low for 527 cycles from the tag
   word's transfer (1,039 in the derivative). Back-pressure on ``res_ready``
   can make the stop longer.
3. Every run already taken is classified and written back.
4. The insertion before it, if any, is closed: every stored row that was not
   visited in that insertion leaves as healed records, and the directory is
   rewritten so that every entry carries the closing tag.
5. The end-of-insertion word of the closed insertion leaves, after all of its
   records. The first tag word after reset closes nothing and sends no end word.
6. Once every engine has ended its scan, a window base received since the
   previous tag word takes effect, ``T`` becomes the tag of the open insertion
   and input resumes. The end word can still be on its way out then, and every
   record of the new insertion follows it.

An insertion has a prior when an insertion came before it and the window base
did not change at its tag word. Without a prior every run is new, and its close
sends no healed records.

Classification
--------------

For each visited row the engine compares the row's current runs with the
row's stored segments from the previous insertion, the prior. Every column
covered by a current run or a prior segment belongs to exactly one piece:

============= ============================== ===========================
Class         Covered by                     Count
============= ============================== ===========================
new (0)       a current run only             1
recurring (1) a current run and a prior      prior count + 1, at most 15
              segment
healed (2)    a prior segment only           prior count
============= ============================== ===========================

Pieces are formed in column order. A piece that touches the one before it
(its first column is one above the other's last) and has the same class and
count is joined to it. The joined pieces are the row's records.

The new and recurring records, with their counts, are the row's new segments.
A row with at most ``threshold`` new segments is written back with them. A row
with more is dense: it is written back with no segments and its dense flag set.

Example, threshold 8: prior [100,199] count 2 and [300,309] count 15; runs
[150,249] and [310,320].

=================== ========== =====
Record              Class      Count
=================== ========== =====
[100,149]           healed     2
[150,199]           recurring  3
[200,249]           new        1
[300,309]           healed     15
[310,320]           new        1
=================== ========== =====

The new segments are [150,199]/3, [200,249]/1 and [310,320]/1.

Dense rows
----------

=============================================== =====================================================
Case                                            Records
=============================================== =====================================================
A row becomes dense in this insertion           Its pieces leave as above, then one dense record
A row whose prior is dense has runs             No piece records, one dense record; its new segments
                                                are its joined runs, all with count 1, and the row
                                                stays dense if they are more than the threshold
A row whose prior is dense has no runs          At the close, one healed record [0,16383] with count 0
=============================================== =====================================================

A dense record has class 3, first column the first column of the row's first
run, last column the last column of its last run, and count the number of the
row's runs in this insertion, at most 15.

Results
-------

Result record (kind 0)

========= ==========================================
Bits      Field
========= ==========================================
[63:62]   0
[61:60]   class
[58:48]   tag of the insertion (for the close's healed records, the closed one)
[47:32]   row
[31:28]   count
[27:14]   last column
[13:0]    first column
========= ==========================================

End-of-insertion word (kind 1)

========= ==========================================
Bits      Field
========= ==========================================
[63:62]   1
[59]      no prior: 1 when the closed insertion had no prior
[58:48]   tag of the closed insertion
[31:16]   runs dropped, saturating at 65,535
[15:0]    protocol errors, saturating at 65,535
========= ==========================================

All other bits of both words are 0. Bit 59 is 1 for the first insertion after
reset and the first after a change of the window base. Every run of such an
insertion is new, and its close sends no healed records. A base word equal to
the base in force keeps the prior, and bit 59 is then 0. In both designs bit 59
is part of the RTL from release 1.7. Release 1.6 first gave it, by a metal-only
ECO on the layouts of release 1.5. Up to release 1.5 it is always 0, so
software that read it as 0 there keeps working.

A record leaves only if its class is enabled. For visited rows this is the
row's enables, for healed records of the close the enables in force when the
tag word arrived.

Order of results:

- The records of one row leave in column order, a dense record last.
- Records of rows of one engine leave in the order the rows arrived. The
  close's healed records of an engine follow them, in directory index order.
- The order between engines is free.
- An insertion's end word follows all of its records, and precedes every
  record of the next insertion.

Reset
-----

``rst_n`` is asynchronous and active low, and may fall and rise at any time.
The slice catches a fall at once, but enters and leaves reset only on rising
edges of ``clk``, so ``clk`` must keep running through a reset. A low pulse of
1 ns or more resets the slice, even one with no rising edge of ``clk`` in it.
Below, e1, e2 and so on are the rising edges of ``clk`` from the first one at
which the slice has taken the fall, and r1, r2 and so on those from the first
one at which it has taken the rise. The ports close on e3 and open on r5.

=================== ===========================================================
Edges               Ports
=================== ===========================================================
e1, e2, e3          Both ports work as usual, and a transfer at these edges
                    takes place. A run word taken then is lost, and a result
                    word given out was delivered.
Right after e3      ``run_ready``, ``res_valid`` and ``res_data`` are 0, also
                    when a result word was waiting on ``res_ready``, and every
                    register of the slice and its engines is in reset.
After e3 up to r5   The ports stay closed.
Right after r5      ``run_ready`` is high, and a word offered then is taken
                    like any other.
=================== ===========================================================

Counted at the slice's ``clk`` pin, the closing edge is the second to the
fourth rising edge after ``rst_n`` falls, and the opening edge the fourth to
the sixth after it rises. Which one it is depends on where in the cycle
``rst_n`` moves, because the clock reaches the synchronizer later than its
pin, and a change close to an edge of the synchronizer is taken at that edge
or the next. A pulse that has ended before e3 still closes the ports on e3.
For a pulse that no edge takes before its rise, r1 is e1, so the ports close
on e3 and open on e5. Every port output changes only right after a rising
edge of ``clk``, at a reset as at any other time.

At power-up the port outputs are unknown until the closing edge of the first
reset, so the slice's neighbours must not take from its ports before ``clk``
has run for four cycles with ``rst_n`` low.

Words in flight at the reset are lost, and no end word is sent for the
insertion open at the reset. The SRAM contents are not cleared. After reset the
slice is in the no-insertion state: the first tag word is always accepted, and
its close rewrites every directory entry empty with the tag inverted in its low
bit, so no stale entry can match a later tag.

Ports of the engine
-------------------

Every port is registered inside the engine. The dispatcher, crossbar and
merger register their side as well, so no path crosses the partition edge
without a register at each end.

========================== ===== ====== ================================================
Port                       Dir   Width  Function
========================== ===== ====== ================================================
clk, rst_n                 in    1      ``rst_n`` comes synchronized from the top
scan_en, test_mode         in    1      as at the top
scan_in                    in    4      the engine's four chains
scan_out                   out   4      the engine's four chains
engine_id                  in    2      the engine's number, tied at the top
disp_valid, disp_data      in    1, 64  one run for this engine
disp_credit                out   1      one run buffer entry freed
cfg_base                   in    6      window base of the open insertion
cfg_tag                    in    11     tag of the open insertion, or the closing tag during a close
cfg_prior_valid            in    1      the open insertion has a prior; during a close, healed records leave
cfg_classes                in    4      class enables for the close scan
close_req                  in    1      one-cycle pulse: start the close scan
close_done                 out   1      one-cycle pulse: scan finished, count word queued
idle                       out   1      nothing taken is left unfinished in the engine
req_valid, req_write       out   1, 1   a bank read or write
req_bank, req_addr         out   3, 9   bank and word address
req_wdata                  out   64     write data, two segments
req_ready                  in    1      the crossbar's request queue for this engine has room
rsp_valid, rsp_data        in    1, 64  read data, in the order of the reads
out_valid, out_data        out   1, 64  a result record or the engine's count word
out_credit                 in    1      one merger queue entry freed
========================== ===== ====== ================================================

Dispatched run (``disp_data``)

========= ==========================================
Bits      Field
========= ==========================================
[63]      last run of its row
[62]      first run of its row
[61:58]   class enables of the row
[57:54]   threshold of the row, 1 to ``SEGMENTS_PER_ROW``
[47:32]   row
[29:16]   last column
[13:0]    first column
========= ==========================================

Run credits. The dispatcher starts with ``RUN_CREDITS`` (256) credits for each
engine, spends one on each run it sends, and gets one back with each cycle of
``disp_credit``. An engine therefore never receives a run it has no room for.

Insertion control. ``cfg_base``, ``cfg_tag``, ``cfg_prior_valid`` and
``cfg_classes`` change only while all four engines are idle and no run or
close request is on its way, and are stable at the engine's port for at least
two cycles before the next run or ``close_req`` arrives. The dispatcher raises
``close_req`` only when all run credits of every engine are back and every
engine reports ``idle``. The engine also waits, after ``close_req``, until its
input register, run buffer, fetch, sweep, pack and write-back are empty
before its scan reads the first directory entry. The scan ends with one count
word on ``out_data`` (kind 1, the engine's protocol errors of the insertion in
[15:0], all other fields 0), and then ``close_done``.

Bank requests. The crossbar accepts every request that has ``req_valid`` high;
``req_ready`` is an early warning, not a handshake. The crossbar lowers it
while fewer than ``REQ_RESERVE`` (3) entries of the engine's request queue are
free. The engine starts a request only while its registered copy of
``req_ready`` is high, so at most two requests follow the fall of
``req_ready``, and the queue never overflows. An assertion in the crossbar
checks this.

Word ``w`` (0 to 3) of the row at offset ``o`` on engine ``e`` is in bank
``{o[2], (w + e) mod 4}`` at address ``{o[9:3], e}``. Segment ``2k`` is in bits
[31:0] of word ``k``, segment ``2k+1`` in [63:32]. A row with ``n`` segments
uses words 0 to ``ceil(n/2) - 1``; the rest are not read or written. The
segment format is count [31:28], last [27:14], first [13:0].

Bank returns. Reads of one engine are granted in order and return in order on
``rsp_valid`` and ``rsp_data``, with no identifier. A read on the engine's
request port in cycle ``t`` returns on its response port in cycle ``t + 5``
when the engine's own crossbar queue holds none of its earlier requests and no
other engine asks for the bank in cycle ``t + 1``, and is captured in the engine's response
register at the end of that cycle, six edges after the request left the port
register. Contention only adds whole cycles. The engine never refuses a
return: it limits its outstanding reads to the room it has for them.

Results. The engine starts with ``RESULT_CREDITS`` (8) credits, spends one on
each word it sends, and gets one back with each cycle of ``out_credit``.

Directory entry: tag [15:5], dense [4], segment count [3:0].

Where requests meet
-------------------

======================================= ===================================================
Case                                    Outcome
======================================= ===================================================
Two engines on one bank in one cycle    Round-robin grant per bank; the other waits. Order
                                        between engines is free, since their addresses differ.
Read and write of one bank word         Only the owning engine uses the word. Its requests
                                        are served in the order issued, so a read after a
                                        write returns the written data.
Run buffer write and sweep read         The write goes first; the read waits a cycle.
Directory fetch and directory write     Issued in row order; a fetch of a row not yet written
                                        back is caught by the in-flight check (returning row).
Threshold or class word behind runs     Applies from the next row start, with no drain.
in flight
Tag word behind runs in flight          ``run_ready`` falls; the runs finish and the close
                                        starts once every engine is empty.
Window base word                        Held until the next tag word's close has ended.
Back-pressure on ``res_ready``          Results wait in the merger's skid buffer, then in the
                                        merger and engine queues; the engines then stop
                                        sweeping and the input stops through the run credits.
                                        Nothing is lost.
Reset in mid-traffic                    Transfers up to the closing edge take place, and
                                        both ports then stay closed until the logic behind
                                        them leaves reset. Everything else in flight is
                                        lost (see Reset).
First cycle after reset                 A word offered when ``run_ready`` first rises
                                        (right after r5) is taken and handled like any
                                        other.
======================================= ===================================================

2K-window derivative
--------------------

``rld_slice_2k`` and its engine ``rld_engine_2k`` hold 2,048 rows in a window.
The slice's ports and everything above hold for them, except the window, the
directory size, two engine port widths and the bank map given here.

Window. The window base is a multiple of 2,048. A run is in the window when
``row[15:11]`` equals the base. Its offset is ``o = row[10:0]``, its engine
``e = o[1:0] ^ o[3:2] ^ o[5:4] ^ o[7:6] ^ o[9:8] ^ {1'b0, o[10]}`` and its
directory index ``o[10:2]``. Each engine holds 512 rows, and its close's healed
records follow in directory index order, 0 to 511.

============= ================================ ============================================
Item          Value used                       Takes effect
============= ================================ ============================================
window base   ``value[15:11]`` (a row address  at the next tag word, after the close
              that is a multiple of 2,048),    of the insertion before it
              ``value[10]`` must be 0 and
              ``value[9:0]`` is ignored
============= ================================ ============================================

A window base word with ``value[10]`` set is dropped and counted as a protocol
error. It changes nothing, so the base in force stays, and so does a base word
already held for the next tag word. Like any dropped word it does not end a
row. For example, base words 0x0800, 0x0BFF and 0x1000 are taken as the bases
of rows 2,048, 2,048 and 4,096, and 0x0C00 and 0x0FFF are dropped.

========================================================== ===================
Word (derivative only)                                     Counter
========================================================== ===================
window base word with ``value[10]`` set                    protocol errors
========================================================== ===================

Ports of the engine. Two widths differ, and the engine keeps 315 signal pins.

========================== ===== ====== ================================================
Port                       Dir   Width  Function
========================== ===== ====== ================================================
cfg_base                   in    5      window base of the open insertion, ``row[15:11]``
req_addr                   out   10     word address in the bank
========================== ===== ====== ================================================

The dispatched run keeps its format, and its row field [47:32] holds the whole
row. The engine takes the directory index from bits [42:34].

Bank map. Word ``w`` (0 to 3) of the row at offset ``o`` on engine ``e`` is in
bank ``{o[2], (w + e) mod 4}`` at address ``{o[10:3], e}``. The segments'
places in a word, and the words that a row uses, are as above. *Ourinhos-RLD
plan*, section 2K-window derivative, works an offset through the map.
