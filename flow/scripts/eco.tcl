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
# sets ECO_BLOCK_RESULTS). The engine is closed with a buf_2 at each input,
# fed at the library's slowest edge, and 250 fF on each output, and the
# engine pin check's table gives the transition and load that each port was
# closed for. The top's buf_4 beside each input meets the first only while
# its wire to the pin is short and its own input edge is not too slow, and
# the longest output nets come near the second. Where the buffer has more
# wire than ECO_BLOCK_INPUT_WIRE it becomes a buf_8. An output whose load, with
# the wire scaled as sign-off extracts it, comes within ECO_BLOCK_OUTPUT_MARGIN
# of its figure gets a buf_8 beside its pin.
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
set block_limits {}
if {[info exists ::env(ECO_BLOCK_RESULTS)]} {
  set figures [dict create]
  set table [open $::env(ECO_BLOCK_TABLE)]
  foreach line [split [string trim [read $table]] \n] {
    dict set figures [lindex $line 0] [lindex $line 2]
  }
  close $table
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set engine [expr {[[$inst getMaster] getName] eq $::env(ENGINE_MASTER)}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] eq "CLOCK" || [$net getSigType] in {POWER GROUND}} continue
      set port [[$iterm getMTerm] getName]
      set pin [get_pins "[$inst getName]/$port"]
      set sta_net [get_nets -of_objects $pin]
      if {[$iterm isInputSignal]} {
        set driver [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
        if {$driver eq "" || [get_property [get_cells -of_objects $driver] ref_name] ni {sg13g2_buf_4 sg13g2_buf_8}} continue
        if {$engine} {
          lappend block_limits $pin [dict get $figures $port]
        }
        if {[get_property [get_cells -of_objects $driver] ref_name] ne "sg13g2_buf_4"} continue
        lassign [net_caps $sta_net] wire total
        if {$wire > $::env(ECO_BLOCK_INPUT_WIRE)} {
          lappend block_inputs [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        }
      } elseif {$engine && [$iterm isOutputSignal]} {
        lassign [net_caps $sta_net] wire total
        # the engine pin's own capacitance is the engine's, not the top's
        set own [expr {[get_property [get_property $pin liberty_port] capacitance] * 1000.0}]
        set load [expr {$total - $own + $wire * ($::env(ECO_BLOCK_CAP_SCALE) - 1.0)}]
        if {$load > [dict get $figures $port] - $::env(ECO_BLOCK_OUTPUT_MARGIN)} {
          lappend block_outputs $iterm
        }
      }
    }
  }
  utl::info FLW 198 "block pins: [llength $block_inputs] input buffers with more than\
    $::env(ECO_BLOCK_INPUT_WIRE) fF of wire, [llength $block_outputs] outputs within\
    $::env(ECO_BLOCK_OUTPUT_MARGIN) fF of their load"
}

# Engine input pins whose transition comes within ECO_BLOCK_INPUT_MARGIN of
# the engine's own figure
proc short_block_inputs {} {
  set short {}
  foreach {pin limit} $::block_limits {
    if {$limit - [get_property $pin slew_max] < $::env(ECO_BLOCK_INPUT_MARGIN)} {
      lappend short $pin
    }
  }
  return $short
}
set short_inputs [llength [short_block_inputs]]
if {[llength $block_limits] > 0} {
  utl::info FLW 337 "block pins: $short_inputs inputs within $::env(ECO_BLOCK_INPUT_MARGIN) ns of their transition"
}

set needs_repair [expr {$setup * 1e9 < $setup_target || $hold * 1e9 < $hold_target \
  || $slew + $capacitance + $fanout > 0 || [llength $reroute] > 0 \
  || [llength $block_inputs] + [llength $block_outputs] + $short_inputs > 0}]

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

# An engine input buffer's edge at the pin follows its own input edge as much
# as its load: on release 1.5 a buf_4 with 5.6 fF of wire gave 0.099 ns from
# a 1.36 ns edge, where a dispatcher flop drove the buffers of two engines
# over 199 fF. Each input still short of its margin gets a buf_8, and the cell
# that drives the buffer takes the next drive size of its kind, once in a
# pass, until none is short or none can grow.
proc next_drive {cell} {
  if {![regexp {^(.*_)([0-9]+)$} [get_property $cell ref_name] -> stem size]} {
    return ""
  }
  foreach larger {2 4 8 16} {
    if {$larger > $size && [get_lib_cells -quiet $stem$larger] ne ""
        && "$stem$larger" ni $::env(DONT_USE_CELLS)} {
      return $stem$larger
    }
  }
  return ""
}
proc size_block_inputs {when} {
  set total 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set short [short_block_inputs]
    set grown {}
    foreach pin $short {
      set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      if {[get_property $buffer ref_name] eq "sg13g2_buf_4"} {
        set held [sta::sta_to_db_inst $buffer]
        $held setDoNotTouch 0
        replace_cell $buffer sg13g2_buf_8
        $held setDoNotTouch 1
        lappend grown [get_full_name $buffer]
      }
      set input [get_pins -of_objects $buffer -filter "direction == input"]
      set feed [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
      if {$feed eq ""} continue
      set feeder [get_cells -of_objects $feed]
      set larger [next_drive $feeder]
      if {$larger eq "" || [[sta::sta_to_db_inst $feeder] isDoNotTouch] || [get_full_name $feeder] in $grown} continue
      replace_cell $feeder $larger
      lappend grown [get_full_name $feeder]
    }
    utl::info FLW 338 "block pins $when, pass $pass: [llength $short] inputs short of their margin, [llength $grown] cells sized up"
    incr total [llength $grown]
    if {[llength $grown] == 0} break
  }
  utl::info FLW 339 "block pins $when: [llength [short_block_inputs]] inputs left within $::env(ECO_BLOCK_INPUT_MARGIN) ns of their transition"
  return $total
}
if {[llength $block_limits] > 0} {
  size_block_inputs "before repair"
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

# Hold buffers ahead of an engine input buffer slow its input edge again, so
# the inputs are sized once more, and hold is repaired again after any change.
if {[llength $block_limits] > 0 && [size_block_inputs "after repair"] > 0} {
  repair_timing -hold -hold_margin $hold_target
}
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
