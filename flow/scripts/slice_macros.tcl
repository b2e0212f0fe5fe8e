# Engines and banks of a slice, by master and instance name, and the core's site and row grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Macro origins go onto the site and row grid of the core, so that the rows
# cut by a macro end flush with it.
proc snap {value origin step {round floor}} {
  set steps [expr {($value - $origin) / $step}]
  if {$round eq "ceil"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } elseif {$round eq "nearest"} {
    set steps [expr {round($steps)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  expr {$origin + $steps * $step}
}

# engines and banks, by master and instance name
set engines [dict create]
set banks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master getName] eq $::env(ENGINE_MASTER) && [regexp {u_engine(\d+)} $name -> number]} {
    dict set engines $number $inst
  } elseif {[$master getName] eq $::env(BANK_MASTER) && [regexp {bank\D*(\d+)} $name -> number]} {
    dict set banks $number $inst
  }
}
if {[lsort -integer [dict keys $engines]] ne {0 1 2 3}} {
  utl::error FLW 101 "expected engines 0 to 3, found [dict keys $engines]"
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 102 "expected banks 0 to 7, found [dict keys $banks]"
}

set engine_master [[dict get $engines 0] getMaster]
set engine_width [expr {[$engine_master getWidth] / double($dbu)}]
set engine_height [expr {[$engine_master getHeight] / double($dbu)}]
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
