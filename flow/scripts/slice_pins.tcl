# Slice pins: run input west and results east in the central band, clock and test south between the engines

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The central band lies between the second and third bank rows from the south.
set bank_bottoms {}
set south_engines {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq $::env(BANK_MASTER)} {
    lappend bank_bottoms [$box yMin]
    set bank_height [$box getDY]
  } elseif {$master eq $::env(ENGINE_MASTER) && [$box yMin] == [[$block getCoreArea] yMin]} {
    lappend south_engines [list [$box xMin] [$box xMax]]
  }
}
set bank_bottoms [lsort -integer -unique $bank_bottoms]
if {[llength $bank_bottoms] != 4 || [llength $south_engines] != 2} {
  utl::error FLW 111 "pins need four bank rows and two engines on the south edge"
}
set band_bottom [expr {([lindex $bank_bottoms 1] + $bank_height) / double($dbu)}]
set band_top [expr {[lindex $bank_bottoms 2] / double($dbu)}]

set south_engines [lsort -integer -index 0 $south_engines]
set gap_left [expr {[lindex $south_engines 0 1] / double($dbu)}]
set gap_right [expr {[lindex $south_engines 1 0] / double($dbu)}]

# run input, west edge
set_io_pin_constraint -region left:$band_bottom-$band_top \
  -pin_names [concat run_valid run_ready [get_ports run_data*]]

# results, east edge
set_io_pin_constraint -region right:$band_bottom-$band_top \
  -pin_names [concat res_valid res_ready [get_ports res_data*]]

# clock, reset and test, south edge between the south engines
set_io_pin_constraint -region bottom:$gap_left-$gap_right \
  -pin_names [concat clk rst_n scan_en test_mode [get_ports scan_in*] [get_ports scan_out*]]
