# Spare-cell clusters, placed after the first global placement and held there

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# One cluster: two each of NAND2, NOR2, inverter and 2:1 mux, an AOI21, an
# OAI21, a strong buffer and a scan flop, with its own tie cells. The ties lie
# at the ends so that the short tie nets stay inside the cluster.
set ::spare_roles {
  tielo sg13g2_tielo
  nand2_0 sg13g2_nand2_1
  nand2_1 sg13g2_nand2_1
  nor2_0 sg13g2_nor2_1
  nor2_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_1
  inv_1 sg13g2_inv_1
  flop sg13g2_sdfrbp_1
  mux2_0 sg13g2_mux2_1
  mux2_1 sg13g2_mux2_1
  a21oi sg13g2_a21oi_1
  o21ai sg13g2_o21ai_1
  buf sg13g2_buf_8
  tiehi sg13g2_tiehi
}
set ::spare_width 0
dict for {role master} $::spare_roles {
  incr ::spare_width [[$db findMaster $master] getWidth]
}

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Obstacles: held cells, and the macros with their halos
lassign $::env(SPARE_MACRO_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set ::spare_obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend ::spare_obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  } else {
    lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The site in the rows nearest a target point where a whole cluster fits
# between obstacles, searching rows outward until no nearer row can do better
proc spare_site {x y} {
  set block [ord::get_db_block]
  set width $::spare_width
  set order [lsort -real -index 0 [lmap row [$block getRows] {
    set origin [$row getOrigin]
    set height [[$row getSite] getHeight]
    list [expr {abs([lindex $origin 1] + $height / 2.0 - $y)}] $row
  }]]
  set best ""
  set best_cost ""
  foreach entry $order {
    lassign $entry distance row
    if {$best_cost ne "" && $distance >= $best_cost} break
    lassign [$row getOrigin] row_x row_y
    set site [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    set row_end [expr {$row_x + [$row getSiteCount] * $site}]
    set needed [expr {int(ceil($width / double($site)))}]
    set blocked {}
    foreach obstacle $::spare_obstacles {
      lassign $obstacle x0 y0 x1 y1
      if {$y0 < $row_y + $height && $y1 > $row_y} {
        lappend blocked [list $x0 $x1]
      }
    }
    set free_start $row_x
    foreach span [concat [lsort -integer -index 0 $blocked] [list [list $row_end $row_end]]] {
      lassign $span x0 x1
      set first [expr {$row_x + int(ceil(($free_start - $row_x) / double($site))) * $site}]
      set last [expr {$row_x + int(floor((min($x0, $row_end) - $row_x) / double($site))) * $site - $needed * $site}]
      if {$last >= $first} {
        set wanted [expr {$row_x + round(($x - $width / 2.0 - $row_x) / double($site)) * $site}]
        set start [expr {min(max($wanted, $first), $last)}]
        set cost [expr {$distance + abs($start + $width / 2.0 - $x)}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set best [list $row $start]
        }
      }
      set free_start [expr {max($free_start, $x1)}]
    }
  }
  if {$best eq ""} {
    utl::error FLW 333 "no free row for a spare cluster near [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}] um"
  }
  return $best
}

# Inputs go to the cluster's tie-low net, but for the flop's reset, which is
# held inactive by the tie-high net. The flop hangs on the ungated clock and
# takes the scan enable; the stitch adds its scan data and output.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
proc spare_cluster {number x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [spare_site $x $y] row start
  set prefix [format "spare_%02d" $number]
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set row_y [lindex [$row getOrigin] 1]
  set cells {}
  dict for {role master} $::spare_roles {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
    $inst setOrient [$row getOrient]
    $inst setLocation $start $row_y
    $inst setPlacementStatus LOCKED
    incr start [[$inst getMaster] getWidth]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        switch $role {
          tielo { $iterm connect $low }
          tiehi { $iterm connect $high }
        }
      } elseif {[$iterm isInputSignal]} {
        switch $pin {
          CLK { $iterm connect $::spare_clock_net }
          SCE { $iterm connect $::spare_scan_enable }
          SCD {}
          RESET_B { $iterm connect $high }
          default { $iterm connect $low }
        }
      }
    }
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
    lappend ::spare_insts $inst
    set box [$inst getBBox]
    lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}
set ::spare_clock_net $clock_net
set ::spare_scan_enable $scan_enable
set ::spare_insts {}

# Target points of a group of cells: the group is halved at the median of its
# longer side until there is one part for each cluster, and each cluster goes
# to the centre of its part.
proc part_centres {points parts} {
  if {$parts <= 1 || [llength $points] < 2} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    set centre [list [expr {round($sx / [llength $points])}] [expr {round($sy / [llength $points])}]]
    return [lrepeat $parts $centre]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first [expr {$parts / 2}]
  set split [expr {[llength $sorted] * $first / $parts}]
  concat [part_centres [lrange $sorted 0 [expr {$split - 1}]] $first] \
    [part_centres [lrange $sorted $split end] [expr {$parts - $first}]]
}

set targets {}

# Engine: a grid whose columns are the scan strips, centred on each strip's
# median flop, and whose rows share the standard-cell band above the macros.
if {[info exists ::env(SPARE_GRID_ROWS)]} {
  set grid_rows $::env(SPARE_GRID_ROWS)
  set chains 0
  while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
  }
  if {$chains * $grid_rows != $::env(SPARE_CLUSTERS)} {
    utl::error FLW 334 "$chains scan strips of $grid_rows clusters do not make $::env(SPARE_CLUSTERS) clusters"
  }
  set xs {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend xs [lindex [box_centre [$inst getBBox]] 0]
    }
  }
  set xs [lsort -integer $xs]
  set core [$block getCoreArea]
  set band_bottom [$core yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax] + $halo_y)}]
    }
  }
  set band_height [expr {[$core yMax] - $band_bottom}]
  for {set strip 0} {$strip < $chains} {incr strip} {
    set first [expr {$strip * [llength $xs] / $chains}]
    set last [expr {($strip + 1) * [llength $xs] / $chains - 1}]
    set x [lindex $xs [expr {($first + $last) / 2}]]
    for {set row 0} {$row < $grid_rows} {incr row} {
      lappend targets [list $x [expr {round($band_bottom + ($row + 0.5) * $band_height / $grid_rows)}]]
    }
  }
}

