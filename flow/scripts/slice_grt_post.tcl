# Bank-read stages and the clock tree on the global routes
set ::bank_stages_report 5_bank_stages.rpt
source [file dirname [info script]]/slice_bank_stages.tcl
set ::clock_tree_report 5_clock_tree.rpt
source [file dirname [info script]]/slice_clock_report.tcl
