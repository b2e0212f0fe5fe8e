# Route trial of the 2K-window slice: the placed top, routed globally with the nets of its banks, engines and pins alone

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The nets kept are those that meet a bank, an engine or a pin, followed away
# from the block or pin through buffers and inverters and past one other cell.
# The cell on a block's pin is often placed beside it (read-data, request and
# run capture registers, engine input buffers, repair buffers), so the long
# wire is behind it. Clock nets are left out, since the tree has not been
# built.
set ::clock_sources [lmap net [get_nets -of_objects [get_property [all_clocks] sources]] {
  sta::sta_to_db_net $net
}]
proc is_clock {net} {
  if {[$net getSigType] eq "CLOCK" || $net in $::clock_sources} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  if {![info exists ::repeaters($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set ::repeaters($name) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return $::repeaters($name)
}

proc keep {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [is_clock $net]} {
    return 0
  }
  dict set ::kept [$net getName] $net
  return 1
}

# From a kept net, downstream through its loads or upstream through its
# driver, through repeaters and one other cell
proc follow {net downstream passed} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {$downstream != [$iterm isInputSignal]} continue
    set repeater [is_repeater $inst]
    if {!$repeater && $passed} continue
    foreach other [$inst getITerms] {
      if {$downstream ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
      set next [$other getNet]
      if {$next eq "NULL" || [dict exists $::kept [$next getName]]} continue
      if {[keep $next]} {
        follow $next $downstream [expr {$passed || !$repeater}]
      }
    }
  }
}

set ::kept [dict create]
foreach net [$block getNets] {
  set downstream 0
  set upstream 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set downstream 1
    } else {
      set upstream 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    if {[$iterm isOutputSignal]} {
      set downstream 1
    } else {
      set upstream 1
    }
  }
  if {!($downstream || $upstream) || ![keep $net]} continue
  if {$downstream} {
    follow $net 1 0
  }
  if {$upstream} {
    follow $net 0 0
  }
}

set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $::kept [$net getName]]} continue
  odb::dbNet_destroy $net
  incr removed
}
utl::info FLW 321 "route trial keeps [dict size $::kept] nets and removes $removed"

# the flow's layers and reserves, and its diodes at the engine inputs
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] slice_grt_pre.tcl]

set report_dir $::env(REPORTS_DIR)
global_route -congestion_report_file $report_dir/route_trial_congestion.rpt -allow_congestion \
  -critical_nets_percentage 0 -verbose
write_guides $::env(RESULTS_DIR)/route_trial.guide

# Regions, found from the placed blocks. The far bank of each pair sends its
# wires along the pair's channel and north or south through the gaps beside
# the pair, so each gap is cut across beside the near bank and each pair
# channel at both ends. Each column of the middle band is cut across at its
# channel's mouth onto the spine.
set core [$block getCoreArea]
set engines {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(ENGINE_MASTER)} {
    lappend engines [$inst getBBox]
  } elseif {$master eq $::env(BANK_MASTER)} {
    lappend banks [$inst getBBox]
  }
}
set columns [dict create west {} east {}]
set pairs [dict create south {} north {}]
foreach box $banks {
  if {[$box xMin] == [$core xMin]} {
    dict lappend columns west $box
  } elseif {[$box xMax] > [$core xMax] - [$box getDX] / 2} {
    dict lappend columns east $box
  } elseif {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
    dict lappend pairs south $box
  } else {
    dict lappend pairs north $box
  }
}
proc by_y {boxes} {
  lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes
}

