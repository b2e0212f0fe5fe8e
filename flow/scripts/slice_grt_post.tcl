# Bank-read stages on the global routes
set ::bank_stages_report 5_bank_stages.rpt
source [file dirname [info script]]/slice_bank_stages.tcl
