# Abstract and netlists of a routed level

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)

read_db $::env(HANDOFF_ODB)

write_abstract_lef -bloat_occupied_layers $out/$level.lef

# Fillers, decaps and antenna diodes leave the netlists, as they leave the
# flow's own final netlist: masters of a physical-only class, or without
# signal pins.
proc physical_only {master} {
  foreach class {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER
      CORE_ANTENNACELL CORE_WELLTAP ENDCAP*} {
    if {[string match $class [$master getType]]} {
      return 1
    }
  }
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[physical_only $master]} {
      lappend physical [$master getName]
    }
  }
}
puts "netlists leave out [lsort $physical]"

write_verilog -remove_cells $physical $out/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/${level}_pg.v
