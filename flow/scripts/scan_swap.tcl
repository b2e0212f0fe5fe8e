# Every flop becomes its scan twin, with the scan enable on SCE. The scan data
# pins stay open until the chains are stitched after the first global placement.
# A cell cannot change master to one with more pins, so each flop is built anew
# under its own name and takes over the nets.
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops named here stay plain, such as the first stage of a synchronizer.
set keep_plain {}
if {[info exists ::env(SCAN_KEEP_PLAIN)]} {
  set keep_plain $::env(SCAN_KEEP_PLAIN)
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![dict exists $scan_twins $master]} {
    if {[string match sg13g2_df* $master]} {
      error "scan swap: $name is a $master, which has no scan twin"
    }
    continue
  }
  set plain 0
  foreach pattern $keep_plain {
    if {[string match $pattern $name]} {
      set plain 1
    }
  }
  if {$plain} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $keep_plain] patterns kept plain"
