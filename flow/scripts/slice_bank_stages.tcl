# Worst setup slack of each stage of the bank read, on the parasitics that the
# caller has set, into the report that ::bank_stages_report names

set engines [get_cells -filter "ref_name == $::env(ENGINE_MASTER)" *]
set banks [get_cells -filter "ref_name == $::env(BANK_MASTER)" *]
set engine_requests [get_pins -of_objects $engines -filter "lib_pin_name =~ req_*"]
set engine_returns [get_pins -of_objects $engines -filter "lib_pin_name =~ rsp_*"]
set bank_inputs [get_pins -of_objects $banks -filter "direction == input && lib_pin_name !~ A_BIST* && lib_pin_name != A_CLK && lib_pin_name != A_DLY && lib_pin_name !~ A_BM*"]
set bank_outputs [get_pins -of_objects $banks -filter "lib_pin_name =~ A_DOUT*"]

# registers at the ends of the stages, found from the pins they meet
# (a port among the pins, such as test_mode, has no instance)
proc registers_of {pins} {
  set registers {}
  foreach cell [get_cells -quiet -of_objects [get_pins -quiet $pins]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
      lappend registers $cell
    }
  }
  return $registers
}
set request_registers [registers_of [get_fanin -to $bank_inputs -startpoints_only -flat]]
set read_registers [registers_of [get_fanout -from $bank_outputs -endpoints_only -flat]]
set return_registers [registers_of [get_fanin -to $engine_returns -startpoints_only -flat]]
proc data_pins {cells} {
  get_pins -of_objects $cells -filter "lib_pin_name == D"
}

set stages [list \
  1 "engine port register to request queue" [list -through $engine_requests] \
  2 "arbitration to bank request register" [list -to [data_pins $request_registers]] \
  3 "bank request register to SRAM pins" [list -from $request_registers -to $bank_inputs] \
  4 "SRAM to read-data register" [list -from $banks -to [data_pins $read_registers]] \
  5 "read-data register to return register" [list -from $read_registers -to [data_pins $return_registers]] \
  6 "return register to engine response" [list -from $return_registers -to $engine_returns]]

set report [open $::env(REPORTS_DIR)/$::bank_stages_report w]
puts $report [format "%-6s %-40s %9s  %s" stage path "slack ns" "worst path"]
foreach {stage what selection} $stages {
  set worst [lindex [find_timing_paths {*}$selection -path_delay max -group_path_count 1] 0]
  if {$worst eq ""} {
    utl::error FLW 141 "bank read stage $stage ($what) has no timed path"
  }
  set line [format "%-6s %-40s %9.3f  %s -> %s" $stage $what [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  puts $report $line
  utl::info FLW 142 $line
}
puts $report ""
foreach {stage what selection} $stages {
  puts $report "stage $stage: $what"
  with_output_to_variable paths {
    report_checks {*}$selection -path_delay max -fields {fanout cap slew} -digits 3
  }
  puts $report $paths
}
close $report
