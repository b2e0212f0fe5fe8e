# Holds the placed slice and the flow's settings to the top's floorplan targets.
# The targets come from the slice's config.mk through the environment.

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "floorplan check: $name is not set"
  }
  return [string trim $::env($name)]
}

# A DEF does not carry dont_touch, so the flow hands over its database.
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  read_db $::env(CHECK_DB)
} else {
  foreach lef [setting CHECK_LEFS] {
    read_lef $lef
  }
  read_def [setting CHECK_DEF]
}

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

# utilization: cells and blocks over the core, fill left out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match *fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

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

# Where CHECK_LOGIC_CHANNEL_MAX is set, the gap between an engine and the
# banks that stand beside it in one row is a logic channel: it carries wires
# along the row and holds their cells. It is judged over the stretch beside
# those banks, from the lowest bank's foot to the highest bank's top, within
# the engine's own height. It may be up to that width, and must hold at
# least CHECK_LOGIC_CHANNEL_CELLS standard cells (fillers, taps and spares
# aside). Without them it would be a plain channel.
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
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP} || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[overlap $x0 $x1 [$box xMin] [$box xMax]] > 0 && [overlap $y0 $y1 [$box yMin] [$box yMax]] > 0} {
      incr count
    }
  }
  return $count
}
set logic_gaps [dict create]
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
      if {[is_bank $first]} {
        dict lappend logic_gaps [list [$second getName] west] $first
      } else {
        dict lappend logic_gaps [list [$first getName] east] $second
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

dict for {key gap_banks} $logic_gaps {
  lassign $key engine_name side
  set outline [[$block findInst $engine_name] getBBox]
  set bank_boxes [lmap bank $gap_banks {$bank getBBox}]
  if {$side eq "east"} {
    set x0 [$outline xMax]
    set x1 [tcl::mathfunc::min {*}[lmap box $bank_boxes {$box xMin}]]
    set gap_width [expr {[tcl::mathfunc::max {*}[lmap box $bank_boxes {$box xMin}]] - $x0}]
  } else {
    set x0 [tcl::mathfunc::max {*}[lmap box $bank_boxes {$box xMax}]]
    set x1 [$outline xMin]
    set gap_width [expr {$x1 - [tcl::mathfunc::min {*}[lmap box $bank_boxes {$box xMax}]]}]
  }
  set y0 [expr {max([$outline yMin], [tcl::mathfunc::min {*}[lmap box $bank_boxes {$box yMin}]])}]
  set y1 [expr {min([$outline yMax], [tcl::mathfunc::max {*}[lmap box $bank_boxes {$box yMax}]])}]
  set cells [cells_within $x0 $y0 $x1 $y1]
  set bank_names [lsort [lmap bank $gap_banks {$bank getName}]]
  lappend logic_channels [um $gap_width]
  puts "logic channel of [um $gap_width] um between $engine_name and [join $bank_names {, }], y [um $y0] to [um $y1] um, $cells cells"
  if {$gap_width / $dbu > $logic_channel_max} {
    fault "logic channel beside $engine_name is [um $gap_width] um, above $logic_channel_max um"
  }
  if {$cells < $logic_channel_cells} {
    fault "logic channel beside $engine_name holds $cells cells from y [um $y0] to [um $y1] um, under $logic_channel_cells"
  }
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

# Scan. Each chain runs from its scan_in port through top flops and at most
# one engine chain to its scan_out port. An engine chain c of k holds flops
# c*N/k to (c+1)*N/k-1 of the engine's N scan flops (ENGINE_SCAN_FLOPS).
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  }
}
set engine_flops [setting ENGINE_SCAN_FLOPS]

