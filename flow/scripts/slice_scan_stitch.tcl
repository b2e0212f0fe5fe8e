# Top scan chains, stitched by location after the first global placement

# The spare clusters go in first, so that their flops are stitched too.
source [file join [file dirname [info script]] spare_cells.tcl]

set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# The engines' chains pass through the top on their own scan ports, and the
# top chains take the scan_in bits that the netlist leaves unread. The top's
# flops are shared so that all chains come out within one flop of their mean:
# each engine chain gets a segment of top flops behind the engine, nearest by
# location to the engine's scan output, and the top chains take the rest.
# The segments follow the engines rather than lead them, so that the engines'
# inputs keep the connections of the synthesized netlist.
# The engine's stitch gives its chain c the flops c*N/4 to (c+1)*N/4-1 of its
# N, and ENGINE_SCAN_FLOPS is N, counted in the engine's netlist.
set engine_flops $::env(ENGINE_SCAN_FLOPS)
set engine_chains 4
set chains {}
set engine_inputs {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend chains $bit
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] != 1} {
    utl::error FLW 133 "scan_in\[$bit\] reaches [llength $pins] pins"
  }
  set pin [lindex $pins 0]
  if {[[[$pin getInst] getMaster] getName] ne $::env(ENGINE_MASTER)} {
    utl::error FLW 134 "scan_in\[$bit\] reaches [[$pin getInst] getName], not an engine"
  }
  regexp {\[(\d+)\]} [[$pin getMTerm] getName] -> engine_chain
  set length [expr {($engine_chain + 1) * $engine_flops / $engine_chains - $engine_chain * $engine_flops / $engine_chains}]
  set output [[$pin getInst] findITerm "scan_out\[$engine_chain\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  if {[$output getNet] eq "NULL" || [$output getNet] ne [$scan_out getNet]} {
    utl::error FLW 137 "scan_out\[$bit\] is not driven by [[$pin getInst] getName] scan_out\[$engine_chain\]"
  }
  dict set engine_inputs $bit [list $output $length]
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0 || [llength $flops] == 0} {
  utl::error FLW 131 "[llength $flops] scan flops and [llength $chains] free scan_in ports"
}

