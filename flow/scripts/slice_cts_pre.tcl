# Before the tree: engine and bank clock pins off the clock net

source [file join [file dirname [info script]] slice_padding.tcl]

set block [ord::get_db_block]

# The tree builder would put the banks on one macro tree with the engines, and
# would hold every top register back to the engines' own insertion with
# buffer chains at the leaves. The tree is built for the top registers alone,
# and the post-tree hook feeds the engines and the banks from early branches.
set clock_nets [lmap net [get_nets -of_objects [get_property [all_clocks] sources]] {
  sta::sta_to_db_net $net
}]
set disconnected 0
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    $iterm disconnect
    incr disconnected
  }
}
utl::info FLW 161 "$disconnected clock pins of banks and engines taken off the clock net"

