# Slack of the no-prior flag's paths in the top as sign-off times it: from
# cfg_prior_valid to the flag register, and from the flag register to bit 59
# of the merge register. One mode, grade and corner a session.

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
record session $mode $grade $corner

# the three registers, by the names synthesis gives them
proc register {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    stop "[llength $cells] registers match $pattern, not one"
  }
  return $cells
}
set source [register {u_dispatch.cfg_prior_valid$*}]
set flag [register {u_merge.end_prior$*}]
set merge [register {u_merge.merge_data[59]$*}]

# Each stretch is timed from its start register's output to the D pin of its
# end register, so a path from another start to the same D does not count.
foreach {name from to} [list prior_to_flag $source $flag flag_to_merge $flag $merge] {
  foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set path [lindex [find_timing_paths -path_delay $delay -from [get_pins [get_full_name $from]/Q] \
      -to [get_pins [get_full_name $to]/D]] 0]
    if {$path eq ""} {
      stop "no $delay path from [get_full_name $from] to [get_full_name $to]/D"
    }
    record $name $check [format %.3f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
    report_checks -path_delay $delay -from [get_pins [get_full_name $from]/Q] -to [get_pins [get_full_name $to]/D] \
      -digits 3 -fields {slew cap input_pins} >> [file rootname $out].rpt
  }
}
close $summary
