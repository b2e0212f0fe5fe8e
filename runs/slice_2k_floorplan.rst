Floorplan of the 2K-window slice and its route trial
====================================================

The derivative's top ``rld_slice_2k`` (RTL at ``0022ba6``) keeps the engines
in the corners, as the slice of the design above does, but its 1024x64 banks
(784.48 by 336.46 um) no longer fit in two columns of four: that middle band
would be about 1,690 um tall and the die 2,360 by 3,620 um, aspect 1.53. We
therefore put a stacked pair of banks between the two engines of each row and
keep two banks at each edge of the middle band. The engines are the routed
``rld_engine_2k`` of 1,140 by 923 um (``engine_2k_final_1``), through its
views in its own build folder up to placement and its hand-off views from the
clock tree on. All figures are the flow's own, at the slow corner and 8.5 ns,
with ``scan_en`` and ``test_mode`` free.

The arrangement
---------------

==================== ===================================================================
Row, south to north  Content
==================== ===================================================================
South engine row     ``u_engine2`` (R0), banks 7 (at the core edge) and 6 (at the row's
                     inner edge), both MX with their pins up, ``u_engine3`` (MY)
Plain gap            25.78 um
Middle band          Banks 2 (west) and 3 (east), MX, pins up; a 181.40 um channel at
                     each edge that opens onto the spine; banks 0 and 1, R0, pins down
Plain gap            26.42 um
North engine row     ``u_engine0`` (MX), banks 4 (at the row's inner edge) and 5 (at the
                     core edge), both R0 with their pins down, ``u_engine1`` (R180)
==================== ===================================================================

The near bank of each pair faces the spine, so its read-data registers sit at
the spine's edge. The far bank faces the 249.44 um channel inside the pair,
whose wires leave through the gaps of 60.00 and 60.32 um between the pair and
the engines. Every engine's port group lies over the spine, which is
1,615.84 um wide between the middle band's columns, and the floorplan script
stops if one does not.

The sizes come from the LEFs and the row grid (``flow/rld_slice_2k/config.mk``).
The core is two engines, a bank and two 60 um gaps wide, 3,184.80 um on the
0.48 um site grid. Its height is two engine rows, the middle band
(336.46 + 517.86 um, the channel rounded up to whole rows of 3.78 um) and two
gaps of 27 um, 2,755.62 um in 729 rows. With about 20 um all round the die is
3,225 by 2,798 um, aspect 1.15 (the plan estimated 2,820 um with gaps of
40 um).

Word ``w`` of a row of engine ``e`` lies in bank ``{o[2], (w + e) mod 4}``.
Most rows keep their segments in word 0, so banks ``e`` and ``e + 4`` carry
most of engine ``e``'s traffic, one for each value of ``o[2]``. We give each
engine one of them in the middle band's column on its own side and the other
in the pair of its own row: banks 0 and 4 for ``u_engine0`` in the
north-west, 1 and 5 for ``u_engine1``, 2 and 6 for ``u_engine2``, 3 and 7 for
``u_engine3``. The design above follows the same rule from west to east (even
banks west, odd banks east) and splits the halves north and south. Within a
pair both banks serve the row's two engines alike, so the even bank takes the
place next to the spine.

The run input pins lie on the west edge along the west column's channel, where
the capture registers are held beside them, and the result pins on the east
edge along the east column's channel. Clock, reset, ``scan_en``,
``test_mode`` and the chain inputs enter on the south edge in the gap west of
the south pair, the chain outputs in the gap east of it.

The route trial
---------------

Before the floorplan was frozen, ``flow/scripts/slice_2k_route_trial.tcl``
routed the placed top globally with the flow's layers, reserves and diodes,
keeping only the nets that meet a bank, an engine or a pin. Each is followed
away from the block or pin through buffers and inverters and past one other
cell, since the cell on a block pin is mostly placed beside it and the long
wire lies behind it (the read-data and request registers, the run capture
registers, the engine input buffers). Clock nets are left out. It runs on
``3_place.odb`` (``make slice-route-trial VARIANT=_2k``) and writes
``route_trial.rpt`` beside the level's other reports.

It kept 12,425 of 27,577 nets and ended with no overflow, the tightest spot
at 81% of what detailed routing can fill, at the west column's channel mouth.
Wires across each region, counted from the route guides, against the raw
tracks of the layers that run along it (``route_trial.rpt``):

