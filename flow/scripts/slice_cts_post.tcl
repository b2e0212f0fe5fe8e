# Early branches to the engines and banks, a shared delay above the register
# tree, then the constraints again and repair against them

source [file join [file dirname [info script]] slice_padding.tcl]
source [file join [file dirname [info script]] slice_clock_common.tcl]

set block [ord::get_db_block]
set_nominal_delays
estimate_parasitics -placement

# trunk of the register tree
set source_net [sta::sta_to_db_net [get_nets -of_objects [get_property [all_clocks] sources]]]
set cut [cut_single_runs [[driver_of_inst [clock_root $source_net]] getNet]]
estimate_parasitics -placement
utl::info FLW 180 "$cut buffers taken out of runs of single-load tree cells"

# A single-load inverter in front of the register tree's root would stand in
# one run with the delay line that goes there, where the branches tap the
# net above it. It is taken out, and the line's stage next to the root
# inverts in its place. Where the net above it carries the clock inverted,
# the branches tap the inverter's own output, and it stays.
set ::line_cell sg13g2_buf_8
set ::line_inverts 0
set feeder [driver_of [[[clock_root $source_net] findITerm A] getNet]]
set feeder_tapped 0
if {$feeder ne ""} {
  set above [[[$feeder getInst] findITerm A] getNet]
  foreach step [lrange [trunk_walk $source_net] 1 end] {
    lassign $step net inverted
    if {$net eq $above && !$inverted} {
      set feeder_tapped 1
    }
  }
}
if {$feeder_tapped && [tree_cell_kind [$feeder getInst]] eq "inverter" && [single_load [$feeder getInst]] ne ""} {
  utl::info FLW 181 "[[$feeder getInst] getName] taken out of the trunk, the delay line inverts in its place"
  remove_stage [$feeder getInst]
  set ::line_cell sg13g2_inv_8
  set ::line_inverts 1
  estimate_parasitics -placement
}

set trunk [clock_trunk $source_net]
if {$::line_inverts} {
  utl::info FLW 175 [format "register tree alone: %d trunk nets, inverted until the delay line is in" [llength $trunk]]
} else {
  utl::info FLW 175 [format "register tree alone: %d trunk nets, top registers at %.3f ns on average" \
    [llength $trunk] [top_register_mean]]
}

# Engine and bank clock pins, which the pre-tree hook took off the clock net.
# Pins of one master within group_span of each other share a branch: the
# bank pins that face one channel, and the engines of one row. That halves
# the clock wires that cross the middle of the spine and the channel mouths.
set group_span [expr {400 * [$block getDbUnitsPerMicron]}]
set groups {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] ne "NULL"} continue
    lassign [pin_center [list $iterm]] x y
    set joined 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      set first [lindex $groups $i 0]
      lassign [pin_center [list $first]] x0 y0
      if {[$first getInst] ne $inst && [[$first getInst] getMaster] eq [$inst getMaster] &&
          abs($x - $x0) + abs($y - $y0) <= $group_span} {
        lset groups $i [concat [lindex $groups $i] [list $iterm]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $iterm]
    }
  }
}
set engines {}
set banks {}
foreach pins $groups {
  if {[[[[lindex $pins 0] getInst] getMaster] getName] eq $::env(ENGINE_MASTER)} {
    lappend engines $pins
  } else {
    lappend banks $pins
  }
}

# Each early branch is a run of buffers from a trunk net to its pins, with
# stages at most branch_spacing apart. Every stage costs about 0.1 ns at the
# slow corner whatever its length, so the stages are as long as the slew at
# the engine pins allows (about 0.1 ns at 600 um).
set ::branch_cell sg13g2_buf_16
set ::branch_spacing 600.0

# Each extra tap (CLOCK_EXTRA_TAPS) is a buffer beside the driver of the
# first trunk net, whose output takes branches as a trunk net does. A top
# with more early branches than one net may drive (the kit's fanout limit of
# 8, the delay line included) needs them where the trunk has a single net of
# the clock's own sense.
set ::tap_cells {}
set taps {}
if {[info exists ::env(CLOCK_EXTRA_TAPS)]} {
  set early [lindex $trunk 0]
  set place [[[driver_of $early] getInst] getLocation]
  for {set tap 1} {$tap <= $::env(CLOCK_EXTRA_TAPS)} {incr tap} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::branch_cell] clock_tap$tap]
    # The net must not share the cell's name: sign-off's parasitics left a
    # net named as its driver without parasitics.
    set net [odb::dbNet_create $block clock_tap${tap}_net]
    $net setSigType CLOCK
    [$cell findITerm A] connect $early
    [$cell findITerm X] connect $net
    $cell setLocation {*}$place
    $cell setPlacementStatus PLACED
    lappend ::tap_cells $cell
    lappend taps $net
  }
  set trunk [concat $trunk $taps]
  estimate_parasitics -placement
  utl::info FLW 182 "[llength $taps] extra taps on [$early getName]"
}

# The engines' registers land at the pin's arrival plus the engine's own
# insertion. Each engine is first hung where it lands earliest.
set earliest 0.0
foreach pins $engines {
  set landing [hang_branch $pins $trunk ""]
  set earliest [expr {max($earliest, $landing)}]
}
utl::info FLW 176 [format "engine registers land at %.3f ns at the earliest" $earliest]

