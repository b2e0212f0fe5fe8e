# Stitch the scan flops into one chain per scan_in port, by location. The
# flops are split by x into strips of equal count, one strip per chain. Each
# chain runs down the west half of its strip and back up the east half, in
# bands of four rows, so that both of its ends lie near the north edge where
# the ports are. The spare clusters go in first, so that their flops are
# stitched too.
source [file join [file dirname [info script]] spare_cells.tcl]

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0 || [llength $flops] == 0} {
  error "scan stitch: [llength $flops] scan flops and $chains scan_in ports"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops in bands of a given height, alternating direction in x.
proc snake {flops band downward} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set row [expr {$y / $band}]
    if {$downward} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {4 * $row_height}]

set by_x [lsort -integer -index 0 [lmap flop $flops {list [lindex [centre $flop] 0] $flop}]]
set count [llength $by_x]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $by_x $first $last]
  set half [expr {[llength $strip] / 2}]
  set west [lmap entry [lrange $strip 0 [expr {$half - 1}]] {lindex $entry 1}]
  set east [lmap entry [lrange $strip $half end] {lindex $entry 1}]
  set order [concat [snake $west $band 1] [snake $east $band 0]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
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

  # The RTL ties scan_out low; its tie cells and buffers go with the old net.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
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
  puts "scan stitch: chain $chain has [llength $order] flops"
}
