# Clock tree figures into the report that ::clock_tree_report names: cells on
# the clock nets, levels, and where the registers of each level see the clock

source [file join [file dirname [info script]] slice_clock_common.tcl]

set block [ord::get_db_block]
set_nominal_delays
set source_net [sta::sta_to_db_net [get_nets -of_objects [get_property [all_clocks] sources]]]
set levels [clock_network $source_net]

# cells on the clock nets
set buffers 0
set gates 0
set fanout 0
dict for {net level} $levels {
  set fanout [expr {max($fanout, [llength [$net getITerms]] - 1)}]
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set cell [get_lib_cells -of_objects [get_cells [[$driver getInst] getName]]]
  if {[get_property $cell is_clock_gate]} {
    incr gates
  } else {
    incr buffers
  }
}

# top registers
set arrivals {}
set depths {}
foreach pin [top_register_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
  lappend depths [dict get $levels [sta::sta_to_db_net [get_nets -of_objects $pin]]]
}
set top_count [llength $arrivals]
set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / $top_count}]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]

set report [open $::env(REPORTS_DIR)/$::clock_tree_report w]
puts $report [format "%-44s %d" "clock buffers and inverters" $buffers]
puts $report [format "%-44s %d" "clock gates" $gates]
puts $report [format "%-44s %d" "largest fanout of a clock net" $fanout]
puts $report [format "%-44s %d to %d" "cells from the clock pin to a top register" \
  [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
puts $report [format "%-44s %d at %.3f ns, from %.3f to %.3f" "top registers, mean arrival" \
  $top_count $top_mean $earliest $latest]
puts $report ""

# Blocks. An engine's registers see the clock at its pin's arrival plus the
# insertion of its slowest view; the engine's own skew is not included.
set engine_registers [expr {[info exists ::env(ENGINE_SCAN_FLOPS)] ? $::env(ENGINE_SCAN_FLOPS) : 0}]
set weighted [tcl::mathop::+ {*}$arrivals]
set count $top_count
puts $report [format "%-16s %8s %8s %9s %9s %9s" pin arrival slew insertion registers "from mean"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    if {![dict exists $levels [$iterm getNet]]} continue
    set insertion [view_insertion $iterm [slew $iterm]]
    set landing [expr {[arrival $iterm] + $insertion}]
    puts $report [format "%-16s %8.3f %8.3f %9.3f %9.3f %+9.3f" [$inst getName] [arrival $iterm] \
      [slew $iterm] $insertion $landing [expr {$landing - $top_mean}]]
    if {$insertion > 0.0} {
      set weighted [expr {$weighted + $engine_registers * $landing}]
      incr count $engine_registers
      set earliest [expr {min($earliest, $landing)}]
      set latest [expr {max($latest, $landing)}]
    }
  }
}
set all_mean [expr {$weighted / $count}]
puts $report ""
puts $report [format "%-44s %d at %.3f ns, skew %.3f ns" "all registers, engines' included" \
  $count $all_mean [expr {$latest - $earliest}]]
close $report

utl::info FLW 165 [format "%d clock buffers and inverters, %d clock gates, top registers %d to %d cells deep" \
  $buffers $gates [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
utl::info FLW 166 [format "top registers at %.3f ns on average, all %d registers at %.3f ns, skew %.3f ns" \
  $top_mean $count $all_mean [expr {$latest - $earliest}]]

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
