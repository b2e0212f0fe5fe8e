# Before global routing: layer reserves, and antenna diodes at the engine inputs

source [file join [file dirname [info script]] slice_padding.tcl]

# Reserves per layer. Metal2 holds most of the pin access, so it keeps the
# largest share free, and the upper layers carry the long spine and channel
# wires. Detailed routing of the whole slice takes well under a minute, so
# the reserves are set by the spine's demand, not by the router's run time.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The engine's abstract states the antenna areas of its pins. Every output
# carries its driver's diffusion, and some inputs a diode of the engine's own.
# An input with gate area and no diffusion gets a diode just outside its pin,
# so that the top's wire to it never charges the gate alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set gap [expr {3 * $dbu}]
set added 0
foreach engine [$block getInsts] {
  if {[[$engine getMaster] getName] ne $::env(ENGINE_MASTER)} continue
  set outline [$engine getBBox]
  foreach iterm [$engine getITerms] {
    set net [$iterm getNet]
    set pin [$iterm getMTerm]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$pin getDiffArea]]} continue
    set model [$pin getDefaultAntennaModel]
    if {$model eq "NULL" || [llength [$model getGateArea]] == 0} continue

    # the engine edge nearest the pin
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach {distance spot} [list \
        [expr {$y - [$outline yMin]}] [list $x [expr {[$outline yMin] - $gap - [$diode getHeight]}]] \
        [expr {[$outline yMax] - $y}] [list $x [expr {[$outline yMax] + $gap}]] \
        [expr {$x - [$outline xMin]}] [list [expr {[$outline xMin] - $gap - [$diode getWidth]}] $y] \
        [expr {[$outline xMax] - $x}] [list [expr {[$outline xMax] + $gap}] $y]] {
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set place $spot
      }
    }

    set inst [odb::dbInst_create $block $diode "antenna_[$engine getName]_[incr added]"]
    # The clock nets are kept from repair, not from diodes.
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $kept
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 335 "$added antenna diodes beside engine inputs"

global_connect
detailed_placement
check_placement