# A read-data register is ordered at the A_DOUT pin that feeds it, where the
# hold before the next global placement puts it. Ordered where this placement
# left them, each bank's registers were chained back and forth along its pin
# row, about 20 mm of scan wire a bank, which took the last free tracks where
# the channels meet the spine.
set ::scan_places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} continue
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set box [$iterm getBBox]
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] isSequential]} {
        dict set ::scan_places [[$load getInst] getName] \
          [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
}

proc centre {inst} {
  if {[dict exists $::scan_places [$inst getName]]} {
    return [dict get $::scan_places [$inst getName]]
  }
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flops in bands of the given height, alternating direction along each band
proc snake {flops band northward} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set row [expr {$y / $band}]
    if {!$northward} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# The reset synchronizer's stages from the second on lead to every clear and
# port reset of the top. In the chain each follows a functional flop on the
# free clock: behind a gated flop, or a spare flop, the equivalence proof finds
# a register in the clears' cone that it cannot pair with the RTL and ends
# undecided.
proc unfit_ahead {flop} {
  if {[string match spare_* [$flop getName]]} {
    return 1
  }
  set net [[$flop findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc reset_stage_placed {order stage_name} {
  set index [lsearch -regexp [lmap flop $order {$flop getName}] "^u_reset_sync\\.$stage_name"]
  if {$index <= 0 || ![unfit_ahead [lindex $order [expr {$index - 1}]]]} {
    return $order
  }
  set stage [lindex $order $index]
  set order [lreplace $order $index $index]
  for {set step 1} {$step <= [llength $order]} {incr step} {
    foreach candidate [list [expr {$index - $step}] [expr {$index + $step - 1}]] {
      if {$candidate >= 0 && $candidate < [llength $order] && ![unfit_ahead [lindex $order $candidate]]} {
        utl::info FLW 138 "u_reset_sync.$stage_name moved in its chain behind [[lindex $order $candidate] getName], a flop on the free clock"
        return [linsert $order [expr {$candidate + 1}] $stage]
      }
    }
  }
  utl::error FLW 139 "no flop on the free clock in the chain of u_reset_sync.$stage_name"
}

# Moving one stage hands its place to the flop behind it, so the stages are
# placed again until none moves.
proc reset_stages_placed {order} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set before $order
    foreach stage_name {stage2 stage3 stage4 stage5} {
      set order [reset_stage_placed $order $stage_name]
    }
    if {$order eq $before} {
      return $order
    }
  }
  utl::error FLW 340 "the reset synchronizer's stages still move in their chain after four passes"
}

# Segment sizes: every chain takes the floor of the mean length or one more.
# The top chains, whose strips split the rest evenly, take the extra flops
# first, and the engine chains take what they leave over.
set total [llength $flops]
dict for {bit entry} $engine_inputs {
  incr total [lindex $entry 1]
}
set all_chains [expr {[llength $chains] + [dict size $engine_inputs]}]
set floor_length [expr {$total / $all_chains}]
set extra [expr {max(0, $total % $all_chains - [llength $chains])}]
set segments {}
set taken 0
foreach bit [lsort -integer [dict keys $engine_inputs]] {
  lassign [dict get $engine_inputs $bit] pin length
  set size [expr {max(0, $floor_length - $length + ($extra > 0 ? 1 : 0))}]
  incr extra -1
  dict set segments $bit $size
  incr taken $size
}
if {$taken >= [llength $flops]} {
  utl::error FLW 135 "the engine segments would take all [llength $flops] top flops"
}

# Nearest by location: pairs of engine output and flop in order of distance,
# each flop to the first output that still has room.
set pairs {}
dict for {bit entry} $engine_inputs {
  set box [[lindex $entry 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set pin_at $bit [list $px $py]
  foreach flop $flops {
    lassign [centre $flop] x y
    lappend pairs [list [expr {abs($x - $px) + abs($y - $py)}] $bit $flop]
  }
}
set owner [dict create]
set room $segments
set members [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance bit flop
  if {[dict exists $owner $flop] || [dict get $room $bit] == 0} continue
  dict set owner $flop $bit
  dict incr room $bit -1
  dict lappend members $bit [list $distance $flop]
}

# Each segment runs from the engine to the scan_out port, nearest flop first.
dict for {bit entry} $engine_inputs {
  set pin [lindex $entry 0]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set port_net [$scan_out getNet]
  set order {}
  if {[dict exists $members $bit]} {
    set order [reset_stages_placed [lmap item [lsort -integer -index 0 [dict get $members $bit]] {lindex $item 1}]]
  }
  # The engine's output leaves the port's net for a net of its own, so that no
  # net of the port's name keeps the engine as a second driver.
  set previous $port_net
  if {[llength $order]} {
    set name [string map {[ _ ] {}} "[[$pin getInst] getName]_[[$pin getMTerm] getName]"]
    set previous [odb::dbNet_create $block $name]
    $pin disconnect
    $pin connect $previous
  }
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set output [$flop findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
  }
  if {[llength $order]} {
    $scan_out disconnect
    $scan_out connect $previous
    odb::dbNet_destroy $port_net
  }
  utl::info FLW 136 [format "scan chain %d has %d top flops behind %s (%d flops), %d in all" \
    $bit [llength $order] [[$pin getInst] getName] [lindex $entry 1] [expr {[llength $order] + [lindex $entry 1]}]]
}
set rest {}
foreach flop $flops {
  if {![dict exists $owner $flop]} {
    lappend rest $flop
  }
}
set flops $rest

# The rest are split by x into strips of equal count, one a chain. The ports
# lie on the south edge, so each chain runs north through the west half of its
# strip and comes back south through the east half, in bands of four rows.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {4 * $row_height}]

set by_x [lsort -integer -index 0 [lmap flop $flops {list [lindex [centre $flop] 0] $flop}]]
set count [llength $by_x]
set number 0
foreach bit $chains {
  set first [expr {$number * $count / [llength $chains]}]
  set last [expr {($number + 1) * $count / [llength $chains] - 1}]
  incr number
  set strip [lrange $by_x $first $last]
  set half [expr {[llength $strip] / 2}]
  set west [lmap entry [lrange $strip 0 [expr {$half - 1}]] {lindex $entry 1}]
  set east [lmap entry [lrange $strip $half end] {lindex $entry 1}]
  set order [reset_stages_placed [concat [snake $west $band 1] [snake $east $band 0]]]

  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
    $scan_in connect $previous
  }
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set output [$flop findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
  }

  # The RTL ties the top's scan_out bits low. The tie cells and any buffers
  # behind them go with the old net once nothing else reads it.
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  set loose [list $tied]
  while {[llength $loose]} {
    set loose [lassign $loose net]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} continue
    foreach driver $drivers {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend loose [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
  utl::info FLW 132 "scan chain $bit has [llength $order] flops"
}
