# Flat timing of the slice and its four engines, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
# the grade whose period and budgets both levels' constraints take (117 or 143)
set grade $::env(FLAT_GRADE)
# least hold slack at every endpoint, in ns
set hold_min $::env(FLAT_HOLD_MIN)
file mkdir $out
set summary [open $out/summary.txt w]

# One line of the summary, fields split by tabs
proc record {args} {
  puts $::summary [join $args \t]
  flush $::summary
}

proc check {name passed text} {
  record check $name [expr {$passed ? "pass" : "fail"}] $text
}

proc stop {text} {
  record error $text
  error $text
}

record session $mode $corner $grade
if {![string is double -strict $hold_min]} {
  stop "FLAT_HOLD_MIN is $hold_min, not a number"
}

# inputs
foreach name {FLAT_TOP_DESIGN FLAT_ENGINE_DESIGN FLAT_BANK_MASTER FLAT_SRAMS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  record input $name $::env($name)
}
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TOP_SDC FLAT_ENGINE_NETLIST FLAT_ENGINE_SPEF FLAT_ENGINE_SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    stop "$name names [expr {[info exists ::env($name)] ? $::env($name) : "nothing"}], which is no file"
  }
  record input $name $::env($name)
}

# cells and SRAMs at the session's corner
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
foreach sram $::env(FLAT_SRAMS) {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# flat design
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP_DESIGN)
set engines [get_cells -filter "ref_name == $::env(FLAT_ENGINE_DESIGN)" *]
set linked [lmap engine $engines { expr {[get_property $engine is_hierarchical] ? [get_full_name $engine] : [continue]} }]
if {[llength $linked] != 4} {
  stop "[llength $linked] engines are linked to their netlist, not 4"
}

# parasitics
# The engine's file is extracted from its master layout. Mirroring does not
# change a parasitic, so the one file serves every placement.
read_spef $::env(FLAT_TOP_SPEF)
foreach engine $linked {
  read_spef -path $engine $::env(FLAT_ENGINE_SPEF)
}

# Drivers without parasitics are allowed only where nothing loads them, such
# as the unread bits of run_data and the unused outputs of the run buffer.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set loaded {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section none
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {$section ne "" && [string trim $line] ne ""} {
    set name [string trim $line]
    if {$section eq "partial"} {
      lappend partial $name
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq "" || [llength [get_fanout -from $driver -pin_levels 1]] > 1} {
      lappend loaded $name
    }
  }
}
if {$section eq ""} {
  stop "the parasitic annotation report could not be read"
}
check annotation [expr {![llength $loaded] && ![llength $partial]}] \
  "[llength $loaded] loaded drivers without parasitics, [llength $partial] in part: [lrange [concat $loaded $partial] 0 9]"

