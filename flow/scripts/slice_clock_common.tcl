# Procedures for the slice's clock tree hooks and report

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Sign-off gives the clock latency at nominal delays, and the engine's view
# gives its insertion so, so the hooks and the report measure the tree with
# the OCV derates set aside. The caller reads the constraints again after.
proc set_nominal_delays {} {
  foreach type {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $type
    set_timing_derate -late 1.0 $type
  }
}

# The largest arrival and slew of a pin are those of the slow corner.
proc arrival {iterm} {
  get_property [sta_pin $iterm] arrival_max_rise
}

proc slew {iterm} {
  get_property [sta_pin $iterm] slew_max_rise
}

proc compare_pins {first second} {
  string compare [[$first getInst] getName] [[$second getInst] getName]
}

# clock pins of the top's own registers, clock gates and blocks left out
proc top_register_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_register_clock"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_clock_gate]} continue
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    lappend pins $pin
  }
  return $pins
}

proc top_register_mean {} {
  set pins [top_register_pins]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# Clock insertion of a block at a clock pin, as the slowest of its timing
# views gives it: the max_clock_tree_path table, read at the given slew.
# Masters without such a table give 0.
proc view_insertion {iterm slew} {
  set master [[$iterm getInst] getMaster]
  set key "[$master getName]/[[$iterm getMTerm] getName]"
  if {![info exists ::view_tables($key)]} {
    set ::view_tables($key) {}
    if {[$master isBlock]} {
      foreach library [get_libs *] {
        if {[llength [get_lib_cells -quiet [get_name $library]/[$master getName]]] == 0} continue
        set table [clock_tree_table [get_property $library filename] \
          [$master getName] [[$iterm getMTerm] getName]]
        if {[llength $table] && ([llength $::view_tables($key)] == 0 ||
            [lindex $table 1 end] > [lindex $::view_tables($key) 1 end])} {
          set ::view_tables($key) $table
        }
      }
    }
  }
  if {[llength $::view_tables($key)] == 0} {
    return 0.0
  }
  lassign $::view_tables($key) slews values
  if {[llength $values] == 1 || $slew <= [lindex $slews 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set high [lindex $slews $i]
    if {$slew <= $high || $i == [llength $slews] - 1} {
      set low [lindex $slews [expr {$i - 1}]]
      set share [expr {($slew - $low) / ($high - $low)}]
      set before [lindex $values [expr {$i - 1}]]
      return [expr {$before + $share * ([lindex $values $i] - $before)}]
    }
  }
}

# Slews and rise values of a pin's max_clock_tree_path table in a Liberty file
proc clock_tree_table {file cell pin} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -indices "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text found]} {
    return {}
  }
  set start [lindex $found 1]
  if {![regexp -indices -start $start "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text found]} {
    return {}
  }
  set start [lindex $found 1]
  set next_pin [string first "pin(" $text $start]
  set arc [string first "max_clock_tree_path" $text $start]
  if {$arc < 0 || ($next_pin >= 0 && $arc > $next_pin)} {
    return {}
  }
  if {![regexp -start $arc {cell_rise\s*\(\s*"?(\w+)"?\s*\)\s*\{([^\}]*)\}} $text -> template body]} {
    return {}
  }
  regexp {values\s*\(([^\)]*)\)} $body -> values
  if {![regexp {index_1\s*\(\s*"([^"]*)"} $body -> slews]} {
    set slews 0.0
    regexp "lu_table_template\\s*\\(\\s*\"?$template\"?\\s*\\)\\s*\\{\[^\\}\]*index_1\\s*\\(\\s*\"(\[^\"\]*)\"" \
      $text -> slews
  }
  set values [split [string map {"\"" "" "\\" "" "\n" "" " " ""} $values] ,]
  set slews [split [string map {" " ""} $slews] ,]
  list $slews $values
}

# Early branches are runs of buffers named after the first pin's instance.

proc branch_prefix {pins} {
  return "[[[lindex $pins 0] getInst] getName]_clock"
}

proc is_branch_buffer {inst} {
  regexp {_clock\d+$} [$inst getName]
}

