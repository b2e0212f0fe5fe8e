# Release 1.6 ECO: bit 59 of the end word flags an insertion that had no
# prior, made on the spare cells of the routed slice with metal alone.
#
# The merger captures the dispatcher's cfg_prior_valid at close_req in a
# spare flop (through a spare mux that holds it otherwise), and bit 59 of the
# merge register loads its old input or, while the end word is sent, the
# flop's inverted output:
#
#   flag D       = close_req ? cfg_prior_valid : flag Q
#   merge[59] D  = old D | (send_end & flag QN)
#
# The old input of bit 59 is 0 whenever the end word is sent, so this is the
# patched RTL's send_end ? !end_prior : picked[59]. The flop takes the
# merger's reset. Every net is found by
# query, send_end by its function over the merger's close registers, and the
# branch of cfg_prior_valid is repeated with spare buffers. No cell is added,
# removed, moved or resized.

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../eco/6_final.odb ../eco/6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc stop {text} {
  utl::error FLW 230 "no-prior ECO: $text"
}

proc say {text} {
  utl::info FLW 231 $text
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    stop "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc microns {value} {
  format %.1f [expr {double($value) / $::dbu}]
}

proc where {inst} {
  lassign [location $inst] x y
  return "([microns $x], [microns $y])"
}

# A register by its RTL name, whether or not the instance name escapes it
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0
        && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stop "[llength $found] registers for $name"
  }
  return [lindex $found 0]
}

# Registers and nets of the change
set target [register {u_merge.merge_data[59]}]
set old_next [pin_net $target D]
set prior_register [register u_dispatch.cfg_prior_valid]
set close_register [register u_dispatch.close_req]
say "bit 59 of the merge register: [$target getName] at [where $target], D on [$old_next getName]"

# Copies of a register's output through buffers and inverters, as
# {net inverted}, none of them on a pin of a hardened block
proc copies {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    set on_block 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set on_block 1
      }
    }
    if {!$on_block} {
      lappend found $item
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind] && ![string match spare_* [$inst getName]]} {
        set output [driver_of_inst $inst]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inverted ^ ($kind eq "inv")}]]
        }
      }
    }
  }
  return $found
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The point of a net nearest to a place: its driver or one of its loads
proc nearest_pin {net place} {
  set best ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set gap [distance [location $inst] $place]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap [location $inst]]
    }
  }
  return $best
}

# Spare clusters: cells named spare_<cluster>_<role>, free while their
# output drives nothing
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(.+)$} [$inst getName] -> cluster role]} {
    dict set clusters $cluster $role $inst
  }
}
if {[dict size $clusters] == 0} {
  stop "the layout holds no spare cells"
}
say "[dict size $clusters] spare clusters"

