# Parasitics of a routed level for the hand-off, extracted from its DEF

set level $::env(HANDOFF_LEVEL)
set corners $::env(HANDOFF_EXTRACT)
set scratch $::env(HANDOFF_SCRATCH)

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)

# The kit's rules hold one nominal model. Sign-off's own files on this kit
# scale the capacitance by 12% up at the slow corner and down at the fast one,
# and keep the resistance, so we scale the same way. adjust_rc scales the
# extracted values each time, not the last scaled ones.
set origin [open $scratch/spef_origin.txt a]
foreach corner $corners {
  set factor [dict get $::env(HANDOFF_RC_SCALE) $corner]
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor

  if {$corner in $::env(HANDOFF_SPEF_HANDED)} {
    set spef $::env(HANDOFF_OUT)/${level}_$corner.spef
  } else {
    set spef $scratch/${level}_$corner.spef
  }
  write_spef $spef
  puts $origin "$corner\textract_parasitics of [file tail $::env(HANDOFF_DEF)] with [file tail $::env(HANDOFF_RC_RULES)], capacitance scaled by $factor"
}
close $origin
