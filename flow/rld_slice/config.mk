# Slice top level rld_slice: four placements of the engine partition and eight segment banks

export DESIGN_NAME = rld_slice
export DESIGN_NICKNAME = rld_slice
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# The engine comes in as the hardened block of its own flow: its abstract,
# and one timing view per corner from the routed engine's extracted
# parasitics, as its hand-off gives them.
ENGINE_VIEWS ?= $(PROJECT_DIR)/build/rld_engine/results/ihp-sg13g2/rld_engine/base
ENGINE_TIMING ?= $(PROJECT_DIR)/build/handoff/rld_engine
export ADDITIONAL_LEFS += $(ENGINE_VIEWS)/rld_engine.lef
export ADDITIONAL_SLOW_LIBS += $(ENGINE_TIMING)/rld_engine_slow.lib
export ADDITIONAL_FAST_LIBS += $(ENGINE_TIMING)/rld_engine_fast.lib
export ADDITIONAL_GDS += $(ENGINE_VIEWS)/../eco/6_final.gds

# The hooks find the engines and the banks by their masters.
export ENGINE_MASTER = rld_engine
export BANK_MASTER = $(SRAM_MACROS)

# synthesis, with rld_engine left to its timing view
SLICE_RTL ?= $(addprefix $(PROJECT_DIR)/rtl/, rld_pkg.sv rld_clock_gate.sv rld_reset_sync.sv \
  rld_bank_sram.sv rld_queue.sv rld_rr_arbiter.sv rld_dispatch.sv rld_xbar.sv rld_merge.sv \
  rld_slice.sv)
export VERILOG_FILES = $(SLICE_RTL)
export SDC_FILE = $(PROJECT_DIR)/constraints/rld_slice.sdc
export CONSTRAINTS_FILE = $(SDC_FILE)

# Floorplan. The core is two engines and a 40 um gap wide. Its height follows
# the engine's abstract: two engine rows, the middle band of 1,109.88 um (four
# bank rows, two channels and the central band on the row grid) and two plain
# gaps of 27 um, rounded up to whole rows of 3.78 um. The die adds about 20 um
# all round.
ENGINE_HEIGHT := $(shell awk '$$1 == "SIZE" { print $$4; exit }' $(ENGINE_VIEWS)/rld_engine.lef 2>/dev/null)
ifeq ($(ENGINE_HEIGHT),)
$(error no engine abstract in $(ENGINE_VIEWS))
endif
CORE_TOP := $(shell awk 'BEGIN { rows = (2 * $(ENGINE_HEIGHT) + 1109.88 + 54) / 3.78; \
  if (rows > int(rows)) rows = int(rows) + 1; printf "%.2f", 22.68 + rows * 3.78 }')
export CORE_AREA = 20.16 22.68 2340.00 $(CORE_TOP)
export DIE_AREA = 0 0 2360 $(shell awk 'BEGIN { printf "%.0f", $(CORE_TOP) + 20 }')
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_floorplan.tcl

# The channels beside the bank pins hold the read-data registers and the
# request wiring, so the placer keeps only 10 um off each macro for pin access
# in place of the platform's 40 um.
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(FLOW_SCRIPTS)/slice_pdn.tcl

# The reset synchronizer's first stage stays a plain flop, so that no chain
# passes through it.
export SCAN_KEEP_PLAIN = u_reset_sync.stage1*

# placement. The top's flops are shared out to balance all 20 chains, which
# takes the engine's count of scan flops, from its latest netlist.
ENGINE_NETLIST := $(lastword $(wildcard $(ENGINE_VIEWS)/3_place.v $(ENGINE_VIEWS)/6_final.v))
export ENGINE_SCAN_FLOPS := $(shell grep -c '^ *sg13g2_sdf' $(ENGINE_NETLIST) 2>/dev/null)
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/slice_scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_pins.tcl
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/slice_hold.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/slice_release.tcl
# The top's gates are the engine's cell, sg13g2_slgcp_1, split to at most 8
# clock pins. At 30 fF of estimated load the run capture gates reached 147 ps
# at the typical corner; the grade's limit is 135 ps, which about 25 fF meets.
export CLOCK_GATE_SINKS = 8
export CLOCK_GATE_LOAD = 25
export CLOCK_GATE_WIRE_CAP = 0.2
export PLACE_DENSITY = 0.60

# Spare cells: 32 clusters of 14 cells, set before the stitch so that every
# spare flop is on a chain. Eight go over the crossbar's queues in the spine,
# four each beside the dispatcher and the return select, eight over the
# merger, and one in the channel in front of each bank, 40 um from its pins,
# clear of the read-data registers that are held beside them.
export SPARE_CLUSTERS = 32
export SPARE_GROUPS = u_xbar.g_queue* 8 u_dispatch.* 4 u_xbar.g_return* 4 u_merge.* 8
export SPARE_CHANNEL_DEPTH = 40
export SPARE_MACRO_HALO = $(MACRO_PLACE_HALO)
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/slice_place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/slice_placed.tcl

