Global route overflow of release 1.7
====================================

Release 1.7 folds the end word's no-prior flag into the mainline RTL
(``adfa9ee``) and rebuilds a new base of all four levels. The engines' layouts
came out as release 1.5's, byte for byte, with the same ``6_final.def`` in
both designs. The tops were first built with the flow of ``bf11ae8``, the main build with
6 threads for the tops, which this record calls the fold build. Like every
release since 1.1, both tops end their global route with gcell edges one track
over the reserve, the own target that ``signoff/pending`` carries. We measured
where the edges lie in each design and tried two changes on them.

Figures before
--------------

The overflow is given twice. "First" is the count after the first global
route, with the repairs still to come, and is the figure that
``signoff/pending`` and ``runs/runs.csv`` record. "End" is the count after the
last repair pass. The slack is the flow's clock slack at global route, at
7.0 ns for ``rld_slice`` and 8.5 ns for ``rld_slice_2k``. Its worst path is
the ``rst_n`` max-delay path, which only the flow times.

================================= ========== ======= ===== ===== =========
Run                               Design     Threads Edges Edges Slack,
                                                     first end   flow
================================= ========== ======= ===== ===== =========
``signoff_20``, release 1.5       slice      6       4     19    +0.176 ns
``signoff_20``, release 1.5       derivative 6       13    6     -0.097 ns
fold build, release 1.7           slice      6       5     17    +0.125 ns
fold build, release 1.7           derivative 6       6     4     +0.072 ns
``r17ref``, release 1.7 unchanged slice      4       2     10    -0.050 ns
``r17ref``, release 1.7 unchanged derivative 4       4     4     +0.148 ns
================================= ========== ======= ===== ===== =========

The count follows the thread count. The same netlist at the same thread count
gives the same database: a rerun of ``signoff_20``'s global route gave its
database again, and two unchanged 4-thread runs of the derivative matched. The
same release 1.7 netlist of the slice, however, gives 5 edges at 6 threads and
2 at 4. A difference of a few edges is therefore a draw, not a cause. Every
edge is one track over the reserve, with free tracks left.

Derivative
----------

Every overflowed edge of the derivative (13 in ``signoff_20``, 6 in the fold
build, 4 in ``r17ref``) is horizontal, with a capacity of 20 to 22, and lies in
the spine centre (x about 1,500 to 1,890 um) level with the middle channel
between the bank columns (y about 1,300 to 1,490 um). The edges lie on
TopMetal1 stripe columns, except seven of ``signoff_20``'s in the gcell column
at x = 1,612.8 to 1,620.0 um, one gcell west of a stripe. The stripes repeat
every 37.8 um, and their via stacks take 5 of the 25 horizontal tracks
(Metal3 and Metal5) in the gcell column that holds them.

Within those 26 gcell rows (187 um), about 475 to 550 east-west wires cross
each stripe column, 19 to 21 a row. A stripe column has about 520 tracks there
and a free column about 650. The rows above and below carry 6 to 15 wires.
Of the 496 nets that cross the die centre in the band, 430 have every pin
inside it: the crossbar's request select (``a221oi_1`` into ``o21ai_1`` into
``u_xbar.bank_wdata`` and ``bank_addr``), the queue heads, the read data and
the return select. The hot box holds 18.5 signal pins per 100 um2, against 4
to 8 beside it. The traffic runs between the two channel mouths and the spine
centre, and every row of the band is near its capacity, so no nearby row can
take a wire.

Released top
------------

The released top's edges are mostly vertical (capacity 19, or 13 under a
stripe) in the spine centre, at x about 980 to 1,220 um and y about 1,390 to
1,520 um. ``signoff_20`` also had two at bank 2's spine-side pin corner
(x about 814 to 835 um, y 1,649 to 1,656 um) and one horizontal edge near
(1,010, 1,290) um. Across the central band over x = 930 to 1,410 um, 1,079 to
1,097 north-south wires cross 66 columns (16.6 a column) against about 1,176
tracks, which is about 92%. A stripe column keeps 13 of its 19 tracks. The
spine east of x = 1,440 um carries only 4.4 wires a column. This is the cause
that ``runs/slice_route.rst`` found in release 1.1: the request and return
selects and the crossbar's fan-out through the central band.

