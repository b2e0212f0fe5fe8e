# Ourinhos-RLD: the engine partition and the slice, from RTL to layout

include tools/tools.mk

PYTHON_EXE ?= python3

# The design: the released one by default, or the 2K-window derivative with
# VARIANT=_2k. Both share every target; only the level names differ.
VARIANT ?=
ifneq ($(filter-out _2k,$(VARIANT)),)
$(error VARIANT is $(VARIANT), not empty or _2k)
endif
ENGINE = rld_engine$(VARIANT)
SLICE = rld_slice$(VARIANT)

# The released design is judged at both grades, the derivative at 117.6 MHz only.
GRADES = $(if $(VARIANT),117,117 143)
GRADE_SUFFIXES = $(if $(VARIANT),,_143)

ENGINE_CORES = 8
SLICE_CORES = 6
ENGINE_RESULTS = build/$(ENGINE)/results/ihp-sg13g2/$(ENGINE)/base
SLICE_RESULTS = build/$(SLICE)/results/ihp-sg13g2/$(SLICE)/base
ENGINE_ECO = build/$(ENGINE)/results/ihp-sg13g2/$(ENGINE)/eco
SLICE_ECO = build/$(SLICE)/results/ihp-sg13g2/$(SLICE)/eco
ENGINE_FLOW = $(call orfs,$(ENGINE),$(ENGINE_CORES)) $(call synthesized,$(ENGINE))

# RTL files of a level, as its design description lists them
design_files = $(shell python3 -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)/designs/$(2).json)

# A run of committed RTL, such as make engine-place RTL_COMMIT=dd13107, builds
# from that commit's RTL, exported under build/rtl, whatever the work tree holds.
ifdef RTL_COMMIT
RTL_TREE := build/rtl/$(shell git rev-parse --short $(RTL_COMMIT))
$(shell test -d $(RTL_TREE) || { mkdir -p $(RTL_TREE) && git archive $(RTL_COMMIT) rtl designs | tar -x -C $(RTL_TREE); })
export ENGINE_RTL := $(addprefix $(abspath $(RTL_TREE))/,$(call design_files,$(RTL_TREE),$(ENGINE)))
else ifndef ENGINE_RTL
ENGINE_RTL := $(abspath $(call design_files,.,$(ENGINE)))
endif
SLICE_FLOW = $(call orfs,$(SLICE),$(SLICE_CORES)) $(call synthesized,$(SLICE))

# The GDS merge, which the flow would run again on every call. It writes every
# cell once and no dates, so the same layout always gives the same file, and it
# is skipped while the content of its inputs, its script and its output is what
# the last merge left. Arguments: the flow's make, its results, other GDS
# merged in.
define merge_gds
	cd $(2) && sha256sum 6_final.def $(3) $(abspath scripts/gds_merge.py) > 6_final.gds.next
	if [ -f $(2)/6_final.gds ] && [ -f $(2)/6_final.gds.inputs ] && \
	    (cd $(2) && cat 6_final.gds.next && sha256sum 6_final.gds) | cmp -s - $(2)/6_final.gds.inputs; then \
	  echo "$(2)/6_final.gds: merge inputs and output unchanged"; rm $(2)/6_final.gds.next; \
	else \
	  rm -f $(2)/6_final.gds.inputs && $(1) do-merge && \
	  (cd $(2) && cat 6_final.gds.next && sha256sum 6_final.gds) > $(2)/6_final.gds.inputs && rm $(2)/6_final.gds.next; \
	fi
endef

# Each cell of a level's GDS that the kit's GDS or the engine's also holds
# must have as many shapes on each layer, and as many instances, as in that
# file. Both levels are checked, and the target fails if either fails.
STDCELL_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
sram_gds = $(foreach macro,$(shell sed -n 's/^SRAM_MACROS = //p' flow/$(1)/config.mk),\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)

.PHONY: gds-check
gds-check:
	status=0; \
	klayout -zz -r scripts/check_gds_cells.py -rd gds=$(ENGINE_ECO)/6_final.gds \
	  -rd refs="$(STDCELL_GDS) $(strip $(call sram_gds,$(ENGINE)))" || status=1; \
	klayout -zz -r scripts/check_gds_cells.py -rd gds=$(SLICE_ECO)/6_final.gds \
	  -rd refs="$(STDCELL_GDS) $(strip $(call sram_gds,$(SLICE))) $(ENGINE_ECO)/6_final.gds" || status=1; \
	exit $$status

