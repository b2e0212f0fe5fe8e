Power recovery of release 1.2
=============================

Release 1.2 takes power out of the slice without changing its function. Every
change is measured against the breakdown below, which splits each level's
sign-off power by unit, and against the clock figures of the flat timing run.

Release 1.1, before
-------------------

The figures come from the sign-off folders of run ``signoff_5``
(``build/signoff/rld_engine`` and ``build/signoff/rld_slice_eco``), which gave
SIGNOFF PASS at both levels. Power is sign-off's, at the typical corner on
the bench's workload. The tables were made by::

   make power-breakdown POWER_TOP_SIGNOFF=build/signoff/rld_slice_eco

The script takes the groups from ``report.json`` and the units from the
instance table (``power/instances.tsv``), by instance name and, for SRAMs and
clock gates, by cell. At the top, each engine copy counts at the engine run's
own power. The script fails when a file or column is missing, when a row's
parts do not add up to its total, when instances above 0.001 mW match no
rule, or when the units, the groups or the columns differ from ``report.json``
by more than 0.001 mW. The first version of the rules left the tree cells
unassigned (``clkbuf_0_clk`` and the like did not match ``clkbuf_\d+``), and
the script stopped with ``4.8115 mW, match no rule``. It also fails on the top
when the engine's folder is not given.

Groups, from ``report.json``. At the top, internal, switching and leakage
leave out the engine copies, while macro holds them.

============== =========== ===========
Group          Engine, mW  Slice, mW
============== =========== ===========
Clock          4.819       8.431
Sequential     11.071      17.481
Combinational  0.576       1.726
Macro          0.514       68.677
Leakage        0.004       0.010
Internal       13.729      22.169
Switching      3.246       6.218
Total          16.980      96.316
============== =========== ===========

Engine, by unit:

================================== ====== ======== ======
Unit                               Cells  mW       Share
================================== ====== ======== ======
``u_bank_port``                    901    3.508    20.7%
``u_row_ctrl``                     1,390  3.167    18.7%
``u_run_queue``                    792    2.270    13.4%
``u_sweep``                        195    0.827    4.9%
``u_pack``                         239    0.425    2.5%
``u_result_out``                   681    0.745    4.4%
Engine's own registers             27     0.129    0.8%
Logic without a unit name          10,016 0.242    1.4%
Clock gates                        3      0.008    0.0%
Clock tree, leaf buffers           501    3.260    19.2%
Clock tree, other buffers          208    1.552    9.1%
Repair (rebuffer, fanout,          2,810  0.222    1.3%
load_slew, remap, hold)
Port buffers                       295    0.110    0.6%
SRAM macros                        2      0.514    3.0%
Total                                     16.980
================================== ====== ======== ======

Slice, by unit:

================================== ====== ======== ======
Unit                               Cells  mW       Share
================================== ====== ======== ======
Dispatcher (``u_dispatch``)        504    2.619    2.7%
Crossbar, request queues           1,288  5.830    6.1%
Crossbar, bank request registers   600    3.230    3.4%
Crossbar, read-data registers      512    2.374    2.5%
Crossbar, return registers         260    1.390    1.4%
Crossbar, others                   104    0.526    0.5%
Bank wrappers (ties)               1,656  0.000    0.0%
Merger (``u_merge``)               2,364  1.498    1.6%
Reset synchronizer                 3      0.013    0.0%
Engine input buffers and ties      660    0.274    0.3%
Logic without a unit name          10,805 0.483    0.5%
Clock gates                        35     0.072    0.1%
Clock tree, bank branch buffers    8      0.117    0.1%
Clock tree, leaf buffers           761    5.279    5.5%
Clock tree, other buffers          601    2.963    3.1%
Repair (rebuffer, fanout,          7,059  0.893    0.9%
load_slew, max_cap, remap, hold)
Port buffers                       141    0.075    0.1%
SRAM macros                        8      0.758    0.8%
Engine copies                      4      67.919   70.5%
Total                                     96.316
================================== ====== ======== ======

