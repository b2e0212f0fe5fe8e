# Targets that run inside the flow's make, where its variables are set

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# synthesis into the flow's stage files, by gatesyn
.PHONY: do-synthesis
do-synthesis:
	mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	rm -f $(RESULTS_DIR)/1_synth.odb $(RESULTS_DIR)/1_synth.sdc
	SYNTH_LIBS="$(SLOW_LIB_FILES)" SYNTH_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	RTL_FILES="$(VERILOG_FILES)" SYNTH_STAGES=$(RESULTS_DIR)/1_2_stages \
	  gatesyn $(TOOLS_DIR)/synth.tcl > $(LOG_DIR)/1_2_yosys.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/1_2_yosys.log; exit 1; }
	grep -h 'FLOW-040\|FLOW-046' $(LOG_DIR)/1_2_yosys.log
	cp $(SDC_FILE) $(RESULTS_DIR)/1_2_yosys.sdc

# Equivalence of the placed netlist, or of EQUIVALENCE_NETLIST, with the RTL
# of VERILOG_FILES. eqcheck refuses paths
# through links and inputs in its working folder, so it runs in the real
# folder with its inputs one folder below. The scan outputs leave both
# designs, and the inputs of EQUIVALENCE_CONSTANTS are held (name=value). With
# EQUIVALENCE_RESET (name=value) the proof starts from EQUIVALENCE_RESET_CYCLES
# ticks of that reset.
# EQUIVALENCE_OPTIONS holds further lines of the job file, each quoted as one
# word ('control_rule: off'); a pass under such a line says what it let off.
EQCHECK_DIR = $(OBJECTS_DIR)/eqcheck
comma := ,
space := $(subst ,, )
EQCHECK_REFERENCE_LIBS = $(firstword $(SLOW_LIB_FILES)) $(ADDITIONAL_SLOW_LIBS)
EQUIVALENCE_CONSTANTS ?= scan_en=0
EQUIVALENCE_RESET ?=
EQUIVALENCE_RESET_CYCLES ?= 2
EQUIVALENCE_NETLIST ?= $(RESULTS_DIR)/3_place.v
EQUIVALENCE_STAGES ?= $(RESULTS_DIR)/1_2_stages

# A job's inputs in EQCHECK_DIR: the reference from VERILOG_FILES, the netlist
# without its scan outputs, the hints, the libraries and the job file
define eqcheck_job
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQCHECK_REFERENCE_LIBS)) $(VERILOG_DEFINES) \
	  --remove-port scan_out --findings $(EQCHECK_DIR)/in/ref.findings \
	  -o $(EQCHECK_DIR)/in/ref.v $(VERILOG_FILES) > $(EQCHECK_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	tclsh $(TOOLS_DIR)/without_ports.tcl $(EQUIVALENCE_NETLIST) $(EQCHECK_DIR)/in/net.v scan_out
	cp -r $(EQUIVALENCE_STAGES) $(EQCHECK_DIR)/in/stages
	cp $(EQCHECK_REFERENCE_LIBS) $(EQCHECK_DIR)/in/
	sed -e 's/DESIGN/$(DESIGN_NAME)/' -e 's/THREADS/$(NUM_CORES)/' \
	  -e 's/CONSTANTS/$(subst =,: ,$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_CONSTANTS))))/' \
	  -e "s|LIBRARIES|$(subst $(space),$(comma) ,$(foreach lib,$(EQCHECK_REFERENCE_LIBS),'in/$(notdir $(lib))'))|" \
	  $(TOOLS_DIR)/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	$(if $(EQUIVALENCE_RESET),printf 'reset: {%s}\nreset_cycles: %s\n' '$(subst =,: ,$(EQUIVALENCE_RESET))' $(EQUIVALENCE_RESET_CYCLES) >> $(EQCHECK_DIR)/job.yaml)
	$(if $(EQUIVALENCE_OPTIONS),printf '%s\n' $(EQUIVALENCE_OPTIONS) >> $(EQCHECK_DIR)/job.yaml)
endef

# Only exit 0 passes: 1 is a difference and 2 no answer.
define eqcheck_run
	cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status
endef

.PHONY: do-equivalence
do-equivalence:
	$(eqcheck_job)
	$(eqcheck_run)

# The same proof with the inputs of EQUIVALENCE_TEST_CONSTANTS held instead,
# for a level whose test inputs must be proved at their other value as well
.PHONY: do-equivalence-test
do-equivalence-test: EQCHECK_DIR = $(OBJECTS_DIR)/eqcheck_test
do-equivalence-test: EQUIVALENCE_CONSTANTS = $(EQUIVALENCE_TEST_CONSTANTS)
do-equivalence-test:
	@test -n "$(EQUIVALENCE_TEST_CONSTANTS)" || { echo "do-equivalence-test: EQUIVALENCE_TEST_CONSTANTS is empty"; exit 1; }
	$(eqcheck_job)
	$(eqcheck_run)

# The netlist must differ from the RTL, at the registers that match the
# pattern of EQUIVALENCE_DIFFERS alone: the proof must end not equivalent,
# with no undecided point and every failing point on such a register.
.PHONY: do-equivalence-differs
do-equivalence-differs: EQCHECK_DIR = $(OBJECTS_DIR)/eqcheck_differs
do-equivalence-differs:
	$(eqcheck_job)
	cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -3 eqcheck.log; [ $$status -eq 1 ] || { echo "differs: the proof ended with exit $$status, not 1"; exit 1; }
	python3 $(TOOLS_DIR)/eqcheck_differs.py $(EQCHECK_DIR)/eqcheck.json '$(EQUIVALENCE_DIFFERS)'