# The flow to its final database, and the merge
define final_and_merge
	$(1) $(2)/6_final.def $(2)/6_final.v $(2)/6_final.sdc
	$(call merge_gds,$(1),$(2),$(3))
endef

# Post-route ECO of a level, in the flow variant eco: repair from the
# extracted parasitics, then the final report, the check for nets that fall
# apart when the final DEF is extracted, and the merge. It runs again only
# when the routed database, the ECO's scripts or the level's settings have
# changed.
define eco_and_merge
	mkdir -p $(2)/../eco
	cd $(2) && sha256sum 6_final.odb 6_final.sdc 6_final.spef $(abspath flow/scripts/eco.tcl flow/scripts/split_nets.tcl flow/common.mk flow/targets.mk scripts/check_engine_pins.tcl $(4)) > ../eco/6_eco.next
	if [ -f $(2)/../eco/6_final.def ] && cmp -s $(2)/../eco/6_eco.next $(2)/../eco/6_eco.inputs; then \
	  echo "$(2)/../eco: ECO inputs unchanged"; rm $(2)/../eco/6_eco.next; \
	else \
	  rm -f $(2)/../eco/6_eco.inputs && $(1) FLOW_VARIANT=eco do-eco do-6_report do-split-nets-final && \
	  mv $(2)/../eco/6_eco.next $(2)/../eco/6_eco.inputs; \
	fi
	$(call merge_gds,$(1) FLOW_VARIANT=eco,$(abspath $(2)/../eco),$(3))
endef

.PHONY: all engine-synth engine-floorplan engine-place engine-cts engine-route engine-final
all: engine-place

# engine partition, one target per stage
$(ENGINE_RESULTS)/1_2_yosys.v: $(ENGINE_RTL) $(sort constraints/$(ENGINE).sdc constraints/rld_engine.sdc) \
    flow/$(ENGINE)/config.mk flow/engine.mk flow/common.mk tools/synth.tcl
	$(call orfs,$(ENGINE),$(ENGINE_CORES)) do-synthesis

engine-synth: $(ENGINE_RESULTS)/1_2_yosys.v

engine-floorplan: engine-synth
	$(ENGINE_FLOW) floorplan

engine-place: engine-synth
	$(ENGINE_FLOW) place

engine-cts: engine-synth
	$(ENGINE_FLOW) cts

engine-route: engine-synth
	$(ENGINE_FLOW) route

engine-final: engine-synth
	$(call final_and_merge,$(ENGINE_FLOW),$(abspath $(ENGINE_RESULTS)),)

.PHONY: engine-eco
engine-eco: engine-final
	$(call eco_and_merge,$(ENGINE_FLOW),$(abspath $(ENGINE_RESULTS)),,flow/$(ENGINE)/config.mk flow/engine.mk)

# slice top level, with the engine as a hardened block
.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final
# The top reads the engine's abstract, from the placed engine until it is
# routed, and the timing views of the routed engine that its hand-off gives,
# written from its extracted parasitics one corner a session. CI's early run
# of the top gives it the placed engine's views instead.
ENGINE_TIMING ?= $(abspath build/handoff/$(ENGINE))
export ENGINE_TIMING

$(ENGINE_RESULTS)/$(ENGINE).lef:
	$(MAKE) engine-views-placed

$(ENGINE_RESULTS)/$(ENGINE)_slow.lib: $(ENGINE_RESULTS)/$(ENGINE).lef

$(abspath build/handoff/$(ENGINE))/$(ENGINE)_slow.lib:
	$(MAKE) engine-timing-views

$(SLICE_RESULTS)/1_2_yosys.v: $(abspath $(call design_files,.,$(SLICE))) \
    $(wildcard constraints/rld_slice*.sdc) $(wildcard flow/$(SLICE)/config.mk) flow/common.mk \
    tools/synth.tcl $(ENGINE_RESULTS)/$(ENGINE).lef $(ENGINE_TIMING)/$(ENGINE)_slow.lib
	$(call orfs,$(SLICE),$(SLICE_CORES)) do-synthesis

slice-synth: $(SLICE_RESULTS)/1_2_yosys.v

slice-floorplan: slice-synth
	$(SLICE_FLOW) floorplan