# The next scan input of a top flop or an engine, or the scan_out port, that a
# net reaches through buffers and inverters alone; repair puts them on chain
# wires and at the ports.
proc scan_successor {net port} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      return [list flop [$iterm getInst]]
    }
    if {[[[$iterm getInst] getMaster] isBlock] && [string match {scan_in\[*} $pin]} {
      return [list engine $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [scan_successor [$output getNet] $port]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

# No spare flop may stand right ahead of the reset synchronizer's second
# stage, because the equivalence proof cannot pair it with the RTL in the
# cone of the clears.
set chains 0
set lengths {}
set chain_spares {}
set engine_chains_seen {}
while {[set start [$block findBTerm "scan_in\[$chains\]"]] ne "NULL"} {
  set port "scan_out\[$chains\]"
  set net [$start getNet]
  set length 0
  set spare_flops 0
  set previous ""
  set ended 0
  while {$net ne "NULL"} {
    lassign [scan_successor $net $port] kind object
    if {$kind eq "port"} {
      set ended 1
      break
    } elseif {$kind eq "engine"} {
      set engine [$object getInst]
      set pin [[$object getMTerm] getName]
      if {"[$engine getName] $pin" in $engine_chains_seen} {
        fault "[$engine getName] $pin is on two chains"
        break
      }
      lappend engine_chains_seen "[$engine getName] $pin"
      regexp {\[(\d+)\]} $pin -> engine_chain
      set engine_chain_count [llength [lsearch -all -glob [lmap mterm [[$engine getMaster] getMTerms] {$mterm getName}] {scan_in\[*}]]
      incr length [expr {($engine_chain + 1) * $engine_flops / $engine_chain_count - $engine_chain * $engine_flops / $engine_chain_count}]
      set previous ""
      set net [[$engine findITerm "scan_out\[$engine_chain\]"] getNet]
      continue
    } elseif {$kind ne "flop"} {
      break
    }
    set flop [$object getName]
    if {[dict get $flops $flop]} {
      fault "flop $flop is on two chains"
      break
    }
    if {[string match {u_reset_sync.stage[2-5]*} $flop] && [string match spare_* $previous]} {
      fault "spare flop $previous stands ahead of $flop in chain $chains"
    }
    dict set flops $flop 1
    incr length
    if {[string match spare_*_flop $flop]} {
      incr spare_flops
    }
    set previous $flop
    set net [[$object findITerm Q] getNet]
  }
  if {!$ended} {
    fault "chain $chains does not end on $port"
  }
  lappend lengths $length
  lappend chain_spares $spare_flops
  incr chains
}
if {$chains != [setting CHECK_SCAN_CHAINS]} {
  fault "$chains scan chains, [setting CHECK_SCAN_CHAINS] expected"
}
set unchained [llength [lsearch -all [dict values $flops] 0]]
if {$unchained} {
  fault "$unchained scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fault "chain lengths $lengths differ by more than one flop"
}

# spare clusters
set spare_masters {
  nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 mux2_0 sg13g2_mux2_1 mux2_1 sg13g2_mux2_1
  a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 buf sg13g2_buf_8 flop sg13g2_sdfrbp_1
  tielo sg13g2_tielo tiehi sg13g2_tiehi
}
set spares [dict create]
set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_(\d\d)_(.+)$} $name -> cluster role] || ![dict exists $spare_masters $role]} {
    fault "$name is named as a spare but has no role in a cluster"
    continue
  }
  dict set spares $cluster $role $inst
  set master [$inst getMaster]
  incr spare_cells
  set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master getName] ne [dict get $spare_masters $role]} {
    fault "$name is a [$master getName], not a [dict get $spare_masters $role]"
  }
}
if {[dict size $spares] != [setting CHECK_SPARE_CLUSTERS]} {
  fault "[dict size $spares] spare clusters, [setting CHECK_SPARE_CLUSTERS] expected"
}
set marks_read [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""}]
if {[dict size $spares] && !$marks_read} {
  fault "dont_touch of the spares is not in a DEF, so CHECK_DB must name the database"
}

# Whether a net carries a port's signal, in its own polarity, through
# buffers and inverters alone. The clock tree and the repair put such cells
# on clk and scan_en, while a clock gate or any other cell ends the trace.
proc from_port {net port} {
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {!$inverted}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
      return 0
    }
    if {[string match sg13g2_inv* [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

# spare pins, dont_touch and open outputs
dict for {cluster roles} $spares {
  set missing {}
  foreach role [dict keys $spare_masters] {
    if {![dict exists $roles $role]} {
      lappend missing $role
    }
  }
  if {[llength $missing]} {
    fault "spare cluster $cluster lacks [join $missing {, }]"
  }
  set ties [dict create low NULL high NULL]
  foreach {level role pin} {low tielo L_LO high tiehi L_HI} {
    if {![dict exists $roles $role]} {
      continue
    }
    set tie [dict get $roles $role]
    set net [[$tie findITerm $pin] getNet]
    dict set ties $level $net
    if {$net eq "NULL"} {
      fault "[$tie getName] drives no net"
    } elseif {$marks_read && ![$net isDoNotTouch]} {
      fault "tie net [$net getName] is not dont_touch"
    }
  }
  dict for {role inst} $roles {
    set name [$inst getName]
    if {$marks_read && $role eq "flop" && [$inst isDoNotTouch]} {
      fault "spare flop $name is dont_touch, which stops the clock tree builder"
    } elseif {$marks_read && $role ne "flop" && ![$inst isDoNotTouch]} {
      fault "$name is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$role ni {flop tielo tiehi} && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          fault "$name output $pin drives net [$net getName]"
        }
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$net eq "NULL"} {
        fault "$name input $pin is open"
        continue
      }
      switch -- "$role $pin" {
        "flop SCD" {
          continue
        }
        "flop SCE" {
          set port scan_en
        }
        "flop CLK" {
          set port clk
        }
        "flop RESET_B" {
          set port ""
          set level high
        }
        default {
          set port ""
          set level low
        }
      }
      if {$port ne ""} {
        if {![from_port $net $port]} {
          fault "$name $pin is on net [$net getName], which does not carry $port"
        }
      } elseif {$net ne [dict get $ties $level]} {
        fault "$name $pin is on net [$net getName], not on the tie-$level net of cluster $cluster"
      }
    }
  }
}

# spare flops on the chains
dict for {cluster roles} $spares {
  if {![dict exists $roles flop]} {
    continue
  }
  set name [[dict get $roles flop] getName]
  if {![dict exists $flops $name] || ![dict get $flops $name]} {
    fault "spare flop $name is on no chain"
  }
}

puts [format "floorplan check: %s, %.0f x %.0f um, aspect %.2f, %d blocks, utilization %.1f%% (cells %.0f um2, blocks %.0f um2, core %.0f um2)" \
  [$block getName] $width $height $aspect [llength $blocks] $utilization $cell_area $macro_area $core_area]
puts [format "floorplan check: spares %d clusters, %d cells, %.0f um2; utilization %.2f%% with every cell, %.2f%% without the spares" \
  [dict size $spares] $spare_cells $spare_area $utilization \
  [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}]]
puts "floorplan check: chains of $lengths flops, spare flops $chain_spares"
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
