# Tables and verdict of the flat timing sessions:
# tclsh flat_report.tcl FOLDER GRADE TOP_CLOCK_CELLS ARRIVAL_NS CHAIN_CELLS

lassign $argv folder grade cells_limit arrival_limit chain_limit
foreach limit {cells_limit arrival_limit chain_limit} {
  if {![string is double -strict [set $limit]]} {
    puts "flat timing: FAIL, the clock limits are not given: $argv"
    exit 1
  }
}
set sessions {func slow func fast shift slow shift fast}
set failed {}
set summary {}

# summaries, each one complete
foreach {mode corner} $sessions {
  set file [file join $folder ${mode}_$corner summary.txt]
  if {![file isfile $file]} {
    lappend failed "$mode $corner: no summary ($file)"
    continue
  }
  set channel [open $file]
  set lines [lmap line [split [string trim [read $channel]] \n] { split $line \t }]
  close $channel
  if {[lindex $lines end 0] ne "end"} {
    lappend failed "$mode $corner: the session stopped early: [join [lindex $lines end] { }]"
  }
  if {[lsearch -exact -index 0 $lines session] < 0 || [lrange [lindex $lines [lsearch -exact -index 0 $lines session]] 1 3] ne [list $mode $corner $grade]} {
    lappend failed "$mode $corner: the summary is of another session"
  }
  dict set summary $mode,$corner $lines
  foreach line $lines {
    if {[lindex $line 0] eq "check" && [lindex $line 2] ne "pass"} {
      lappend failed "$mode $corner: [lindex $line 1]: [lindex $line 3]"
    }
    if {[lindex $line 0] eq "error"} {
      lappend failed "$mode $corner: [lindex $line 1]"
    }
  }
  if {[lsearch -exact -index 1 [lsearch -all -inline -exact -index 0 $lines check] hold_margin] < 0} {
    lappend failed "$mode $corner: no hold margin check"
  }
  foreach needed {setup hold} {
    if {[lsearch -exact -index 1 [lsearch -all -inline -exact -index 0 $lines worst] $needed] < 0} {
      lappend failed "$mode $corner: no worst $needed path"
    }
  }
  if {$mode eq "func" && [llength [lsearch -all -exact -index 0 $lines stage]] != 12} {
    lappend failed "$mode $corner: [llength [lsearch -all -exact -index 0 $lines stage]] of 12 bank stage paths"
  }
}

# clock targets of the top, func slow
set clock_lines {}
if {[dict exists $summary func,slow]} {
  foreach kind {clock_all clock_cells clock_depth} {
    foreach line [lsearch -all -inline -exact -index 0 [dict get $summary func,slow] $kind] {
      dict set clock_lines $kind [lindex $line 1] [lrange $line 2 end]
    }
  }
}
if {![dict exists $clock_lines clock_all nominal] || ![dict exists $clock_lines clock_cells top] \
    || ![dict exists $clock_lines clock_depth top]} {
  lappend failed "func slow: the clock figures are missing"
} else {
  set mean [lindex [dict get $clock_lines clock_all nominal] 1]
  if {$mean > $arrival_limit} {
    lappend failed "func slow: mean clock arrival at the registers $mean ns, limit $arrival_limit ns"
  }
  set cells [lindex [dict get $clock_lines clock_cells top] 0]
  if {$cells > $cells_limit} {
    lappend failed "func slow: $cells clock buffers and inverters at the top, limit $cells_limit"
  }
  set run [lindex [dict get $clock_lines clock_depth top] 5]
  if {$run > $chain_limit} {
    lappend failed "func slow: a run of $run single-sink clock cells below the trunk at the top\
      ([lindex [dict get $clock_lines clock_depth top] 6]), limit $chain_limit"
  }
}

proc lines_of {mode corner kind} {
  if {![dict exists $::summary $mode,$corner]} {
    return {}
  }
  lsearch -all -inline -exact -index 0 [dict get $::summary $mode,$corner] $kind
}

set report [open [file join $folder flat_timing.rpt] w]

puts $report "Grade $grade"
puts $report "\nWorst slack"
puts $report [format "%-6s %-5s %-6s %9s %9s %9s  %s" mode corner check "slack ns" failing "TNS ns" "start -> end"]
foreach {mode corner} $sessions {
  foreach line [lines_of $mode $corner worst] {
    lassign $line - check slack start end count total
    puts $report [format "%-6s %-5s %-6s %9s %9s %9s  %s -> %s" $mode $corner $check $slack $count $total $start $end]
  }
}

