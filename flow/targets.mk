# Checks and pictures that run inside the flow's make, where its variables are set

PROJECT_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../scripts)
PICTURE_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/scripts/picture.py
VIEW_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

.PHONY: do-check-floorplan
do-check-floorplan:
	CHECK_LEFS="$(VIEW_LEFS)" CHECK_DEF=$(RESULTS_DIR)/3_place.def \
	  openroad -exit -no_splash $(PROJECT_SCRIPTS)/check_floorplan.tcl > $(LOG_DIR)/3_check_floorplan.log 2>&1; \
	  status=$$?; grep 'floorplan check' $(LOG_DIR)/3_check_floorplan.log || tail -5 $(LOG_DIR)/3_check_floorplan.log; exit $$status

# PNG of a stage's DEF: make ... do-picture PICTURE_DEF=... PICTURE_PNG=...
.PHONY: do-picture
do-picture:
	klayout -zz -r $(PICTURE_SCRIPT) -rd layout=$(PICTURE_DEF) -rd lefs="$(VIEW_LEFS)" \
	  -rd map=$(PLATFORM_DIR)/sg13g2.map -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd png=$(PICTURE_PNG)

# Source of the engine's views for the top: a stage's database, and its
# constraints without the input drivers, which the top's own cells replace.
# A driver left in would count into every arc of the timing view.
VIEW_STAGE ?= 6_final
VIEW_STEM = $(firstword $(subst _, ,$(VIEW_STAGE)))_view
.PHONY: do-view-source
do-view-source:
	cp $(RESULTS_DIR)/$(VIEW_STAGE).odb $(RESULTS_DIR)/$(VIEW_STEM).odb
	sed '/^set_driving_cell/d' $(RESULTS_DIR)/$(VIEW_STAGE).sdc > $(RESULTS_DIR)/$(VIEW_STEM).sdc
