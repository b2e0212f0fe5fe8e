# Checks on the placed design, which stop the flow, and the placed views for
# sign-off's early run and the equivalence check

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# Every endpoint is timed.
check_setup -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -verbose \
  > $::env(REPORTS_DIR)/3_check_setup.rpt
set report [open $::env(REPORTS_DIR)/3_check_setup.rpt]
set text [string trim [read $report]]
close $report
if {$text ne ""} {
  lappend faults "constraints leave paths untimed:\n$text"
}

# Every name in the constraints matches an object. The queries are wrapped
# while the file is read again, and each pattern that finds nothing is kept.
# Queries with -quiet or -of_objects are probes and are left alone.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::unwrapped_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::unwrapped_QUERY {*}$args]
    if {"-quiet" in $args || "-of_objects" in $args} {
      return $found
    }
    set flags {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word eq "-filter"} {
        lappend flags $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {[llength [::unwrapped_QUERY -quiet {*}$flags $pattern]] == 0} {
        lappend ::unmatched "QUERY $pattern"
      }
    }
    return $found
  }]
}
read_sdc $::env(CONSTRAINTS_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::unwrapped_$query $query
}
foreach miss $::unmatched {
  lappend faults "constraint matches nothing: $miss"
}

# Macros are fixed, inside the core, on the manufacturing grid and apart.
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set far [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] &&
        [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
}

# Every supply pin is on its net, and each supply net is one connected grid.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    lappend faults "supply net [$net getName]: $message"
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "placed check: $fault"
  }
  error "placed check: [llength $faults] faults"
}
puts "placed check: timed, constraints matched, [llength $macros] macros legal, supplies connected"

# placed views
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(RESULTS_DIR)/3_place.v
