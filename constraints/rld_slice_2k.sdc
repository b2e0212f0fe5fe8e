# rld_slice_2k constraints: the slice's own, since the derivative keeps its
# ports, clock, modes and budgets, at the 117.6 MHz grade alone

source [file join [file dirname [info script]] rld_slice.sdc]
