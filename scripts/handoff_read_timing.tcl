# Time a level's handed-off netlist with its handed-off constraints and parasitics, at one mode and corner

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set summary [open $::env(HANDOFF_READBACK) a]

proc record {text} {
  puts $::summary "$::level $::mode $::corner: $text"
  flush $::summary
  puts $text
}

proc stop {text} {
  record "FAILED: $text"
  error $text
}

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
record "[file tail $::env(HANDOFF_NETLIST)]: [llength [get_cells *]] instances, [llength [get_ports *]] ports"

# a hardened block inside, as its own abstract and timing view
foreach block $::env(HANDOFF_BLOCKS) {
  set instances [get_cells -filter "ref_name == $block" *]
  set views [lmap instance $instances { expr {[get_property [get_lib_cells -of_objects $instance] name] eq $block ? $instance : [continue]} }]
  set master [[ord::get_db] findMaster $block]
  set pins [lmap term [$master getMTerms] { expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]} }]
  record "$block: [llength $instances] instances, [llength $views] linked to its timing view,\
    [llength $pins] signal pins in its abstract"
  if {![llength $instances] || [llength $views] != [llength $instances]} {
    stop "$block is not linked to its timing view in every instance"
  }
}

# The constraints must stand alone.
set constraints [open $::env(HANDOFF_SDC)]
set text [read $constraints]
close $constraints
if {[regexp -line {^\s*source\s.*$} $text line]} {
  stop "[file tail $::env(HANDOFF_SDC)] sources a file: $line"
}
set ::SIGNOFF_CORNER $corner
read_sdc $::env(HANDOFF_SDC)
set clocks [lmap clock [all_clocks] { format "%s %s ns" [get_name $clock] [get_property $clock period] }]
record "[file tail $::env(HANDOFF_SDC)]: clocks [join $clocks {, }]"

read_spef $::env(HANDOFF_SPEF)
with_output_to_variable annotation { report_parasitic_annotation }
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
record "[file tail $::env(HANDOFF_SPEF)]: $unannotated drivers without parasitics"

report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
foreach {group from to} [list internal [all_registers -clock_pins] [all_registers -data_pins] \
    inputs [all_inputs -no_clocks] {} outputs {} [all_outputs]] {
  set slacks {}
  foreach delay {max min} {
    # The paths come grouped by path group, each group's worst first; sorted
    # by slack, the first is the worst of the whole set.
    set arguments [list -path_delay $delay -sort_by_slack]
    if {[llength $from]} {
      lappend arguments -from $from
    }
    if {[llength $to]} {
      lappend arguments -to $to
    }
    set path [lindex [find_timing_paths {*}$arguments] 0]
    lappend slacks [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
  }
  record "$group: setup slack [lindex $slacks 0] ns, hold slack [lindex $slacks 1] ns"
}
close $summary
