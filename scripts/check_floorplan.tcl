# Holds a placed engine and the flow's settings to the floorplan and scan targets.
# The targets come from the level's config.mk through the environment.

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
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}
proc fault {text} {
  lappend ::faults $text
}
proc um {value} {
  format %.2f [expr {$value / $::dbu}]
}

# outline
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set aspect [expr {max($width, $height) / min($width, $height)}]
if {$aspect > [setting CHECK_ASPECT_MAX]} {
  fault [format "aspect %.2f is above %s" $aspect [setting CHECK_ASPECT_MAX]]
}

# utilization: cells and macros over the core, fill left out
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller] && ![string match *fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign [setting CHECK_UTILIZATION] low high
if {$utilization < $low || $utilization > $high} {
  fault [format "utilization %.1f%% is outside %s%% to %s%%" $utilization $low $high]
}

# macros: orientation, edge and keep-outs
lassign [setting CHECK_MACRO_KEEPOUT] keep_x keep_y
set keep_x [expr {round($keep_x * $dbu)}]
set keep_y [expr {round($keep_y * $dbu)}]
foreach macro $macros {
  set name [$macro getName]
  if {[$macro getOrient] ne [setting CHECK_MACRO_ORIENT]} {
    fault "macro $name is [$macro getOrient], not [setting CHECK_MACRO_ORIENT]"
  }
  set box [$macro getBBox]
  if {[setting CHECK_MACRO_EDGE] eq "bottom" && [$box yMin] != [$core yMin]} {
    fault "macro $name is [um [expr {[$box yMin] - [$core yMin]}]] um off the south edge of the core"
  }
  set x0 [expr {[$box xMin] - $keep_x}]
  set x1 [expr {[$box xMax] + $keep_x}]
  set y0 [expr {[$box yMin] - $keep_y}]
  set y1 [expr {[$box yMax] + $keep_y}]
  set inside 0
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
      incr inside
    }
  }
  if {$inside} {
    fault "$inside cells lie within the keep-out of macro $name"
  }
}
if {[llength $macros] != [setting CHECK_MACROS]} {
  fault "[llength $macros] macros, [setting CHECK_MACROS] expected"
}

# pins: signal ports on one edge within a span, supply pins on their layer
lassign [setting CHECK_PIN_SPAN] span_low span_high
set span_low [expr {round($span_low * $dbu)}]
set span_high [expr {round($span_high * $dbu)}]
set signal_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne [setting CHECK_SUPPLY_PIN_LAYER]} {
          fault "supply pin [$bterm getName] on $layer"
        }
        continue
      }
      incr signal_pins
      set edge_ok [expr {[setting CHECK_PIN_EDGE] eq "top" && [$box yMax] == [$die yMax]}]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {!$edge_ok || $x < $span_low || $x > $span_high} {
        fault "pin [$bterm getName] at [um $x] [um [$box yMin]] is not on the [setting CHECK_PIN_EDGE] edge from [um $span_low] to [um $span_high] um"
      }
    }
  }
}

# routing layers of the flow and of the pins
set top_layer [[[ord::get_db_tech] findLayer [setting CHECK_TOP_LAYER]] getRoutingLevel]
if {[setting MAX_ROUTING_LAYER] ne [setting CHECK_TOP_LAYER]} {
  fault "the flow routes signals up to [setting MAX_ROUTING_LAYER], not [setting CHECK_TOP_LAYER]"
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
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach layer [wire_layers $wire] {
    if {[$layer getRoutingLevel] > $top_layer} {
      fault "net [$net getName] has a wire on [$layer getName]"
      break
    }
  }
}

# scan: every flop is a scan flop on exactly one chain from scan_in to scan_out
set flops {}
set plain 0
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    dict set flops [$cell getName] 0
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
if {$plain > [setting CHECK_PLAIN_FLOPS]} {
  fault "$plain flops have no scan input"
}
# The next scan input, or the scan_out port, that a net reaches through
# buffers and inverters alone; repair puts them on chain wires and at the ports.
proc scan_successor {net port} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [list flop [$iterm getInst]]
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

set chains 0
set lengths {}
set chain_spares {}
while {[set start [$block findBTerm "scan_in\[$chains\]"]] ne "NULL"} {
  set port "scan_out\[$chains\]"
  set net [$start getNet]
  set length 0
  set spare_flops 0
  set ended 0
  while {$net ne "NULL"} {
    lassign [scan_successor $net $port] kind object
    if {$kind eq "port"} {
      set ended 1
      break
    } elseif {$kind ne "flop"} {
      break
    }
    set flop [$object getName]
    if {[dict get $flops $flop]} {
      fault "flop $flop is on two chains"
      break
    }
    dict set flops $flop 1
    incr length
    if {[string match spare_*_flop $flop]} {
      incr spare_flops
    }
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

# Each chain is one strip of the stitch, and the strips share the clusters
# equally.
set strip_spares [expr {[setting CHECK_SPARE_CLUSTERS] / double([setting CHECK_SCAN_CHAINS])}]
if {$strip_spares != int($strip_spares)} {
  fault "[setting CHECK_SPARE_CLUSTERS] spare clusters do not share out equally over [setting CHECK_SCAN_CHAINS] scan strips"
}
foreach count $chain_spares {
  if {$count != $strip_spares} {
    fault "scan chains hold $chain_spares spare flops, [expr {int($strip_spares)}] each expected"
    break
  }
}

puts [format "floorplan check: %s, %.0f x %.0f um, aspect %.2f, utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [$block getName] $width $height $aspect $utilization $cell_area $macro_area $core_area]
puts [format "floorplan check: spares %d clusters, %d cells, %.0f um2; utilization %.2f%% with every cell, %.2f%% without the spares" \
  [dict size $spares] $spare_cells $spare_area $utilization \
  [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}]]
puts "floorplan check: [llength $macros] macros, $signal_pins signal pins, chains of $lengths flops, spare flops $chain_spares"
if {[llength $faults]} {
  foreach text $faults {
    puts "floorplan check: $text"
  }
  puts "floorplan check: FAIL, [llength $faults] faults"
  exit 1
}
puts "floorplan check: PASS"