slice-place: slice-synth
	$(SLICE_FLOW) place

# From the clock tree on, the top is balanced against the views of the engine
# after its ECO, which are written again whenever that database is newer.
.PHONY: slice-engine-views
slice-engine-views: engine-eco
	[ $(ENGINE_RESULTS)/6_view.odb -nt $(ENGINE_ECO)/6_final.odb ] || $(MAKE) engine-views
	$(MAKE) engine-timing-views

slice-cts: slice-engine-views slice-synth
	$(SLICE_FLOW) cts

slice-route: slice-engine-views slice-synth
	$(SLICE_FLOW) route

slice-final: slice-engine-views slice-synth
	$(call final_and_merge,$(SLICE_FLOW),$(abspath $(SLICE_RESULTS)),$(abspath $(ENGINE_ECO))/6_final.gds)

.PHONY: slice-eco
slice-eco: slice-final
	$(call eco_and_merge,$(SLICE_FLOW),$(abspath $(SLICE_RESULTS)),$(abspath $(ENGINE_ECO))/6_final.gds,flow/$(SLICE)/config.mk)

# The pictures are drawn from the routed ECO database and never start the
# flow, so they fail while a level has no such database.
.PHONY: slice-picture
slice-picture:
	@test -f $(SLICE_ECO)/6_final.def || { echo "slice-picture: $(SLICE_ECO)/6_final.def is missing, make slice-eco writes it"; exit 1; }
	$(SLICE_FLOW) do-picture PICTURE_DEF=$(abspath $(SLICE_ECO)/6_final.def) \
	  PICTURE_PNG=$(abspath doc/images/slice$(VARIANT)_routed.png)

# Global route of the placed derivative top with the nets of its banks,
# engines and pins alone, which decided its floorplan
# (runs/slice_2k_floorplan.rst); it writes route_trial.rpt beside the
# level's reports.
.PHONY: slice-route-trial
slice-route-trial: slice-place
	$(SLICE_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/slice_2k_route_trial.tcl)

# checks of the placed engine
.PHONY: engine-check-floorplan engine-equivalence engine-early engine-picture
engine-check-floorplan: engine-place
	$(ENGINE_FLOW) do-check-floorplan

engine-equivalence: engine-place
	$(ENGINE_FLOW) do-equivalence

engine-early: engine-place
	signoff run signoff/$(ENGINE).toml --early $(ENGINE_RESULTS)/3_place.def

engine-picture:
	@test -f $(ENGINE_ECO)/6_final.def || { echo "engine-picture: $(ENGINE_ECO)/6_final.def is missing, make engine-eco writes it"; exit 1; }
	$(ENGINE_FLOW) do-picture PICTURE_DEF=$(abspath $(ENGINE_ECO)/6_final.def) \
	  PICTURE_PNG=$(abspath doc/images/engine$(VARIANT)_routed.png)

# Views of the engine for the top: LEF and one timing view per corner, each
# written in a session of its own, since with several corners loaded the fast
# view takes the slow clock to output. The placed views serve the top until
# the engine is routed.
.PHONY: engine-views engine-views-placed
engine-views: engine-eco
	$(ENGINE_FLOW) do-view-source VIEW_STAGE=6_final VIEW_SOURCE=$(abspath $(ENGINE_ECO))
	for corner in fast typ slow; do \
	  $(ENGINE_FLOW) do-generate_abstract ABSTRACT_SOURCE=6_view CORNERS=$$corner || exit 1; done

engine-views-placed: engine-place
	$(ENGINE_FLOW) do-view-source VIEW_STAGE=3_place
	for corner in fast typ slow; do \
	  $(ENGINE_FLOW) do-generate_abstract ABSTRACT_SOURCE=3_view CORNERS=$$corner || exit 1; done

# Timing views of the routed engine for the top's flow and sign-off: the
# engine's hand-off views, written again whenever the database after its ECO
# has changed. Parasitics come from the engine's sign-off run where it judged
# that very layout, and are extracted otherwise.
.PHONY: engine-timing-views
engine-timing-views: engine-eco
	if [ -f build/handoff/$(ENGINE)/$(ENGINE)_slow.lib ] && sha256sum $(addprefix $(ENGINE_ECO)/6_final.,odb def gds v sdc) \
	    | cmp -s - build/handoff_scratch/$(ENGINE)/source.sha256; then \
	  echo "engine timing views: the routed engine is unchanged"; \
	else \
	  $(MAKE) handoff-engine; \
	fi

