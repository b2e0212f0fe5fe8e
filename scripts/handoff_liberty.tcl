# Timing view of a routed level at one corner

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)

define_corners $corner
foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
  read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_ODB)

# constraints of the flow without the input drivers, which would count into every arc
set constraints [open $::env(HANDOFF_SDC)]
set view $::env(HANDOFF_SCRATCH)/view_$corner.sdc
set kept [open $view w]
foreach line [split [read $constraints] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $kept $line
  }
}
close $constraints
close $kept
read_sdc $view

read_spef -corner $corner $::env(HANDOFF_SPEF)
report_parasitic_annotation

# write_timing_model includes the source latency in the model
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${level}_$corner $::env(HANDOFF_OUT)/${level}_$corner.lib