================================= ======== ===== ====== ====== ========
Region                            Width    Wires Tracks Fill   Overflow
================================= ======== ===== ====== ====== ========
South pair, west gap              60.00 um 93    250    37.2 % 0
South pair, east gap              60.32 um 87    250    34.8 % 0
South pair, channel, west end     249.44   141   1,186  11.9 % 0
South pair, channel, east end     249.44   127   1,186  10.7 % 0
North pair, west gap              60.00 um 101   250    40.4 % 0
North pair, east gap              60.32 um 91    250    36.4 % 0
North pair, channel, west end     249.44   126   1,186  10.6 % 0
North pair, channel, east end     249.44   113   1,186  9.5 %  0
West column, channel mouth        181.40   408   862    47.3 % 0
East column, channel mouth        181.40   396   862    45.9 % 0
================================= ======== ===== ====== ====== ========

The gaps are cut beside the near bank, where the far bank's 141 wires and the
south pins all pass. After the reserves of 0.5 on Metal2 and 0.15 on Metal4 a
60 um gap has about 168 usable tracks, so the gaps hold their wires at 55 to
60%. A gap of 40 um would have about 111 and run at 84 to 91% before the clock
tree and repair, which is why we kept the plan's 60 um. The channel mouths run
at about 65% of their usable tracks. The gaps and the mouths hold their wires,
so the first arrangement was frozen and the fallback (the arrangement above
widened to 2,800 by 3,630 um) was not needed.

Logic channels
--------------

A 60 um gap is over the 40 um that a plain channel may have, so the gaps must
hold logic. The floorplan check (``scripts/check_slice_floorplan.tcl``) treats
a gap between an engine and a bank that stand side by side in one row as a
logic channel, along the engine's whole height. It may be up to 70 um wide
(``CHECK_LOGIC_CHANNEL_MAX``) and must hold at least 10 standard cells, fillers
and taps aside (``CHECK_LOGIC_CHANNEL_CELLS``). Every other gap between blocks
is a plain channel and is held to 40 um as before. The design above sets no
``CHECK_LOGIC_CHANNEL_MAX``, so its check is unchanged. At placement the four
gaps hold 60, 43, 36 and 30 cells (beside ``u_engine2``, ``u_engine3``,
``u_engine0`` and ``u_engine1``), mostly repair buffers on the far banks'
wires.

Keeping the gaps to the far banks' wires
----------------------------------------

In the first placement (``slice_2k_place_1``) global placement put cells of
the merger's queues into the upper part of the gap beside ``u_engine2``,
since their inputs come from the engine's result ports at the gap's corner.
After the global route the gap held 48 of them and the south pair's area 98. That global route
(``slice_2k_grt_1``) overflowed by 606 tracks on 301 gcell edges, all but 2
tracks at the top of the two south gaps (y of 800 to 1,000 um), with 18 to 27
wires against 13 to 19 tracks a gcell column. The nets on those edges were
mostly the merger's queue data, the far bank's request data and the chain
inputs.

The floorplan script now puts soft blockages over the four gaps and the two
pair channels, and ``slice_2k_release.tcl`` removes them right after global
placement, so that the repair can still put repeaters there. In
``slice_2k_place_2`` the merger's queues stay in the spine and the global
route ends with 3 overflowed tracks (``slice_2k_grt_2``).

The clock tree
--------------

The clock hooks of the design above hang each group of engine or bank clock
pins on an early branch from the trunk. Here the clock pins of the two
engines of a row lie 1,250 um apart and those of the two banks of a pair
586 um, beyond the 400 um within which pins share a branch, so there are ten
branches against six. On this placement the tree builder left a single trunk
net of the clock's own sense ahead of the delay line, and a net may drive 8
loads, so the hook stopped::

   [ERROR FLW-0179] no trunk net can take the branch of u_bank5.u_sram

With ``CLOCK_EXTRA_TAPS = 2`` the hook puts two ``buf_16`` beside that net's
driver, and their outputs take branches as trunk nets do. The engines' and
banks' landings after the last pass, against their aims:

======================== ======================= =========================
Pins                     From the aim, tree step At global route, against
                                                 the register mean
======================== ======================= =========================
Engines 0 to 3           -0.056 to -0.001 ns     -0.179 to -0.029 ns
Banks 0 to 3             +0.004 to +0.009 ns     1.120 to 1.135 ns ahead
Banks 4 to 6             -0.076 to +0.003 ns     1.159 to 1.260 ns ahead
Bank 7                   -0.238 ns               1.433 ns ahead
======================== ======================= =========================

At global route the top registers see the clock at 2.497 ns on average, all
20,914 registers at 2.399 ns with 0.303 ns of skew, through 719 tree cells.
A delay line kept at or above the latest engine was also tried and dropped:
it helped one placement and left banks up to 0.57 ns early on another.

Timing and congestion
---------------------

