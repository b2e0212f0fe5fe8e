# Before the tree: bank clock pins off the clock net, and no soft blockages

source [file join [file dirname [info script]] slice_padding.tcl]

set block [ord::get_db_block]

# The tree builder would put the banks on one macro tree with the engines. The
# banks take their clock from an early branch instead, which the post-tree
# hook hangs on the register tree.
set disconnected 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
  [$inst findITerm A_CLK] disconnect
  incr disconnected
}
utl::info FLW 161 "$disconnected bank clock pins taken off the clock net"

# The macro placer's soft blockages over the channels and the central band
# kept global placement out of them. From here on they would only make the
# legalizer empty those rows, read-data and run capture registers included,
# whenever it has a new cell to place.
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 162 "$removed soft blockages removed"
