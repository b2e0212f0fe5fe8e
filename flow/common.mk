# Flow settings shared by the engine partition and the slice, in the variables
# of OpenROAD-flow-scripts. Each level's config.mk includes this file.

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export PLATFORM = ihp-sg13g2

# Both levels are closed at the 142.9 MHz grade's 7.0 ns and its port budgets.
# The same layouts are judged at 8.5 ns as well.
export RLD_GRADE = 143

# SRAM views of the kit, named by each level in SRAM_MACROS
export ADDITIONAL_LEFS += $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lef/$(m).lef)
export ADDITIONAL_GDS += $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib)

# Setup is repaired at the slow corner and hold at both.
export CORNERS = slow fast

# floorplan
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_place.tcl

# The liberty fanout limit of 8 holds on the clock tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Port budgets follow the tree, so timing is repaired after the constraints
# are read again in the post-tree hook.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl

# SRAM inputs need hold margin at the slow corner.
export HOLD_SLACK_MARGIN = 0.1

# Decap cells break the kit's Metal1 rule beside some cells, so fill uses plain fillers.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
