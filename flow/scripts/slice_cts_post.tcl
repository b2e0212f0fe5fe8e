# Early bank clock branch, then the constraints again and repair against them

source [file join [file dirname [info script]] slice_padding.tcl]

set block [ord::get_db_block]
estimate_parasitics -placement

# Mean arrival at the top registers. The largest arrival of a pin is that of
# the slow corner.
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_register_clock"] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![[$inst getMaster] isBlock]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# The bank clock pins run 1.0 ns ahead of the top registers. Stage 4, from the
# SRAM access to the read-data register, gains that time from stage 3, and the
# SRAM inputs, which need 0.9 to 1.05 ns of hold at the slow corner, gain it as
# hold margin against the request registers in the spine.
set ::bank_clock_target [expr {$mean - 1.0}]
utl::info FLW 171 [format "top registers at %.3f ns on average, bank clock pins aimed at %.3f ns" \
  $mean $::bank_clock_target]

proc pin_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Tree nets above a register, from its leaf net up to the root, that switch
# with the register's clock pin: each inverter on the way flips the sense.
# The walk stops at a clock gate or the clock port, and only nets with room
# under the fan-out limit of 8 are kept.
proc tap_candidates {register} {
  set candidates {}
  set inverted 0
  set load [$register findITerm CLK]
  while {1} {
    set net [$load getNet]
    set driver [driver_of $net]
    if {$driver eq ""} break
    set master [[$driver getInst] getMaster]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} [$master getName] -> kind]} break
    if {!$inverted && [llength [$net getITerms]] <= 8} {
      lappend candidates [list $net [pin_arrival $driver]]
    }
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set load [[$driver getInst] findITerm A]
  }
  return $candidates
}

# the candidate whose arrival, plus the branch buffer's delay, is nearest the target
proc best_tap {candidates delay} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival
    set miss [expr {abs($arrival + $delay - $::bank_clock_target)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $net
      set best_miss $miss
    }
  }
  return $best
}

# The read-data register nearest the bank's clock pin
proc nearest_read_register {bank} {
  set box [[$bank findITerm A_CLK] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach iterm [$bank getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {![[$register getMaster] isSequential] || [[$register getMaster] isBlock]} continue
      lassign [$register getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $register
        set nearest_distance $distance
      }
    }
  }
  return $nearest
}

# Each bank clock pin gets a buffer of its own, fed from the tree above the
# nearest read-data register at the level that brings the pin to the target.
# The buffer sits beside the tree cell that feeds it, since the balancing
# chains there are weak cells that a long wire would slow, and it drives the
# wire to the pin itself.
proc hang_bank {name} {
  set block [ord::get_db_block]
  set bank [$block findInst $name]
  set clock_pin [$bank findITerm A_CLK]
  set candidates [tap_candidates [nearest_read_register $bank]]
  if {[llength $candidates] == 0} {
    utl::error FLW 172 "no tree net can feed the clock of $name"
  }

  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    set delay 0.2
    set tap [best_tap $candidates $delay]
    $clock_pin connect $tap
    lassign [[[driver_of $tap] getInst] getLocation] x y
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $name/A_CLK] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${name}_clock -net_name ${name}_clock]
    set buffer [sta::sta_to_db_inst $buffer]
  } else {
    set buffer [[driver_of $net] getInst]
  }
  set input [$buffer findITerm A]

  # The buffer's delay is estimated first, then measured, and the buffer
  # moves to a better level while the pick misses.
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set tap [$input getNet]
    set delay [expr {[pin_arrival $clock_pin] - [pin_arrival [driver_of $tap]]}]
    set better [best_tap [tap_candidates [nearest_read_register $bank]] $delay]
    if {$better eq $tap} break
    $input disconnect
    $input connect $better
    $buffer setLocation {*}[[[driver_of $better] getInst] getLocation]
  }
  return [pin_arrival $clock_pin]
}

# Banks that share tree nets shift one another a little, so every bank is
# hung, and then checked again.
set banks [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
  $inst getName
}]]
foreach pass {1 2} {
  foreach name $banks {
    set arrival [hang_bank $name]
    if {$pass == 2} {
      utl::info FLW 173 [format "%s clock at %.3f ns, %+.3f ns from the aim" $name $arrival \
        [expr {$arrival - $::bank_clock_target}]]
    }
  }
}

# The tree and the bank branch are kept as built, so that repair cannot trade
# their skew for slack. The bank pins then stay 1.0 ns early, and the port
# registers stay at the mean arrival that the port budgets count from.
set clock_nets [lmap net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set net
}]
foreach name $banks {
  lappend clock_nets [[[$block findInst $name] findITerm A_CLK] getNet]
}
set kept 0
foreach net $clock_nets {
  set driver [driver_of $net]
  if {$driver eq ""} continue
  $net setDoNotTouch 1
  [$driver getInst] setDoNotTouch 1
  incr kept
}
utl::info FLW 174 "$kept clock nets and their drivers kept through repair"

# Port budgets count from the mean clock arrival, which the constraints take
# as a reference pin once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement

estimate_parasitics -placement
set ::bank_stages_report 4_bank_stages.rpt
source [file dirname [info script]]/slice_bank_stages.tcl
