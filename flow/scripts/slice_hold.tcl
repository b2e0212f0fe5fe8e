# Held through global placement: registers beside their pins, the engine input buffers and the synchronized reset

source [file join [file dirname [info script]] slice_padding.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Free sites of every row, as a list of {first last} site ranges. The flow
# sources this file inside a procedure, so the table is global.
set ::free_sites {}
foreach row [$block getRows] {
  set origin [$row getOrigin]
  set site [$row getSite]
  lappend ::free_sites [dict create row $row x [lindex $origin 0] y [lindex $origin 1] \
    width [$site getWidth] height [$site getHeight] orient [$row getOrient] \
    free [list [list 0 [expr {[$row getSiteCount] - 1}]]]]
}

# Sites under the cells already held, the spare clusters, are taken.
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set index -1
  foreach candidate [lsearch -all -exact [lmap entry $::free_sites {dict get $entry y}] [$box yMin]] {
    set row [dict get [lindex $::free_sites $candidate] row]
    set row_x [lindex [$row getOrigin] 0]
    set row_end [expr {$row_x + [$row getSiteCount] * [[$row getSite] getWidth]}]
    if {[$box xMin] >= $row_x && [$box xMin] < $row_end} {
      set index $candidate
    }
  }
  if {$index < 0} continue
  set entry [lindex $::free_sites $index]
  set width [dict get $entry width]
  set taken_first [expr {([$box xMin] - [dict get $entry x]) / $width}]
  set taken_last [expr {([$box xMax] - [dict get $entry x] + $width - 1) / $width - 1}]
  set free {}
  foreach range [dict get $entry free] {
    lassign $range first last
    if {$last < $taken_first || $first > $taken_last} {
      lappend free $range
      continue
    }
    if {$first < $taken_first} {
      lappend free [list $first [expr {$taken_first - 1}]]
    }
    if {$last > $taken_last} {
      lappend free [list [expr {$taken_last + 1}] $last]
    }
  }
  dict set entry free $free
  lset ::free_sites $index $entry
}

# Each register takes the free sites nearest its target point, searching rows
# outward from the target's row until no nearer row can do better. It stays
# FIRM, so that global placement works round it, until the release after it.
proc place_beside {inst target_x target_y} {
  global free_sites
  set best ""
  set best_cost ""
  set order [lsort -real -index 0 [lmap index [lsearch -all $free_sites *] {
    set entry [lindex $free_sites $index]
    list [expr {abs([dict get $entry y] + [dict get $entry height] / 2.0 - $target_y)}] $index
  }]]
  foreach candidate $order {
    lassign $candidate distance index
    if {$best_cost ne "" && $distance >= $best_cost} break
    set entry [lindex $free_sites $index]
    set site_width [dict get $entry width]
    set needed [expr {int(ceil([[$inst getMaster] getWidth] / double($site_width)))}]
    set wanted [expr {round(($target_x - [dict get $entry x]) / double($site_width) - $needed / 2.0)}]
    foreach range [dict get $entry free] {
      lassign $range first last
      if {$last - $first + 1 < $needed} continue
      set start [expr {min(max($wanted, $first), $last - $needed + 1)}]
      set cost [expr {$distance + abs($start - $wanted) * $site_width}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [list $index $range $start $needed]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 121 "no free sites for [$inst getName]"
  }
  lassign $best index range start needed
  set entry [lindex $free_sites $index]
  lassign $range first last
  set free [lsearch -all -inline -not -exact [dict get $entry free] $range]
  if {$start > $first} {
    lappend free [list $first [expr {$start - 1}]]
  }
  if {$start + $needed <= $last} {
    lappend free [list [expr {$start + $needed}] $last]
  }
  dict set entry free $free
  lset free_sites $index $entry
  $inst setOrient [dict get $entry orient]
  $inst setLocation [expr {[dict get $entry x] + $start * [dict get $entry width]}] [dict get $entry y]
  $inst setPlacementStatus FIRM
  return $best_cost
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The bank read data has about 1.3 ns between the SRAM's clock-to-output and
# the end of the cycle, so each read-data register goes beside the A_DOUT pin
# that feeds it, in the channel rows next to the bank. The placer would pull
# it toward the return select in the spine instead.
set placed 0
set farthest 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} continue
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [centre [$iterm getBBox]] x y
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {![[$register getMaster] isSequential] || [$register getPlacementStatus] eq "FIRM"} continue
      set farthest [expr {max($farthest, [place_beside $register $x $y])}]
      incr placed
    }
  }
}
utl::info FLW 122 [format "%d read-data registers beside the bank pins, the farthest %.1f um from its pin" \
  $placed [expr {$farthest / double($dbu)}]]

