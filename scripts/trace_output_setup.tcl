# Output setup at one port of the slice, on the signed-off layout or on its hand-off views, at the slow corner

set session $::env(TRACE_SESSION)
set port $::env(TRACE_PORT)
set out $::env(TRACE_OUT)
file mkdir $out
set summary [open $out/$session.txt w]

proc record {args} {
  puts $::summary [join $args \t]
  flush $::summary
}

# Layout and parasitics that sign-off timed, with the project's constraints.
# The parasitics are read again after the constraints, because the arrivals
# that at_mean_arrival asks for fix each net's reduced model before set_load.
if {$session eq "layout"} {
  foreach lib $::env(TRACE_LIBS) {
    read_liberty $lib
  }
  read_db $::env(TRACE_ODB)
  read_spef $::env(TRACE_SPEF)
  set ::SIGNOFF_MODE func
  set ::SIGNOFF_CORNER slow_1p08V_125C
  set ::clock_tree_built 1
  source $::env(TRACE_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(TRACE_SPEF)
}

# hand-off netlist, constraints and parasitics, as the read-back reads them
if {$session eq "views"} {
  foreach lef $::env(TRACE_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(TRACE_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(TRACE_NETLIST)
  link_design rld_slice
  set ::SIGNOFF_CORNER slow
  read_sdc $::env(TRACE_SDC)
  read_spef $::env(TRACE_SPEF)
}

# The path report gives each stage on a line of its own.
proc trace {name} {
  set arguments [list -path_delay max -to [get_ports $::port] -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 4]
  report_checks {*}$arguments > $::out/$::session$name.rpt
  set file [open $::out/$::session$name.rpt]
  set text [read $file]
  close $file
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -to [get_ports $::port]] 0]
  set credit 0
  regexp {(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $text -> credit
  record path$name [get_full_name [get_property $path startpoint]] \
    capture [get_full_name [get_property $path endpoint_clock]] credit $credit \
    slack [format %.4f [get_property $path slack]]
}
trace ""

# worst setup and hold of each output group
foreach {group ports} {ready run_ready results {res_valid res_data[*]} scan {scan_out[*]}} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -to [get_ports $ports]] 0]
    record worst $group $delay [get_full_name [get_property $path endpoint]] [format %.4f [get_property $path slack]]
  }
}

# Without the pessimism removal, any credit that the path took goes.
sta::set_crpr_enabled 0
trace _no_removal
sta::set_crpr_enabled 1

# Clock arrival at the launching register and at the register that the
# budgets count from. The views session is given the layout's register.
set launch [get_pins -of_objects [get_cells -of_objects \
  [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack -to [get_ports $port]] 0] startpoint]] \
  -filter "name == CLK"]
if {$session eq "layout"} {
  set reference [lindex [at_mean_arrival clk] end]
} else {
  set reference [get_pins $::env(TRACE_REFERENCE)]
}
foreach {name pin} [list launch $launch reference $reference] {
  record $name [get_full_name $pin] early [format %.4f [get_property $pin arrival_min_rise]] \
    late [format %.4f [get_property $pin arrival_max_rise]]
}

# Each session timed the other way: the read-back's virtual clock in the
# layout, and sign-off's reference register in the views. The layout adds
# the virtual clock's delay beside its own, so its report holds both paths.
set outside [open $::env(TRACE_OUTSIDE)]
regexp -line {^set latency \{(.*)\}$} [read $outside] -> latency
set latency [dict get $latency slow]
close $outside
set budget $::env(TRACE_BUDGET)
if {$session eq "layout"} {
  create_clock -name clk_outside -period [get_property [get_clocks clk] period]
  set_clock_uncertainty -setup 0.25 [get_clocks clk_outside]
  set_clock_latency -min [lindex $latency 0] [get_clocks clk_outside]
  set_clock_latency -max [lindex $latency 1] [get_clocks clk_outside]
  set_output_delay -clock clk_outside -max -add_delay $budget [get_ports $port]
  record outside latency $latency
  trace _outside
} else {
  set_output_delay -clock clk -max $budget -reference_pin $reference [get_ports $port]
  record reference_given [get_full_name $reference]
  trace _reference
}
close $summary
