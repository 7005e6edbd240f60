# Synthesis of rpr with gatesyn; make passes the inputs in the environment (tools/tools.mk)
set out $::env(SYNTH_OUT)
file mkdir $out

# Libraries: the slow corner first, since the first sets the units, then the macros' copies
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# Cells kept out: the platform's probe and power-domain cells, and the scan and enable flops,
# so that every register maps to a plain flop that the scan swap can replace one to one
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edfx*
}
set_thread_count $::env(THREADS)

# Registers pair one to one with the RTL, as the equivalence check and sign-off's RTL check need
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart in the reports and in the names of the flat netlist, without a border in the logic
set_keep_hierarchy -all -across

# Design
set sources {}
foreach directory $::env(RTL_INC) {
    lappend sources -include $directory
}
read_rtl -top $::env(TOP) -parameter LAGS=$::env(LAGS) {*}$sources {*}$::env(RTL_FILES)
link_design

# Clock gates stay as instantiated, also those whose enable turns out constant
set clock_gates [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_1"]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

read_sdc -read_dir /opt/signoff $::env(SDC)
synthesize -stages $out/stages

# Results
write_netlist -flat -paths $out/rpr.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_cell_usage -flat > $out/cells_flat.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_worst_slack -max > $out/slack.txt
report_tns > $out/tns.txt
report_check_types > $out/design_rules.txt