# The run input leaves under 3 ns inside the slice, so the registers that an
# input reaches within the cycle, and the one that drives run_ready, go beside
# the west pins, and the wire to the spine gets a whole cycle. The result
# registers are left to the placer: their D logic is the merge select, which
# cannot also carry the wire to the east edge, while the 4.5 ns that the output
# budget leaves inside can.
set placed 0
set farthest 0
foreach port [get_ports {run_*}] {
  lassign [centre [[sta::sta_to_db_port $port] getBBox]] x y
  if {[get_property $port direction] eq "input"} {
    set registers [get_cells -of_objects [get_fanout -from $port -endpoints_only -flat]]
  } else {
    set registers [get_cells -of_objects [get_fanin -to $port -startpoints_only -flat]]
  }
  foreach cell $registers {
    set register [sta::sta_to_db_inst $cell]
    if {![[$register getMaster] isSequential] || [$register getPlacementStatus] eq "FIRM"} continue
    set farthest [expr {max($farthest, [place_beside $register $x $y])}]
    incr placed
  }
}
utl::info FLW 123 [format "%d port registers beside the run input pins, the farthest %.1f um from its pin" \
  $placed [expr {$farthest / double($dbu)}]]

# The synchronized reset reaches every register of the top and the engines.
# Timing-driven placement rebuffers it one branch at a time, which strings its
# buffers into a chain of forty or more, so the net is held until the resizer
# builds its fan-out tree after global placement.
set reset_net [[[$block findInst u_engine0] findITerm rst_n] getNet]
set ::reset_net_name [$reset_net getName]

# Engine inputs. The engine is closed for an sg13g2_buf_2 at each input pin
# whose own input has the library's slowest transition. An sg13g2_buf_4 beside
# the pin, fed within that limit, is faster at every load, so every input that
# switches gets one, on a net of its own. Both stay as built: a resized buffer
# would give the pin another transition.
# The buffers are held from the release on, since port buffering skips a port
# whose loads are held. The clock comes from the tree, and engine_id from tie
# cells.
set ::engine_input_buffers {}
set isolated 0
set farthest 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(ENGINE_MASTER)} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set name [$mterm getName]
    if {[$mterm getIoType] ne "INPUT" || $name eq "clk" || [string match engine_id* $name]} continue
    if {[$iterm getNet] eq "NULL"} continue
    lassign [centre [$iterm getBBox]] x y
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$inst getName]/$name] \
      -buffer_name [$inst getName]_in -net_name [$inst getName]_in]
    set buffer [sta::sta_to_db_inst $buffer]
    set farthest [expr {max($farthest, [place_beside $buffer $x $y])}]
    lappend ::engine_input_buffers [$buffer getName]
    set_dont_touch [get_nets [[$iterm getNet] getName]]
    incr isolated
  }
}
utl::info FLW 125 [format "%d engine inputs buffered beside their pins, the farthest buffer %.1f um from its pin" \
  $isolated [expr {$farthest / double($dbu)}]]

set_dont_touch [get_nets $::reset_net_name]
utl::info FLW 124 "reset net $::reset_net_name held, [llength [[$block findNet $::reset_net_name] getITerms]] loads"