# Each region is a name, the cut (a rectangle that the counted wires cross
# along its short side) and the direction of those wires.
set regions {}
dict for {row boxes} $pairs {
  lassign [by_y $boxes] low high
  if {$row eq "south"} {
    set near $high
  } else {
    set near $low
  }
  set cut_y [expr {([$near yMin] + [$near yMax]) / 2}]
  set west_edge ""
  set east_edge ""
  foreach engine $engines {
    if {[$engine yMax] <= [$near yMin] || [$engine yMin] >= [$near yMax]} continue
    if {[$engine xMax] <= [$near xMin]} {
      set west_edge [$engine xMax]
    } elseif {[$engine xMin] >= [$near xMax]} {
      set east_edge [$engine xMin]
    }
  }
  lappend regions "$row pair, west gap" [list $west_edge $cut_y [$near xMin] $cut_y] vertical
  lappend regions "$row pair, east gap" [list [$near xMax] $cut_y $east_edge $cut_y] vertical
  foreach {side x} [list west [$low xMin] east [$low xMax]] {
    lappend regions "$row pair, channel, $side end" [list $x [$low yMax] $x [$high yMin]] horizontal
  }
}
dict for {side boxes} $columns {
  lassign [by_y $boxes] low high
  set x [expr {$side eq "west" ? [$low xMax] : [$low xMin]}]
  lappend regions "$side column, channel mouth" [list $x [$low yMax] $x [$high yMin]] horizontal
}

# Wires across each cut, from the guides: a guide on a layer of the cut's
# direction that spans the cut line and overlaps the cut. Guides are whole
# gcells, so those in a gcell that a block edge crosses count too.
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers [dict create vertical {} horizontal {}]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set level [$layer getRoutingLevel]
  if {$level < $lowest || $level > $highest} continue
  dict lappend layers [string tolower [$layer getDirection]] [$layer getName]
}
set guides {}
set channel [open $::env(RESULTS_DIR)/route_trial.guide]
while {[gets $channel line] >= 0} {
  if {[llength $line] == 5} {
    lappend guides $line
  }
}
close $channel

# overflowed gcell edges of the router's report, as centre and overflow
set edges {}
if {[file exists $report_dir/route_trial_congestion.rpt]} {
  set congestion [open $report_dir/route_trial_congestion.rpt]
  while {[gets $congestion line] >= 0} {
    regexp {congestion:(\d+)} $line -> over
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> bx0 by0 bx1 by1]} {
      lappend edges [list [expr {($bx0 + $bx1) / 2.0 * $dbu}] [expr {($by0 + $by1) / 2.0 * $dbu}] $over]
    }
  }
  close $congestion
}

set report [open $report_dir/route_trial.rpt w]
puts $report [format "%-34s %9s %7s %7s %7s %-13s %9s" region "width um" wires tracks "fill %" layers "overflow"]
foreach {name cut direction} $regions {
  lassign $cut x0 y0 x1 y1
  set wires 0
  set tracks 0
  set names [dict get $layers $direction]
  foreach guide $guides {
    lassign $guide gx0 gy0 gx1 gy1 layer
    if {$layer ni $names} continue
    if {$direction eq "vertical"} {
      if {$gy0 < $y0 && $gy1 > $y0 && $gx1 > $x0 && $gx0 < $x1} {
        incr wires
      }
    } elseif {$gx0 < $x0 && $gx1 > $x0 && $gy1 > $y0 && $gy0 < $y1} {
      incr wires
    }
  }
  set width [expr {$direction eq "vertical" ? $x1 - $x0 : $y1 - $y0}]
  foreach layer_name $names {
    set pitch [[$tech findLayer $layer_name] getPitch]
    incr tracks [expr {$width / $pitch}]
  }

  # overflowed gcell edges within two gcells of the cut
  set overflow 0
  set margin [expr {15 * $dbu}]
  foreach edge $edges {
    lassign $edge bx by over
    if {$bx >= min($x0, $x1) - $margin && $bx <= max($x0, $x1) + $margin &&
        $by >= min($y0, $y1) - $margin && $by <= max($y0, $y1) + $margin} {
      incr overflow $over
    }
  }
  set line [format "%-34s %9.2f %7d %7d %7.1f %-13s %9d" $name [expr {$width / double($dbu)}] $wires $tracks \
    [expr {100.0 * $wires / max($tracks, 1)}] [join $names ,] $overflow]
  puts $report $line
  utl::info FLW 322 $line
}
close $report
