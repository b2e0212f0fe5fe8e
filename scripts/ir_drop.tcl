# Static drop of the engine and the top, and their sum on each rail
# tclsh ir_drop.tcl ENGINE_REPORT TOP_REPORT OUTPUT

package require json

lassign $argv engine_report top_report output

# The specification allows 3% on each rail, for both levels together.
set rail_limit 3.0

set failed {}
set drops {}
set power {}
set notes {}
foreach level {engine top} file [list $engine_report $top_report] {
  if {![file isfile $file]} {
    lappend failed "$level: no sign-off report ($file)"
    continue
  }
  set channel [open $file]
  set report [json::json2dict [read $channel]]
  close $channel
  if {![dict exists $report checks ir status]} {
    lappend failed "$level: $file has no ir check"
    continue
  }
  set status [dict get $report checks ir status]
  if {$status ne "pass"} {
    lappend failed "$level: the ir check is $status"
  }
  dict set notes $level [dict get $report checks ir notes]
  if {[dict exists $report figures power_mw]} {
    dict set power $level [dict get $report figures power_mw]
  } else {
    lappend failed "$level: $file has no power figure"
  }
  set rails 0
  foreach item [dict get $report checks ir items] {
    set name [dict get $item name]
    if {![regexp {^drop/(.+)$} $name -> rail]} continue
    incr rails
    if {![regexp {^([0-9.eE+-]+) % \(at most ([0-9.]+)\), ([0-9.eE+-]+) mV} [dict get $item text] -> percent limit millivolts]} {
      lappend failed "$level: $name reads '[dict get $item text]'"
      continue
    }
    dict set drops $rail $level [list $percent $limit $millivolts]
  }
  if {!$rails} {
    lappend failed "$level: the ir check gives the drop of no rail"
  }
}

# The top's drop holds the engines' current only where its power holds theirs.
set engines 4
if {[dict exists $power engine] && [dict exists $power top]} {
  set engine_power [dict get $power engine]
  set top_power [dict get $power top]
  if {$top_power < $engines * $engine_power} {
    lappend failed "top: [format %.2f $top_power] mW, less than the [format %.2f [expr {$engines * $engine_power}]] mW of its $engines engines alone"
  }
}

set lines {}
lappend lines [format "%-6s %12s %12s %12s %12s %12s" rail "engine %" "top %" "sum %" "sum mV" "limit %"]
dict for {rail levels} $drops {
  foreach level {engine top} {
    if {![dict exists $levels $level]} {
      lappend failed "$rail: no drop of the $level"
    }
  }
  if {[dict size $levels] != 2} continue
  lassign [dict get $levels engine] engine_percent engine_limit engine_millivolts
  lassign [dict get $levels top] top_percent top_limit top_millivolts
  set percent [expr {$engine_percent + $top_percent}]
  set millivolts [expr {$engine_millivolts + $top_millivolts}]
  lappend lines [format "%-6s %12.4f %12.4f %12.4f %12.3f %12.1f" $rail $engine_percent $top_percent $percent $millivolts $rail_limit]
  if {$percent > $rail_limit} {
    lappend failed "$rail: [format %.4f $percent]% together, over $rail_limit%"
  }
  foreach level {engine top} value [list $engine_percent $top_percent] limit [list $engine_limit $top_limit] {
    if {$value > $limit} {
      lappend failed "$rail: the $level drops [format %.4f $value]%, over its $limit%"
    }
  }
}
dict for {level value} $power {
  lappend lines "$level power: [format %.2f $value] mW"
}
dict for {level text} $notes {
  lappend lines "$level: [join $text {; }]"
}
foreach item $failed {
  lappend lines "FAIL $item"
}
lappend lines [expr {[llength $failed] ? "static drop: FAIL, [llength $failed] items" : "static drop: PASS"}]

set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $failed] > 0}]
