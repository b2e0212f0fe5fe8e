# Released after global placement: the registers held beside their pins, and the synchronized reset

# The registers become PLACED, so that legalization and later repairs can move
# them a little, and the resizer may build the reset's fan-out tree.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
set reset_net [[[[ord::get_db_block] findInst u_engine0] findITerm rst_n] getNet]
unset_dont_touch [get_nets [$reset_net getName]]
utl::info FLW 151 "$released registers and the reset net [$reset_net getName] released after global placement"
