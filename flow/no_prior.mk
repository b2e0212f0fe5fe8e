# Release 1.6 ECO of the slice, in the flow variant no_prior: the end word's
# no-prior flag on the spare cells of the routed database that the variant
# eco signed off. The final report then extracts it and writes the 6_final
# files of the variant.

# A branch longer than this takes a spare buffer, which keeps the wire that
# each buffer drives under about 100 fF.
export ECO_BRANCH_UM ?= 500

.PHONY: do-eco-no-prior
do-eco-no-prior:
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR) $(OBJECTS_DIR)
	cp $(RESULTS_DIR)/../eco/6_final.sdc $(RESULTS_DIR)/6_1_fill.sdc
	$(OPENROAD_CMD) $(FLOW_SCRIPTS)/eco_no_prior.tcl > $(LOG_DIR)/6_0_no_prior.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/6_0_no_prior.log; exit 1; }
	grep 'FLW-023' $(LOG_DIR)/6_0_no_prior.log
