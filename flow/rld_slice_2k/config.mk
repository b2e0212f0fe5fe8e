# Slice top level of the 2K-window derivative, rld_slice_2k: four placements of rld_engine_2k and eight 1024x64 banks

export DESIGN_NAME = rld_slice_2k
export DESIGN_NICKNAME = rld_slice_2k
SRAM_MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# The derivative is offered at 117.6 MHz alone, so its layout is closed at
# 8.5 ns and the grade's port budgets of that period.
export RLD_GRADE = 117

# The engine comes in as the hardened block of its own flow, as in the slice
# of the design above.
ENGINE_VIEWS ?= $(PROJECT_DIR)/build/rld_engine_2k/results/ihp-sg13g2/rld_engine_2k/base
ENGINE_TIMING ?= $(PROJECT_DIR)/build/handoff/rld_engine_2k
export ADDITIONAL_LEFS += $(ENGINE_VIEWS)/rld_engine_2k.lef
export ADDITIONAL_SLOW_LIBS += $(ENGINE_TIMING)/rld_engine_2k_slow.lib
export ADDITIONAL_FAST_LIBS += $(ENGINE_TIMING)/rld_engine_2k_fast.lib
export ADDITIONAL_GDS += $(ENGINE_VIEWS)/../eco/6_final.gds

# The hooks find the engines and the banks by their masters.
export ENGINE_MASTER = rld_engine_2k
export BANK_MASTER = $(SRAM_MACROS)

# synthesis, from the same RTL with the derivative's sizes
SLICE_RTL ?= $(addprefix $(PROJECT_DIR)/rtl/, rld_pkg.sv rld_clock_gate.sv rld_reset_sync.sv \
  rld_bank_sram.sv rld_queue.sv rld_rr_arbiter.sv rld_dispatch.sv rld_xbar.sv rld_merge.sv \
  rld_slice.sv)
export VERILOG_FILES = $(SLICE_RTL)
export VERILOG_DEFINES += -DRLD_2K
export SDC_FILE = $(PROJECT_DIR)/constraints/rld_slice_2k.sdc
export CONSTRAINTS_FILE = $(SDC_FILE)

# Floorplan (runs/slice_2k_floorplan.rst). Each engine row holds two engines
# and a stacked pair of banks between them, with a gap of 60 um on each side
# of the pair, so the core is two engines, a bank and two gaps wide. Its
# height is two engine rows and the middle band, whose columns are two banks
# and a 180 um channel on the row grid, with two plain gaps of 27 um, rounded
# up to whole rows of 3.78 um. The die adds about 20 um all round.
ENGINE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(ENGINE_VIEWS)/rld_engine_2k.lef 2>/dev/null)
ifeq ($(ENGINE_SIZE),)
$(error no engine abstract in $(ENGINE_VIEWS))
endif
BANK_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(SRAM_VIEWS)/lef/$(SRAM_MACROS).lef)
export PAIR_GAP = 60
export MIDDLE_CHANNEL = 180
CORE_RIGHT := $(shell echo $(ENGINE_SIZE) $(BANK_SIZE) | awk '{ sites = (2 * $$1 + $$3 + 2 * $(PAIR_GAP)) / 0.48; \
  if (sites > int(sites)) sites = int(sites) + 1; printf "%.2f", 20.16 + sites * 0.48 }')
CORE_TOP := $(shell echo $(ENGINE_SIZE) $(BANK_SIZE) | awk '{ channel = ($$4 + $(MIDDLE_CHANNEL)) / 3.78; \
  if (channel > int(channel)) channel = int(channel) + 1; rows = (2 * $$2 + channel * 3.78 + $$4 + 54) / 3.78; \
  if (rows > int(rows)) rows = int(rows) + 1; printf "%.2f", 22.68 + rows * 3.78 }')
export CORE_AREA = 20.16 22.68 $(CORE_RIGHT) $(CORE_TOP)
export DIE_AREA = 0 0 $(shell awk 'BEGIN { printf "%.0f %.0f", $(CORE_RIGHT) + 20, $(CORE_TOP) + 20 }')
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_2k_floorplan.tcl

# As in the design above, the placer keeps 10 um off each macro for pin
# access, so that the channels can hold the read-data registers.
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
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_2k_pins.tcl
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/slice_hold.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/slice_2k_release.tcl
# clock gates split as in the design above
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
# south, each as its orientation and its banks from west to east. The gaps
# between an engine and the bank pair of its row carry the far bank's wires
# and hold their repeaters, so they are checked as logic channels, up to
# 70 um and with cells in them, and every other gap as a plain channel.
CHECK_SCRIPT = check_slice_floorplan.tcl
export CHECK_ASPECT_MAX = 1.3
export CHECK_MACROS = 12
export CHECK_ENGINE_ORIENT = u_engine0:MX u_engine1:R180 u_engine2:R0 u_engine3:MY
export CHECK_BANK_MASTER = $(SRAM_MACROS)
export CHECK_BANK_ROWS = R0:5 R0:4 R0:0,1 MX:2,3 MX:6 MX:7
export CHECK_CHANNEL_MAX = 40
export CHECK_LOGIC_CHANNEL_MAX = 70
export CHECK_LOGIC_CHANNEL_CELLS = 10
export CHECK_PIN_SIDES = run_* left res_* right clk bottom rst_n bottom scan_* bottom test_mode bottom
export CHECK_TOP_LAYER = Metal5
export CHECK_SPARE_CLUSTERS = $(SPARE_CLUSTERS)
export CHECK_SCAN_CHAINS = 20

# The top times the engines by their views, so a path from an engine output
# through the top's logic reads the slack of the whole cycle, while the
# engine's budget leaves the top only its own share. The margin of 2.5 ns is
# the one that sized the top's part of those paths at 8.5 ns in the design
# above (the idle path to the tag register took 4.16 ns of its 5.5).
export SETUP_SLACK_MARGIN = 2.5

# Clock tree, as in the design above: the hooks build the tree for the top
# registers alone and hang the engines and banks on early branches, with a
# shared delay above the register tree.
export CTS_BUF_DISTANCE =
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -clk_nets clk \
  $(SLICE_2K_CTS_TOOL_ARGS)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/slice_cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/slice_cts_post.tcl
# Four engine branches and six bank branches (the banks of a pair lie 586 um
# apart and cannot share one) exceed the 8 loads that the first trunk net
# may drive, and the tree builder may leave only that net early enough.
export CLOCK_EXTRA_TAPS = 2

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/slice_grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/slice_grt_post.tcl

# Equivalence, once in each value of test_mode, from a reset, with scan_en
# held at 0, for the reasons given in the slice of the design above
EQUIVALENCE_CONSTANTS = scan_en=0 test_mode=0
EQUIVALENCE_RESET = rst_n=0
EQUIVALENCE_RESET_CYCLES = 6
EQUIVALENCE_TEST_CONSTANTS = scan_en=0 test_mode=1

# post-route ECO, with the targets of the design above
export ECO_HOLD_TARGET = 0.10
export ECO_BLOCK_RESULTS = $(ENGINE_VIEWS)/../eco
export ECO_BLOCK_SRAMS := $(shell sed -n 's/^SRAM_MACROS *= *//p' $(PROJECT_DIR)/flow/rld_engine_2k/config.mk)
export ECO_BLOCK_INPUT_WIRE = 10
export ECO_BLOCK_INPUT_MARGIN = 0.035
export ECO_BLOCK_CAP_SCALE = 1.15
export ECO_BLOCK_OUTPUT_MARGIN = 50
