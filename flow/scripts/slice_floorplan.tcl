# Slice floorplan: engines in the corners, two columns of banks around the spine

source [file join [file dirname [info script]] slice_macros.tcl]

# Middle band, south to north: S1, channel S, S0, central band, N0, channel N,
# N1. Each row starts on the first row of sites at or above its planned
# distance from the one below, so no channel is narrower than planned, and the
# band is centred between the engine rows.
set channel_height 140.0
set central_height 60.0
set s0_offset [snap [expr {$bank_height + $channel_height}] 0.0 $row_height ceil]
set n0_offset [snap [expr {$s0_offset + $bank_height + $central_height}] 0.0 $row_height ceil]
set n1_offset [snap [expr {$n0_offset + $bank_height + $channel_height}] 0.0 $row_height ceil]
set band_height [expr {$n1_offset + $bank_height}]

set west_right [snap [expr {$core_left + $engine_width}] $core_left $site_width ceil]
set east_left [snap [expr {$core_right - $engine_width}] $core_left $site_width]
set north_bottom [snap [expr {$core_top - $engine_height}] $core_bottom $row_height]
set free_height [expr {$north_bottom - $core_bottom - $engine_height}]
set s1_bottom [snap [expr {$core_bottom + $engine_height + ($free_height - $band_height) / 2}] \
  $core_bottom $row_height nearest]
set s0_bottom [expr {$s1_bottom + $s0_offset}]
set n0_bottom [expr {$s1_bottom + $n0_offset}]
set n1_bottom [expr {$s1_bottom + $n1_offset}]

# plain channels
set engine_gap [expr {$east_left - $west_right}]
set south_gap [expr {$s1_bottom - $core_bottom - $engine_height}]
set north_gap [expr {$north_bottom - $n1_bottom - $bank_height}]
foreach {gap what} [list $engine_gap "between the engines of a row" $south_gap "south of the banks" \
    $north_gap "north of the banks"] {
  if {$gap < 20.0 || $gap > 40.0} {
    utl::error FLW 103 [format "gap %s is %.2f um, outside 20 to 40 um" $what $gap]
  }
}

# Banks 2k and 2k+1 share a row, the even one west. Rows that face a channel
# from below are flipped (MX) so that the bottom-edge pins of every bank open
# into a channel.
set bank_rows [list \
  [list $n1_bottom R0] \
  [list $n0_bottom MX] \
  [list $s1_bottom MX] \
  [list $s0_bottom R0]]
dict for {number inst} $banks {
  lassign [lindex $bank_rows [expr {$number / 2}]] bottom orient
  if {$number % 2 == 0} {
    set left $core_left
  } else {
    set left [expr {$core_right - $bank_width}]
  }
  set x [snap $left $core_left $site_width]
  place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orient -exact
}

# Each engine's ports sit at the east end of its north edge, so these
# orientations bring all four port groups to the spine.
set engine_corners [dict create \
  0 [list west north MX] \
  1 [list east north R180] \
  2 [list west south R0] \
  3 [list east south MY]]
dict for {number inst} $engines {
  lassign [dict get $engine_corners $number] side end orient
  if {$side eq "west"} {
    set x $core_left
  } else {
    set x $east_left
  }
  if {$end eq "south"} {
    set y $core_bottom
  } else {
    set y $north_bottom
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

foreach inst [concat [dict values $engines] [dict values $banks]] {
  $inst setPlacementStatus FIRM
}

utl::info FLW 104 [format "spine %.2f um; channels %.2f and %.2f um, central band %.2f um; gaps %.2f, %.2f and %.2f um" \
  [expr {$core_right - $core_left - 2 * $bank_width}] \
  [expr {$s0_bottom - $s1_bottom - $bank_height}] [expr {$n1_bottom - $n0_bottom - $bank_height}] \
  [expr {$n0_bottom - $s0_bottom - $bank_height}] $engine_gap $south_gap $north_gap]
