# Checks and pictures that run inside the flow's make, where its variables are set

PROJECT_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../scripts)
PICTURE_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/scripts/picture.py
VIEW_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# floorplan check of the placed level, which its config.mk can name. It reads
# the flow's own database, since a DEF does not carry the dont_touch marks of
# the spare cells.
CHECK_SCRIPT ?= check_floorplan.tcl
.PHONY: do-check-floorplan
do-check-floorplan:
	CHECK_DB=$(RESULTS_DIR)/3_place.odb \
	  $(OPENROAD_EXE) -exit -no_splash $(PROJECT_SCRIPTS)/$(CHECK_SCRIPT) > $(LOG_DIR)/3_check_floorplan.log 2>&1; \
	  status=$$?; grep 'floorplan check' $(LOG_DIR)/3_check_floorplan.log || tail -5 $(LOG_DIR)/3_check_floorplan.log; exit $$status

# PNG of a routed DEF: make ... do-picture PICTURE_DEF=... PICTURE_PNG=...
.PHONY: do-picture
do-picture:
	klayout -zz -r $(PICTURE_SCRIPT) -rd layout=$(PICTURE_DEF) -rd lefs="$(VIEW_LEFS)" -rd png=$(PICTURE_PNG)

# Source of the engine's views for the top: a stage's database, and its
# constraints without the input drivers, which the top's own cells replace.
# A driver left in would count into every arc of the timing view.
VIEW_STAGE ?= 6_final
VIEW_SOURCE ?= $(RESULTS_DIR)
VIEW_STEM = $(firstword $(subst _, ,$(VIEW_STAGE)))_view
.PHONY: do-view-source
do-view-source:
	cp $(VIEW_SOURCE)/$(VIEW_STAGE).odb $(RESULTS_DIR)/$(VIEW_STEM).odb
	sed '/^set_driving_cell/d' $(VIEW_SOURCE)/$(VIEW_STAGE).sdc > $(RESULTS_DIR)/$(VIEW_STEM).sdc

# Post-route ECO in the flow variant eco, on the routed database of the
# variant base. The final report then extracts it again and writes the
# 6_final files of the variant. Nets whose extraction from the routed DEF
# falls apart are routed again, and the ECO's own DEF must have none.
# A level with partitions names the routed partition in ECO_BLOCK_RESULTS,
# and the engine pin check's first session writes the partition's own
# figures at its pins, from its constraints, for the ECO's pin rules.
SPLIT_NETS_CHECK = CHECK_LEFS="$(VIEW_LEFS)" openroad -exit -no_splash -threads $(NUM_CORES) $(FLOW_SCRIPTS)/split_nets.tcl
.PHONY: do-eco
do-eco:
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR) $(OBJECTS_DIR)
	cp $(RESULTS_DIR)/../base/6_final.sdc $(RESULTS_DIR)/6_1_fill.sdc
	cp $(RESULTS_DIR)/../base/6_final.sdc $(RESULTS_DIR)/6_final.sdc
	CHECK_DEF=$(RESULTS_DIR)/../base/6_final.def SPLIT_NETS=$(RESULTS_DIR)/6_split_nets.txt \
	  $(SPLIT_NETS_CHECK) > $(LOG_DIR)/6_0_split_nets.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/6_0_split_nets.log; exit 1; }
	grep 'FLW-019[56]' $(LOG_DIR)/6_0_split_nets.log
ifdef ECO_BLOCK_RESULTS
	PINS_PHASE=engine PINS_CORNER=slow PINS_TABLE=$(RESULTS_DIR)/6_0_block_pins.txt PINS_DESIGN=$(ENGINE_MASTER) \
	  PINS_SRAMS="$(ECO_BLOCK_SRAMS)" PINS_NETLIST=$(ECO_BLOCK_RESULTS)/6_final.v PINS_SPEF=$(ECO_BLOCK_RESULTS)/6_final.spef \
	  PINS_SDC=$(PROJECT_DIR)/constraints/$(ENGINE_MASTER).sdc \
	  $(OPENROAD_EXE) -exit -no_splash $(PROJECT_SCRIPTS)/check_engine_pins.tcl > $(LOG_DIR)/6_0_block_pins.log 2>&1 \
	  || { tail -5 $(LOG_DIR)/6_0_block_pins.log; exit 1; }
endif
	ECO_BLOCK_TABLE=$(RESULTS_DIR)/6_0_block_pins.txt \
	ECO_SPLIT_NETS=$(RESULTS_DIR)/6_split_nets.txt $(OPENROAD_CMD) $(FLOW_SCRIPTS)/eco.tcl > $(LOG_DIR)/6_0_eco.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/6_0_eco.log; exit 1; }
	grep 'FLW-019' $(LOG_DIR)/6_0_eco.log
	CHECK_DEF=$(RESULTS_DIR)/6_1_fill.def SPLIT_NETS=$(RESULTS_DIR)/6_1_split_nets.txt SPLIT_NETS_FAIL=1 \
	  $(SPLIT_NETS_CHECK) > $(LOG_DIR)/6_1_split_nets.log 2>&1; \
	  status=$$?; grep 'FLW-019' $(LOG_DIR)/6_1_split_nets.log || tail -20 $(LOG_DIR)/6_1_split_nets.log; exit $$status

# The same check on the final report's DEF, which sign-off reads
.PHONY: do-split-nets-final
do-split-nets-final:
	CHECK_DEF=$(RESULTS_DIR)/6_final.def SPLIT_NETS=$(RESULTS_DIR)/6_final_split_nets.txt SPLIT_NETS_FAIL=1 \
	  $(SPLIT_NETS_CHECK) > $(LOG_DIR)/6_final_split_nets.log 2>&1; \
	  status=$$?; grep 'FLW-019' $(LOG_DIR)/6_final_split_nets.log || tail -20 $(LOG_DIR)/6_final_split_nets.log; exit $$status

# GDS merge that writes every cell once, in place of the flow's do-gds. The
# flow's merge adds a cell's drawing again for every file that carries it.
.PHONY: do-merge
do-merge:
	$(UNSET_AND_MAKE) do-klayout_tech do-klayout
	mkdir -p $(LOG_DIR)
	$(TIME_CMD) $(KLAYOUT_CMD) -zz -r $(PROJECT_SCRIPTS)/gds_merge.py -rd design=$(DESIGN_NAME) \
	  -rd def=$(RESULTS_DIR)/6_final.def -rd tech=$(OBJECTS_DIR)/klayout.lyt \
	  -rd gds="$(GDS_FILES)" -rd layer_map=$(GDS_LAYER_MAP) -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd out=$(RESULTS_DIR)/6_final.gds > $(LOG_DIR)/6_1_merge.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/6_1_merge.log; exit 1; }
	grep '^gds_merge:\|^Elapsed' $(LOG_DIR)/6_1_merge.log
