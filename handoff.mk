# Hand-off views of the engine and the slice, from the layout that sign-off judged

# Each level's views come from one stage's database, named by its folder and
# stem (6_final.odb, .def, .gds, .v and .sdc). By default that is the stage
# whose DEF the level's sign-off configuration names, such as the post-route
# ECO's.
handoff_signed = $(basename $(shell sed -n 's/^def *= *"\(.*\)"/\1/p' signoff/$(1).toml))
ifndef HANDOFF_ENGINE_SOURCE
HANDOFF_ENGINE_SOURCE := $(call handoff_signed,$(ENGINE))
endif
handoff_slice_config = $(SLICE)
ifndef HANDOFF_SLICE_SOURCE
HANDOFF_SLICE_SOURCE := $(call handoff_signed,$(handoff_slice_config))
endif
HANDOFF_ENGINE_SIGNOFF ?= build/signoff/$(ENGINE)
HANDOFF_SLICE_SIGNOFF ?= build/signoff/$(handoff_slice_config)
ifndef HANDOFF_RUN
HANDOFF_RUN := $(shell git rev-parse --short HEAD)-unrecorded
endif

HANDOFF_DIR = build/handoff
HANDOFF_SCRATCH = build/handoff_scratch
HANDOFF_THREADS = 4
HANDOFF_ENGINE_SUPPLY_LAYER = TopMetal1
HANDOFF_SLICE_SUPPLY_LAYER = TopMetal2

# kit views at each corner
PDK_ROOT ?= /opt/pdk
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_RC_RULES = $(HANDOFF_PLATFORM)/rcx_patterns.rules
HANDOFF_RC_SCALE = slow 1.12 typ 1.0 fast 0.88
handoff_cells_slow = slow_1p08V_125C
handoff_cells_typ = typ_1p20V_25C
handoff_cells_fast = fast_1p32V_m40C
handoff_srams_slow = slow_1p08V_125C
handoff_srams_typ = typ_1p20V_25C
handoff_srams_fast = fast_1p32V_m55C

handoff_macros = $(shell sed -n 's/^SRAM_MACROS *= *//p' flow/$(1)/config.mk)
handoff_own_lef = $(if $(filter $(SLICE),$(1)),$(HANDOFF_DIR)/$(ENGINE)/$(ENGINE).lef)
handoff_own_lib = $(if $(filter $(SLICE),$(1)),$(HANDOFF_DIR)/$(ENGINE)/$(ENGINE)_$(2).lib)
handoff_lefs = $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(call handoff_macros,$(1)),$(HANDOFF_SRAM_VIEWS)/lef/$(macro).lef) \
  $(call handoff_own_lef,$(1))
handoff_libs = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(handoff_cells_$(2)).lib \
  $(foreach macro,$(call handoff_macros,$(1)),$(HANDOFF_SRAM_VIEWS)/lib/$(macro)_$(handoff_srams_$(2)).lib) \
  $(call handoff_own_lib,$(1),$(2))

# A session's output goes to its log, whose end is shown if it fails.
handoff_session = $(2) > $(1) 2>&1 || { echo "handoff: failed, see $(1)"; tail -5 $(1); exit 1; }