The crossbar's registers are split by name: the request queues are
``g_queue``, ``head``, ``head_valid`` and ``eng_req_ready``, the bank request
registers ``bank_read``, ``bank_write``, ``bank_addr`` and ``bank_wdata``,
the read-data registers ``read_data`` and the return registers
``eng_rsp_data`` and ``eng_rsp_valid``. The owners, ``read_pending``,
``return_select`` and the arbiters are the others. Synthesis gives its
combinational cells numbers in place of names (``_14107_``), so that logic is
a line of its own and the unit lines hold registers, ties and named cells.

Flip-flops
~~~~~~~~~~

The script traces each flip-flop's clock up the netlist of the layout, through
buffers and inverters, to a clock gate or to the clock port. A flip-flop on an
ungated clock takes about 4 to 6 uW, most of it the clock pin's internal
power, whether its data moves or not. A gated one takes 0.03 to 1.3 uW in the
queues whose gates are mostly closed.

================================== ===== ========= ========= ======
Clock from                         Count 10%, uW   90%, uW   mW
================================== ===== ========= ========= ======
Engine, ungated                    2,277 3.874     5.091     10.267
``u_pack`` gate                    213   1.539     2.617     0.425
``u_result_out.u_queue`` gate      512   0.486     0.589     0.281
``u_row_ctrl.u_priors`` gate       512   0.169     0.204     0.098
Top, ungated                       3,388 4.035     5.488     16.600
``u_merge.g_queue`` gates          2,048 0.041     0.562     0.481
``u_merge`` merge gate             64    2.244     3.973     0.184
``u_merge`` output gate            64    2.182     3.914     0.184
``u_merge`` skid gate              64    0.001     1.172     0.032
================================== ===== ========= ========= ======

The ungated flip-flops take 10.3 of the engine's 16.98 mW and 16.6 of the
top's own 28.4 mW. The packer's gate and the merger's merge and output gates
are open in most cycles of the workload, so their flip-flops sit between the
two ranges.

Clock tree
~~~~~~~~~~

``make flat-timing`` now also measures the clock tree in its ``func`` session
at the slow corner (``scripts/flat_clock.tcl``). It walks the tree from the
``clk`` port through buffers, inverters and clock gates into the four
engines, counts the tree cells of each level, and takes the arrival at every
register clock pin of both levels, SRAMs and clock gates left out. The mean
is nominal, with the session's 5% derates removed at its end, as in sign-off's
``clock_latency_ns``. A run is a series of tree cells that each drive a
single sink. Runs on the trunk, between the ``clk`` pin and the first cell
with two sinks, are not counted, because the trunk may carry delay shared by
every register. The limits are make variables. The run was::

   make flat-timing FLAT_TOP_SIGNOFF=build/signoff/rld_slice_eco \
     FLAT_ENGINE_SIGNOFF=build/signoff/rld_engine FLAT_THREADS=3 FLAT_DIR=build/flat_clock

========================================= ========== ========== ===========
Figure, slow corner                       Release    Release    Check
                                          1.1        1.2 limit
========================================= ========== ========== ===========
Top tree buffers and inverters            1,370      700        fails
Mean arrival, all 19,684 registers        2.969 ns   2.60 ns    fails
Least and greatest arrival                2.842,     none       reported
                                          3.208 ns
Skew over all registers                   0.366 ns   none       reported
Longest run below the trunk, top          12 cells   2          fails
Depth at the top registers                31 to 33   none       reported
Engine tree buffers and inverters, each   709        none       reported
Depth at the engine registers             38 to 41   none       reported
========================================= ========== ========== ===========

::

   nominal      19684    2.969    2.842    3.208    0.366
   late         19684    3.118    2.984    3.369    0.384
   top          1370      803       567      5628     31  31.77     33      1     12  u_dispatch.capture_word[11]$_DFF_PP0_/CLK
   u_engine0     709      455       254      3514     38  38.85     41      0     10  u_engine0/u_row_ctrl.marked[130]$_DFFE_PN0P_/CLK
   FAIL func slow: mean clock arrival at the registers 2.969 ns, limit 2.60 ns
   FAIL func slow: 1370 clock buffers and inverters at the top, limit 700
   FAIL func slow: a run of 12 single-sink clock cells below the trunk at the top (u_dispatch.capture_word[11]$_DFF_PP0_/CLK), limit 2
   flat timing: FAIL, 3 items