# Continuous integration: the benches on RTL, then the engine through
# placement, which stops on an untimed path, an unmatched constraint, an
# illegal macro or an open supply, the checks of its placed database, and the
# early sign-off run of each level.
.PHONY: ci ci-bench ci-flow
ci-bench:
	signoff run signoff/$(ENGINE).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_$(ENGINE)_bench
	signoff run signoff/$(SLICE).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_$(SLICE)_bench

# the RTL's row map against the model's
.PHONY: bank-map
bank-map:
	bash tests/bank_map/run.sh $(VARIANT)

# own tests that the sign-off command does not make
.PHONY: ci-tests
ci-tests:
	python3 model/test_rld_model.py
	bash tests/bank_map/run.sh
	bash tests/bank_map/run.sh _2k
	bash tests/xbar_latency/run.sh
	bash tests/xbar_latency/run.sh _2k
	bash tests/dispatch_counters/run.sh
	bash tests/dispatch_counters/run.sh _2k
	bash tests/close_marks/run.sh
	bash tests/close_marks/run.sh _2k
	bash tests/slice_read_bound/run.sh
	bash tests/slice_read_bound/run.sh _2k
	bash tools/xstate.sh
	bash tools/xstate.sh _2k

.PHONY: slice-check-floorplan slice-equivalence
slice-check-floorplan: slice-place
	$(SLICE_FLOW) do-check-floorplan

# The slice is proved twice, in the functional mode and with test_mode set.
# The second proof runs even when the first fails.
slice-equivalence: slice-place
	status=0; $(SLICE_FLOW) do-equivalence || status=1; \
	  $(SLICE_FLOW) do-equivalence-test || status=1; exit $$status

ci-flow: engine-place engine-check-floorplan engine-equivalence engine-early

# The top is not placed in CI; its early run reads the netlist synthesized
# against the placed engine's views, and times the paths through the engines
# by the same views.
.PHONY: slice-early
slice-early:
	$(MAKE) slice-synth ENGINE_TIMING=$(abspath $(ENGINE_RESULTS))
	signoff run signoff/$(SLICE).toml --early $(SLICE_RESULTS)/1_2_yosys.v -D engine_timing=$(ENGINE_RESULTS)

# Each design's benches, engine through placement and early runs, the
# released design first
.PHONY: ci-design
ci-design: ci-bench ci-flow slice-early

# every document parses
.PHONY: check-docs
check-docs:
	python3 scripts/check_rst.py

# Each design's make takes its own engine views, so the views named for the
# released design are not passed on to the derivative's.
ci: ci-tests check-docs
	env -u ENGINE_TIMING $(MAKE) ci-design
	env -u ENGINE_TIMING $(MAKE) ci-design VARIANT=_2k

# Flat timing of the slice and its four engines, and the static drop of both
# levels together, from each level's sign-off run: the netlist of its layout,
# the parasitics extracted at each corner, and its report.
FLAT_TOP_SIGNOFF ?= build/signoff/$(SLICE)
FLAT_ENGINE_SIGNOFF ?= build/signoff/$(ENGINE)
FLAT_THREADS = 3
FLAT_DIR ?= build/flat$(VARIANT)
# Both grades are timed on the same layouts, each in its four sessions side
# by side, and every endpoint keeps 0.050 ns of hold slack beyond the
# uncertainty, the grade's goal of each level.
FLAT_GRADES ?= $(GRADES)
FLAT_HOLD_MIN ?= 0.050
flat_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)
flat_inputs = $(foreach level,$(FLAT_TOP_SIGNOFF) $(FLAT_ENGINE_SIGNOFF),$(level)/layout/final.v \
  $(foreach corner,slow fast,$(level)/parasitics/$(call flat_corner,$(corner)).spef))