puts $report "\nPaths across the engine edges, worst of the four engines"
puts $report [format "%-6s %-5s %-18s %-7s %-4s %9s %-10s %s" mode corner group dir side "slack ns" engine "start -> end"]
foreach {mode corner} $sessions {
  set worst {}
  foreach line [lines_of $mode $corner boundary] {
    lassign $line - group direction engine side slack start end
    set key [list $group $direction $side]
    if {$slack eq "none"} {
      if {![dict exists $worst $key]} {
        dict set worst $key [list none - - -]
      }
    } elseif {![dict exists $worst $key] || [lindex [dict get $worst $key] 0] eq "none" || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $engine $start $end]
    }
  }
  dict for {key value} $worst {
    lassign $key group direction side
    lassign $value slack engine start end
    puts $report [format "%-6s %-5s %-18s %-7s %-4s %9s %-10s %s -> %s" $mode $corner $group $direction $side $slack $engine $start $end]
  }
}

puts $report "\nSetup budgets of the engine constraints, worst of the four engines"
puts $report [format "%-6s %-5s %-18s %-7s %9s %9s %9s %-10s %s" mode corner group dir "budget" "top used" "spare" engine port]
foreach {mode corner} $sessions {
  set worst {}
  foreach line [lines_of $mode $corner budget] {
    lassign $line - group direction engine spare budget port
    if {$spare eq "unclocked"} continue
    set key [list $group $direction]
    if {![dict exists $worst $key] || $spare < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $spare $budget $engine $port]
    }
  }
  dict for {key value} $worst {
    lassign $key group direction
    lassign $value spare budget engine port
    puts $report [format "%-6s %-5s %-18s %-7s %9s %9.3f %9s %-10s %s" $mode $corner $group $direction $budget [expr {$budget - $spare}] $spare $engine $port]
  }
}

puts $report "\nBank read stages, func"
puts $report [format "%-5s %-5s %-4s %9s %-16s %-10s %s" stage corner side "slack ns" bank engine "start -> end"]
foreach corner {slow fast} {
  foreach line [lines_of func $corner stage] {
    lassign $line - stage side slack start end bank engine
    puts $report [format "%-5s %-5s %-4s %9s %-16s %-10s %s -> %s" $stage $corner $side $slack $bank $engine $start $end]
  }
}

puts $report "\nSetup slack of each stage by bank and engine, func slow"
puts $report [format "%-5s %-16s %-10s %9s" stage bank engine "slack ns"]
foreach line [lsort -index 1 -integer [lines_of func slow stage_split]] {
  lassign $line - stage bank engine slack
  puts $report [format "%-5s %-16s %-10s %9s" $stage $bank $engine $slack]
}

puts $report "\nMean clock arrival at the registers, late and early"
foreach {mode corner} {func slow func fast} {
  foreach line [lines_of $mode $corner clock] {
    lassign $line - level count late early
    puts $report [format "%-5s %-10s %5d registers %7s %7s ns" $corner $level $count $late $early]
  }
}

puts $report "\nClock arrival at the registers of both levels, func slow"
puts $report [format "%-8s %9s %8s %8s %8s %8s" timing registers "mean ns" "min ns" "max ns" "skew ns"]
foreach kind {nominal late} {
  if {[dict exists $clock_lines clock_all $kind]} {
    puts $report [format "%-8s %9s %8s %8s %8s %8s" $kind {*}[dict get $clock_lines clock_all $kind]]
  }
}

puts $report "\nClock tree by level, func slow"
puts $report [format "%-10s %6s %8s %9s %9s %6s %6s %6s %6s %6s  %s" level cells buffers inverters \
  registers "depth" "mean" "max" "leaf" "run" "longest run ends at"]
if {[dict exists $clock_lines clock_cells]} {
  dict for {level figures} [dict get $clock_lines clock_cells] {
    set depth [expr {[dict exists $clock_lines clock_depth $level] ? [dict get $clock_lines clock_depth $level] : {- - - - - - -}}]
    puts $report [format "%-10s %6s %8s %9s %9s %6s %6s %6s %6s %6s  %s" $level {*}$figures {*}$depth]
  }
}
puts $report "Limits: top clock cells $cells_limit, mean arrival $arrival_limit ns, run $chain_limit cells"

puts $report ""
foreach item $failed {
  puts $report "FAIL $item"
}
set verdict [expr {[llength $failed] ? "flat timing: FAIL, [llength $failed] items" : "flat timing: PASS"}]
puts $report $verdict
close $report
puts $verdict
foreach item [lrange $failed 0 19] {
  puts "  $item"
}
exit [expr {[llength $failed] > 0}]