The top's 1,370 tree cells are 803 buffers and 567 inverters, which is the
count of ``clkbuf`` cells in the breakdown plus the eight bank branch buffers.
The 1,821 of the plan was counted on an earlier routed top
(``slice_route_3``). The plan's 2.954 ns is sign-off's mean over the top's own
registers, and the flat mean over every register of both levels is 2.969 ns.

The chains that wait for the engines do not sit at the leaves. Every leaf
buffer drives several registers (a single-sink run of at most 1 at the leaf),
and the chains lie in the middle of the tree. On the path to
``u_xbar.read_data[5]``, ten inverters carry the trunk. Below the first
branch come runs of three single-sink cells (levels 11 to 13), seven (15 to
21), two (23 and 24) and two (26 and 27), and then three branching levels and
the leaf.
The engines' runs in the table count the top's cells above each engine pin
as well.

With the limits loosened on the command line
(``CLOCK_TOP_CELLS_MAX=1400 CLOCK_ARRIVAL_MAX_NS=3.00 CLOCK_RUN_MAX=12``) the
same sessions end in ``flat timing: PASS``. A folder of sessions without the
clock lines fails with ``func slow: the clock figures are missing``. Setup
and hold of every session are those of the run without the clock script
(+0.770 ns setup and +0.183 ns hold in ``func`` at the slow corner).

Not checked
~~~~~~~~~~~

The flip-flops are grouped by the netlist of the layout, and the unnamed
logic is not traced to a unit. Power is that of the typical corner only, as
sign-off reports it. The existing per-level means of the flat report still
count the SRAM clock pins among the registers (5,636 at the top against the
walk's 5,628), because the session reads no LEF and the timer marks no
macro. Those means feed the port budget margins, and they were left as they
are. No doctored layout was timed, and the clock figures were taken at the
slow corner alone.

Release 1.2, after
------------------

The figures come from the sign-off folders of run ``signoff_8`` (``make
signoff`` at ``22df981``), which gave SIGNOFF PASS at both levels, and from
``make power-breakdown``, which that run made. Power is sign-off's, at the
typical corner on the same workload (78,421 ns of the bench's ``workload``
case).

=============================================== ========== =========== =========
Target                                          Release    Release 1.2 Run
                                                1.1
=============================================== ========== =========== =========
Slice power with its engines, at most 86.7 mW   96.32 mW   59.74 mW    signoff_8
Engine power                                    16.98 mW   9.19 mW     signoff_8
Engine clock insertion, slow, at most 1.40 ns   1.968 ns   1.133 ns    signoff_8
Engine clock skew, slow, at most 0.15 ns        0.090 ns   0.139 ns    signoff_8
Top tree buffers and inverters, at most 700     1,370      490         signoff_8
Longest run of single-load cells below the      12         2           signoff_8
trunk
Mean arrival at all registers, slow, at most    2.969 ns   1.972 ns    signoff_8
2.60 ns
Skew over all registers, slow                   0.366 ns   0.362 ns    signoff_8
=============================================== ========== =========== =========

The first four figures are sign-off's (goals ``power_mw``,
``clock_latency_ns`` and ``clock_skew_ns``), the others those of the flat
timing run (``make flat-timing``), whose verdict fails above the limits.

Groups, from ``report.json``:

============== ========= ========= ========= =========
Group          Engine,   Engine,   Slice,    Slice,
               1.1 (mW)  1.2 (mW)  1.1 (mW)  1.2 (mW)
