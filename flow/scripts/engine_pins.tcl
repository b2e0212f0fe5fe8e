# All ports on the north edge, in one group at its east end. In the top this
# end of the edge faces the crossbar spine over 335 um, and the group must stay
# within it. On every second Metal4 track the 315 ports take about 300 um.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set east [expr {[$die xMax] / double($dbu) - 5.0}]
set west [expr {$east - 325.0}]
set ports [lmap bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
set_io_pin_constraint -pin_names $ports -region top:$west-$east
puts "pin placement: [llength $ports] ports on the north edge from $west to $east um"
