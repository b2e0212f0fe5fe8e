# rld_engine constraints, for the flow and for the sign-off modes func and shift

# The sign-off run names its mode in SIGNOFF_MODE. The flow leaves it unset and
# times one set of constraints at the functional period with scan_en and
# test_mode free, so that shift paths are repaired for hold as well.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# The grade: 117 (117.6 MHz, the specification's 8.5 ns) or 143 (142.9 MHz,
# 7.0 ns). Each sign-off configuration names it in RLD_GRADE; the flow sets it
# in its environment and closes the layout at 7.0 ns. Port budgets of each
# grade are derived in Port budgets.
if {[info exists ::RLD_GRADE]} {
  set grade $::RLD_GRADE
} elseif {[info exists ::env(RLD_GRADE)]} {
  set grade $::env(RLD_GRADE)
} else {
  set grade 117
}
if {$grade eq "117"} {
  set period 8.5
  set port_budget 5.5
  set reset_budget 4.0
} elseif {$grade eq "143"} {
  set period 7.0
  set port_budget 4.55
  set reset_budget 3.0
} else {
  error "rld_engine.sdc: RLD_GRADE is $grade, not 117 or 143"
}

# clock
if {$mode eq "shift"} {
  create_clock -name clk -period 40.0 [get_ports clk]
} else {
  create_clock -name clk -period $period [get_ports clk]
}
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
if {$mode eq "func"} {
  # Functional mode: scan shift and test mode are off.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode: the chains shift, the clock gates are open and the SRAMs are disabled.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads at the partition edge
set data_inputs [get_ports {disp_valid disp_data[*] engine_id[*] cfg_base[*] cfg_tag[*]
  cfg_prior_valid cfg_classes[*] close_req req_ready rsp_valid rsp_data[*] out_credit}]
set data_outputs [get_ports {disp_credit close_done idle req_valid req_write req_bank[*]
  req_addr[*] req_wdata[*] out_valid out_data[*]}]
# The model's buffer is fed at the library's transition limit (2.5074 ns),
# the slowest edge that any net of the top may have. The top puts an
# sg13g2_buf_4, which is faster at every load, beside every input pin that
# switches. Every output drives at most the largest
# load of the four placements in the slice (209 fF at release 1.0), which
# 0.25 pF covers.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X -input_transition_rise 2.5074 -input_transition_fall 2.5074 [all_inputs]
set_load 0.25 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the engine registers. The
# top registers every signal on its side, so each port path has a register at
# both ends; the split of the period is derived in Port budgets.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# runs, insertion control, bank requests and returns, results
set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $port_budget $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# reset, synchronized at the top and fanned out to every engine register
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan enable and test mode, which reach every scan flop and clock gate
set_input_delay {*}$outside -max 4.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]

# scan chains, which pass through the top from its own scan ports
if {$mode eq "shift"} {
  set scan_budget 15.0
} else {
  set scan_budget $port_budget
}
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
