# Pins of the 2K-window slice: run input west and results east at the channels of the middle band, clock and test south beside the south bank pair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set banks {}
set south_engines {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq $::env(BANK_MASTER)} {
    lappend banks $box
  } elseif {$master eq $::env(ENGINE_MASTER) && [$box yMin] == [$core yMin]} {
    lappend south_engines $box
  }
}
if {[llength $banks] != 8 || [llength $south_engines] != 2} {
  utl::error FLW 311 "pins need eight banks and two engines on the south edge"
}

# The middle band's columns are the banks at the core's west and east edges,
# and the pair banks lie between the south engines.
proc channel_of {column dbu} {
  set column [lsort -integer -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $column]
  if {[llength $column] != 2} {
    utl::error FLW 312 "a column of the middle band holds [llength $column] banks, not 2"
  }
  list [expr {[[lindex $column 0] yMax] / double($dbu)}] [expr {[[lindex $column 1] yMin] / double($dbu)}]
}
set west_column {}
set east_column {}
set pair_left ""
foreach box $banks {
  if {[$box xMin] == [$core xMin]} {
    lappend west_column $box
  } elseif {[$box xMax] > [$core xMax] - [$box getDX] / 2} {
    lappend east_column $box
  } elseif {[$box yMin] == [$core yMin]} {
    set pair_left [expr {[$box xMin] / double($dbu)}]
    set pair_right [expr {[$box xMax] / double($dbu)}]
  }
}
if {$pair_left eq ""} {
  utl::error FLW 313 "no bank pair on the south edge"
}
lassign [channel_of $west_column $dbu] west_bottom west_top
lassign [channel_of $east_column $dbu] east_bottom east_top

set south_engines [lsort -integer -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $south_engines]
set west_gap [list [expr {[[lindex $south_engines 0] xMax] / double($dbu)}] $pair_left]
set east_gap [list $pair_right [expr {[[lindex $south_engines 1] xMin] / double($dbu)}]]

# run input, west edge, at the channel of the west column
set_io_pin_constraint -region left:$west_bottom-$west_top \
  -pin_names [concat run_valid run_ready [get_ports run_data*]]

# results, east edge, at the channel of the east column
set_io_pin_constraint -region right:$east_bottom-$east_top \
  -pin_names [concat res_valid res_ready [get_ports res_data*]]

# Clock, reset and test enter on the south edge, in the gaps beside the south
# pair, the chain inputs with the clock in the west gap and the chain outputs
# in the east gap.
set_io_pin_constraint -region bottom:[join $west_gap -] \
  -pin_names [concat clk rst_n scan_en test_mode [get_ports scan_in*]]
set_io_pin_constraint -region bottom:[join $east_gap -] \
  -pin_names [get_ports scan_out*]

utl::info FLW 314 [format "run pins at %.2f to %.2f um, result pins at %.2f to %.2f um, south pins at %.2f to %.2f and %.2f to %.2f um" \
  $west_bottom $west_top $east_bottom $east_top {*}$west_gap {*}$east_gap]
