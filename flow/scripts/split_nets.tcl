# Signal nets whose extraction from a routed DEF falls apart

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# The extraction orders each wire read from DEF into trees before it builds the
# RC network. That ordering depends on the order in which the segments were
# written, and it can leave a segment out of the tree that shares its end
# point, so the net is judged from the network that sign-off would extract.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

proc root {node} {
  upvar parent parent
  while {$parent($node) ne $node} {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}

# Every pin of the net must reach the same piece of its network. Nodes of one
# pin count as one, as the pin does in a SPEF.
proc pieces {block net} {
  array set parent {}
  set pin_node [dict create]
  foreach node [$net getCapNodes] {
    set id [$node getId]
    set parent($id) $id
    if {[$node isITerm]} {
      set pin [[odb::dbITerm_getITerm $block [$node getNode]] getName]
    } elseif {[$node isBTerm]} {
      set pin [[odb::dbBTerm_getBTerm $block [$node getNode]] getName]
    } else {
      continue
    }
    if {[dict exists $pin_node $pin]} {
      set parent([root $id]) [root [dict get $pin_node $pin]]
    } else {
      dict set pin_node $pin $id
    }
  }
  foreach rseg [$net getRSegs] {
    set source [root [$rseg getSourceNode]]
    set target [root [$rseg getTargetNode]]
    if {$source ne $target} {
      set parent($source) $target
    }
  }

  set groups [dict create]
  dict for {pin id} $pin_node {
    dict lappend groups [root $id] $pin
  }
  foreach iterm [$net getITerms] {
    if {![dict exists $pin_node [$iterm getName]]} {
      dict lappend groups [$iterm getName] [$iterm getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {![dict exists $pin_node [$bterm getName]]} {
      dict lappend groups [$bterm getName] [$bterm getName]
    }
  }
  return [dict values $groups]
}

set block [ord::get_db_block]
set split {}
set checked 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr checked
  set groups [pieces $block $net]
  if {[llength $groups] > 1} {
    lappend split [$net getName]
    utl::info FLW 196 "[$net getName] falls into [llength $groups] pieces: [join [lmap group $groups {join $group {, }}] { | }]"
  }
}

set list [open $::env(SPLIT_NETS) w]
puts -nonewline $list [join $split \n]
close $list
utl::info FLW 195 "[llength $split] of $checked signal nets of [file tail $::env(CHECK_DEF)] split in extraction"
if {[llength $split] > 0 && [info exists ::env(SPLIT_NETS_FAIL)] && $::env(SPLIT_NETS_FAIL)} {
  utl::error FLW 197 "[llength $split] nets split in extraction: [lrange $split 0 19]"
}
