# Clock gates split by location, one copy per cluster of sinks
#
# IHP's Liberty limits every net to a fanout of 8, clock nets included, so a
# gate that drives 64 registers would get a subtree of buffers below it and
# sit several levels above its registers. Here, after global placement, each
# such gate becomes copies of the same cell on the same input nets, one per
# cluster of at most CLOCK_GATE_SINKS sinks, each placed among its sinks. The
# tree then ends at the gates. Detailed placement legalizes the copies, and
# the repair after placement buffers the enable nets that now fan out further.

set block [ord::get_db_block]
set most_sinks [expr {[info exists ::env(CLOCK_GATE_SINKS)] ? $::env(CLOCK_GATE_SINKS) : 8}]
set widest [expr {[info exists ::env(CLOCK_GATE_SPAN)] ? $::env(CLOCK_GATE_SPAN) : 0}]
set widest [expr {round($widest * [$block getDbUnitsPerMicron])}]

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cut a list of {x y iterm} in two along the longer side of its box, with
# sizes in the ratio of the clusters that each half is to hold, and go on
# until each part holds one cluster. A cluster whose box is wider and taller
# together than the span limit is cut again.
proc cluster_sinks {sinks clusters most widest} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $sinks]
  if {$clusters == 1} {
    if {$widest == 0 || $count == 1 || $width + $height <= $widest} {
      return [list $sinks]
    }
    set clusters 2
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]

  set lower [expr {$clusters / 2}]
  set upper [expr {$clusters - $lower}]
  set cut [expr {round(double($count) * $lower / $clusters)}]
  set cut [expr {min($cut, $most * $lower)}]
  set cut [expr {max($cut, $count - $most * $upper)}]
  concat [cluster_sinks [lrange $sorted 0 [expr {$cut - 1}]] $lower $most $widest] \
    [cluster_sinks [lrange $sorted $cut end] $upper $most $widest]
}

# integrated clock gates of the design and their pins
set gate_masters {}
foreach cell [get_lib_cells -quiet -filter "is_clock_gate" */*] {
  dict set gate_masters [get_name $cell] 1
}
set gates {}
foreach inst [$block getInsts] {
  if {[dict exists $gate_masters [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set split 0
set copies 0
foreach gate $gates {
  set output ""
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} continue
  set gated [$output getNet]

  # A gated clock that leaves through a port stays whole.
  if {[llength [$gated getBTerms]] > 0} continue
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {$iterm ne $output} {
      lappend sinks [concat [pin_centre $iterm] [list $iterm]]
    }
  }
  set count [llength $sinks]
  if {$count <= $most_sinks} continue

  set clusters [expr {($count + $most_sinks - 1) / $most_sinks}]
  set index 0
  foreach cluster [cluster_sinks $sinks $clusters $most_sinks $widest] {
    set xs [lmap sink $cluster {lindex $sink 0}]
    set ys [lmap sink $cluster {lindex $sink 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    # The first cluster keeps the gate and its net, the others get copies.
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach {pin net} $inputs {
        [$copy findITerm $pin] connect $net
      }
      set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
      $net setSigType [$gated getSigType]
      [$copy findITerm [[$output getMTerm] getName]] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    set master [$copy getMaster]
    $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    incr index
  }
  incr split
}

global_connect
utl::info FLW 211 "clock gate split: $split of [llength $gates] gates split into $copies new copies, at most $most_sinks sinks each"
