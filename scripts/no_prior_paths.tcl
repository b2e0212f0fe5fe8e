# Slack of the paths that the release 1.6 ECO made, in the top as sign-off
# times it: its netlist and parasitics, the engines by their views. One mode,
# grade and corner a session.

set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set grade $::env(PATHS_GRADE)
set out $::env(PATHS_OUT)
set summary [open $out w]

proc record {args} {
  puts $::summary [join $args \t]
  flush $::summary
}

proc stop {text} {
  record error $text
  close $::summary
  error $text
}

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
foreach lef $::env(PATHS_LEFS) {
  read_lef $lef
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $::env(PATHS_SRAMS) {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_liberty $::env(PATHS_ENGINE_LIB)
read_verilog $::env(PATHS_NETLIST)
link_design $::env(PATHS_DESIGN)
read_spef $::env(PATHS_SPEF)
set ::SIGNOFF_MODE $mode
set ::RLD_GRADE $grade
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# The ECO's nets carry the prefix eco_; its cells are the spares on them.
set nets [get_nets eco_*]
if {[llength $nets] == 0} {
  stop "the netlist has no net of the ECO"
}
set cells {}
foreach net $nets {
  foreach pin [get_pins -quiet -of_objects $net] {
    set cell [get_cells -of_objects $pin]
    if {[string match spare_* [get_full_name $cell]]} {
      lappend cells [get_full_name $cell]
    }
  }
}
set cells [lsort -unique $cells]
record session $mode $grade $corner

# Every endpoint that an ECO net reaches, and the worst path through each net
set endpoints {}
foreach cell $cells {
  foreach pin [get_pins -quiet $cell/D] {
    lappend endpoints $pin
  }
}
foreach net $nets {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]
        && [string match */D [get_full_name $pin]]} {
      lappend endpoints $pin
    }
  }
}
set endpoints [lsort -unique [lmap pin $endpoints { get_full_name $pin }]]
foreach delay {max min} {
  foreach endpoint $endpoints {
    set path [lindex [find_timing_paths -path_delay $delay -to [get_pins $endpoint]] 0]
    if {$path eq ""} {
      stop "no $delay path ends at $endpoint"
    }
    record endpoint [expr {$delay eq "max" ? "setup" : "hold"}] $endpoint \
      [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]]
  }
  foreach net $nets {
    set path [lindex [find_timing_paths -path_delay $delay -through $net] 0]
    if {$path eq ""} {
      record through [expr {$delay eq "max" ? "setup" : "hold"}] [get_full_name $net] untimed
      continue
    }
    record through [expr {$delay eq "max" ? "setup" : "hold"}] [get_full_name $net] \
      [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]
  }
}
report_checks -path_delay max -through $nets -digits 3 -fields {slew cap input_pins} > [file rootname $out].rpt
report_checks -path_delay min -through $nets -digits 3 -fields {slew cap input_pins} >> [file rootname $out].rpt
close $summary
