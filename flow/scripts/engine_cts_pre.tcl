# Before the tree: SRAM clock pins off the clock net

# The SRAM inputs need up to 1.05 ns of hold at the slow corner. On the
# register tree the tree builder met it by holding every register about 1.2 ns
# behind the SRAMs, which put the whole tree near 2 ns. The SRAMs take their
# clock from an early branch instead, which the post-tree hook builds.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  lappend ::sram_clock_pins $pin
  $pin disconnect
}
utl::info FLW 212 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net"
