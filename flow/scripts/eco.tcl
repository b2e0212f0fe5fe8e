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

# Engine pins against the engine's own constraints (a level with partitions
# sets ECO_BLOCK_INPUT_WIRE and ECO_BLOCK_OUTPUT_LOAD, in fF). The engine is
# closed with a buf_2 at each input and 250 fF on each output. The top's
# buf_4 beside each input meets the first only while its wire to the pin is
# short, and the longest output nets come near the second. Where the buffer
# has more wire than ECO_BLOCK_INPUT_WIRE it becomes a buf_8, and an output
# that drives more than ECO_BLOCK_OUTPUT_LOAD gets a buf_8 beside its pin.
proc net_caps {net} {
  sta::redirect_string_begin
  report_net -digits 6 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.e+-]+?)(?:-[0-9.e+-]+)?\n} $text -> wire] ||
      ![regexp {Total capacitance: ([0-9.e+-]+?)(?:-([0-9.e+-]+))?\n} $text -> total total_max]} {
    utl::error FLW 336 "no capacitance in the report of [get_full_name $net]"
  }
  if {$total_max ne ""} {
    set total $total_max
  }
  list [expr {$wire * 1000.0}] [expr {$total * 1000.0}]
}
set block_inputs {}
set block_outputs {}
if {[info exists ::env(ECO_BLOCK_INPUT_WIRE)] && [info exists ::env(ECO_BLOCK_OUTPUT_LOAD)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] eq "CLOCK" || [$net getSigType] in {POWER GROUND}} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set sta_net [get_nets -of_objects $pin]
      if {[$iterm isInputSignal]} {
        set driver [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
        if {$driver eq "" || [get_property [get_cells -of_objects $driver] ref_name] ne "sg13g2_buf_4"} continue
        lassign [net_caps $sta_net] wire total
        if {$wire > $::env(ECO_BLOCK_INPUT_WIRE)} {
          lappend block_inputs [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        }
      } elseif {[$iterm isOutputSignal]} {
        lassign [net_caps $sta_net] wire total
        # the engine pin's own capacitance is the engine's, not the top's
        set own [expr {[get_property [get_property $pin liberty_port] capacitance] * 1000.0}]
        if {$total - $own > $::env(ECO_BLOCK_OUTPUT_LOAD)} {
          lappend block_outputs $iterm
        }
      }
    }
  }
  utl::info FLW 198 "block pins: [llength $block_inputs] input buffers with more than\
    $::env(ECO_BLOCK_INPUT_WIRE) fF of wire, [llength $block_outputs] outputs over $::env(ECO_BLOCK_OUTPUT_LOAD) fF"
}

set needs_repair [expr {$setup * 1e9 < $setup_target || $hold * 1e9 < $hold_target \
  || $slew + $capacitance + $fanout > 0 || [llength $reroute] > 0 \
  || [llength $block_inputs] + [llength $block_outputs] > 0}]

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
foreach buffer $block_inputs {
  $buffer setDoNotTouch 0
  replace_cell [get_cells [$buffer getName]] sg13g2_buf_8
  $buffer setDoNotTouch 1
}
foreach iterm $block_outputs {
  set loads {}
  foreach load [[$iterm getNet] getITerms] {
    if {$load ne $iterm && [$load isInputSignal]} {
      lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
  }
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
    -buffer_name block_output_buffer -net_name block_output]
  lassign [$iterm getAvgXY] found x y
  [sta::sta_to_db_inst $buffer] setLocation $x $y
  [sta::sta_to_db_inst $buffer] setPlacementStatus PLACED
}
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
