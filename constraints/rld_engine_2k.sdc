# rld_engine_2k constraints: the engine's own, since the derivative keeps its
# ports, clock and modes, at the 117.6 MHz grade alone

# The flow reads a copy of this file from its results folder, where the
# engine's file is missing, so there it is taken from beside SDC_FILE.
set engine_constraints [file join [file dirname [info script]] rld_engine.sdc]
if {![file exists $engine_constraints] && [info exists ::env(SDC_FILE)]} {
  set engine_constraints [file join [file dirname $::env(SDC_FILE)] rld_engine.sdc]
}
source $engine_constraints