# Buffers that give the trunk more taps, which slice_cts_post.tcl lists
proc is_tap_cell {inst} {
  expr {[info exists ::tap_cells] && $inst in $::tap_cells}
}

# Nets of the trunk, from the clock source down to the first net that
# branches, each with the cell that drives it and whether it carries the
# clock inverted. Early branches are left out of the walk.
proc trunk_walk {source} {
  set walk {}
  set net $source
  set inverted 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_branch_buffer [$iterm getInst]] && ![is_tap_cell [$iterm getInst]]} {
        lappend loads $iterm
      }
    }
    lappend walk [list $net $inverted]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
    if {[get_property $cell is_inverter]} {
      set inverted [expr {!$inverted}]
    } elseif {![get_property $cell is_buffer]} {
      break
    }
    set net [[driver_of_inst $inst] getNet]
  }
  return $walk
}

# Trunk nets that early branches can tap: those below the source that carry
# the clock in its own sense, and are not driven by a delay cell
proc clock_trunk {source} {
  set trunk {}
  foreach step [lrange [trunk_walk $source] 1 end] {
    lassign $step net inverted
    if {!$inverted && ![string match *dlygate* [[[[driver_of $net] getInst] getMaster] getName]]} {
      lappend trunk $net
    }
  }
  return $trunk
}

# The cell that drives the first net that branches: the root of the register
# tree
proc clock_root {source} {
  [driver_of [lindex [trunk_walk $source] end 0]] getInst
}

# Every net of the clock network, through buffers, inverters and clock gates,
# with the number of cells between it and the source
proc clock_network {source} {
  set levels [dict create $source 0]
  set nets [list $source]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
      if {[get_property $cell is_clock_gate]} {
        if {![get_property [sta_pin $iterm] is_clock]} continue
      } elseif {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        continue
      }
      set output [[driver_of_inst $inst] getNet]
      if {$output eq "NULL" || [dict exists $levels $output]} continue
      dict set levels $output [expr {[dict get $levels $net] + 1}]
      lappend nets $output
    }
  }
  return $levels
}

proc location_of {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    set box [[lindex [$net getBTerms] 0] getBBox]
  } else {
    set box [[$driver getInst] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A buffer out of its net: its loads go back to its input net.
proc remove_stage {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[driver_of_inst $inst] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc remove_branch {pins} {
  set iterm [lindex $pins 0]
  while {[$iterm getNet] ne "NULL"} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || ![is_branch_buffer [$driver getInst]]} return
    remove_stage [$driver getInst]
  }
}

proc pin_center {pins} {
  set x 0
  set y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}

# A branch of the given number of stages from a trunk net to a group of pins,
# whose last stage drives them all. The first stage sits at the tap and the
# last at the pins' centre, and the others are spread evenly between, up the
# spine first and then across, since the bank pins face channels that run
# east to west. A last stage left short of the pins drove the far engines'
# clock pins past their input transition limit at the fast corner.
proc build_branch {pins tap stages} {
  remove_branch $pins
  foreach iterm $pins {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $tap
  }
  lassign [location_of $tap] x0 y0
  lassign [pin_center $pins] x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  set loads [lmap iterm $pins {sta_pin $iterm}]
  for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
    set along [expr {$stages == 1 ? 0 : $length * $stage / ($stages - 1)}]
    if {$along <= abs($dy)} {
      set x $x0
      set y [expr {$y0 + ($dy < 0 ? -$along : $along)}]
    } else {
      set x [expr {$x0 + ($dx < 0 ? -1 : 1) * ($along - abs($dy))}]
      set y $y1
    }
    set buffer [insert_buffer -buffer_cell $::branch_cell -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name [branch_prefix $pins] -net_name [branch_prefix $pins]]
    set loads [get_pins [get_full_name $buffer]/A]
  }
}

# Where the registers behind a group of pins see the clock on average: each
# pin's arrival, plus the block's own insertion for an engine
proc landing {pins} {
  set sum 0.0
  foreach iterm $pins {
    set sum [expr {$sum + [arrival $iterm] + [view_insertion $iterm [slew $iterm]]}]
  }
  expr {$sum / [llength $pins]}
}