proc free {inst} {
  if {[[$inst getMaster] isSequential]} {
    return [string match spare_* [[pin_net $inst D] getName]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc cluster_cell {cluster roles} {
  foreach role $roles {
    if {[dict exists $::clusters $cluster $role]} {
      set inst [dict get $::clusters $cluster $role]
      if {[free $inst] && ![info exists ::used([$inst getName])]} {
        return $inst
      }
    }
  }
  return ""
}

# send_end as a function of the merger's close registers: the end is due
# once all four engines have counted and no count is pending, it is
# reported, and the merge register can take a word.
set state_names {u_merge.waiting u_merge.report u_merge.counted[0] u_merge.counted[1]
  u_merge.counted[2] u_merge.counted[3] u_merge.count_valid u_merge.merge_valid u_merge.skid_valid}
set rows [expr {1 << [llength $state_names]}]
set all [expr {(1 << $rows) - 1}]
set values [dict create]
set index 0
foreach name $state_names {
  set mask 0
  for {set row 0} {$row < $rows} {incr row} {
    if {($row >> $index) & 1} {
      set mask [expr {$mask | (1 << $row)}]
    }
  }
  set state($name) $mask
  set inst [register $name]
  dict set values [[pin_net $inst Q] getName] $mask
  if {[$inst findITerm Q_N] ne "NULL" && [pin_net $inst Q_N] ne "NULL"} {
    dict set values [[pin_net $inst Q_N] getName] [expr {$all ^ $mask}]
  }
  incr index
}
set send_end [expr {$state(u_merge.waiting) & $state(u_merge.report) & $state(u_merge.counted[0])
  & $state(u_merge.counted[1]) & $state(u_merge.counted[2]) & $state(u_merge.counted[3])
  & ($all ^ $state(u_merge.count_valid)) & ($all ^ ($state(u_merge.merge_valid) & $state(u_merge.skid_valid)))}]

# Truth table of a combinational net over the close registers, or "" where
# it depends on anything else
proc value_of {net depth} {
  set name [$net getName]
  if {[dict exists $::values $name]} {
    return [dict get $::values $name]
  }
  if {$depth == 0} {
    return ""
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  if {![regexp {^sg13g2_([a-z0-9]+)_\d+$} [[$inst getMaster] getName] -> kind]} {
    return ""
  }
  set inputs [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set input [$iterm getNet]
    if {$input eq "NULL"} {
      return ""
    }
    set value [value_of $input [expr {$depth - 1}]]
    if {$value eq ""} {
      return ""
    }
    dict set inputs [[$iterm getMTerm] getName] $value
  }
  set value [gate $kind $inputs]
  if {$value ne ""} {
    dict set ::values $name $value
  }
  return $value
}

proc gate {kind in} {
  set all $::all
  set get [list apply {{in pin} { dict get $in $pin }} $in]
  switch -regexp -matchvar match -- $kind {
    {^(buf|dlygate4sd[123])$} { return [{*}$get A] }
    {^inv$} { return [expr {$all ^ [{*}$get A]}] }
    {^(and|nand|or|nor)([234])$} {
      set pins [lrange {A B C D} 0 [expr {[lindex $match 2] - 1}]]
      set op [expr {[string match *and [lindex $match 1]] ? "&" : "|"}]
      set value [{*}$get A]
      foreach pin [lrange $pins 1 end] {
        set value [expr "\$value $op [{*}$get $pin]"]
      }
      return [expr {[string index [lindex $match 1] 0] eq "n" ? $all ^ $value : $value}]
    }
    {^nand2b$} { return [expr {$all ^ (($all ^ [{*}$get A_N]) & [{*}$get B])}] }
    {^nor2b$} { return [expr {$all ^ ([{*}$get A] | ($all ^ [{*}$get B_N]))}] }
    {^nand3b$} { return [expr {$all ^ (($all ^ [{*}$get A_N]) & [{*}$get B] & [{*}$get C])}] }
    {^a21o$} { return [expr {([{*}$get A1] & [{*}$get A2]) | [{*}$get B1]}] }
    {^a21oi$} { return [expr {$all ^ (([{*}$get A1] & [{*}$get A2]) | [{*}$get B1])}] }
    {^a22oi$} { return [expr {$all ^ (([{*}$get A1] & [{*}$get A2]) | ([{*}$get B1] & [{*}$get B2]))}] }
    {^a221oi$} {
      return [expr {$all ^ (([{*}$get A1] & [{*}$get A2]) | ([{*}$get B1] & [{*}$get B2]) | [{*}$get C1])}]
    }
    {^o21ai$} { return [expr {$all ^ (([{*}$get A1] | [{*}$get A2]) & [{*}$get B1])}] }
    {^xor2$} { return [expr {[{*}$get A] ^ [{*}$get B]}] }
    {^xnor2$} { return [expr {$all ^ [{*}$get A] ^ [{*}$get B]}] }
    {^mux2$} {
      set select [{*}$get S]
      return [expr {([{*}$get A1] & $select) | ([{*}$get A0] & ($all ^ $select))}]
    }
  }
  return ""
}

# Candidates: nets up to six gates after the close registers
set candidates {}
set frontier [dict keys $values]
for {set level 0} {$level < 6} {incr level} {
  set next {}
  foreach name $frontier {
    foreach iterm [[$block findNet $name] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      set output [driver_of_inst $inst]
      if {$output ne "NULL" && [lsearch -exact $candidates [$output getName]] < 0} {
        lappend candidates [$output getName]
        lappend next [$output getName]
      }
    }
  }
  set frontier $next
}
set send_end_nets {}
foreach name $candidates {
  set value [value_of [$block findNet $name] 12]
  if {$value eq $send_end} {
    lappend send_end_nets [list $name 0]
  } elseif {$value ne "" && $value == ($all ^ $send_end)} {
    lappend send_end_nets [list $name 1]
  }
}
if {![llength $send_end_nets]} {
  stop "no net of the merger gives send_end or its inverse ([llength $candidates] searched)"
}
say "send_end: [llength $send_end_nets] nets of [llength $candidates] searched give it or its inverse"

# The cluster nearest bit 59 that holds a flop, a mux, the gates of the
# new term and an inverter
set target_place [location $target]
set chosen ""
foreach cluster [lsort [dict keys $clusters]] {
  set flop [cluster_cell $cluster flop]
  set mux [cluster_cell $cluster {mux2_0 mux2_1}]
  set and_or [cluster_cell $cluster a21oi]
  set nors [list [cluster_cell $cluster nor2_0] [cluster_cell $cluster nor2_1]]
  set inverter [cluster_cell $cluster {inv_0 inv_1}]
  if {$flop eq "" || $mux eq "" || $inverter eq "" || ($and_or eq "" && "" in $nors)} continue
  set gap [distance [location $flop] $target_place]
  if {$chosen eq "" || $gap < [lindex $chosen 0]} {
    set chosen [list $gap $cluster]
  }
}
if {$chosen eq ""} {
  stop "no spare cluster holds the cells of the change"
}
set cluster [lindex $chosen 1]
set flop [cluster_cell $cluster flop]
set mux [cluster_cell $cluster {mux2_0 mux2_1}]
set inverter [cluster_cell $cluster {inv_0 inv_1}]
set flop_place [location $flop]
say "cluster $cluster, [microns [lindex $chosen 0]] um from bit 59"

# Nearest copy of a source, in the true sense where one is as near
proc nearest_copy {net place senses} {
  set best ""
  foreach item [copies $net] {
    lassign $item copy inverted
    if {$inverted ni $senses} continue
    set gap [expr {[lindex [nearest_pin $copy $place] 0] + ($inverted ? $::dbu * 20 : 0)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $copy $inverted]
    }
  }
  if {$best eq ""} {
    stop "no copy of [$net getName] in the sense needed"
  }
  return [lrange $best 1 2]
}

lassign [nearest_copy [pin_net $close_register Q] $flop_place {0 1}] close_net close_inverted
lassign [nearest_copy [pin_net $prior_register Q] $flop_place 0] prior_net prior_inverted
set best ""
foreach item $send_end_nets {
  lassign $item name inverted
  set gap [lindex [nearest_pin [$block findNet $name] $target_place] 0]
  if {$best eq "" || $gap < [lindex $best 0]} {
    set best [list $gap $name $inverted]
  }
}
lassign $best - send_name send_inverted
set send_net [$block findNet $send_name]
say "close_req from [$close_net getName][expr {$close_inverted ? " (inverted)" : ""}],\
  cfg_prior_valid from [$prior_net getName][expr {$prior_inverted ? " (inverted)" : ""}],\
  send_end from $send_name[expr {$send_inverted ? " (inverted)" : ""}]"

# Wire lengths before the change, to find every net whose wires change.
# Incremental global routing follows the edits from here on.
source $::env(FASTROUTE_TCL)
set before [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set before [$net getName] [[$net getWire] getLength]
  }
}
global_route -start_incremental

# The edits, pin by pin, each logged
set touched [list $old_next $close_net $prior_net $send_net]
set changes {}
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set before [$iterm getNet]
  set from [expr {$before eq "NULL" ? "open" : [$before getName]}]
  $inst setDoNotTouch 0
  if {$before ne "NULL"} {
    lappend ::touched $before
    set keep [$before isDoNotTouch]
    $before setDoNotTouch 0
    $iterm disconnect
    $before setDoNotTouch $keep
  }
  $iterm connect $net
  lappend ::touched $net
  set ::used([$inst getName]) 1
  lappend ::changes [list [$inst getName] [[$inst getMaster] getName] [where $inst] $pin $from [$net getName]]
  say "[$inst getName] ([[$inst getMaster] getName]) at [where $inst]: $pin from $from to [$net getName]"
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    stop "net $name exists"
  }
  $net setSigType SIGNAL
  return $net
}

# Branch of cfg_prior_valid: a spare buffer beside the tap, then one every
# ECO_BRANCH_UM of the way while the rest is longer
set branch_limit [expr {$::env(ECO_BRANCH_UM) * $dbu}]
lassign [nearest_pin $prior_net $flop_place] - here
set source $prior_net
set index 0
set first 1
while {$first || [distance $here $flop_place] > $branch_limit} {
  set best ""
  foreach candidate [dict keys $clusters] {
    set buffer [cluster_cell $candidate buf]
    if {$buffer eq ""} continue
    set step [distance $here [location $buffer]]
    set left [distance [location $buffer] $flop_place]
    if {$first} {
      set score $step
    } elseif {$step <= $branch_limit && $left < [distance $here $flop_place]} {
      set score $left
    } else {
      continue
    }
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $buffer]
    }
  }
  if {$best eq ""} {
    stop "no spare buffer on the way from [microns [lindex $here 0]], [microns [lindex $here 1]]"
  }
  set buffer [lindex $best 1]
  if {$first && [distance $here [location $buffer]] > $branch_limit} {
    stop "the nearest spare buffer is [microns [distance $here [location $buffer]]] um from cfg_prior_valid"
  }
  join_pin $buffer A $source
  set source [new_net eco_prior_valid_[incr index]]
  join_pin $buffer X $source
  set here [location $buffer]
  set first 0
}

