# Bank read stages in the flat session, with their ends found as at the top alone

set banks [get_cells -filter "ref_name == $::env(FLAT_BANK_MASTER)" *]
proc registers_of {pins} {
  set registers {}
  foreach cell [get_cells -quiet -of_objects [get_pins -quiet $pins]] {
    if {[get_property $cell is_sequential] && ![get_property $cell is_macro]} {
      lappend registers $cell
    }
  }
  return $registers
}
proc data_pins {cells} {
  get_pins -of_objects $cells -filter "lib_pin_name == D"
}

# who each stage end belongs to
set owner {}
proc own {cells label} {
  foreach cell $cells {
    dict lappend ::owner [get_full_name $cell] $label
  }
}
foreach bank $banks {
  set name [get_full_name $bank]
  dict set bank_inputs $name [get_pins -of_objects $bank -filter "direction == input && lib_pin_name !~ A_BIST* && lib_pin_name != A_CLK && lib_pin_name != A_DLY && lib_pin_name !~ A_BM*"]
  dict set request_registers $name [registers_of [get_fanin -to [dict get $bank_inputs $name] -startpoints_only -flat]]
  dict set read_registers $name [registers_of [get_fanout -from [get_pins -of_objects $bank -filter "lib_pin_name =~ A_DOUT*"] -endpoints_only -flat]]
  own [list $bank] [list bank $name]
  own [dict get $request_registers $name] [list bank $name]
  own [dict get $read_registers $name] [list bank $name]
}
foreach engine $linked {
  dict set engine_requests $engine [get_pins -filter "direction == output" $engine/req_*]
  dict set engine_returns $engine [get_pins $engine/rsp_*]
  dict set queue_registers $engine [registers_of [get_fanout -from [dict get $engine_requests $engine] -endpoints_only -flat]]
  dict set return_registers $engine [registers_of [get_fanin -to [dict get $engine_returns $engine] -startpoints_only -flat]]
  own [dict get $queue_registers $engine] [list engine $engine]
  own [dict get $return_registers $engine] [list engine $engine]
}
proc every {table} {
  concat {*}[dict values $table]
}

# bank and engine of a path, from the cells at its ends
proc owners {path} {
  set bank -
  set engine -
  foreach end {startpoint endpoint} {
    set pin [get_property $path $end]
    set cell [get_full_name [get_cells -quiet -of_objects $pin]]
    set level [lindex [split [get_full_name $pin] /] 0]
    if {$level in $::linked} {
      set engine $level
    }
    if {[dict exists $::owner $cell]} {
      foreach label [dict get $::owner $cell] {
        set [lindex $label 0] [lindex $label 1]
      }
    }
  }
  list $bank $engine
}

set stages [list \
  1 "engine port register to request queue" [list -through [every $engine_requests]] \
  2 "arbitration to bank request register" [list -to [data_pins [every $request_registers]]] \
  3 "bank request register to SRAM pins" [list -from [every $request_registers] -to [every $bank_inputs]] \
  4 "SRAM to read-data register" [list -from $banks -to [data_pins [every $read_registers]]] \
  5 "read-data register to return register" [list -from [every $read_registers] -to [data_pins [every $return_registers]]] \
  6 "return register to engine response" [list -from [every $return_registers] -through [every $engine_returns]]]
foreach {stage what selection} $stages {
  foreach side {max min} {
    set path [worst $side {*}$selection]
    if {$path eq ""} {
      check stage/$stage/$side 0 "bank read stage $stage ($what) has no timed path"
      continue
    }
    record stage $stage $side {*}[describe $path] {*}[owners $path]
  }
}

# worst setup slack of each stage for every bank and engine it serves
proc slack_of {args} {
  set path [worst max {*}$args]
  expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}
}
foreach engine $linked {
  record stage_split 1 - $engine [slack_of -through [dict get $engine_requests $engine]]
  record stage_split 6 - $engine [slack_of -from [dict get $return_registers $engine] -through [dict get $engine_returns $engine]]
}
foreach bank $banks {
  set name [get_full_name $bank]
  record stage_split 3 $name - [slack_of -from [dict get $request_registers $name] -to [dict get $bank_inputs $name]]
  record stage_split 4 $name - [slack_of -from $bank -to [data_pins [dict get $read_registers $name]]]
  foreach engine $linked {
    record stage_split 2 $name $engine [slack_of -from [dict get $queue_registers $engine] -to [data_pins [dict get $request_registers $name]]]
    record stage_split 5 $name $engine [slack_of -from [dict get $read_registers $name] -to [data_pins [dict get $return_registers $engine]]]
  }
}
