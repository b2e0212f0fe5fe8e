# Clock tree of the flat slice: arrival at every register, buffers and depth

# Without a LEF the timer marks no cell as a macro, so the SRAMs are found by
# their library instead.
proc is_macro {cell} {
  expr {![string match sg13g2_* [get_property $cell ref_name]]}
}

# Mean, least and greatest maximum arrival at the register clock pins of both
# levels, without SRAMs and clock gates
proc register_arrivals {} {
  set times {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[is_macro $cell] || [get_property $cell is_clock_gate]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      stop "register clock pin [get_full_name $pin] has no clock arrival"
    }
    lappend times $arrival
  }
  if {![llength $times]} {
    stop "no register clock pin found"
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  list [llength $times] [format %.3f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] \
    [format %.3f $earliest] [format %.3f $latest] [format %.3f [expr {$latest - $earliest}]]
}

# Leaf sinks of a net, through engine pins. Antenna diodes are not sinks.
proc sinks {net} {
  set result {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin is_hierarchical]} {
      if {[get_full_name $pin] ne [get_full_name $net]} {
        lappend result {*}[sinks [get_nets [get_full_name $pin]]]
      }
    } elseif {![regexp {^sg13g2_antenna} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend result $pin
    }
  }
  return $result
}

# Level of a cell or pin: the engine it lies in, or the top
proc level_of {name} {
  set first [lindex [split $name /] 0]
  expr {$first in $::linked ? $first : "top"}
}

# walk of the tree from the clock port
# Buffers, inverters and delay cells pass the clock on, clock gates pass it
# from CLK to GCLK. A run is a series of tree cells that each have a single
# sink. The leaf chain is the run that ends at a register or at the leaf
# buffer above it. Runs on the trunk, above the first cell with two sinks,
# are left out of the longest run, since the trunk may carry delay shared by
# every register.
set tree_cells {}
set leaves {}
set others {}
set root [get_nets -of_objects [get_ports clk]]
set queue [list [list $root 0 0 0 0 0 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net depth single chain above branched longest
  set loads [sinks $net]
  foreach load $loads {
    set cell [get_cells -of_objects $load]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set pin_name [get_property $load lib_pin_name]
    if {[regexp {^sg13g2_(buf|inv|dlygate|dly)} $master] || ([get_property $cell is_clock_gate] && $pin_name eq "CLK")} {
      set output [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } elseif {[get_property $load is_register_clock] || [is_macro $cell]} {
      # chain at a leaf: the driver's own run when it has this sink alone,
      # else the run that ends above the driver
      lappend leaves [list [get_full_name $load] $depth [expr {$single ? $chain : $above}] \
        [is_macro $cell] $longest]
      continue
    } else {
      lappend others [get_full_name $load]
      continue
    }
    if {[llength $output] != 1} {
      stop "clock cell $name drives [llength $output] nets"
    }
    set count [llength [sinks $output]]
    set is_gate [get_property $cell is_clock_gate]
    if {!$is_gate} {
      lappend tree_cells [list $name [level_of $name] $master]
    }
    set next_chain [expr {$count == 1 && !$is_gate ? $chain + 1 : 0}]
    set next_longest [expr {$branched ? max($longest, $next_chain) : 0}]
    set next_branched [expr {$branched || $count > 1 || $is_gate}]
    lappend queue [list $output [expr {$depth + 1}] [expr {$count == 1}] $next_chain $chain \
      $next_branched $next_longest]
  }
}
if {[llength $others]} {
  stop "[llength $others] clock sinks are neither tree cells, gates, registers nor macros: [lrange $others 0 4]"
}
if {[llength $leaves] == 0} {
  stop "the walk from the clock port reached no register"
}

# tree cells by level
foreach level [concat top $linked] {
  set cells [lsearch -all -inline -exact -index 1 $tree_cells $level]
  set buffers [llength [lsearch -all -regexp -index 2 $cells {^sg13g2_(buf|dly)}]]
  set inverters [llength [lsearch -all -regexp -index 2 $cells {^sg13g2_inv}]]
  record clock_cells $level [llength $cells] $buffers $inverters
}

# depth and chains at the register leaves of each level
foreach level [concat top $linked] {
  set depths {}
  set chains {}
  set worst ""
  foreach leaf $leaves {
    lassign $leaf pin depth chain is_macro longest
    if {$is_macro || [level_of $pin] ne $level} continue
    lappend depths $depth
    lappend chains $chain
    if {$worst eq "" || $longest > [lindex $worst 1]} {
      set worst [list $pin $longest]
    }
  }
  if {![llength $depths]} {
    stop "no register of $level was reached from the clock port"
  }
  record clock_depth $level [llength $depths] [tcl::mathfunc::min {*}$depths] \
    [format %.2f [expr {[tcl::mathop::+ {*}$depths] / double([llength $depths])}]] \
    [tcl::mathfunc::max {*}$depths] [tcl::mathfunc::max {*}$chains] {*}[lreverse $worst]
}

# arrivals with the session's derates, then without them
# The clock targets are set against the nominal arrival, which sign-off's
# clock_latency_ns also gives, so the derates are removed last in the session.
set derated [register_arrivals]
record clock_all late {*}$derated
set registers [llength [lsearch -all -exact -index 3 $leaves 0]]
if {$registers != [lindex $derated 0]} {
  stop "the walk reached $registers registers, the timer lists [lindex $derated 0]"
}
unset_timing_derate
record clock_all nominal {*}[register_arrivals]