# Shared delay. The top registers must wait for the latest engine, so a line
# of cells goes in between the trunk and the root of the register tree. The
# stage next to the root is a buffer (or the inverter above), and above it
# may go one delay cell or buffer. Delay cells scale between corners about as
# the engine's own tree does. Their outputs are weak (branches tapped from them slowed the trunk by up to
# 0.9 ns), so no branch taps them. The stages are spread along the trunk
# wire into the root, since a stack of them beside the root crowded the
# middle of the spine, where the global route is tightest.
set ::delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_8}
set ::root_buffer [clock_root $source_net]
set ::line_start [location_of [[$::root_buffer findITerm A] getNet]]
set ::line_end [location_of [[driver_of_inst $::root_buffer] getNet]]
set ::line_stages {}

proc place_line {} {
  lassign $::line_start x0 y0
  lassign $::line_end x1 y1
  set count [llength $::line_stages]
  set position 0
  foreach stage $::line_stages {
    incr position
    set share [expr {double($position) / ($count + 1)}]
    $stage setLocation [expr {round($x1 + ($x0 - $x1) * $share)}] [expr {round($y1 + ($y0 - $y1) * $share)}]
  }
}

# insert_buffer takes no inverter, so the inverting stage is made by hand.
set ::inverter_count 0
proc add_stage {cell} {
  set top [lindex [list $::root_buffer {*}$::line_stages] end]
  if {[get_property [lindex [get_lib_cells */$cell] 0] is_inverter]} {
    set block [ord::get_db_block]
    incr ::inverter_count
    set load [$top findITerm A]
    set input [$load getNet]
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_delay_inverter$::inverter_count]
    set output [odb::dbNet_create $block clock_delay_inverted$::inverter_count]
    $output setSigType CLOCK
    $load disconnect
    $load connect $output
    [$stage findITerm A] connect $input
    [$stage findITerm Y] connect $output
    $stage setPlacementStatus PLACED
    lappend ::line_stages $stage
  } else {
    set stage [insert_buffer -buffer_cell $cell -load_pins [get_pins [$top getName]/A] \
      -buffer_name clock_delay -net_name clock_delay]
    lappend ::line_stages [sta::sta_to_db_inst $stage]
  }
  place_line
  estimate_parasitics -placement
  top_register_mean
}

proc remove_top_stage {} {
  remove_stage [lindex $::line_stages end]
  set ::line_stages [lrange $::line_stages 0 end-1]
  place_line
  estimate_parasitics -placement
  top_register_mean
}

# The line is built anew for each aim, from the root up.
# The line is the stage next to the root and at most one cell above it, the
# one that brings the mean nearest the aim, so that no run of more than two
# single cells sits below the engines' taps. What is left of the aim falls
# into the top's share of the port budgets.

proc set_delay_line {aim} {
  while {[llength $::line_stages]} {
    remove_top_stage
  }
  set best_cell ""
  set best_miss [expr {abs([add_stage $::line_cell] - $aim)}]
  foreach cell $::delay_cells {
    set miss [expr {abs([add_stage $cell] - $aim)}]
    remove_top_stage
    if {$miss < $best_miss} {
      set best_cell $cell
      set best_miss $miss
    }
  }
  if {$best_cell eq ""} {
    return [top_register_mean]
  }
  add_stage $best_cell
}

# Engines then land on the top registers' mean, and the bank clock pins 1.0 ns
# ahead of it. Stage 4, from the SRAM access to the read-data register, gains
# that time from stage 3, and the SRAM inputs, which need 0.9 to 1.05 ns of
# hold at the slow corner, gain it as hold margin against the request
# registers in the spine. The branches load the trunk, so the delay is set
# again after each pass, and the branches hung again.
foreach pass {1 2 3} {
  set register_mean [set_delay_line $earliest]
  set trunk [concat [clock_trunk $source_net] $taps]
  utl::info FLW 177 [format "pass %d: %d delay stages above the register tree, top registers at %.3f ns" \
    $pass [llength $::line_stages] $register_mean]
  foreach pins $engines {
    hang_branch $pins $trunk $register_mean
    if {$pass == 3} {
      foreach iterm $pins {
        set landing [landing [list $iterm]]
        utl::info FLW 178 [format "%s registers at %.3f ns, %+.3f ns from the top registers" \
          [[$iterm getInst] getName] $landing [expr {$landing - $register_mean}]]
      }
    }
  }
  set bank_aim [expr {$register_mean - 1.0}]
  foreach pins $banks {
    hang_branch $pins $trunk $bank_aim
    if {$pass == 3} {
      foreach iterm $pins {
        set landing [arrival $iterm]
        utl::info FLW 173 [format "%s clock at %.3f ns, %+.3f ns from the aim" \
          [[$iterm getInst] getName] $landing [expr {$landing - $bank_aim}]]
      }
    }
  }
}

# The tree and its branches are kept as built, so that repair cannot trade
# their skew for slack. The banks then stay 1.0 ns early, and the port
# registers stay at the mean arrival that the port budgets count from.
set kept 0
foreach net [dict keys [clock_network $source_net]] {
  set driver [driver_of $net]
  if {$driver eq ""} continue
  $net setDoNotTouch 1
  [$driver getInst] setDoNotTouch 1
  incr kept
}
utl::info FLW 174 "$kept clock nets and their drivers kept through repair"

# Port budgets count from the mean clock arrival, which the constraints take
# as a reference pin once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement

estimate_parasitics -placement
set ::bank_stages_report 4_bank_stages.rpt
source [file dirname [info script]]/slice_bank_stages.tcl
set ::clock_tree_report 4_clock_tree.rpt
source [file dirname [info script]]/slice_clock_report.tcl
