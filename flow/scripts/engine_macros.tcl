# The two SRAMs lie side by side along the south edge, opposite the ports, and
# are mirrored (MX) so that their pins, all on one long edge, face the logic.
# The run buffer takes the west end. The directory takes the east end, below
# the port group, since its reads start the prior fetch that issues the bank
# requests there. Each is found by its word width, so the directory of 256 or
# 512 entries is placed alike.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

proc macros_of {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro placement: [llength $found] instances of $pattern, one expected"
  }
  return [lindex $found 0]
}

set run_buffer [macros_of $block RM_IHPSG13_1P_*x64_*]
set directory [macros_of $block RM_IHPSG13_1P_*x16_*]

$run_buffer setOrient MX
$run_buffer setLocation [$core xMin] [$core yMin]
$directory setOrient MX
$directory setLocation [expr {[$core xMax] - [[$directory getMaster] getWidth]}] [$core yMin]

foreach macro [list $run_buffer $directory] {
  $macro setPlacementStatus FIRM
  set box [$macro getBBox]
  puts [format "macro placement: %s %s at %.2f %.2f to %.2f %.2f" [$macro getName] [$macro getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