# targets of the floorplan check, at placement. Bank rows run north to
# south, each as its orientation and its banks from west to east.
CHECK_SCRIPT = check_slice_floorplan.tcl
export CHECK_ASPECT_MAX = 1.3
export CHECK_MACROS = 12
export CHECK_ENGINE_ORIENT = u_engine0:MX u_engine1:R180 u_engine2:R0 u_engine3:MY
export CHECK_BANK_MASTER = $(SRAM_MACROS)
export CHECK_BANK_ROWS = R0:0,1 MX:2,3 R0:6,7 MX:4,5
export CHECK_CHANNEL_MAX = 40
export CHECK_PIN_SIDES = run_* left res_* right clk bottom rst_n bottom scan_* bottom test_mode bottom
export CHECK_TOP_LAYER = Metal5
export CHECK_SPARE_CLUSTERS = $(SPARE_CLUSTERS)
export CHECK_SCAN_CHAINS = 20

# The top times the engines by their views, so a path from an engine output
# through the top's logic reads the slack of the whole cycle, while the
# engine's budget leaves the top only its own share. The setup margin makes
# the repair size the top's part of those paths as well: at 8.5 ns the idle
# path to the tag register used 5.74 ns of its 5.5 without it, 5.55 ns with a
# margin of 1.5 ns, and 4.16 ns with 2.5 ns. At 7.0 ns a share of 4.55 ns
# needs about 1.2 ns of whole-cycle slack on close_req, so 2.0 ns serves.
export SETUP_SLACK_MARGIN = 2.0

# Clock tree. The common settings keep the leaves to the fanout limit of 8.
# The tree builder places the trunk buffers of this die best by itself: a
# buffer distance makes it repeat the clock every 151 um, which took the tree
# from 925 to 1,743 buffers and from 10 to 31 levels. The hooks build the
# tree for the top registers alone and hang the engines and banks on early
# branches, with a shared delay above the register tree.
export CTS_BUF_DISTANCE =
# The tree is built on the port's net alone, so that the split gates drive
# their registers with no buffer below them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -clk_nets clk \
  $(SLICE_CTS_TOOL_ARGS)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/slice_cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/slice_cts_post.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/slice_grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/slice_grt_post.tcl

# Equivalence, once in each value of test_mode. With test_mode left free the
# registers that reset to 1 cannot be paired, because test_mode then switches
# every clear between the reset synchronizer and rst_n. scan_en stays at 0 in
# both, since the netlist shifts its chains where the RTL has none.
EQUIVALENCE_CONSTANTS = scan_en=0 test_mode=0
# The copies of a split clock gate have no partner in the RTL and power up
# free, so the proof starts from a reset. The synchronizer takes three edges to
# pass rst_n to the clears and the port registers, so the reset is held for six.
EQUIVALENCE_RESET = rst_n=0
EQUIVALENCE_RESET_CYCLES = 6
EQUIVALENCE_TEST_CONSTANTS = scan_en=0 test_mode=1

# Hold on the top's own paths read 0.025 ns above the flow's figure at
# sign-off at 8.5 ns, but the run inputs read 0.012 ns below it at sign-off
# and 0.026 ns below it in flat timing on the grade's first layout (flow
# 0.070, sign-off 0.058, flat 0.044 ns). The routed database is repaired to
# 0.10 ns so that the grade's 0.050 ns holds at both.
export ECO_HOLD_TARGET = 0.10
# Engine pins, against the figures that the routed engine's constraints give
# each port (runs/engine_pins.rst). The buf_4 at an input becomes a buf_8
# where it has more than 10 fF of wire to its pin. An input whose transition
# comes within 0.035 ns of its figure gets a buf_8 and a stronger cell ahead
# of it: sign-off's extraction read the least margins 0.006 to 0.007 ns below
# the flow's in signoff_20, so this keeps about 0.025 ns, a quarter of the
# smallest figure (0.107 ns, an unread pin). Sign-off extracts the slow corner
# with 1.12 times the wire capacitance (its SPEF's C_UNIT), and read the
# longest output nets 3% above the flow besides, so the flow's wire counts
# 1.15 times, and an output within 50 fF of its 250 fF gets a buf_8.
export ECO_BLOCK_RESULTS = $(ENGINE_VIEWS)/../eco
export ECO_BLOCK_SRAMS := $(shell sed -n 's/^SRAM_MACROS *= *//p' $(PROJECT_DIR)/flow/rld_engine/config.mk)
export ECO_BLOCK_INPUT_WIRE = 10
export ECO_BLOCK_INPUT_MARGIN = 0.035
export ECO_BLOCK_CAP_SCALE = 1.15
export ECO_BLOCK_OUTPUT_MARGIN = 50
