# Hold at one port of the slice, traced to its reference pin, at the fast corner

set level $::env(TRACE_LEVEL)
set port $::env(TRACE_PORT)
set out $::env(TRACE_OUT)
file mkdir $out
set summary [open $out/$level.txt w]

proc record {args} {
  puts $::summary [join $args \t]
  flush $::summary
}

# kit views at the fast corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
proc read_kit {} {
  read_liberty $::platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach sram $::srams {
    read_liberty $::sram_views/lib/${sram}_fast_1p32V_m55C.lib
  }
}

# The slice's Liberty views in a wrapper, with its ports at 0 ns from an
# ideal clock. TRACE_VIEWS lists corner and file pairs, and the fast corner is
# read out whatever else is loaded.
if {$level eq "view"} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $::env(TRACE_SLICE_LEF)
  define_corners {*}[dict keys $::env(TRACE_VIEWS)]
  dict for {corner lib} $::env(TRACE_VIEWS) {
    read_liberty -corner $corner $lib
  }
  read_verilog $::env(TRACE_WRAPPER)
  link_design rld_slice_wrapper
  create_clock -name clk -period 10 [get_ports clk]
  set_input_delay 0 -clock clk [all_inputs -no_clocks]
  set_output_delay 0 -clock clk [all_outputs]
  report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 > $out/view_hold.rpt
  report_checks -path_delay min -corner fast -to [get_ports $port] -digits 3 >> $out/view_hold.rpt
  report_checks -path_delay min -corner fast -from [get_ports {scan_in[*]}] -digits 3 >> $out/view_hold.rpt
  set worst [lindex [find_timing_paths -path_delay min -corner fast] 0]
  record views [dict keys $::env(TRACE_VIEWS)] ideal [format %.3f [get_property $worst slack]] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]

  # With the clock propagated, the view's own insertion counts in full.
  set_propagated_clock [all_clocks]
  set worst [lindex [find_timing_paths -path_delay min -corner fast] 0]
  record views [dict keys $::env(TRACE_VIEWS)] propagated [format %.3f [get_property $worst slack]] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
  close $summary
  exit
}

# top alone, engines as blocks with their timing view, as in the top's sign-off
if {$level eq "top"} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $sram_views/lef/$sram.lef
  }
  read_lef $::env(TRACE_ENGINE_LEF)
  read_kit
  read_liberty $::env(TRACE_ENGINE_LIB)
  read_verilog $::env(TRACE_TOP_NETLIST)
  link_design rld_slice
  read_spef $::env(TRACE_TOP_SPEF)
}

# Flat, engines by their netlist and parasitics, as in the flat timing. No
# abstract is read, since a linked database would dissolve the engine
# instances that the engine parasitics are read into.
if {$level eq "flat"} {
  read_kit
  read_verilog $::env(TRACE_ENGINE_NETLIST)
  read_verilog $::env(TRACE_TOP_NETLIST)
  link_design rld_slice
  read_spef $::env(TRACE_TOP_SPEF)
  foreach engine [get_cells -filter "ref_name == rld_engine" *] {
    read_spef -path [get_full_name $engine] $::env(TRACE_ENGINE_SPEF)
  }
}

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $::env(TRACE_SDC)
set_propagated_clock [all_clocks]

# mean clock arrival by level, midway between early and late
set engines [lmap cell [get_cells -filter "ref_name == rld_engine" *] { get_full_name $cell }]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
  if {[get_property $cell ref_name] eq "rld_engine"} continue
  set group [lindex [split [get_full_name $pin] /] 0]
  if {$group ni $engines} {
    set group top
  }
  set middle [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  dict lappend arrivals $group $middle
  dict lappend arrivals all $middle
}
dict for {group times} $arrivals {
  record mean $group [llength $times] [format %.3f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# the register that the budgets count from
set reference [lindex [at_mean_arrival clk] end]
record reference [get_full_name $reference] \
  early [format %.3f [get_property $reference arrival_min_rise]] \
  late [format %.3f [get_property $reference arrival_max_rise]]

# The path report gives the launch and capture clock, the pessimism removed
# and the slack, each on a line of its own.
proc trace {name} {
  with_output_to_variable text { report_checks -path_delay min -to [get_ports $::port] -format full -digits 3 }
  set file [open $::out/$::level$name.rpt w]
  puts $file $text
  close $file
  set clocks [regexp -all -inline {(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $text]
  regexp {(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $text -> credit
  regexp {(-?[\d.]+)\s+data arrival time} $text -> arrival
  regexp {(-?[\d.]+)\s+slack} $text -> slack
  regexp {Startpoint: (\S+)} $text -> start
  record path$name $start launch [lindex $clocks 1] capture [lindex $clocks 3] \
    credit $credit arrival $arrival slack $slack
}
trace ""

# The same check counted from another register, such as the one that the
# other session picks
if {[info exists ::env(TRACE_REFERENCE)] && $::env(TRACE_REFERENCE) ne ""} {
  set other [get_pins $::env(TRACE_REFERENCE)]
  set_output_delay 0.0 -clock clk -min -reference_pin $other [get_ports $port]
  record reference_given [get_full_name $other] \
    early [format %.3f [get_property $other arrival_min_rise]] \
    late [format %.3f [get_property $other arrival_max_rise]]
  trace _given
}
close $summary