flat_session = FLAT_GRADE=$(3) FLAT_HOLD_MIN=$(FLAT_HOLD_MIN) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_OUT=$(FLAT_DIR)/$(3)/$(1)_$(2) FLOW_HOME=$(FLOW_HOME) \
  FLAT_TOP_DESIGN=$(SLICE) FLAT_ENGINE_DESIGN=$(ENGINE) FLAT_BANK_MASTER="$(call handoff_macros,$(SLICE))" \
  FLAT_SRAMS="$(call handoff_macros,$(SLICE)) $(call handoff_macros,$(ENGINE))" \
  FLAT_TOP_NETLIST=$(FLAT_TOP_SIGNOFF)/layout/final.v FLAT_TOP_SDC=constraints/$(SLICE).sdc \
  FLAT_TOP_SPEF=$(FLAT_TOP_SIGNOFF)/parasitics/$(call flat_corner,$(2)).spef \
  FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_SIGNOFF)/layout/final.v FLAT_ENGINE_SDC=constraints/$(ENGINE).sdc \
  FLAT_ENGINE_SPEF=$(FLAT_ENGINE_SIGNOFF)/parasitics/$(call flat_corner,$(2)).spef \
  $(OPENROAD_EXE) -exit -no_splash -threads $(FLAT_THREADS) scripts/flat_timing.tcl > $(FLAT_DIR)/$(3)/$(1)_$(2).log 2>&1 \
  || { tail -3 $(FLAT_DIR)/$(3)/$(1)_$(2).log; exit 1; }

# Engine pins in the routed slice against the engine's constraints: the
# transition at every input and the load on every output of each placement,
# at both corners, from each level's sign-off run
PINS_THREADS = 4
PINS_DIR = build/pins$(VARIANT)
pins_session = RLD_GRADE=$(5) PINS_PHASE=$(1) PINS_CORNER=$(2) PINS_TABLE=$(PINS_DIR)/$(5)/engine_$(2).txt \
  PINS_SRAMS="$(call handoff_macros,$(3))" FLOW_HOME=$(FLOW_HOME) PINS_DESIGN=$(3) PINS_ENGINE_DESIGN=$(ENGINE) \
  PINS_NETLIST=$(4)/layout/final.v \
  PINS_SPEF=$(4)/parasitics/$$(test $(2) = slow && echo slow_1p08V_125C || echo fast_1p32V_m40C).spef \
  PINS_SDC=constraints/$(3).sdc PINS_ENGINE_LIB=build/handoff/$(ENGINE)/$(ENGINE)_$(2).lib \
  PINS_REPORT=$(PINS_DIR)/$(5)/slice_$(2).rpt $(OPENROAD_EXE) -exit -no_splash -threads $(PINS_THREADS) \
  scripts/check_engine_pins.tcl > $(PINS_DIR)/$(5)/$(1)_$(2).log 2>&1

# Both grades' constraints are read, each with its own period and budgets.
PINS_GRADES ?= $(GRADES)

.PHONY: engine-pin-check
engine-pin-check:
	rm -rf $(PINS_DIR)
	mkdir -p $(addprefix $(PINS_DIR)/,$(PINS_GRADES))
	status=0; for grade in $(PINS_GRADES); do for corner in slow fast; do \
	  $(call pins_session,engine,$$corner,$(ENGINE),$(FLAT_ENGINE_SIGNOFF),$$grade) \
	    || { tail -3 $(PINS_DIR)/$$grade/engine_$$corner.log; status=1; continue; }; \
	  $(call pins_session,slice,$$corner,$(SLICE),$(FLAT_TOP_SIGNOFF),$$grade); result=$$?; \
	  echo "grade $$grade, $$corner:"; grep 'engine pin check' $(PINS_DIR)/$$grade/slice_$$corner.log | tail -6; \
	  [ $$result -eq 0 ] || status=1; \
	done; done; exit $$status

# Clock targets of the top in the flat session at the slow corner: buffers
# and inverters of the top's tree, mean nominal arrival at every register of
# both levels, and the longest series of single-sink tree cells below the
# trunk
CLOCK_TOP_CELLS_MAX ?= 700
CLOCK_ARRIVAL_MAX_NS ?= 2.60
CLOCK_RUN_MAX ?= 2

.PHONY: flat-timing ir-drop
flat-timing:
	rm -rf $(addprefix $(FLAT_DIR)/,$(FLAT_GRADES))
	mkdir -p $(addprefix $(FLAT_DIR)/,$(FLAT_GRADES))
	sha256sum $(flat_inputs) > $(FLAT_DIR)/inputs.sha256
	status=0; $(foreach grade,$(FLAT_GRADES),\
	  $(foreach session,func_slow func_fast shift_slow shift_fast,\
	    ($(call flat_session,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))),$(grade))) &) \
	  wait; tclsh scripts/flat_report.tcl $(FLAT_DIR)/$(grade) $(grade) $(CLOCK_TOP_CELLS_MAX) \
	    $(CLOCK_ARRIVAL_MAX_NS) $(CLOCK_RUN_MAX) || status=1;) \
	exit $$status

