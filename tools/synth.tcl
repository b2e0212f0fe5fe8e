# Synthesis of one level with gatesyn, from the variables that tools.mk exports

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count $::env(NUM_CORES)

# libraries: standard cells of the slow corner first, since the first gives the units
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# The scan flops are swapped in after the floorplan, so synthesis maps to plain flops only.
set_dont_use [get_lib_cells sg13g2_sdf*]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer sg13g2_buf_1

# Registers keep their names and polarity, so that sign-off and the
# equivalence check pair them with the RTL's.
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers

# macros of the design variant, in the flow's VERILOG_DEFINES form (-DNAME)
set defines {}
if {[info exists ::env(VERILOG_DEFINES)]} {
  foreach flag $::env(VERILOG_DEFINES) {
    lappend defines -define [string range $flag 2 end]
  }
}

read_rtl -top $::env(DESIGN_NAME) -ignore_assertions {*}$defines {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

file delete -force $::env(SYNTH_STAGES)
synthesize -stages $::env(SYNTH_STAGES)

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_stat.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_register_record $reports/synth_registers.tsv
write_netlist $results/1_2_yosys.v
