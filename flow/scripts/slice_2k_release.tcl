# Released after global placement in the 2K-window slice: the gaps beside the bank pairs and the channels inside them, then as in the slice of the design above

set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[odb::dbStringProperty_find $blockage pair_channel] ne "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed != 6} {
  utl::error FLW 331 "$removed blockages over the pair channels and gaps found, 6 expected"
}
utl::info FLW 332 "$removed blockages over the pair channels and gaps removed"

source [file join [file dirname [info script]] slice_release.tcl]