============================ ============================ ============================
Figure                       Derivative                   Released top
============================ ============================ ============================
Edges                        horizontal, capacity 20-22   mostly vertical, capacity 19
                                                          (13 under a stripe)
Where                        x 1,500-1,890, y 1,300-1,490 x 980-1,220, y 1,390-1,520
                             um                           um
Wires across the band        475-550 per stripe column    1,079-1,097 on 66 columns
                             in 187 um                    over 480 um
Tracks for them              about 520 (650 in a free     about 1,176
                             column)
Tracks under a stripe        20 of 25                     13 of 19
============================ ============================ ============================

Attempts
--------

Each attempt was judged at global route at 4 threads against ``r17ref``.
Hold is the flow's worst hold slack, which it gives to two decimals. Stage 4
is the slack of the bank read's stage 4.

================================ ===== ===== ========= ======== ======= ======== ========
Change                           Edges Edges Slack,    Hold,    Hold    Stage 4  Clock
                                 first end   flow      flow     buffers          skew
================================ ===== ===== ========= ======== ======= ======== ========
slice, none                      2     10    -0.050 ns +0.01 ns 986     0.532 ns 0.466 ns
slice, ``o21ai_1`` padded        3     23    -0.377 ns +0.01 ns 399     0.470 ns 0.233 ns
derivative, none                 4     4     +0.148 ns +0.01 ns 481     1.029 ns 0.271 ns
derivative, ``o21ai_1`` padded   10    5     +0.247 ns +0.01 ns 346     1.005 ns 0.281 ns
derivative, band limit 50%       4     4     -0.003 ns +0.06 ns 1,616   0.870 ns 0.385 ns
derivative, band limit 85%       4     4     +0.080 ns +0.01 ns 955     1.192 ns 0.441 ns
================================ ===== ===== ========= ======== ======= ======== ========

The padded slice also had a total negative slack of -1.04 ns in the flow.

Padding. The first attempt padded ``o21ai_1``, which brings four pins in five
sites. That is as dense as the three gates that ``slice_padding.tcl`` already
pads, and it was the one unpadded gate of the hot box. It had to be padded
instance by instance, because padding the master made the locked spare
clusters illegal for the detailed placer. It made the derivative worse and did
not help the released top.

Density limit. The second attempt put a partial placement blockage, a density
limit, over the derivative's band between the bank pairs, and removed it after
global placement. The placer counts the limit against its 0.60 target. At 50%
the band filled to only about 0.27, the wires across each stripe column fell
to 444 to 466, and all but one edge left the band. The count stayed at 4,
however, because the edges moved to the west channel mouth and near bank 4,
and stage 4, skew and the hold buffers all got worse. At 85% the band's wires
did not change (502 to 550 a stripe column). The fill alone does not set
them. Where the registers and selects connect does.

Result
------

Neither attempt was kept, and no script changed. In the derivative about 500
wires cross each stripe column in the 187 um band level with the middle
channel, against 520 tracks there. In the released top about 1,090
north-south wires cross the central band over 480 um, against about 1,180
tracks. The via stacks take 5 of a stripe column's 25 horizontal tracks
(20%) in the derivative, and 6 of the 19 vertical tracks that the reserves
leave in the released top. The choices left each trade a target away. Narrower via stacks or a wider stripe
pitch weaken the grid, and a lower reserve per region only moves the line
that is measured against. The rest would be a different floorplan or select
structure.

The item stays in ``signoff/pending``. In release 1.5, detailed routing and
sign-off's DRC left no violation. Release 1.7's sign-off figures are in
``runs/signoff_21.rst`` and the README.

Not run
-------

Detailed routing, sign-off, the drop, the floorplan check and equivalence
were not run for any attempt, since none reached a clean global route. Each
trial is one draw. The hold buffer counts vary twofold between unchanged
draws (481 to 986), so only large moves in them mean anything. The attempts'
changes were not committed.
