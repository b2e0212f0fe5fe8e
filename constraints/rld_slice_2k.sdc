# rld_slice_2k constraints: the slice's own, since the derivative keeps its
# ports, clock, modes and budgets, at the 117.6 MHz grade alone

# The flow reads a copy of this file from its results folder, where the
# slice's file is missing, so there it is taken from beside SDC_FILE.
set slice_constraints [file join [file dirname [info script]] rld_slice.sdc]
if {![file exists $slice_constraints] && [info exists ::env(SDC_FILE)]} {
  set slice_constraints [file join [file dirname $::env(SDC_FILE)] rld_slice.sdc]
}
source $slice_constraints
