# Released after global placement: the registers held beside their pins and the
# synchronized reset; then the clock gates split

# The registers become PLACED, so that legalization and later repairs can move
# them a little, and the resizer may build the reset's fan-out tree.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
set_dont_touch [get_cells $::engine_input_buffers]
unset_dont_touch [get_nets $::reset_net_name]
utl::info FLW 151 "$released registers and the reset net $::reset_net_name released after global placement, [llength $::engine_input_buffers] engine input buffers held"

source [file join [file dirname [info script]] clock_gate_split.tcl]