# The branch from the trunk net, and of the number of stages, that lands
# nearest the aim, or earliest where the aim is empty. Each tap is tried with
# the fewest stages that keep them branch_spacing apart and up to three more,
# since every stage adds about 0.1 ns.
proc hang_branch {pins trunk aim} {
  set own [branch_prefix $pins]
  set best ""
  foreach net $trunk {
    set loads 0
    foreach load [$net getITerms] {
      set name [[$load getInst] getName]
      if {![$load isInputSignal] || [lsearch -exact $pins $load] >= 0 || [string match ${own}* $name]} continue
      incr loads
    }
    if {$loads >= 8} continue
    set driver [driver_of $net]
    if {$aim ne "" && [arrival $driver] > $aim} continue
    lassign [location_of $net] x y
    lassign [pin_center $pins] x1 y1
    set length [ord::dbu_to_microns [expr {abs($x1 - $x) + abs($y1 - $y)}]]
    set fewest [expr {int(ceil($length / $::branch_spacing)) + 1}]
    for {set stages $fewest} {$stages <= $fewest + 3} {incr stages} {
      build_branch $pins $net $stages
      estimate_parasitics -placement
      set landing [landing $pins]
      set miss [expr {$aim eq "" ? $landing : abs($landing - $aim)}]
      if {$best eq "" || $miss < $best_miss} {
        set best [list $net $stages]
        set best_miss $miss
      }
      if {$aim eq "" || $landing > $aim} break
    }
  }
  if {$best eq ""} {
    foreach net $trunk {
      set driver [driver_of $net]
      utl::warn FLW 172 [format "trunk net %s: driver %s at %.3f ns, %d loads" [$net getName] \
        [[$driver getInst] getName] [arrival $driver] [llength [$net getITerms]]]
    }
    utl::error FLW 179 "no trunk net can take the branch of [[[lindex $pins 0] getInst] getName]"
  }
  build_branch $pins {*}$best
  estimate_parasitics -placement
  landing $pins
}

# The load of a cell's output when it has exactly one, else nothing
proc single_load {inst} {
  set net [[driver_of_inst $inst] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  [lindex $loads 0] getInst
}

proc tree_cell_kind {inst} {
  if {[[$inst getMaster] isBlock]} {
    return ""
  }
  set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  if {[get_property $cell is_clock_gate]} {
    return gate
  }
  return ""
}

# Runs of tree cells that each drive a single load, below a net of the
# register tree. The tree builder gives a cluster that lies alone in its part
# of the H-tree a buffer at every level on its way down, a short chain of
# single cells. Each run is cut to two cells by taking out buffers from its
# middle, and the branches and the delay line above then balance it again.
proc cut_single_runs {top} {
  set runs {}
  foreach {net level} [clock_network $top] {
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set first [$driver getInst]
    if {[tree_cell_kind $first] eq "" || [single_load $first] eq ""} continue
    set input [[$first findITerm [expr {[tree_cell_kind $first] eq "gate" ? "CLK" : "A"}]] getNet]
    set above [driver_of $input]
    if {$above ne "" && [tree_cell_kind [$above getInst]] ne "" && [single_load [$above getInst]] ne ""} continue
    set run [list $first]
    set next [single_load $first]
    while {$next ne "" && [tree_cell_kind $next] ne "" && [single_load $next] ne ""} {
      lappend run $next
      set next [single_load $next]
    }
    if {[llength $run] > 2} {
      lappend runs $run
    }
  }

  # cut once every run is known, since a cut destroys a net of the walk
  set cut 0
  foreach run $runs {
    while {[llength $run] > 2} {
      set middle [lsearch -all -exact [lmap inst $run {tree_cell_kind $inst}] buffer]
      set middle [lsearch -all -inline -not -exact $middle 0]
      set middle [lsearch -all -inline -not -exact $middle [expr {[llength $run] - 1}]]
      if {[llength $middle] == 0} break
      set index [lindex $middle [expr {[llength $middle] / 2}]]
      remove_stage [lindex $run $index]
      set run [lreplace $run $index $index]
      incr cut
    }
  }
  return $cut
}
