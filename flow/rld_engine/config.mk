# Engine partition rld_engine

export DESIGN_NAME = rld_engine
export DESIGN_NICKNAME = rld_engine
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# RTL files as the design description lists them for sign-off, read once
ifndef ENGINE_RTL
ENGINE_RTL := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/rld_engine.json))
endif
export VERILOG_FILES = $(ENGINE_RTL)
export SDC_FILE = $(PROJECT_DIR)/constraints/rld_engine.sdc
export CONSTRAINTS_FILE = $(SDC_FILE)

# Outline from the first routed engine (runs/engine_outline.rst): at dd13107
# the routed cells take 351,442 um2 and the SRAMs 121,308 um2, which is 52 %
# of a core of 1,119.84 by 812.7 um (215 rows). The width stays that of the
# plan.
export DIE_AREA = 0 0 1140 836
export CORE_AREA = 9.6 11.34 1129.44 824.04

# macros, pins and grid
# The macro placer's halos match the keep-outs of the cut rows.
export MACRO_PLACE_HALO = 10 15
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/engine_macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/engine_rows.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/engine_grid.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/engine_pins.tcl

# placement
export PLACE_DENSITY = 0.62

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
