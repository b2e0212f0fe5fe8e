# Flow settings of the engine partition, which rld_engine and rld_engine_2k share

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# RTL files as the design description lists them for sign-off, read once
ifndef ENGINE_RTL
ENGINE_RTL := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/$(DESIGN_NAME).json))
endif
export VERILOG_FILES = $(ENGINE_RTL)
export SDC_FILE = $(PROJECT_DIR)/constraints/$(DESIGN_NAME).sdc
export CONSTRAINTS_FILE = $(SDC_FILE)

# macros, pins and grid
# The macro placer's halos match the keep-outs of the cut rows.
export MACRO_PLACE_HALO = 10 15
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/engine_macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/engine_rows.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/engine_grid.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/engine_pins.tcl

# placement
export PLACE_DENSITY = 0.62

# Spare cells: 16 clusters of 14 cells, a grid of four in each scan strip, set
# before the stitch so that every spare flop is on a chain
export SPARE_CLUSTERS = 16
export SPARE_GRID_ROWS = 4
export SPARE_MACRO_HALO = $(MACRO_PLACE_HALO)

# Sign-off's fast extraction left the run buffer's data inputs 0.057 ns below
# the flow's own hold figure (0.020 against 0.077 ns at 8.5 ns), and the grade
# asks 0.050 ns. Hold is repaired with that difference added, before routing
# and again on the routed database, and setup keeps a little room for the
# routed parasitics.
export HOLD_SLACK_MARGIN = 0.15
export ECO_HOLD_TARGET = 0.13
export SETUP_SLACK_MARGIN = 0.1

# Clock gates are split by location after global placement, so that each copy
# drives its registers directly. The gate cell, sg13g2_slgcp_1, reaches the
# kit's 150 ps at the typical corner at about 35 fF, and the 142.9 MHz grade's
# 135 ps at about 28 fF; one copy of 30 fF read 136 ps. A copy drives at most
# 8 clock pins and 25 fF, counting 0.2 fF per um of the half-perimeter of its
# registers' box for the wire (about 1.2 times the half-perimeter at 0.17 fF
# per um).
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/clock_gate_split.tcl
export CLOCK_GATE_SINKS = 8
export CLOCK_GATE_LOAD = 25
export CLOCK_GATE_WIRE_CAP = 0.2

# clock tree
# The tree is built on the port's net alone, so that the gates drive their
# registers, and the SRAMs are clocked from a branch of their own. Its trunk
# routes on the upper layers. Left to choose, the builder put an
# sg13g2_buf_8 on 276 fF below the root, which took the registers 0.2 ns later
# and their skew to 0.155 ns at 7.0 ns, so the tree takes only the largest
# cells and the leaf inverters.
export CLOCK_TRUNK_LAYERS = Metal4-Metal5
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/engine_cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/engine_cts_post.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -clk_nets clk \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_16 sg13g2_inv_16 sg13g2_inv_8 sg13g2_inv_4 sg13g2_buf_4} \
  $(ENGINE_CTS_TOOL_ARGS)

# targets of the floorplan check, at placement: the routed engine is to
# reach 52 %, and the tree and repair still add to the cells
export CHECK_ASPECT_MAX = 1.5
export CHECK_UTILIZATION = 45 52
export CHECK_MACROS = 2
export CHECK_MACRO_ORIENT = MX
export CHECK_MACRO_EDGE = bottom
export CHECK_MACRO_KEEPOUT = 10 15
export CHECK_PIN_EDGE = top
export CHECK_PIN_SPAN = 810 1135
export CHECK_SUPPLY_PIN_LAYER = TopMetal1
export CHECK_TOP_LAYER = Metal5
export CHECK_SCAN_CHAINS = 4
export CHECK_PLAIN_FLOPS = 0
export CHECK_SPARE_CLUSTERS = $(SPARE_CLUSTERS)

# The copies of a split clock gate have no partner in the RTL and power up
# free, so the equivalence proof starts from a reset.
EQUIVALENCE_RESET = rst_n=0
