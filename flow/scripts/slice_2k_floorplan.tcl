# Floorplan of the 2K-window slice: engines in the corners, a stacked bank pair between the engines of each row, a bank column at each edge of the middle band

source [file join [file dirname [info script]] slice_macros.tcl]

# engine rows
set west_right [snap [expr {$core_left + $engine_width}] $core_left $site_width ceil]
set east_left [snap [expr {$core_right - $engine_width}] $core_left $site_width]
set south_top [expr {$core_bottom + $engine_height}]
set north_bottom [snap [expr {$core_top - $engine_height}] $core_bottom $row_height]

# Middle band: a column of two banks at each edge of the core, both facing
# the channel between them, which opens onto the spine. The upper bank starts
# on the first row of sites at or above the planned channel, and the column
# is centred between the engine rows.
set channel_height $::env(MIDDLE_CHANNEL)
set upper_offset [snap [expr {$bank_height + $channel_height}] 0.0 $row_height ceil]
set band_height [expr {$upper_offset + $bank_height}]
set free_height [expr {$north_bottom - $south_top}]
set lower_bottom [snap [expr {$south_top + ($free_height - $band_height) / 2}] $core_bottom $row_height nearest]
set upper_bottom [expr {$lower_bottom + $upper_offset}]

set south_gap [expr {$lower_bottom - $south_top}]
set north_gap [expr {$north_bottom - $upper_bottom - $bank_height}]
foreach {gap what} [list $south_gap "south of the middle band" $north_gap "north of the middle band"] {
  if {$gap < 20.0 || $gap > 40.0} {
    utl::error FLW 303 [format "gap %s is %.2f um, outside 20 to 40 um" $what $gap]
  }
}

# Bank pairs, centred between the engines of each row. The bank nearer the
# spine lies on the row's inner edge and faces the spine, and the farther
# one lies on the core's edge and faces the channel between the two. The far
# bank's wires leave that channel through the gaps beside the pair.
set pair_left [snap [expr {($core_left + $core_right - $bank_width) / 2}] $core_left $site_width nearest]
set pair_right [expr {$pair_left + $bank_width}]
set west_gap [expr {$pair_left - $west_right}]
set east_gap [expr {$east_left - $pair_right}]
foreach {gap what} [list $west_gap "west of the pairs" $east_gap "east of the pairs"] {
  if {$gap < 0.8 * $::env(PAIR_GAP) || $gap > 1.2 * $::env(PAIR_GAP)} {
    utl::error FLW 304 [format "gap %s is %.2f um, planned %s um" $what $gap $::env(PAIR_GAP)]
  }
}
set south_near [snap [expr {$south_top - $bank_height}] $core_bottom $row_height]
set north_far [snap [expr {$core_top - $bank_height}] $core_bottom $row_height]
set pair_channel [expr {min($south_near - $core_bottom, $north_far - $north_bottom) - $bank_height}]
if {$pair_channel < 100.0} {
  utl::error FLW 305 [format "the channel inside a pair is %.2f um, under 100 um" $pair_channel]
}

# Word w of a row handled by engine e lies in bank {o[2], (w + e) mod 4}, and
# most rows keep their segments in word 0, so banks e and e + 4 carry most of
# engine e's traffic. Each engine therefore has one of them in the column on
# its own side of the middle band and the other in the pair of its own row.
# Within a pair, the two banks serve the row's engines alike.
set column_left [dict create west $core_left east [expr {$core_right - $bank_width}]]
set bank_places [dict create \
  0 [list column west $upper_bottom R0] \
  1 [list column east $upper_bottom R0] \
  2 [list column west $lower_bottom MX] \
  3 [list column east $lower_bottom MX] \
  4 [list pair {} $north_bottom R0] \
  5 [list pair {} $north_far R0] \
  6 [list pair {} $south_near MX] \
  7 [list pair {} $core_bottom MX]]
dict for {number inst} $banks {
  lassign [dict get $bank_places $number] group side bottom orient
  if {$group eq "column"} {
    set x [snap [dict get $column_left $side] $core_left $site_width]
  } else {
    set x $pair_left
  }
  place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orient -exact
}

# Each engine's ports sit at the east end of its north edge, so these
# orientations bring all four port groups to the spine.
set engine_corners [dict create \
  0 [list $core_left $north_bottom MX] \
  1 [list $east_left $north_bottom R180] \
  2 [list $core_left $core_bottom R0] \
  3 [list $east_left $core_bottom MY]]
dict for {number inst} $engines {
  lassign [dict get $engine_corners $number] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

foreach inst [concat [dict values $engines] [dict values $banks]] {
  $inst setPlacementStatus FIRM
}

# The gaps beside the pairs and the channels inside them carry the far
# banks' wires. Global placement is kept out of them, so that the top's
# other logic stays in the spine: the merger's queues for u_engine2, whose
# ports end at a gap, filled its upper part, and the global route then
# overflowed there by 606 tracks. The blockages go after global placement
# (slice_2k_release.tcl), and the repair puts its repeaters in the gaps.
proc keep_out {block dbu x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
  odb::dbStringProperty_create $blockage pair_channel 1
}
foreach {bottom top} [list $core_bottom $south_top $north_bottom [expr {$north_bottom + $engine_height}]] {
  keep_out $block $dbu $west_right $bottom $pair_left $top
  keep_out $block $dbu $pair_right $bottom $east_left $top
}
keep_out $block $dbu $pair_left [expr {$core_bottom + $bank_height}] $pair_right $south_near
keep_out $block $dbu $pair_left [expr {$north_bottom + $bank_height}] $pair_right $north_far

# Every port group must lie over the spine, between the two bank columns.
set spine_left [expr {round(($core_left + $bank_width) * $dbu)}]
set spine_right [expr {round(($core_right - $bank_width) * $dbu)}]
dict for {number inst} $engines {
  set low ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {$low eq ""} {
      set low [$box xMin]
      set high [$box xMax]
    }
    set low [expr {min($low, [$box xMin])}]
    set high [expr {max($high, [$box xMax])}]
  }
  if {$low < $spine_left || $high > $spine_right} {
    utl::error FLW 306 [format "ports of %s span %.2f to %.2f um, outside the spine" [$inst getName] \
      [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
  }
}

utl::info FLW 307 [format "spine %.2f um; middle channels %.2f um; pair channels %.2f um; gaps beside the pairs %.2f and %.2f um; gaps to the middle band %.2f and %.2f um" \
  [expr {$core_right - $core_left - 2 * $bank_width}] [expr {$upper_bottom - $lower_bottom - $bank_height}] \
  $pair_channel $west_gap $east_gap $south_gap $north_gap]
