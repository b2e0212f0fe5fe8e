# Clock gates split by location, one copy per cluster of sinks
#
# IHP's Liberty limits every net to a fanout of 8, clock nets included, so a
# gate that drives 64 registers would get a subtree of buffers below it and
# sit several levels above its registers. Here, after global placement, each
# such gate becomes copies of the same cell on the same input nets, one per
# cluster of sinks, each placed among its sinks. The tree then ends at the
# gates. Detailed placement legalizes the copies, and the repair after
# placement buffers the enable nets that now fan out further.
#
# A cluster holds at most CLOCK_GATE_SINKS pins, and where CLOCK_GATE_LOAD is
# set (fF), at most that load: the sinks' pin capacitance plus
# CLOCK_GATE_WIRE_CAP (fF per um) times the half-perimeter of their box.
# It may run again on a placed design, where it splits the gates and copies
# whose sinks have since moved beyond those limits.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set most_sinks [expr {[info exists ::env(CLOCK_GATE_SINKS)] ? $::env(CLOCK_GATE_SINKS) : 8}]
set most_load [expr {[info exists ::env(CLOCK_GATE_LOAD)] ? $::env(CLOCK_GATE_LOAD) : 0}]
set wire_load [expr {[info exists ::env(CLOCK_GATE_WIRE_CAP)] ? $::env(CLOCK_GATE_WIRE_CAP) / double($dbu) : 0}]
set limits [list $most_sinks $most_load $wire_load]

# pin capacitance in fF, from the first library loaded
proc pin_load {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set library_pin [get_property [get_pins $name] liberty_port]
  expr {[get_property $library_pin capacitance] * 1000.0}
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Load of a cluster {x y iterm load}: pins plus wire over its half-perimeter
proc cluster_load {sinks wire_load} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 3}]] + $wire_load * $span}
}

# Cut the sinks in two along the longer side of their box, with sizes in the
# ratio of the clusters that each half is to hold, and go on until each part
# holds one cluster. Clusters of one gate then differ by one sink at most.
proc cluster_sinks {sinks clusters} {
  if {$clusters == 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]

  set lower [expr {$clusters / 2}]
  set cut [expr {round(double([llength $sorted]) * $lower / $clusters)}]
  concat [cluster_sinks [lrange $sorted 0 [expr {$cut - 1}]] $lower] \
    [cluster_sinks [lrange $sorted $cut end] [expr {$clusters - $lower}]]
}

# Fewest clusters of a gate's sinks within the limits. The gate delay grows
# with its load, and the tree does not make up for that, so a cluster over
# the load limit takes one more cluster for the whole gate rather than a cut
# of its own, which keeps the clusters even.
proc clusters_within {sinks most_sinks most_load wire_load} {
  set count [llength $sinks]
  set clusters [expr {($count + $most_sinks - 1) / $most_sinks}]
  while {1} {
    set parts [cluster_sinks $sinks $clusters]
    set heaviest [tcl::mathfunc::max {*}[lmap part $parts {cluster_load $part $wire_load}]]
    if {$most_load == 0 || $heaviest <= $most_load || $clusters == $count} {
      return $parts
    }
    incr clusters
  }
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
      lappend sinks [concat [pin_centre $iterm] [list $iterm [pin_load $iterm]]]
    }
  }
  set parts [clusters_within $sinks {*}$limits]
  if {[llength $parts] == 1} continue

  set index 0
  foreach cluster $parts {
    set xs [lmap sink $cluster {lindex $sink 0}]
    set ys [lmap sink $cluster {lindex $sink 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    # The first cluster keeps the gate and its net, the others get copies,
    # numbered past any name that an earlier split gave.
    if {$index == 0} {
      set copy $gate
    } else {
      while {[$block findInst "[$gate getName]_copy$index"] ne "NULL" ||
             [$block findNet "[$gated getName]_copy$index"] ne "NULL"} {
        incr index
      }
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
utl::info FLW 211 "clock gate split: $split of [llength $gates] gates split into $copies new copies, at most $most_sinks sinks and $most_load fF each"