# Views of one level: $(1) level, $(2) source stem, $(3) sign-off folder
define handoff_views
	@for file in $(2).odb $(2).def $(2).gds $(2).v $(2).sdc; do \
	  [ -f $$file ] || { echo "handoff: $$file is missing; make handoff reads the flow's results and never builds them"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_SCRATCH)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_SCRATCH)/$(1)
	sha256sum $(2).odb $(2).def $(2).gds $(2).v $(2).sdc > $(HANDOFF_SCRATCH)/$(1)/source.sha256
	cp $(2).gds $(HANDOFF_DIR)/$(1)/$(1).gds
	python3 scripts/spare_list.py $(2).def $(HANDOFF_DIR)/$(1)/$(1)_spares.csv

	python3 scripts/handoff_spef.py $(2).def $(3) $(HANDOFF_DIR)/$(1) $(HANDOFF_SCRATCH)/$(1) $(1) \
	  slow=$(handoff_cells_slow):handed typ=$(handoff_cells_typ) fast=$(handoff_cells_fast):handed
	[ -z "$$(cat $(HANDOFF_SCRATCH)/$(1)/extract.txt)" ] || \
	  $(call handoff_session,$(HANDOFF_SCRATCH)/$(1)/extract.log,HANDOFF_LEVEL=$(1) HANDOFF_DEF=$(2).def \
	  HANDOFF_LEFS="$(call handoff_lefs,$(1))" HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) \
	  HANDOFF_RC_SCALE="$(HANDOFF_RC_SCALE)" HANDOFF_EXTRACT="$$(cat $(HANDOFF_SCRATCH)/$(1)/extract.txt)" \
	  HANDOFF_SPEF_HANDED="slow fast" HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_SCRATCH=$(HANDOFF_SCRATCH)/$(1) \
	  openroad -exit -no_splash -threads $(HANDOFF_THREADS) scripts/handoff_extract.tcl)

	$(call handoff_session,$(HANDOFF_SCRATCH)/$(1)/abstract.log,HANDOFF_LEVEL=$(1) HANDOFF_ODB=$(2).odb \
	  HANDOFF_OUT=$(HANDOFF_DIR)/$(1) $(OPENROAD_EXE) -exit -no_splash -threads $(HANDOFF_THREADS) \
	  scripts/handoff_abstract.tcl)

	for corner in slow typ fast; do \
	  spef=$(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef; [ -f $$spef ] || spef=$(HANDOFF_SCRATCH)/$(1)/$(1)_$$corner.spef; \
	  $(call handoff_session,$(HANDOFF_SCRATCH)/$(1)/liberty_$$corner.log,HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$$corner \
	    HANDOFF_LIBS_SLOW="$(call handoff_libs,$(1),slow)" HANDOFF_LIBS_TYP="$(call handoff_libs,$(1),typ)" \
	    HANDOFF_LIBS_FAST="$(call handoff_libs,$(1),fast)" HANDOFF_ODB=$(2).odb HANDOFF_SDC=$(2).sdc \
	    HANDOFF_SPEF=$$spef HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_SCRATCH=$(HANDOFF_SCRATCH)/$(1) \
	    $(OPENROAD_EXE) -exit -no_splash -threads $(HANDOFF_THREADS) scripts/handoff_liberty.tcl); \
	done

	for grade in $(GRADES); do for mode in func shift; do \
	  $(call handoff_session,$(HANDOFF_SCRATCH)/$(1)/sdc_$${mode}_$$grade.log,HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$mode \
	    HANDOFF_GRADE=$$grade \
	    HANDOFF_LIBS_SLOW="$(call handoff_libs,$(1),slow)" HANDOFF_LIBS_FAST="$(call handoff_libs,$(1),fast)" \
	    HANDOFF_SPEF_SLOW=$(HANDOFF_DIR)/$(1)/$(1)_slow.spef HANDOFF_SPEF_FAST=$(HANDOFF_DIR)/$(1)/$(1)_fast.spef \
	    HANDOFF_ODB=$(2).odb HANDOFF_PROJECT_SDC=constraints/$(1).sdc \
	    HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_SCRATCH=$(HANDOFF_SCRATCH)/$(1) \
	    $(OPENROAD_EXE) -exit -no_splash -threads $(HANDOFF_THREADS) scripts/handoff_sdc.tcl); \
	done; done

	python3 scripts/handoff_manifest.py $(1) $(2) $(HANDOFF_RUN) $(HANDOFF_DIR)/$(1) $(HANDOFF_SCRATCH)/$(1)
endef

.PHONY: handoff handoff-engine handoff-slice handoff-readback
handoff: handoff-readback

handoff-engine:
	$(call handoff_views,$(ENGINE),$(HANDOFF_ENGINE_SOURCE),$(HANDOFF_ENGINE_SIGNOFF))

# The slice's DEF and timing read the engine's handed-off abstract and views.
handoff-slice: handoff-engine
	$(call handoff_views,$(SLICE),$(HANDOFF_SLICE_SOURCE),$(HANDOFF_SLICE_SIGNOFF))

# Read every view back once. The engine's abstract and timing views serve the
# slice's netlist, each level's constraints and parasitics time its netlist,
# each abstract and its timing views link in a wrapper, and KLayout reads each
# GDS. Every read is tried, and any that fails stops the target at the end.
HANDOFF_READBACK = $(HANDOFF_DIR)/readback$(VARIANT).txt
HANDOFF_READ = $(HANDOFF_SCRATCH)/readback$(VARIANT)
handoff_read = $(2) > $(HANDOFF_READ)/$(1).log 2>&1 || { echo "$(1): FAILED, see $(HANDOFF_READ)/$(1).log" \
  | tee -a $(HANDOFF_READBACK); touch $(HANDOFF_READ)/failed; }
handoff_read_timing = $(call handoff_read,timing_$(1)_$(2)_$(3),HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) \
  HANDOFF_CORNER=$(3) HANDOFF_LEFS="$(call handoff_lefs,$(1))" HANDOFF_LIBS="$(call handoff_libs,$(1),$(3))" \
  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc \
  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef HANDOFF_BLOCKS="$(if $(filter $(SLICE),$(1)),$(ENGINE))" \
  HANDOFF_READBACK=$(HANDOFF_READBACK) openroad -exit -no_splash -threads $(HANDOFF_THREADS) \
  scripts/handoff_read_timing.tcl)