# The summed drop of both levels at each grade, from the sign-off runs of
# that grade's configurations (the power, and so the drop, follow the period)
ir-drop:
	mkdir -p $(FLAT_DIR)
	status=0; \
	tclsh scripts/ir_drop.tcl $(FLAT_ENGINE_SIGNOFF)/report.json $(FLAT_TOP_SIGNOFF)/report.json \
	  $(FLAT_DIR)/ir_drop.rpt || status=1; \
	$(foreach grade,$(GRADE_SUFFIXES),tclsh scripts/ir_drop.tcl $(FLAT_ENGINE_SIGNOFF)$(grade)/report.json \
	  $(FLAT_TOP_SIGNOFF)$(grade)/report.json $(FLAT_DIR)/ir_drop$(grade).rpt || status=1;) \
	exit $$status

# Power of each level's sign-off run by unit, with the top's engine copies at
# the engine run's power. It fails when the units do not add up to the report.
POWER_GRADE ?=
POWER_TOP_SIGNOFF ?= build/signoff/$(SLICE)$(POWER_GRADE:%=_%)
POWER_ENGINE_SIGNOFF ?= build/signoff/$(ENGINE)$(POWER_GRADE:%=_%)
POWER_DIR = build/power$(VARIANT)$(POWER_GRADE:%=_%)

.PHONY: power-breakdown
power-breakdown:
	mkdir -p $(POWER_DIR)
	python3 scripts/power_breakdown.py $(POWER_ENGINE_SIGNOFF) > $(POWER_DIR)/$(ENGINE).txt; \
	  status=$$?; cat $(POWER_DIR)/$(ENGINE).txt; \
	  python3 scripts/power_breakdown.py $(POWER_TOP_SIGNOFF) --block $(ENGINE)=$(POWER_ENGINE_SIGNOFF) \
	  > $(POWER_DIR)/$(SLICE).txt || status=1; cat $(POWER_DIR)/$(SLICE).txt; exit $$status

