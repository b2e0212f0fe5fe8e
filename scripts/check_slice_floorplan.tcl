# Holds the placed slice and the flow's settings to the top's floorplan targets.
# The targets come from the slice's config.mk through the environment.

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "floorplan check: $name is not set"
  }
  return [string trim $::env($name)]
}

foreach lef [setting CHECK_LEFS] {
  read_lef $lef
}
read_def [setting CHECK_DEF]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set faults {}
proc fault {text} {
  lappend ::faults $text
}
proc um {value} {
  format %.2f [expr {$value / $::dbu}]
}

# outline
if {![[$block getDieAreaPolygon] isRect]} {
  fault "the die is not a rectangle"
}
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set aspect [expr {max($width, $height) / min($width, $height)}]
if {$aspect > [setting CHECK_ASPECT_MAX]} {
  fault [format "aspect %.2f is above %s" $aspect [setting CHECK_ASPECT_MAX]]
}

# engines and banks
set blocks {}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend blocks $inst
  if {[$master getName] eq [setting CHECK_BANK_MASTER]} {
    lappend banks $inst
  }
}
if {[llength $blocks] != [setting CHECK_MACROS]} {
  fault "[llength $blocks] blocks, [setting CHECK_MACROS] expected"
}

set engine_text {}
foreach item [setting CHECK_ENGINE_ORIENT] {
  lassign [split $item :] name orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fault "no instance $name"
    continue
  }
  lappend engine_text "$name [$inst getOrient]"
  if {[$inst getOrient] ne $orient} {
    fault "$name is [$inst getOrient], not $orient"
  }
}

# Bank rows run north to south, and each row west to east. A row is written
# as its orientation and bank numbers, such as R0:0,1.
set rows [dict create]
foreach bank $banks {
  dict lappend rows [[$bank getBBox] yMin] [list [[$bank getBBox] xMin] $bank]
}
set row_bottoms [lsort -integer -decreasing [dict keys $rows]]
set planned_rows [setting CHECK_BANK_ROWS]
if {[llength $row_bottoms] != [llength $planned_rows]} {
  fault "[llength $banks] banks in [llength $row_bottoms] rows, [llength $planned_rows] rows planned"
}
set row_text {}
foreach bottom $row_bottoms planned $planned_rows {
  if {$bottom eq "" || $planned eq ""} {
    break
  }
  lassign [split $planned :] orient numbers
  set numbers [split $numbers ,]
  set found {}
  foreach item [lsort -integer -index 0 [dict get $rows $bottom]] {
    set bank [lindex $item 1]
    if {![regexp {bank\D*(\d+)} [$bank getName] -> number]} {
      set number [$bank getName]
    }
    lappend found $number
    if {[$bank getOrient] ne $orient} {
      fault "bank [$bank getName] at y [um $bottom] um is [$bank getOrient], not $orient"
    }
  }
  if {$found ne $numbers} {
    fault "bank row at y [um $bottom] um holds banks $found from west to east, not $numbers"
  }
  lappend row_text "$orient ([join $found { }])"
}

# Plain channels are the gaps between two facing blocks with nothing between
# them. A gap between two banks is left out, because the spine, the read-data
# channels and the central band hold the top's registers.
proc overlap {low0 high0 low1 high1} {
  expr {min($high0, $high1) - max($low0, $low1)}
}
proc is_bank {inst} {
  expr {[[$inst getMaster] getName] eq [setting CHECK_BANK_MASTER]}
}
set channel_max [setting CHECK_CHANNEL_MAX]
set channels {}

