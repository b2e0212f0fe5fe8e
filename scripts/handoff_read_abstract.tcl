# Read a level's handed-off abstract and timing views back, in a session of their own

set level $::env(HANDOFF_LEVEL)
set summary [open $::env(HANDOFF_READBACK) a]

proc record {text} {
  puts $::summary "$::level abstract: $text"
  flush $::summary
  puts $text
}

proc stop {text} {
  record "FAILED: $text"
  error $text
}

read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  stop "[file tail $::env(HANDOFF_LEF)] has no macro $level"
}
record "[file tail $::env(HANDOFF_LEF)]: macro $level, class [$master getType],\
  [ord::dbu_to_microns [$master getWidth]] by [ord::dbu_to_microns [$master getHeight]] um"

# pins, with the supplies on their layer
set signals {}
foreach term [$master getMTerms] {
  set type [$term getSigType]
  if {$type ni {POWER GROUND}} {
    lappend signals [$term getName]
    continue
  }
  set shapes {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      dict incr shapes [[$box getTechLayer] getName]
    }
  }
  set counts [join [lmap {layer count} $shapes { format "%d on %s" $count $layer }] ", "]
  record "supply pin [$term getName] ($type): $counts"
  if {![dict exists $shapes $::env(HANDOFF_SUPPLY_LAYER)]} {
    stop "supply pin [$term getName] has no shape on $::env(HANDOFF_SUPPLY_LAYER)"
  }
  set others [lsearch -all -inline -not -exact [dict keys $shapes] $::env(HANDOFF_SUPPLY_LAYER)]
  if {[llength $others]} {
    record "note: supply pin [$term getName] has shapes on $others as well"
  }
}
set obstructions [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
record "[llength $signals] signal pins, obstructions on $obstructions"
if {![llength $signals]} {
  stop "no signal pins"
}

# timing views, one corner each, against the abstract's pins
set corners [dict keys $::env(HANDOFF_LIBS)]
define_corners {*}$corners
dict for {corner lib} $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
  set library [file rootname [file tail $lib]]
  set cell ""
  foreach candidate [get_lib_cells */$level] {
    if {[[$candidate liberty_library] name] eq $library} {
      set cell $candidate
    }
  }
  if {$cell eq ""} {
    stop "[file tail $lib] has no cell $level in a library $library"
  }
  set ports {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend ports [[$members next] name]
      }
      $members finish
    } else {
      lappend ports [$port name]
    }
  }
  $iterator finish
  set missing [lmap pin $signals { expr {$pin in $ports ? [continue] : $pin} }]
  set extra [lmap port $ports { expr {$port in $signals ? [continue] : $port} }]
  record "[file tail $lib]: library $library, [llength $ports] pins"
  if {[llength $missing] || [llength $extra]} {
    stop "[file tail $lib] lacks [llength $missing] pins of the LEF ([lrange $missing 0 3])\
      and has [llength $extra] others ([lrange $extra 0 3])"
  }
}

# One instance of the view in a wrapper, with every pin brought out, timed at each corner
set buses {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set direction [string map {INPUT input OUTPUT output INOUT inout} [$term getIoType]]
  if {[regexp {^(.*)\[(\d+)\]$} [$term getName] -> base index]} {
    dict lappend buses $base $index
    dict set directions $base $direction
  } else {
    dict set buses [$term getName] {}
    dict set directions [$term getName] $direction
  }
}
set declarations {}
set connections {}
dict for {name indices} $buses {
  set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
  lappend declarations "  [dict get $directions $name] $range$name"
  lappend connections "    .$name\($name\)"
}
set wrapper $::env(HANDOFF_SCRATCH)/${level}_wrapper.v
set verilog [open $wrapper w]
puts $verilog "module ${level}_wrapper ([join [dict keys $buses] {, }]);"
puts $verilog "[join $declarations ";\n"];"
puts $verilog "  $level view (\n[join $connections ",\n"]\n  );"
puts $verilog "endmodule"
close $verilog
read_verilog $wrapper
link_design ${level}_wrapper

create_clock -name clk -period 10 [get_ports clk]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
# A search frees the paths of the one before, so each slack is taken at once.
foreach corner $corners {
  set slacks {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner] 0]
    if {$path eq ""} {
      stop "no $delay path through the view at $corner"
    }
    lappend slacks [format %.3f [get_property $path slack]]
  }
  record "wrapper at $corner, ports at 0 ns from the clock pin: worst setup slack [lindex $slacks 0] ns,\
    worst hold slack [lindex $slacks 1] ns"
}
close $summary
