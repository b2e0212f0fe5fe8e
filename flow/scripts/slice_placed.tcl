# Placed slice: the bank-read stage report and the placed views

estimate_parasitics -placement
set ::bank_stages_report 3_bank_stages.rpt
source [file dirname [info script]]/slice_bank_stages.tcl

# The engine's placed checks take an input without set_input_delay as
# untimed, and rst_n has a bound in its place because it is asynchronous, so
# the slice writes its placed views here without them.
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(RESULTS_DIR)/3_place.v