# Where CHECK_LOGIC_CHANNEL_MAX is set, the gap between an engine and a bank
# that stand side by side in one row is a logic channel: it runs the height
# of the engine, carries wires along the row and holds their cells. It may be
# up to that width, and must hold at least CHECK_LOGIC_CHANNEL_CELLS standard
# cells (fillers and taps aside). Without them it would be a plain channel.
set logic_channels {}
if {[info exists ::env(CHECK_LOGIC_CHANNEL_MAX)] && [string trim $::env(CHECK_LOGIC_CHANNEL_MAX)] ne ""} {
  set logic_channel_max [setting CHECK_LOGIC_CHANNEL_MAX]
  set logic_channel_cells [setting CHECK_LOGIC_CHANNEL_CELLS]
} else {
  set logic_channel_max ""
}
proc cells_within {x0 y0 x1 y1} {
  set count 0
  foreach inst [$::block getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set box [$inst getBBox]
    if {[overlap $x0 $x1 [$box xMin] [$box xMax]] > 0 && [overlap $y0 $y1 [$box yMin] [$box yMax]] > 0} {
      incr count
    }
  }
  return $count
}
set logic_seen {}
foreach first $blocks {
  foreach second $blocks {
    set a [$first getBBox]
    set b [$second getBBox]
    set across [overlap [$a xMin] [$a xMax] [$b xMin] [$b xMax]]
    set along [overlap [$a yMin] [$a yMax] [$b yMin] [$b yMax]]
    if {$across > 0 && $along > 0} {
      if {[string compare [$first getName] [$second getName]] < 0} {
        fault "blocks [$first getName] and [$second getName] overlap"
      }
      continue
    }
    if {$along > 0 && [$b xMin] >= [$a xMax]} {
      set gap [list [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
      set gap_width [expr {[$b xMin] - [$a xMax]}]
    } elseif {$across > 0 && [$b yMin] >= [$a yMax]} {
      set gap [list [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]]
      set gap_width [expr {[$b yMin] - [$a yMax]}]
    } else {
      continue
    }
    if {[is_bank $first] && [is_bank $second]} {
      continue
    }
    lassign $gap x0 y0 x1 y1
    set blocked 0
    foreach other $blocks {
      set c [$other getBBox]
      if {[overlap $x0 $x1 [$c xMin] [$c xMax]] > 0 && [overlap $y0 $y1 [$c yMin] [$c yMax]] > 0} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      continue
    }
    if {$logic_channel_max ne "" && $along > 0 && [is_bank $first] != [is_bank $second]} {
      set engine [expr {[is_bank $first] ? $second : $first}]
      set key [list [$engine getName] [lindex $gap 0]]
      if {$key in $logic_seen} {
        continue
      }
      lappend logic_seen $key
      set outline [$engine getBBox]
      set cells [cells_within [lindex $gap 0] [$outline yMin] [lindex $gap 2] [$outline yMax]]
      lappend logic_channels [um $gap_width]
      puts "logic channel of [um $gap_width] um beside [$engine getName], $cells cells"
      if {$gap_width / $dbu > $logic_channel_max} {
        fault "logic channel beside [$engine getName] is [um $gap_width] um, above $logic_channel_max um"
      }
      if {$cells < $logic_channel_cells} {
        fault "logic channel beside [$engine getName] holds $cells cells, under $logic_channel_cells"
      }
      continue
    }
    lappend channels [um $gap_width]
    puts "channel of [um $gap_width] um between [$first getName] and [$second getName]"
    if {$gap_width / $dbu > $channel_max} {
      fault "channel between [$first getName] and [$second getName] is [um $gap_width] um, above $channel_max um"
    }
  }
}
if {![llength $channels]} {
  fault "no plain channel found between the blocks"
}

# Pins. Each signal port goes on the side of the first group that matches
# its name.
proc on_side {box side} {
  switch -- $side {
    left {expr {[$box xMin] == [$::die xMin]}}
    right {expr {[$box xMax] == [$::die xMax]}}
    bottom {expr {[$box yMin] == [$::die yMin]}}
    top {expr {[$box yMax] == [$::die yMax]}}
    default {error "floorplan check: no side $side"}
  }
}
set top_level [[$tech findLayer [setting CHECK_TOP_LAYER]] getRoutingLevel]
set pin_sides [setting CHECK_PIN_SIDES]
set matched [dict create]
set spans [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {pattern wanted} $pin_sides {
    if {[string match $pattern $name]} {
      set side $wanted
      dict incr matched $pattern
      break
    }
  }
  if {$side eq ""} {
    fault "pin $name is in no group of CHECK_PIN_SIDES"
  }
  set shapes 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      incr shapes
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fault "pin $name on [$layer getName]"
      }
      if {$side eq ""} {
        continue
      }
      if {![on_side $box $side]} {
        fault "pin $name at [um [$box xMin]] [um [$box yMin]] um is not on the $side edge"
        continue
      }
      if {$side in {left right}} {
        set position [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        set position [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      if {[dict exists $spans $side]} {
        lassign [dict get $spans $side] count low high
        dict set spans $side [list [incr count] [expr {min($low, $position)}] [expr {max($high, $position)}]]
      } else {
        dict set spans $side [list 1 $position $position]
      }
    }
  }
  if {!$shapes} {
    fault "pin $name is not placed"
  }
}
foreach {pattern side} $pin_sides {
  if {![dict exists $matched $pattern]} {
    fault "no port matches $pattern"
  }
}
set pin_text {}
dict for {side span} $spans {
  lassign $span count low high
  lappend pin_text "$count $side from [um $low] to [um $high] um"
}

# routing layers of the flow, the blocks' pins and the wires
foreach name {MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  foreach layer_name [setting $name] {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      fault "$name names no layer $layer_name"
    } elseif {[$layer getRoutingLevel] > $top_level} {
      fault "$name takes $layer_name, above [setting CHECK_TOP_LAYER]"
    }
  }
}

set masters [lsort -unique [lmap inst $blocks {[$inst getMaster] getName}]]
foreach master_name $masters {
  set master [[ord::get_db] findMaster $master_name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          fault "pin [$mterm getName] of $master_name on [$layer getName]"
          break
        }
      }
    }
  }
}

# Layers that a wire runs on. A dbWire gives no list of its shapes in Tcl,
# so its encoding is walked with the decoder.
proc wire_layers {wire} {
  set opcodes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
    $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $opcodes} {
      lappend layers [$decoder getLayer]
    }
  }
  $decoder -delete
  return [lsort -unique $layers]
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer [wire_layers $wire] {
      if {[$layer getRoutingLevel] > $top_level} {
        fault "net [$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fault "net [$net getName] has a special wire on [$layer getName]"
        break
      }
    }
  }
}

puts [format "floorplan check: %s, %.0f x %.0f um, aspect %.2f, %d blocks" \
  [$block getName] $width $height $aspect [llength $blocks]]
puts "floorplan check: engines [join $engine_text {, }]; bank rows north to south [join $row_text {, }]"
if {[llength $channels]} {
  puts [format "floorplan check: %d plain channels of %s to %s um" [llength $channels] \
    [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]]
}
if {[llength $logic_channels]} {
  puts [format "floorplan check: %d logic channels of %s to %s um" [llength $logic_channels] \
    [tcl::mathfunc::min {*}$logic_channels] [tcl::mathfunc::max {*}$logic_channels]]
}
puts "floorplan check: pins [join $pin_text {, }]"
if {[llength $faults]} {
  foreach text $faults {
    puts "floorplan check: $text"
  }
  puts "floorplan check: FAIL, [llength $faults] faults"
  exit 1
}
puts "floorplan check: PASS"