# Hold at one result port, traced to the register that its budget counts
# from: the top alone as its sign-off times it (OpenROAD, engines by their
# views), the same top and the flat slice in the flow's timer, and the
# slice's Liberty view in a wrapper read with its own corner alone and with
# every corner loaded.
TRACE_PORT ?= res_data[56]
TRACE_DIR ?= build/trace_port_hold
TRACE_HANDOFF ?= build/handoff
TRACE_WRAPPER ?= build/handoff_scratch/readback/rld_slice_wrapper.v
trace_inputs = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) TRACE_PORT='$(TRACE_PORT)' TRACE_SDC=constraints/rld_slice.sdc \
  TRACE_TOP_NETLIST=$(FLAT_TOP_SIGNOFF)/layout/final.v \
  TRACE_TOP_SPEF=$(FLAT_TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
  TRACE_ENGINE_NETLIST=$(FLAT_ENGINE_SIGNOFF)/layout/final.v \
  TRACE_ENGINE_SPEF=$(FLAT_ENGINE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
  TRACE_ENGINE_LEF=$(TRACE_HANDOFF)/rld_engine/rld_engine.lef \
  TRACE_ENGINE_LIB=$(TRACE_HANDOFF)/rld_engine/rld_engine_fast.lib \
  TRACE_SLICE_LEF=$(TRACE_HANDOFF)/rld_slice/rld_slice.lef TRACE_WRAPPER=$(TRACE_WRAPPER)
trace_views = $(foreach corner,$(1),$(corner) $(TRACE_HANDOFF)/rld_slice/rld_slice_$(corner).lib)
trace_session = $(trace_inputs) TRACE_LEVEL=$(1) TRACE_OUT=$(TRACE_DIR)/$(2) $(3) \
  -exit -no_splash -threads 2 scripts/trace_port_hold.tcl > $(TRACE_DIR)/$(2)_$(1).log 2>&1 \
  || { tail -3 $(TRACE_DIR)/$(2)_$(1).log; exit 1; }

.PHONY: trace-port-hold
trace-port-hold:
	rm -rf $(TRACE_DIR)
	mkdir -p $(TRACE_DIR)
	$(call trace_session,top,signoff_timer,openroad)
	reference="$$(awk -F'\t' '$$1 == "reference" { print $$2 }' $(TRACE_DIR)/signoff_timer/top.txt)"; \
	$(call trace_session,top,flow_timer,TRACE_REFERENCE="$$reference" $(OPENROAD_EXE)); \
	$(call trace_session,flat,flow_timer,TRACE_REFERENCE="$$reference" $(OPENROAD_EXE))
	$(call trace_session,view,fast_view,TRACE_VIEWS="$(call trace_views,fast)" openroad)
	$(call trace_session,view,every_view,TRACE_VIEWS="$(call trace_views,slow typ fast)" openroad)
	grep -H . $(TRACE_DIR)/*/*.txt

# Output setup at one port of the slice, at the slow corner in func: the
# signed-off layout with the project's constraints, as sign-off times it,
# and the hand-off views as the read-back times them. Each session also
# times the port the other way.
SETUP_TRACE_PORT ?= run_ready
SETUP_TRACE_BUDGET ?= 5.5
SETUP_TRACE_DIR ?= build/trace_output_setup
setup_trace_inputs = TRACE_PORT='$(SETUP_TRACE_PORT)' TRACE_BUDGET=$(SETUP_TRACE_BUDGET) TRACE_OUT=$(SETUP_TRACE_DIR) \
  TRACE_OUTSIDE=$(TRACE_HANDOFF)/rld_slice/rld_slice_func.sdc TRACE_LIBS="$(call handoff_libs,rld_slice,slow)"
setup_trace_session = $(setup_trace_inputs) TRACE_SESSION=$(1) $(2) openroad -exit -no_splash -threads 2 \
  scripts/trace_output_setup.tcl > $(SETUP_TRACE_DIR)/$(1).log 2>&1 || { tail -3 $(SETUP_TRACE_DIR)/$(1).log; exit 1; }

.PHONY: trace-output-setup
trace-output-setup:
	rm -rf $(SETUP_TRACE_DIR)
	mkdir -p $(SETUP_TRACE_DIR)
	$(call setup_trace_session,layout,TRACE_ODB=$(FLAT_TOP_SIGNOFF)/layout/final.odb \
	  TRACE_SPEF=$(FLAT_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef TRACE_SDC=constraints/rld_slice.sdc)
	reference="$$(awk -F'\t' '$$1 == "reference" { print $$2 }' $(SETUP_TRACE_DIR)/layout.txt)"; \
	$(call setup_trace_session,views,TRACE_REFERENCE="$$reference" TRACE_LEFS="$(call handoff_lefs,rld_slice)" \
	  TRACE_NETLIST=$(TRACE_HANDOFF)/rld_slice/rld_slice.v TRACE_SDC=$(TRACE_HANDOFF)/rld_slice/rld_slice_func.sdc \
	  TRACE_SPEF=$(TRACE_HANDOFF)/rld_slice/rld_slice_slow.spef)
	grep -H . $(SETUP_TRACE_DIR)/*.txt

# Slack of the no-prior flag's paths in func at each grade and corner, in
# the top as sign-off times it. In shift the scan enable holds them off.
FLAG_PATHS = build/flag_paths$(VARIANT)
flag_paths = PATHS_MODE=func PATHS_GRADE=$(1) PATHS_CORNER=$(2) PATHS_OUT=$(FLAG_PATHS)/$(1)_$(2).txt \
  PATHS_SRAMS="$(call handoff_macros,$(SLICE))" PATHS_LEFS="$(call handoff_lefs,$(SLICE))" \
  PATHS_ENGINE_LIB=build/handoff/$(ENGINE)/$(ENGINE)_$(2).lib \
  PATHS_DESIGN=$(SLICE) PATHS_NETLIST=$(FLAT_TOP_SIGNOFF)/layout/final.v PATHS_SDC=constraints/$(SLICE).sdc \
  PATHS_SPEF=$(FLAT_TOP_SIGNOFF)/parasitics/$(call flat_corner,$(2)).spef FLOW_HOME=$(FLOW_HOME) \
  openroad -exit -no_splash -threads 2 scripts/flag_paths.tcl > $(FLAG_PATHS)/$(1)_$(2).log 2>&1 \
  || { tail -3 $(FLAG_PATHS)/$(1)_$(2).log; exit 1; }

.PHONY: flag-paths
flag-paths:
	rm -rf $(FLAG_PATHS)
	mkdir -p $(FLAG_PATHS)
	$(foreach grade,$(GRADES),$(foreach corner,slow fast,$(call flag_paths,$(grade),$(corner));))
	grep -H . $(FLAG_PATHS)/*.txt

# Full sign-off of both designs from a clean build. Each design's steps run
# in a make of their own, the two side by side, each with its own engine
# views, and each step runs whatever an earlier one gave. The target fails
# at the end if any step failed.
SIGNOFF_STATUS = build/signoff.status
signoff_step = $(1) || echo "FAIL $(1)$(VARIANT:%= VARIANT=%)" >> $(SIGNOFF_STATUS)

# Every configuration of a level judges the same layout side by side, each in
# its own folder, and the target fails if any run fails.
level_configs = rld_$(1)$(VARIANT) $(addprefix rld_$(1)$(VARIANT),$(GRADE_SUFFIXES))
.PHONY: signoff-engine-grades signoff-slice-grades
signoff-engine-grades signoff-slice-grades: signoff-%-grades:
	pids=""; for config in $(call level_configs,$*); do \
	  signoff run signoff/$$config.toml --record > build/$$config.signoff.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(call level_configs,$*); do tail -2 build/$$config.signoff.log; done; exit $$status

# The steps of one design
.PHONY: signoff-design
signoff-design:
	$(call signoff_step,$(MAKE) engine-views)
	$(call signoff_step,$(MAKE) engine-check-floorplan engine-equivalence)
	$(call signoff_step,$(MAKE) signoff-engine-grades)
	$(call signoff_step,$(MAKE) handoff-engine)
	$(call signoff_step,$(MAKE) slice-eco)
	$(call signoff_step,$(MAKE) slice-check-floorplan slice-equivalence)
	$(call signoff_step,$(MAKE) gds-check)
	$(call signoff_step,$(MAKE) signoff-slice-grades)
	$(foreach grade,$(GRADES),$(call signoff_step,$(MAKE) power-breakdown POWER_GRADE=$(filter-out 117,$(grade)));)
	$(call signoff_step,$(MAKE) engine-pin-check)
	$(call signoff_step,$(MAKE) flat-timing)
	$(call signoff_step,$(MAKE) ir-drop)
	$(call signoff_step,$(MAKE) scan-shift)
	$(call signoff_step,$(MAKE) flag-paths)

.PHONY: signoff clean
signoff:
	rm -rf build/rld_engine* build/rld_slice* build/handoff build/handoff_scratch $(SIGNOFF_STATUS)
	mkdir -p build
	env -u ENGINE_TIMING $(MAKE) signoff-design > build/signoff_design.log 2>&1 & \
	  env -u ENGINE_TIMING $(MAKE) signoff-design VARIANT=_2k > build/signoff_design_2k.log 2>&1; wait
	$(call signoff_step,$(MAKE) ci-tests)
	@if [ -f $(SIGNOFF_STATUS) ]; then cat $(SIGNOFF_STATUS); exit 1; fi
	@echo "every sign-off step passed"

# Antenna check of the slice's merged GDS, with a diode counted only from the
# metal step that joins it (runs/antenna_strict.rst). It reads the GDS after
# the post-route ECO and never builds it, and it is not a step of make
# signoff, since it takes about 23 minutes.
ANTENNA_THREADS = 4
.PHONY: antenna-strict
antenna-strict:
	@test -f $(SLICE_ECO)/6_final.gds || { echo "antenna-strict: $(SLICE_ECO)/6_final.gds is missing, make slice-eco writes it"; exit 1; }
	python3 scripts/antenna_strict.py $(SLICE_ECO)/6_final.gds $(SLICE) build/antenna_strict$(VARIANT) $(ANTENNA_THREADS)

# scan shift simulation through every chain of both routed netlists
.PHONY: scan-shift
scan-shift:
	bash tests/scan_shift/run.sh $(ENGINE_ECO)/6_final.v $(ENGINE) 4
	bash tests/scan_shift/run.sh $(SLICE_ECO)/6_final.v $(SLICE) 20 $(ENGINE_ECO)/6_final.v

clean:
	rm -rf build/$(ENGINE) build/$(SLICE)

# hand-off views of both levels
include handoff.mk
