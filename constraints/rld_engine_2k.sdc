# rld_engine_2k constraints: the engine's own, since the derivative keeps its
# ports, clock and modes, at the 117.6 MHz grade alone

source [file join [file dirname [info script]] rld_engine.sdc]