==================================== ================ ================ ================ ================
Figure                               slice_2k_place_1 slice_2k_grt_1   slice_2k_place_2 slice_2k_grt_2
==================================== ================ ================ ================ ================
Gaps kept out of global placement    no               no               yes              yes
Worst setup slack                    -0.52 ns         +0.84 ns         -0.12 ns         +0.60 ns
Total negative slack                 -0.68 ns         0                -0.32 ns         0
Worst hold slack                     -0.34 ns         +0.03 ns         -0.33 ns         +0.02 ns
Global route overflow                                 606 tracks,                       3 tracks,
                                                      301 edges                         3 edges
Cells besides the macros                                               26,371           28,838
Cell area besides the macros         581,002 um2      615,358 um2      583,596 um2      620,240 um2
Core used, macros included           78.6 %           79.0 %           78.7 %           79.1 %
==================================== ================ ================ ================ ================

The worst setup path at placement runs from ``rst_n`` through the reset
bypass into ``u_engine1/rst_n``, under the 4.0 ns bound and the engine's
1.98 ns of setup, over about 2.9 mm from the south edge. It exists only in the
flow's mode, since ``func`` holds ``test_mode`` at 0 and ``shift`` bounds the
reset by 20 ns. Hold at placement is the SRAM input hold before the early
bank clock. At global route the worst setup path is that reset path again at
+0.60 ns, and the shortest period of the clock's own paths is 7.34 ns. Hold
ends at +0.02 ns on ``run_valid``, under the repair's margin of 0.1 ns, which
the ECO's target is there for.

Worst setup slack of each bank-read stage (``3_bank_stages.rpt`` to
``5_bank_stages.rpt`` of ``slice_2k_place_2``):

====== ===================================== ========= ========= =========
Stage  Path                                  Placed    Tree      Global
                                             (ideal)             route
====== ===================================== ========= ========= =========
1      engine port register to request queue +4.559 ns +4.592 ns +4.750 ns
2      arbitration to bank request register  +1.801 ns +2.662 ns +2.580 ns
3      bank request register to SRAM pins    +4.835 ns +3.290 ns +3.718 ns
4      SRAM access to read-data register     +0.234 ns +1.202 ns +1.157 ns
5      read-data register to return register +4.196 ns +3.908 ns +4.374 ns
6      return register to engine response    +5.686 ns +4.783 ns +5.159 ns
====== ===================================== ========= ========= =========

Stages 3 to 5 by bank at global route:

==== ========== =========== ============= ===========
Bank Place      Stage 3     Stage 4       Stage 5
==== ========== =========== ============= ===========
0    column W   +4.513 ns   +1.150 ns     +4.588 ns
1    column E   +4.658 ns   +1.208 ns     +4.676 ns
2    column W   +4.772 ns   +1.174 ns     +4.564 ns
3    column E   +5.138 ns   +1.211 ns     +4.364 ns
4    pair N     +5.079 ns   +1.170 ns     +4.516 ns
5    pair N     +3.881 ns   +1.189 ns     +4.449 ns
6    pair S     +5.248 ns   +1.324 ns     +3.788 ns
7    pair S     +3.729 ns   +1.477 ns     +4.163 ns
==== ========== =========== ============= ===========

Stage 4 keeps 1.15 ns or more at every bank, as the plan expected (about
1.1 ns with the banks 1.0 ns early). The far banks 5 and 7 have the least of
stage 3, 3.7 to 3.9 ns, and stage 3's hold into the SRAM pins is +0.245 ns or
more over the flow's two corners.

The 3 overflowed edges are each one track over the reserve, with free tracks
left: two in the middle of the spine at about (1,730, 1,320) and
(1,955, 1,340) um, on the crossbar's queue heads and read data, and one at the
corner of bank 0's pin row on the west channel's mouth. They are of the kind
that the design above signed off with. More rounds of the global router gave
6 tracks, and a placement density of 0.50 gave 5 tracks with 0.17 ns less
setup, so neither was kept. Detailed routing and the ECO were not run, since
the global route does not end without overflow.

Not run
-------

Detailed routing, the ECO, sign-off, flat timing, the static drop, the
equivalence check and the scan shift test were not run on the derivative's
top. All timing rests on placement or global-route estimates and on the
engine's timing views, and the SRAM figures on the kit's views. The clock tree
and everything after it used the engine's hand-off views, placement the views
in the engine's build folder. The per-bank figures come from a session on the
global-route database that is not part of the flow.

The gaps beside far bank 5 carry no wire in the route trial and hold no cell
at placement, about 20,000 um2 on each side, since the engines are as tall as
the pair. A 60 um gap there is a plain channel in all but name, and the check
passes it only because it counts cells over the engine's whole height.
