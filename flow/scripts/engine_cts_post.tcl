# Early SRAM clock branch, then the constraints again and repair against them

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock port drives one cell, the root of the tree, placed at the pin.
set clock_port [$block findBTerm [get_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]]
set loads [[$clock_port getNet] getITerms]
if {[llength $loads] != 1} {
  utl::error FLW 213 "the clock port drives [llength $loads] pins, the root of the tree alone expected"
}
set root [[lindex $loads 0] getInst]
set root_net [[driver_of_inst $root] getNet]
set root_inverts [get_property [lindex [get_lib_cells */[[$root getMaster] getName]] 0] is_inverter]
lassign [centre_of [$clock_port getBBox]] port_x port_y

# Each SRAM clock pin gets a line of inverters from the root's net: down from
# the port, then along the SRAM's pin edge. The count, with the root, is even
# so that the SRAM sees the rising edge of the port. The first inverter is
# small so that the tree's first net takes little extra load.
set spacing [expr {250 * $dbu}]
set head [[ord::get_db] findMaster sg13g2_inv_8]
set stage [[ord::get_db] findMaster sg13g2_inv_16]
set branch_nets {}
foreach pin $::sram_clock_pins {
  set sram [$pin getInst]
  set box [$pin getBBox]
  set pin_x [lindex [centre_of $box] 0]
  set pin_y [expr {[$box yMax] + 8 * $dbu}]
  set down [expr {abs($port_y - $pin_y)}]
  set across [expr {abs($port_x - $pin_x)}]
  set length [expr {$down + $across}]
  set count [expr {max(2, int(ceil(double($length) / $spacing)))}]
  if {($count + $root_inverts) % 2} {
    incr count
  }

  set net $root_net
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$index * $length / $count}]
    if {$along <= $down} {
      set x $port_x
      set y [expr {$port_y - $along}]
    } else {
      set x [expr {$port_x + ($pin_x > $port_x ? 1 : -1) * ($along - $down)}]
      set y $pin_y
    }
    set name "[$sram getName]_clock_$index"
    set inverter [odb::dbInst_create $block [expr {$index == 0 ? $head : $stage}] "${name}_inverter"]
    [$inverter findITerm A] connect $net
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inverter findITerm Y] connect $net
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    lappend branch_nets $net
  }
  $pin connect $net
}
global_connect
detailed_placement

# arrivals at the slow corner, where the SRAM hold is largest
estimate_parasitics -placement
set arrivals [lmap pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_register_clock"] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
  get_property $pin arrival_max_rise
}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
utl::info FLW 214 [format "registers clocked at %.3f ns on average" $mean]
foreach pin $::sram_clock_pins {
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  utl::info FLW 215 [format "%s clocked at %.3f ns" $name [get_property [get_pins $name] arrival_max_rise]]
}

# The tree, the gates' clock nets and the SRAM branch are kept as built, so
# that repair cannot trade their skew for slack.
set gate_masters [lmap cell [get_lib_cells -quiet -filter "is_clock_gate" */*] {get_name $cell}]
set kept_nets $branch_nets
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend kept_nets $net
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $gate_masters} {
    lappend kept_nets [[driver_of_inst $inst] getNet]
  }
}
set kept 0
foreach net [lsort -unique $kept_nets] {
  set driver [driver_of $net]
  if {$driver eq ""} continue
  $net setDoNotTouch 1
  [$driver getInst] setDoNotTouch 1
  incr kept
}
utl::info FLW 216 "$kept clock nets and their drivers kept through repair"

source [file join [file dirname [info script]] post_cts.tcl]