# constraints of the top in the session's mode, after the tree
set ::SIGNOFF_MODE $mode
set ::RLD_GRADE $grade
set ::clock_tree_built 1
source $::env(FLAT_TOP_SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

proc describe {path} {
  list [format %.3f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

proc worst {side args} {
  lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args] 0
}

# worst slack, setup and hold
foreach side {max min} check {setup hold} {
  set path [worst $side]
  if {$path eq ""} {
    check $check 0 "no timed path"
    continue
  }
  set failing [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set total 0.0
  foreach end $failing {
    set total [expr {$total + [get_property $end slack]}]
  }
  record worst $check {*}[describe $path] [llength $failing] [format %.3f $total]
  check $check [expr {[get_property $path slack] >= 0}] "worst [format %.3f [get_property $path slack]] ns, [llength $failing] failing endpoints"
  # hold keeps a margin beyond the uncertainty at every endpoint
  if {$check eq "hold"} {
    set short [find_timing_paths -path_delay min -slack_max [expr {$hold_min - 1e-6}] -group_path_count 100000 -endpoint_path_count 1]
    record hold_margin $hold_min [llength $short]
    check hold_margin [expr {[get_property $path slack] >= $hold_min}] \
      "worst [format %.3f [get_property $path slack]] ns against $hold_min ns, [llength $short] endpoints below"
  }
}
with_output_to_variable text { report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 }
set file [open $out/setup.rpt w]
puts $file $text
close $file
with_output_to_variable text { report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 }
set file [open $out/hold.rpt w]
puts $file $text
close $file

# budgets of the engine constraints in this mode
# A bare interpreter reads the engine's constraints and keeps its clock and
# port delays, so that the budgets are those its own sign-off used.
set reader [interp create]
$reader eval [list set ::SIGNOFF_MODE $mode]
$reader eval [list set ::RLD_GRADE $grade]
$reader eval {
  rename source source_file
  set delays {}
  set uncertainty {setup 0.0 hold 0.0}
  proc unknown {args} { return "" }
  # Constraint files that source another are followed, the helpers are not.
  proc source {args} {
    set file [lindex $args end]
    if {[string match *.sdc $file]} {
      uplevel #0 [list source_file $file]
    }
    return ""
  }
  proc at_mean_arrival {clock} { list -clock $clock }
  proc get_ports {patterns} { return $patterns }
  proc all_inputs {} { return * }
  proc all_outputs {} { return * }
  proc create_clock {args} { set ::period [lindex $args [lsearch -exact $args -period]+1] }
  proc set_clock_uncertainty {args} {
    foreach side {setup hold} {
      if {"-$side" in $args} {
        dict set ::uncertainty $side [lindex $args end-1]
      }
    }
  }
  proc port_delay {kind args} {
    foreach side {max min} {
      set at [lsearch -exact $args -$side]
      if {$at >= 0} {
        lappend ::delays [list $kind $side [lindex $args $at+1] [lindex $args end]]
      }
    }
  }
  proc set_input_delay {args} { port_delay input {*}$args }
  proc set_output_delay {args} { port_delay output {*}$args }
}
$reader eval [list source_file $::env(FLAT_ENGINE_SDC)]
set engine_period [$reader eval { set ::period }]
set engine_uncertainty [$reader eval { set ::uncertainty }]
set engine_delays [$reader eval { set ::delays }]
interp delete $reader
record engine_clock $engine_period [dict get $engine_uncertainty setup] [dict get $engine_uncertainty hold]

# the last delay of the engine constraints that names the port
proc budget {kind side port} {
  set found ""
  foreach entry $::engine_delays {
    lassign $entry entry_kind entry_side value patterns
    if {$entry_kind ne $kind || $entry_side ne $side} continue
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
        set found $value
      }
    }
  }
  return $found
}

# engine ports by interface group
set groups {
  dispatch {disp_valid disp_data[*] disp_credit}
  insertion_control {engine_id[*] cfg_base[*] cfg_tag[*] cfg_prior_valid cfg_classes[*] close_req close_done idle}
  bank_request {req_valid req_write req_bank[*] req_addr[*] req_wdata[*] req_ready}
  bank_return {rsp_valid rsp_data[*]}
  results {out_valid out_data[*] out_credit}
  reset {rst_n}
  scan {scan_en test_mode scan_in[*] scan_out[*]}
}
set sample [lindex $linked 0]
set grouped {}
dict for {group patterns} $groups {
  foreach pattern $patterns {
    foreach pin [get_pins -quiet $sample/$pattern] {
      dict lappend grouped [get_full_name $pin] $group
    }
  }
}
set strays {}
foreach pin [get_pins $sample/*] {
  set name [get_full_name $pin]
  if {$name ne "$sample/clk" && (![dict exists $grouped $name] || [llength [dict get $grouped $name]] != 1)} {
    lappend strays $name
  }
}
check groups [expr {![llength $strays]}] "[llength $strays] engine ports in no group or in several: [lrange $strays 0 9]"

# mean clock arrival at the registers of each level, late and early
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
  set level [lindex [split [get_full_name $pin] /] 0]
  if {$level ni $linked} {
    set level top
  }
  dict lappend arrivals $level [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
foreach level [concat top $linked] {
  set times [dict get $arrivals $level]
  set late [expr {[tcl::mathop::+ {*}[lmap time $times { lindex $time 0 }]] / [llength $times]}]
  set early [expr {[tcl::mathop::+ {*}[lmap time $times { lindex $time 1 }]] / [llength $times]}]
  dict set mean $level [list $late $early]
  record clock $level [llength $times] [format %.3f $late] [format %.3f $early]
}

proc finite {values} {
  lmap value $values { expr {[string is double -strict $value] && abs($value) < 1e9 ? $value : [continue]} }
}

proc leaf_pins {net direction} {
  get_pins -quiet -of_objects $net -filter "direction == $direction && is_hierarchical == 0"
}

# Setup margin of one engine pin against its budget. The top's share is
# taken between the top's register and the engine's first or last cell on the
# port net, so the short wire inside the engine counts to the top, and clock
# reconvergence credit is left out, both on the safe side.
proc margin {engine pin} {
  set port [string range [get_full_name $pin] [string length $engine/] end]
  set direction [get_property $pin direction]
  set value [budget $direction max $port]
  if {$value eq ""} {
    return [list $port "" ""]
  }
  lassign [dict get $::mean $engine] late early
  set inner [get_nets -quiet $engine/$port]
  if {$direction eq "input"} {
    set times [finite [lmap load [leaf_pins $inner input] { get_property $load arrival_max }]]
    set result [expr {[llength $times] ? $late + $value - [tcl::mathfunc::max {*}$times] : ""}]
  } else {
    set times [finite [lmap driver [leaf_pins $inner output] { get_property $driver required_max }]]
    set start [expr {$::engine_period + $early - [dict get $::engine_uncertainty setup] - $value}]
    set result [expr {[llength $times] ? [tcl::mathfunc::min {*}$times] - $start : ""}]
  }
  list $port $value $result
}

# paths across the engine edges, by group and direction
# The minimum delays of the budgets are not split, since clock reconvergence
# credit on both sides blurs the split by about 0.2 ns. Flat hold covers them.
foreach {group patterns} $groups {
  foreach direction {input output} {
    foreach engine $linked {
      set pins {}
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet -filter "direction == $direction" $engine/$pattern]
      }
      if {![llength $pins]} continue
      set name $group/$direction/$engine
      foreach side {max min} {
        set constrained [finite [lmap pin $pins { get_property $pin slack_$side }]]
        set path [worst $side -through $pins]
        if {$path eq ""} {
          record boundary $group $direction $engine $side none
          check boundary/$name/$side [expr {![llength $constrained]}] \
            "no timed path through [llength $pins] pins, [llength $constrained] of which have a finite slack"
        } else {
          record boundary $group $direction $engine $side {*}[describe $path]
        }
      }
      if {![llength [finite [lmap pin $pins { get_property $pin slack_max }]]]} continue

      # An input that no clock launches, such as the reset in shift, has a
      # bound in place of a budget.
      set path [worst max -through $pins]
      if {$direction eq "input" && [get_property $path startpoint_clock] eq ""} {
        record budget $group $direction $engine unclocked
        continue
      }
      set worst_margin ""
      set unbudgeted {}
      foreach pin $pins {
        lassign [margin $engine $pin] port value result
        if {$value eq ""} {
          lappend unbudgeted $port
        } elseif {$result ne "" && ($worst_margin eq "" || $result < [lindex $worst_margin 0])} {
          set worst_margin [list $result $value $port]
        }
      }
      if {[llength $unbudgeted]} {
        check budget/$name 0 "[llength $unbudgeted] ports have no maximum delay in the engine constraints: [lrange $unbudgeted 0 9]"
        continue
      }
      if {$worst_margin eq ""} {
        check budget/$name 0 "no pin of the group has a timed cell beside the edge"
        continue
      }
      lassign $worst_margin result value port
      record budget $group $direction $engine [format %.3f $result] $value $port
      check budget/$name [expr {$result >= 0}] "[format %.3f $result] ns to spare of $value ns at $port"
    }
  }
}

# Bank read stages are functional paths, and the shift mode holds the SRAMs
# disabled.
if {$mode eq "func"} {
  source [file join [file dirname [info script]] flat_bank_stages.tcl]
}

# The clock figures are taken at the slow corner alone. The script removes
# the derates, so it runs last.
if {$mode eq "func" && $corner eq "slow"} {
  source [file join [file dirname [info script]] flat_clock.tcl]
}

record end
close $summary
