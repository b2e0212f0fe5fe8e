# rld_slice constraints, for the flow and for the sign-off modes func and shift

# The sign-off run names its mode in SIGNOFF_MODE. The flow leaves it unset and
# times the functional period with scan_en and test_mode free, so that shift
# paths are repaired for hold as well.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# The grade: 117 (117.6 MHz, the specification's 8.5 ns) or 143 (142.9 MHz,
# 7.0 ns). Each sign-off configuration names it in RLD_GRADE; the flow sets it
# in its environment and closes the layout at 7.0 ns. At 7.0 ns each interface
# keeps its share of the period, rounded up against the slice.
if {[info exists ::RLD_GRADE]} {
  set grade $::RLD_GRADE
} elseif {[info exists ::env(RLD_GRADE)]} {
  set grade $::env(RLD_GRADE)
} else {
  set grade 117
}
if {$grade eq "117"} {
  set func_period 8.5
  set run_budget 5.5
  set result_budget 3.8
} elseif {$grade eq "143"} {
  set func_period 7.0
  set run_budget 4.55
  set result_budget 3.15
} else {
  error "rld_slice.sdc: RLD_GRADE is $grade, not 117 or 143"
}

source /opt/signoff/sdc.tcl

# clock
if {$mode eq "shift"} {
  set period 40.0
} else {
  set period $func_period
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
if {$mode eq "func"} {
  # Functional mode: the flops take their data inputs and the reset comes from the synchronizer.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode: every flop takes its scan input, the clock gates are open and the synchronizer is bypassed.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.05 [get_ports run_ready]
set_load 0.02 [get_ports {res_valid res_data[*] scan_out[*]}]

set outside [at_mean_arrival clk]

# run input, from the compare block
set_input_delay {*}$outside -max $run_budget [get_ports {run_valid run_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {run_valid run_data[*]}]
set_output_delay {*}$outside -max $run_budget [get_ports run_ready]
set_output_delay {*}$outside -min 0.0 [get_ports run_ready]

# results, to the DMA block
set_output_delay {*}$outside -max $result_budget [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_valid res_data[*]}]
set_input_delay {*}$outside -max $result_budget [get_ports res_ready]
set_input_delay {*}$outside -min 0.0 [get_ports res_ready]

# The tester drives and samples the chains at a quarter of the period. The
# functional period keeps that share, so that the paths through the engines'
# scan ports and the ends of the top chains are timed in every mode.
set scan_budget [expr {$period / 4.0}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# scan enable and test mode, which the flow leaves free to reach every scan flop
# They also reach the engines' scan_en and rst_n pins, the latter through the
# reset bypass, across the top's buffer trees. Those pins have 4.0 ns outside
# the engine (rst_n 3.0 ns at 7.0 ns), which the trees take most of, so the
# ports get 1.0 ns.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 1.0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
}

# reset
if {$mode eq "shift"} {
  # With the synchronizer bypassed, rst_n reaches every reset pin of the top
  # and the engines' rst_n. It is held inactive while shifting, so half the
  # shift period bounds it.
  set reset_bound 20.0
} else {
  # In func rst_n reaches only the two capture stages of the reset
  # synchronizer, and the bound lets its assertion arrive within about half a
  # cycle. The flow leaves test_mode free, so there the same bound also holds
  # the path through the bypass to every clear and to the engines' rst_n.
  set reset_bound [expr {$grade eq "143" ? 3.5 : 4.0}]
}
# rst_n is asynchronous to clk: the synchronizer retimes its fall and its
# rise, so it has a bound in place of a setup check and no hold check.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
