Ourinhos-RLD integration notes
==============================

The slice is delivered as one hard block of 2,360 by 2,830 um in IHP SG13G2,
with its four engine partitions and eight segment banks inside. It has one
clock, one asynchronous reset, a run input stream on the west edge, a result
stream on the east edge, and its clock, reset and test pins on the south edge.
The ASIC carries two slices, one for each device under test. They share no
signal and can be placed and timed apart.

The behaviour at the ports is specified in *Interface of the slice and the
engine*. These notes give what the chip needs around the block: the port
budgets, the clock and reset, the scan hook-up, the supply pins and the views.

Ports
-----

The budgets are the time outside the slice, counted from the mean clock arrival
at the slice's registers. They apply in the functional mode ``func`` at 8.5 ns,
apart from the scan ports, which are timed in ``shift``. The minimum delay of every port is 0 ns. Inputs are assumed to be driven by a cell
of the strength of ``sg13g2_buf_2``.

============== ===== ====== ====== ===================== ============
Port           Dir   Width  Edge   Budget outside        Load
============== ===== ====== ====== ===================== ============
run_valid      in    1      West   5.5 ns input delay
run_data       in    64     West   5.5 ns input delay
run_ready      out   1      West   5.5 ns output delay   50 fF
res_valid      out   1      East   3.8 ns output delay   20 fF
res_data       out   64     East   3.8 ns output delay   20 fF
res_ready      in    1      East   3.8 ns input delay
clk            in    1      South  see Clock
rst_n          in    1      South  asynchronous
scan_en        in    1      South  constant in each mode
test_mode      in    1      South  constant in each mode
scan_in        in    20     South  10 ns input delay in
                                   ``shift``
scan_out       out   20     South  10 ns output delay in  20 fF
                                   ``shift``
============== ===== ====== ====== ===================== ============

The run and result pins sit within the 60 um central band of their edge, next
to the registers that capture or drive them. ``run_ready``, ``res_valid`` and
``res_data`` come straight from registers, and ``run_ready`` does not depend on
``run_valid`` in the same cycle. ``res_ready`` goes through a buffer tree to the
enables of the result skid buffer. The margins inside the slice are derived in
*Ourinhos-RLD plan*, section Clock and reset. The exact pin positions and layers
are in the LEF view.

The slice routes its signals on Metal1 to Metal5 and its supplies on Metal5,
TopMetal1 and TopMetal2 across the whole outline, so chip wires must go around
it.

Clock
-----

``clk`` is 8.5 ns (117.6 MHz) in ``func`` and 40 ns (25 MHz) in ``shift``. The
slice is constrained with 0.25 ns of setup and 0.05 ns of hold uncertainty and
with 5% OCV. Setup is timed at the slow corner (1.08 V, 125 C), and hold at the
slow and the fast corner.

The slice's own tree runs from the south pin to a root in its middle. Its
insertion delay is part of the Liberty view's arcs, which are timed from the
``clk`` pin. Because the budgets count from the mean arrival at the slice's
registers, the chip's tree should reach the ``clk`` pin earlier than its own
registers by that delay. The port registers of the slice then line up with the
registers of the compare block and of the DMA block.

Reset
-----

``rst_n`` is asynchronous and active low, and can fall and rise at any time.
The slice synchronizes its release with two stages and resets everything it
holds except the SRAM contents. While it is in reset and for two cycles after,
``run_ready`` and ``res_valid`` are low. The full behaviour, including the
first cycle after reset, is in *Interface of the slice and the engine*, section
Reset. In test, ``test_mode`` bypasses the synchronizer, and ``rst_n`` then
acts directly.

Scan
----

Scan is full, with mux-D scan flip-flops and clock gates whose test enable is
``scan_en``. There are 20 chains. In ``shift`` both ``scan_en`` and
``test_mode`` are 1, and in ``func`` both are 0.

============== ======================= ==============
Chains         Inside                  Length
============== ======================= ==============
``4e`` to      engine ``e`` (0 to 3)   about 750
``4e + 3``
16 to 19       top level               about 650
============== ======================= ==============

The lengths are estimates until the chains are stitched. One load takes about
30 us at 25 MHz. The chip's test controller can drive the 20 chains in parallel
or join them into longer ones outside the slice.

``test_mode`` holds the SRAM enables off, so the memories are neither written
nor tested by scan. Their built-in self-test ports are tied off inside the
slice and are not brought out.

Supply
------

The slice has one supply, ``VDD``, and one ground, ``VSS``. The SRAM array
supply is joined to ``VDD`` inside. The supply pins are the TopMetal2 straps of
the top grid, and the LEF view gives their positions. The chip grid must meet
these straps on TopMetal2.

The slice keeps the static drop from its TopMetal2 pins to any cell within 3%
of the supply on each rail, 1.5% in the top grid and 1.5% in each engine. The
drop of the chip grid up to those pins is the chip's own and is not part of this
figure.

Views
-----

The views are built from a clean checkout, and none is committed.

================ ===============================================================
View             Content
================ ===============================================================
GDS              Full layout, engines and SRAMs merged
LEF              Outline, pins and obstructions for the chip's placement and routing
Liberty          Timing model of the ports, at the slow, typical and fast corners
Netlist          Verilog of the routed slice, with the engines as their own modules
SPEF             Parasitics of the top and of each engine, at each corner
SDC              Constraints of ``func`` and ``shift``
================ ===============================================================

The Liberty view times the ports only. For chip sign-off the slice should be
timed flat, from the netlist and the SPEF of each level, as the slice itself is
signed off. Note that the kit's fast SRAM view is characterized at -55 C, while
the cell library's fast corner is at -40 C. The fast corner pairs the two as
they are.

The slice is timed in one orientation, with the run input on the west. Its own
timing does not change with orientation, but a copy placed MY has its run input
on the east edge and its results on the west, and the chip's wires and budgets
must be laid out for that.
