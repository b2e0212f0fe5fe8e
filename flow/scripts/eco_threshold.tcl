# Functional ECO on the signed-off slice: a dense-row threshold word of 0
# selects the row size, as after reset.
#
# The dispatcher's threshold register loads clamped_threshold when a
# threshold word is checked. Before the change a value of 0 loaded 1. In the
# routed netlist bits 1 and 2 already load 0 for a value of 0, so only bits 0
# and 3 change: bit 0 must load value[0] whenever the value is at most the
# row size, and bit 3 must load 1 for a value of 0 as well as for 8 and more.
# Both are made by moving three gate inputs between nets that exist, so no
# cell is added or moved and the base layers stay as they are.

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../eco/6_final.odb ../eco/6_final.sdc
set block [ord::get_db_block]

proc stop {text} {
  utl::error FLW 220 "threshold ECO: $text"
}

# The pin of a cell that a net drives, and that cell
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  stop "net [$net getName] has no driver"
}

proc gate_on {iterm master} {
  set gate [[driver_of [$iterm getNet]] getInst]
  if {[[$gate getMaster] getName] ne $master} {
    stop "[$iterm getName] is driven by [$gate getName] ([[$gate getMaster] getName]), not by an $master"
  }
  return $gate
}

proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    stop "[$inst getName]/$pin is not connected"
  }
  return $net
}

# threshold registers, by name
foreach inst [$block getInsts] {
  if {[regexp {^u_dispatch\.threshold\\\[([0-3])\\\]} [$inst getName] -> bit]} {
    set register($bit) $inst
  }
}
foreach bit {0 1 2 3} {
  if {![info exists register($bit)]} {
    stop "no register for threshold bit $bit"
  }
}

# Bit 0 loads zero | (le8 & value[0]) through an a22oi whose A1 carries
# !zero & load from an a21oi on (lt8, z3, nload).
set bit0 [gate_on [$register(0) findITerm D] sg13g2_a22oi_1]
set zero_term [gate_on [$bit0 findITerm A1] sg13g2_a21oi_1]
set nload [net_of $bit0 B2]
if {[net_of $zero_term B1] ne $nload} {
  stop "[$zero_term getName]/B1 is not the load enable of bit 0"
}
set lt8 [net_of $zero_term A1]
set z3 [net_of $zero_term A2]

# The load enable itself, from the inverter on nload
set load ""
foreach iterm [$nload getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1" && [$iterm isInputSignal]} {
    set load [net_of $inst Y]
  }
}
if {$load eq ""} {
  stop "no inverter gives the load enable from [$nload getName]"
}

# !z3, from the inverter on z3
set nz3 ""
foreach iterm [$z3 getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1" && [$iterm isInputSignal]} {
    set nz3 [net_of $inst Y]
  }
}
if {$nz3 eq ""} {
  stop "no inverter gives !z3 from [$z3 getName]"
}

# Bit 3 is stored inverted. It loads value >= 8 through an a22oi whose A2
# carries !lt8 from an inverter.
set bit3 [gate_on [$register(3) findITerm D] sg13g2_a22oi_1]
if {[net_of $bit3 A1] ne $load || [net_of $bit3 B2] ne $nload} {
  stop "[$bit3 getName] is not gated by the load enable"
}
set ge8_inverter [gate_on [$bit3 findITerm A2] sg13g2_inv_1]
if {[net_of $ge8_inverter A] ne $lt8} {
  stop "[$ge8_inverter getName] does not invert lt8"
}

# The changes. The a21oi freed from bit 0 gives load & (!lt8 | z3) once its
# A2 takes !z3, and becomes bit 3's A2. Bit 0's A1 takes the load enable.
set touched [list $lt8 $z3 $nz3 $load [net_of $bit0 A1] [net_of $bit3 A2]]
foreach {inst pin net} [list $bit0 A1 $load $zero_term A2 $nz3 $bit3 A2 [net_of $zero_term Y]] {
  set iterm [$inst findITerm $pin]
  utl::info FLW 221 "[$inst getName]/$pin moves from [[$iterm getNet] getName] to [$net getName]"
  $iterm disconnect
  $iterm connect $net
}

# The inverter that gave !lt8 now drives nothing. It stays in place, with
# its input, so that the base layers are those of the start.
utl::info FLW 222 "[$ge8_inverter getName] ([[$ge8_inverter getMaster] getName]) is left driving no load"

# Only the nets whose pins changed are routed again.
global_route -start_incremental
set rerouted 0
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_threshold_drc.rpt -verbose 1
utl::info FLW 223 "$rerouted nets routed again"

check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