============== ========= ========= ========= =========
Clock          4.819     5.450     8.431     12.176
Sequential     11.071    2.817     17.481    8.523
Combinational  0.576     0.495     1.726     1.700
Macro          0.514     0.431     68.677    37.344
Leakage        0.004     0.004     0.010     0.011
Internal       13.729    6.151     22.169    16.317
Switching      3.246     3.039     6.218     6.641
Total          16.980    9.194     96.316    59.744
============== ========= ========= ========= =========

The slice saves 36.6 mW, 38%. The engines give 31.1 mW of it (7.79 mW
each) and the top's own cells 5.4 mW. The saving is in the flip-flops: the
sequential group fell from 11.07 to 2.82 mW in the engine and from 17.48 to
8.52 mW at the top, because 3,169 of an engine's 3,514 flip-flops and 4,339
of the top's 5,628 now sit behind gates that open in a few percent of the
cycles. The clock group rose at both levels. The gate copies are clock
cells (1,133 in an engine, 1,472 at the top, 2.3 and 3.2 mW), and the top's
smaller tree drives them and the free flip-flops with larger buffers, so the
top's tree buffers take 8.9 mW against 8.4 mW before. The plan's lever T6,
3 to 4.5 mW from the top tree, was not found: the tree lost 880 cells and
none of its power. The engine tree took 3.0 mW against 4.8 mW.

Engine, by unit:

================================== ====== ======= ====== =======
Unit                               1.1             1.2
                                   Cells  mW      Cells  mW
================================== ====== ======= ====== =======
``u_bank_port``                    901    3.508   892    0.368
``u_row_ctrl``                     1,390  3.167   1,390  0.467
``u_run_queue``                    792    2.270   802    0.494
``u_sweep``                        195    0.827   197    0.815
``u_pack``                         239    0.425   237    0.395
``u_result_out``                   681    0.745   683    0.290
Engine's own registers             27     0.129   27     0.128
Logic without a unit name          10,016 0.242   4,817  0.219
Clock gates and copies             3      0.008   1,133  2.323
Clock tree, leaf buffers           501    3.260   216    1.990
Clock tree, other buffers          208    1.552   33     0.997
Repair buffers                     2,810  0.222   2,541  0.158
Port buffers                       295    0.110   295    0.119
SRAM macros                        2      0.514   2      0.431
Total                                     16.980         9.194
================================== ====== ======= ====== =======

Slice, by unit:

================================== ====== ======= ====== =======
Unit                               1.1             1.2
                                   Cells  mW      Cells  mW
================================== ====== ======= ====== =======
Dispatcher (``u_dispatch``)        504    2.619   501    1.528
Crossbar, request queues           1,288  5.830   1,288  2.089
Crossbar, bank request registers   600    3.230   600    0.473
Crossbar, read-data registers      512    2.374   512    2.365
Crossbar, return registers         260    1.390   260    0.130
Crossbar, others                   104    0.526   104    0.434
Merger (``u_merge``)               2,364  1.498   2,364  1.491
Reset synchronizer                 3      0.013   3      0.013
Engine input buffers and ties      660    0.274   664    0.319
Logic without a unit name          10,805 0.483   8,643  0.456
Clock gates and copies             35     0.072   1,472  3.238
Clock tree, early branches         8      0.117   31     0.799
Clock tree, trunk delay            0      0.000   2      0.029
Clock tree, leaf buffers           761    5.279   389    6.030
Clock tree, other buffers          601    2.963   68     2.081
Repair buffers                     7,059  0.893   7,598  0.839
Port buffers                       141    0.075   138    0.086
SRAM macros                        8      0.758   8      0.570
Engine copies                      4      67.919  4      36.774
Total                                     96.316         59.744
================================== ====== ======= ====== =======

Flip-flops on the free clock take 3.8 to 7.6 uW each as before (345 in an
engine for 1.65 mW, 1,289 at the top for 6.16 mW). The largest remaining
groups are the crossbar's read-data registers (512 flops, 2.37 mW), which
stay free so that the flow finds them at the bank pins, and the queue heads
(328 flops), whose load condition holds in almost every cycle.

Not checked: power at any corner but the typical one, glitch power (the
activity comes from a simulation without cell delays), and the energy of a
workload other than the bench's.
