# Engine pin environment: what the slice gives each engine pin against what
# the engine's constraints assume, one corner a session
#
# The engine session (PINS_PHASE engine) writes the constraints' side: the
# transition at each input port, from the constraints' driving cell into the
# engine's own extracted load, and the load on each output port. The slice
# session (PINS_PHASE slice) reads that table and measures every pin of every
# engine instance in the routed slice: the transition that arrives at each
# input pin, and the top's wire and pin capacitance on each output pin.

set phase $::env(PINS_PHASE)
set corner $::env(PINS_CORNER)
set table $::env(PINS_TABLE)

proc stop {text} {
  puts "engine pin check: error: $text"
  exit 1
}

foreach name {PINS_NETLIST PINS_SPEF PINS_SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    stop "$name names [expr {[info exists ::env($name)] ? $::env($name) : "nothing"}], which is no file"
  }
}

# libraries at the session's corner
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    stop "corner $corner is neither slow nor fast"
  }
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $::env(PINS_SRAMS) {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
if {$phase eq "slice"} {
  if {![file isfile $::env(PINS_ENGINE_LIB)]} {
    stop "PINS_ENGINE_LIB $::env(PINS_ENGINE_LIB) is no file"
  }
  read_liberty $::env(PINS_ENGINE_LIB)
}

# design in its functional mode, with its extracted parasitics
read_verilog $::env(PINS_NETLIST)
link_design $::env(PINS_DESIGN)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(PINS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PINS_SPEF)
set scene [sta::cmd_scene]

# Engine: the constraints' side, a row a port
if {$phase eq "engine"} {
  set rows [open $table w]
  foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    if {[get_property $port direction] eq "input"} {
      puts $rows [format "%s input %.4f" [get_full_name $port] [get_property $pin slew_max]]
    } else {
      puts $rows [format "%s output %.2f" [get_full_name $port] [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
    }
  }
  close $rows
  puts "engine pin check: [llength [get_ports *]] ports of $::env(PINS_DESIGN) at $corner written to $table"
  exit 0
}

# Slice: every pin of every engine placement against the table
set assumed [dict create]
set source [open $table]
foreach line [split [read $source] \n] {
  if {$line eq ""} continue
  if {[llength $line] != 3 || ![string is double [lindex $line 2]]} {
    stop "unreadable line in $table: $line"
  }
  dict set assumed [lindex $line 0] [lrange $line 1 2]
}
close $source

set engines [get_cells -filter "ref_name == $::env(PINS_ENGINE_DESIGN)" *]
if {[llength $engines] != 4} {
  stop "[llength $engines] engine placements, not 4"
}

set report [open $::env(PINS_REPORT) w]
puts $report "# pin, direction, slice's figure, constraints' figure, margin (input transition in ns, output load in fF), corner $corner"
set checked 0
set failed 0
set worst_input ""
set worst_output ""
foreach engine $engines {
  foreach pin [get_pins -of_objects $engine] {
    set port [get_property $pin name]
    if {![dict exists $assumed $port]} {
      stop "[get_full_name $pin] has no port $port in the engine's table"
    }
    lassign [dict get $assumed $port] direction limit
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      puts $report "[get_full_name $pin] $direction unconnected"
      continue
    }
    if {$direction eq "input"} {
      set value [get_property $pin slew_max]
      set margin [expr {$limit - $value}]
      if {$worst_input eq "" || $margin < [lindex $worst_input 1]} {
        set worst_input [list [get_full_name $pin] $margin]
      }
      set text [format "%s input %.4f %.4f %+.4f" [get_full_name $pin] $value $limit $margin]
    } else {
      # The top's wire and every other pin on the net; a routed net of two or
      # more pins has wire, so none means the parasitics are missing.
      set wire [sta::Net_wire_capacitance $net $scene max]
      set pins [get_pins -of_objects $net]
      if {$wire <= 0 && [llength $pins] > 1} {
        stop "net [get_full_name $net] at [get_full_name $pin] has no extracted wire"
      }
      set value $wire
      foreach load $pins {
        if {$load ne $pin} {
          set value [expr {$value + [sta::LibertyPort_capacitance [get_property $load liberty_port] $scene max]}]
        }
      }
      foreach outside [get_ports -quiet -of_objects $net] {
        set value [expr {$value + [sta::port_ext_pin_cap $outside max]}]
      }
      set value [expr {$value * 1e15}]
      set margin [expr {$limit - $value}]
      if {$worst_output eq "" || $margin < [lindex $worst_output 1]} {
        set worst_output [list [get_full_name $pin] $margin]
      }
      set text [format "%s output %.2f %.2f %+.2f" [get_full_name $pin] $value $limit $margin]
    }
    incr checked
    if {$margin < 0} {
      incr failed
      puts "engine pin check: over: $text"
      puts $report "$text over"
    } else {
      puts $report $text
    }
  }
}
close $report

if {$worst_input eq "" || $worst_output eq ""} {
  stop "no input or no output pin was measured"
}
puts [format "engine pin check: %s, %d pins of 4 placements, worst input margin %+.4f ns at %s, worst output margin %+.2f fF at %s, %d over" \
  $corner $checked [lindex $worst_input 1] [lindex $worst_input 0] [lindex $worst_output 1] [lindex $worst_output 0] $failed]
exit [expr {$failed > 0}]
