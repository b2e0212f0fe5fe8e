# Constraints of one mode for integration, written out evaluated

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set scratch $::env(HANDOFF_SCRATCH)

# grade 117 keeps the file names of the 117.6 MHz hand-off; grade 143 adds _143
set grade $::env(HANDOFF_GRADE)
set stem [expr {$grade eq "117" ? "${level}_$mode" : "${level}_${mode}_$grade"}]

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_ODB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HANDOFF_SPEF_[string toupper $corner])
}

# The project's constraints, read before the tree counts as built, so that
# every port delay is counted from the clock itself and has no reference pin.
set ::SIGNOFF_MODE $mode
set ::RLD_GRADE $grade
read_sdc $::env(HANDOFF_PROJECT_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $scratch/$stem.raw.sdc

# mean clock arrival at the registers, which the port budgets count from
set ::clock_tree_built 1
set arrival {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner {slow fast} {
    dict set arrival $name $corner [format %.4f [mean_clock_arrival $name $corner]]
  }
  puts "mean arrival of $name: [dict get $arrival $name]"
}

set raw [open $scratch/$stem.raw.sdc]
set lines [split [string trimright [read $raw]] \n]
close $raw

# clocks, their uncertainty and the derates, as written
set periods {}
set uncertainty {}
set derate {early 1.0 late 1.0}
foreach line $lines {
  if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> name period]} {
    dict set periods $name $period
  } elseif {[regexp {^set_clock_uncertainty (.*) (\S+)$} $line -> options name]} {
    dict lappend uncertainty $name $options
  } elseif {[regexp {^set_timing_derate -(early|late) (\S+)$} $line -> side factor]} {
    dict set derate $side $factor
  }
}

# The registers on the other side of each port get a virtual clock whose
# latency is that arrival, so that the delays stay the budgets' own numbers.
# Its early and late latency carry the derates, as the tree inside does, and
# input paths then time as with the project's constraints. Output paths come
# out worse by the derates' spread of the arrival (0.21 ns at slow), because
# the timer counts an output delay with a reference pin from that register's
# late arrival for setup and its early arrival for hold, while an outside
# register on another tree is captured early for setup and late for hold.
set outside [list \
  "###############################################################################" \
  "# Clocks of the registers outside" \
  "###############################################################################" \
  "# Port budgets count from the mean clock arrival at the registers of" \
  "# $level, which is the insertion delay of its own tree. The registers" \
  "# on the other side of each port are clocked by a virtual clock with" \
  "# that delay as latency, early and late by the derates below. The delay" \
  "# depends on the corner, which SIGNOFF_CORNER names (a Tcl global or an" \
  "# environment variable); the default is slow." \
  "if {\[info exists ::SIGNOFF_CORNER\]} {" \
  "  set corner \$::SIGNOFF_CORNER" \
  "} elseif {\[info exists ::env(SIGNOFF_CORNER)\]} {" \
  "  set corner \$::env(SIGNOFF_CORNER)" \
  "} else {" \
  "  set corner slow" \
  "}"]
dict for {name period} $periods {
  set latency {}
  dict for {corner mean} [dict get $arrival $name] {
    dict set latency $corner [list [format %.4f [expr {$mean * [dict get $derate early]}]] \
      [format %.4f [expr {$mean * [dict get $derate late]}]]]
  }
  lappend outside \
    "# mean arrival of $name: [dict get $arrival $name] ns" \
    "set latency {$latency}" \
    "create_clock -name ${name}_outside -period $period"
  if {[dict exists $uncertainty $name]} {
    foreach options [dict get $uncertainty $name] {
      lappend outside "set_clock_uncertainty $options ${name}_outside"
    }
  }
  lappend outside \
    "set_clock_latency -min \[lindex \[dict get \$latency \$corner\] 0\] \[get_clocks {${name}_outside}\]" \
    "set_clock_latency -max \[lindex \[dict get \$latency \$corner\] 1\] \[get_clocks {${name}_outside}\]"
}

# Port delays move to the outside clocks, ahead of the first of which those
# clocks are declared. Input drivers name no library, so that any corner's
# cells serve.
set written {}
foreach line $lines {
  if {[regexp {^set_(input|output)_delay} $line]} {
    if {[string match *-reference_pin* $line]} {
      error "port delay with a reference pin: $line"
    }
    if {[llength $outside]} {
      lappend written {*}$outside
      set outside {}
    }
    set line [regsub {\-clock \[get_clocks \{([^\}]+)\}\]} $line {-clock [get_clocks {\1_outside}]}]
  }
  if {[string match set_driving_cell* $line]} {
    set line [regsub {\-library \S+ } $line {}]
  }
  lappend written $line
}

# An integration file names nothing of this machine.
foreach line $written {
  if {[regexp {^\s*source\s} $line] || [regexp {(/work|/opt|/tmp|build/|reference_pin)} $line]} {
    error "constraints still depend on this machine: $line"
  }
}
set sdc [open $::env(HANDOFF_OUT)/$stem.sdc w]
puts $sdc [join $written \n]
close $sdc