handoff_read_abstract = $(call handoff_read,abstract_$(1),HANDOFF_LEVEL=$(1) \
  HANDOFF_TECH_LEF=$(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef HANDOFF_LEF=$(HANDOFF_DIR)/$(1)/$(1).lef \
  HANDOFF_LIBS="$(foreach corner,slow typ fast,$(corner) $(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib)" \
  HANDOFF_SUPPLY_LAYER=$(2) HANDOFF_SCRATCH=$(HANDOFF_READ) HANDOFF_READBACK=$(HANDOFF_READBACK) \
  openroad -exit -no_splash -threads $(HANDOFF_THREADS) scripts/handoff_read_abstract.tcl)
handoff_read_spares = $(call handoff_read,spares_$(1),python3 scripts/handoff_read_spares.py \
  $(HANDOFF_DIR)/$(1)/$(1)_spares.csv $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_READBACK))
handoff_read_gds = $(call handoff_read,gds_$(1),klayout -b -r scripts/handoff_read_gds.py \
  -rd gds=$(HANDOFF_DIR)/$(1)/$(1).gds -rd top=$(1) -rd readback=$(HANDOFF_READBACK) $(2))

handoff-readback: handoff-slice
	rm -rf $(HANDOFF_READ) $(HANDOFF_READBACK)
	mkdir -p $(HANDOFF_READ)
	echo "Hand-off views read back, run $(HANDOFF_RUN)" > $(HANDOFF_READBACK)
	$(call handoff_read_timing,$(SLICE),func,slow)
	$(foreach grade,$(GRADE_SUFFIXES),$(call handoff_read_timing,$(SLICE),func$(grade),slow); \
	  $(call handoff_read_timing,$(ENGINE),func$(grade),slow))
	$(call handoff_read_timing,$(SLICE),shift,fast)
	$(call handoff_read_timing,$(ENGINE),func,fast)
	$(call handoff_read_timing,$(ENGINE),shift,slow)
	$(call handoff_read_abstract,$(ENGINE),$(HANDOFF_ENGINE_SUPPLY_LAYER))
	$(call handoff_read_abstract,$(SLICE),$(HANDOFF_SLICE_SUPPLY_LAYER))
	$(call handoff_read_spares,$(ENGINE))
	$(call handoff_read_spares,$(SLICE))
	$(call handoff_read_gds,$(ENGINE))
	$(call handoff_read_gds,$(SLICE),-rd blocks=$(ENGINE)=$(HANDOFF_DIR)/$(ENGINE)/$(ENGINE).gds)
	@[ ! -f $(HANDOFF_READ)/failed ] || { echo "handoff: a view did not read back, see $(HANDOFF_READBACK)"; exit 1; }