# Top: clusters over the cells of named groups (a name pattern and a count)
if {[info exists ::env(SPARE_GROUPS)]} {
  foreach {pattern count} $::env(SPARE_GROUPS) {
    set points {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lappend points [box_centre [$inst getBBox]]
      }
    }
    if {[llength $points] == 0} {
      utl::error FLW 163 "no cells match the spare group $pattern"
    }
    lappend targets {*}[part_centres $points $count]
  }
}

# Top: clusters in the channel that each bank's pins face, a set depth from
# the pin edge, at the middle of the bank
if {[info exists ::env(SPARE_CHANNEL_DEPTH)]} {
  set depth [expr {round($::env(SPARE_CHANNEL_DEPTH) * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} continue
    set box [$inst getBBox]
    set pin_y 0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
        incr pin_y [lindex [box_centre [$iterm getBBox]] 1]
        incr pins
      }
    }
    set x [lindex [box_centre $box] 0]
    if {$pin_y / $pins < ([$box yMin] + [$box yMax]) / 2} {
      lappend targets [list $x [expr {[$box yMin] - $depth}]]
    } else {
      lappend targets [list $x [expr {[$box yMax] + $depth}]]
    }
  }
}

if {[llength $targets] != $::env(SPARE_CLUSTERS)} {
  utl::error FLW 164 "[llength $targets] spare cluster places, $::env(SPARE_CLUSTERS) planned"
}
set number 0
foreach target $targets {
  spare_cluster $number {*}$target
  incr number
}
global_connect

set area 0.0
foreach inst $::spare_insts {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
utl::info FLW 160 [format "%d spare clusters placed and held, %d cells, %.0f um2" \
  $number [llength $::spare_insts] $area]
