# Top scan chains, stitched by location after the first global placement

set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# The engines' chains pass through the top on their own scan ports, so the top
# chains take only the scan_in bits that the netlist leaves unread.
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend chains $bit
  }
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0 || [llength $flops] == 0} {
  utl::error FLW 131 "[llength $flops] scan flops and [llength $chains] free scan_in ports"
}

proc centre {inst} {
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

# The flops are split by x into strips of equal count, one a chain. The ports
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
  set order [concat [snake $west $band 1] [snake $east $band 0]]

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
