# Placed slice: no soft blockages, the clock gates split again where their
# sinks now lie, the bank-read stage report and the placed views

set block [ord::get_db_block]

# The macro placer's soft blockages over the channels and the central band
# kept global placement out of them. From here on they would make the
# legalizer empty those rows, read-data and run capture registers included,
# whenever it has a new cell to place.
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 162 "$removed soft blockages removed"


# The registers held beside their pins until global placement spread out in
# legalization after the first split. The run capture gate's copies then
# drove up to 33 fF, against the split's 25 fF, and 142 ps of clock slew at
# the typical corner. Each gate or copy whose sinks are now over the limits is
# split again, and the new copies are legalized, with the soft blockages gone
# (a legalization with them in moved cells up to 725 um).
source [file dirname [info script]]/clock_gate_split.tcl
detailed_placement
check_placement

estimate_parasitics -placement
set ::bank_stages_report 3_bank_stages.rpt
source [file dirname [info script]]/slice_bank_stages.tcl

# The engine's placed checks take an input without set_input_delay as
# untimed, and rst_n has a bound in its place because it is asynchronous, so
# the slice writes its placed views here without them.
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(RESULTS_DIR)/3_place.v