# Flag register: the mux holds it except at close_req. The flop's Q already
# carries its scan chain, and that net takes the hold input as well.
set flag_q [pin_net $flop Q]
if {$flag_q eq "NULL"} {
  stop "[$flop getName] is on no scan chain"
}
set flag_next [new_net eco_end_prior_next]
join_pin $mux [expr {$close_inverted ? "A0" : "A1"}] $source
join_pin $mux [expr {$close_inverted ? "A1" : "A0"}] $flag_q
join_pin $mux S $close_net
join_pin $mux X $flag_next
join_pin $flop D $flag_next

# The flag is cleared with the merger: from the nearest net that resets one
# of its registers and has room under the library's fanout limit of 8.
set reset_net ""
foreach inst [$block getInsts] {
  if {![string match u_merge.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  if {[string match spare_* [$net getName]]} continue
  set loads [llength [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? 1 : [continue]} }]]
  if {$loads >= 8} continue
  set gap [lindex [nearest_pin $net $flop_place] 0]
  if {$reset_net eq "" || $gap < [lindex $reset_net 0]} {
    set reset_net [list $gap $net]
  }
}
if {$reset_net eq ""} {
  stop "no reset net of the merger has room for the flag's flop"
}
join_pin $flop RESET_B [lindex $reset_net 1]

