# Post-route ECO on the routed database, timed with its extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/../base/6_final.spef

# what sign-off would find
proc eco_figures {} {
  list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]
}

proc eco_report {when figures} {
  lassign $figures setup hold slew capacitance fanout
  utl::info FLW 190 [format "%s: setup %.3f ns, hold %.3f ns, %d slew, %d capacitance and %d fanout violations" \
    $when [expr {$setup * 1e9}] [expr {$hold * 1e9}] $slew $capacitance $fanout]
}

# A forced margin tries the repair path on a database that needs none.
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 0.0}]
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 0.0}]

set before [eco_figures]
eco_report "routed" $before
lassign $before setup hold slew capacitance fanout
# Nets that fall apart when sign-off extracts the routed DEF are routed again.
# The DEF carries the router's wiring of such a net as it is, segment by
# segment, but the extraction's ordering of those segments into trees leaves
# one of them out, so the net reads open. The list comes from split_nets.tcl
# on the routed DEF.
set reroute {}
set split_list [open $::env(ECO_SPLIT_NETS)]
foreach name [split [string trim [read $split_list]] \n] {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::warn FLW 193 "$name is no routed net of this database, so it is not routed again"
    continue
  }
  lappend reroute $net
}
close $split_list

set needs_repair [expr {$setup * 1e9 < $setup_target || $hold * 1e9 < $hold_target \
  || $slew + $capacitance + $fanout > 0 || [llength $reroute] > 0}]

if {!$needs_repair} {
  utl::info FLW 191 "nothing to repair, the routed database is passed on unchanged"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_def $::env(RESULTS_DIR)/6_1_fill.def
  exit
}

# Cells and their masters before the repair, to find what it touched
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  lappend locations [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_target
repair_timing -hold -hold_margin $hold_target
detailed_placement
check_placement -verbose

# Nets on every cell that is new, resized or moved lose their wires
set touched {}
set moved [dict create {*}$locations]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [dict get $moved $name] eq [$inst getLocation]} {
    continue
  }
  lappend touched $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::info FLW 192 "[llength $touched] cells new, resized or moved"
foreach net $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 194 "[$net getName] routed again"
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# DEF for the check of split nets after the ECO
write_def $::env(RESULTS_DIR)/6_1_fill.def