# merge[59] D = old | (send_end & no_prior)
set new_next [new_net eco_merge_data_59_next]
set term [new_net eco_end_flag_n]
set and_or [cluster_cell $cluster a21oi]
if {!$send_inverted && $and_or ne ""} {
  # the flop holds cfg_prior_valid, so no prior is its inverted output
  set no_prior [new_net eco_end_no_prior]
  join_pin $flop Q_N $no_prior
  join_pin $and_or A1 $send_net
  join_pin $and_or A2 $no_prior
  join_pin $and_or B1 $old_next
  join_pin $and_or Y $term
} else {
  # !send_end | prior is NOR'd, then NOR'd with the old input
  set first_nor [cluster_cell $cluster {nor2_0 nor2_1}]
  set flag_term [new_net eco_end_flag]
  if {$send_inverted} {
    join_pin $first_nor A $send_net
    join_pin $first_nor B $flag_q
  } else {
    stop "send_end is found only in its true sense and the cluster has no a21oi"
  }
  join_pin $first_nor Y $flag_term
  set second_nor [cluster_cell $cluster {nor2_0 nor2_1}]
  join_pin $second_nor A $flag_term
  join_pin $second_nor B $old_next
  join_pin $second_nor Y $term
}
join_pin $inverter A $term
join_pin $inverter Y $new_next
join_pin $target D $new_next

# change table for the run record
set table [open $::env(REPORTS_DIR)/6_no_prior_changes.txt w]
puts $table "instance\tmaster\tlocation\tpin\tbefore\tafter"
foreach change $changes {
  puts $table [join $change \t]
}
close $table

# Only the nets whose pins changed are routed again.
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_no_prior_drc.rpt -verbose 1

# Nets whose wires changed, the touched ones and any the router moved
set moved {}
foreach net [$block getNets] {
  set name [$net getName]
  set length [expr {[$net getWire] eq "NULL" ? "" : [[$net getWire] getLength]}]
  set earlier [expr {[dict exists $before $name] ? [dict get $before $name] : ""}]
  if {$length ne $earlier} {
    lappend moved $name
  }
}
set touched [lsort -unique [lmap net $touched { $net getName }]]
set others [lmap name $moved { expr {$name in $touched ? [continue] : $name} }]
say "[llength $touched] nets touched, [llength $moved] nets with new wires, [llength $others] of them untouched"
set list [open $::env(REPORTS_DIR)/6_no_prior_nets.txt w]
foreach name [lsort $moved] {
  puts $list "$name\t[expr {$name in $touched ? "touched" : "moved by the router"}]"
}
close $list

check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_def $::env(RESULTS_DIR)/6_1_fill.def
